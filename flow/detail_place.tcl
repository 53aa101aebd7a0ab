source [file join [file dirname [info script]] load.tcl]

read_db $::env(INPUT_DB)
read_constraints $::env(LAYOUT_SDC)
cut_test_mode_to_scan_out
check_constraints
source $::env(KIT_RC)

mfg_routing_layers $::env(SIGNAL_LAYERS)
mfg_routing_adjustment
mfg_apply_padding
set dir $::env(STAGE_DIR)

# repair and legalize
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement
improve_placement
check_placement -verbose

# reports at the slow corner
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $dir/wns.rpt
report_tns -max -digits 1 > $dir/tns.rpt
puts "timing: [string trim [read [open $dir/wns.rpt]]], [string trim [read [open $dir/tns.rpt]]] (ps, slow corner)"
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $dir/timing_setup.rpt
report_checks -path_delay max -format end -group_path_count 100 -digits 1 > $dir/timing_endpoints.rpt
report_checks -path_delay max -path_group clk -from [all_registers] -to [all_registers] -group_path_count 10 \
    -fields {slew capacitance fanout} -digits 1 > $dir/timing_registers.rpt
report_checks -path_delay max -from [all_inputs] -group_path_count 5 -digits 1 > $dir/timing_inputs.rpt
report_checks -path_delay max -to [all_outputs] -group_path_count 5 -digits 1 > $dir/timing_outputs.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/electrical.rpt
report_design_area > $dir/utilization.rpt
report_design_area

# registers of each unit inside the band that the floorplan plans for it
set block [ord::get_db_block]
set units [$block getDefUnits]
set macro_west [expr {[[$block getCoreArea] xMax]}]
set macro_east 0
foreach inst [macro_instances] {
    set macro_west [expr {min($macro_west, [[$inst getBBox] xMin])}]
    set macro_east [expr {max($macro_east, [[$inst getBBox] xMax])}]
}
set bands [list hash 0 $macro_west centre $macro_west $macro_east east $macro_east [[$block getDieArea] xMax]]
foreach {unit pattern band} $::env(UNIT_BANDS) {
    set low [lindex $bands [expr {[lsearch $bands $band] + 1}]]
    set high [lindex $bands [expr {[lsearch $bands $band] + 2}]]
    set inside 0
    set total 0
    foreach inst [$block getInsts] {
        if {[regexp $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr total
            incr inside [expr {$x >= $low && $x < $high}]
        }
    }
    puts [format "place: %-16s %4d registers, %5.1f%% in the %s band" $unit $total \
        [expr {$total ? 100.0 * $inside / $total : 0}] $band]
}

global_connect
check_supply
check_macros
write_db $dir/fms.odb
write_def $dir/fms.def
write_verilog $dir/fms.v

# congestion from a global route of the placed cells
global_route -verbose -congestion_report_file $dir/congestion.rpt -allow_congestion
