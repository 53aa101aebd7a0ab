source [file join [file dirname [info script]] corners.tcl]

read_db $::env(INPUT_DB)

# Clock gates of the DC family load the clock with about 2.7 times the pin capacitance of the
# others, and every root-level gate sees each clock edge, so repair never picks them.
set_dont_use [get_lib_cells */ICG*DC_ASAP7*]
set ::clock_tree_built 1
read_constraints $::env(LAYOUT_SDC)
cut_test_mode_to_scan_out
check_constraints
source $::env(KIT_RC)

mfg_routing_layers $::env(SIGNAL_LAYERS)
mfg_routing_adjustment
mfg_apply_padding
route_trunk_on_trunk_layers
set dir $::env(STAGE_DIR)

file delete $dir/congestion.rpt
global_route -congestion_report_file $dir/congestion.rpt -allow_congestion -congestion_iterations $::env(ROUTE_ITERATIONS) -verbose
estimate_parasitics -global_routing
report_stage_timing route

# repair on the routes
repair_design
repair_timing -setup -setup_margin $::env(BACKEND_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# the hold buffers and the ports that repair left bare get the slew repair too
buffer_bare_ports $::env(PORT_BUFFER)
repair_design
detailed_placement
check_placement -verbose

# the repair moved cells and added buffers: a full route again costs seconds here
file delete $dir/congestion.rpt
global_route -congestion_report_file $dir/congestion.rpt -allow_congestion -congestion_iterations $::env(ROUTE_ITERATIONS) -verbose

# The slew repair resizes hold buffers that drive the wide write-mask nets of the macros, which
# gives back most of their delay, so hold is repaired once more on the new routes.
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
file delete $dir/congestion.rpt
global_route -congestion_report_file $dir/congestion.rpt -allow_congestion -congestion_iterations $::env(ROUTE_ITERATIONS) -verbose

# A hold buffer of that repair can be too weak for its load (one drove three write-mask pins of a
# macro at 346 ps of slew). The slews are repaired once more, and the hold that this takes back
# once more after them.
estimate_parasitics -global_routing
repair_design
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
file delete $dir/congestion.rpt
global_route -congestion_report_file $dir/congestion.rpt -allow_congestion -congestion_iterations $::env(ROUTE_ITERATIONS) -verbose

estimate_parasitics -global_routing
report_stage_timing repaired
report_stage_paths
report_trunk_guides

global_connect
check_supply
write_db $dir/fms.odb
report_overflow $dir/congestion.rpt
