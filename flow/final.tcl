source [file join [file dirname [info script]] corners.tcl]

read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_constraints $::env(LAYOUT_SDC)
cut_test_mode_to_scan_out
check_constraints
source $::env(KIT_RC)
set dir $::env(STAGE_DIR)

check_placement -verbose
detailed_route -check_only -output_drc $dir/drc.rpt
set markers [count_markers $dir/drc.rpt]
set opens [check_wiring]
set antennas [check_antennas -report_file $dir/antenna.rpt]
puts "final: $markers router markers, $opens wiring faults, $antennas antenna violations"
check_supply
check_macros

write_def $dir/fms.def
write_verilog $dir/fms.v
write_db $dir/fms.odb
report_cell_usage -verbose > $dir/cells.rpt
