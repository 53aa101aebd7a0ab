source [file join [file dirname [info script]] corners.tcl]

read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_constraints $::env(LAYOUT_SDC)
cut_test_mode_to_scan_out
check_constraints
source $::env(KIT_RC)

mfg_routing_layers $::env(SIGNAL_LAYERS)
route_trunk_on_trunk_layers
trim_rail_vias
set dir $::env(STAGE_DIR)
lassign [split $::env(SIGNAL_LAYERS) -] bottom top

detailed_route -output_drc $dir/drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1

# antennas
set antennas [check_antennas -report_file $dir/antenna.rpt]
puts "route: $antennas antenna violations after routing"
if {$antennas} {
    repair_antennas -ratio_margin $::env(ANTENNA_MARGIN)
    detailed_route -output_drc $dir/drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
    set antennas [check_antennas -report_file $dir/antenna.rpt]
    puts "route: $antennas antenna violations after repair"
}

# fill every gap in the rows; the taps stay where the floorplan put them
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

detailed_route -check_only -output_drc $dir/drc.rpt
set markers [count_markers $dir/drc.rpt]
set opens [check_wiring]
puts "route: $markers router markers, $opens wiring faults, $antennas antenna violations"

check_supply
check_macros
write_db $dir/fms.odb
write_def $dir/fms.def
