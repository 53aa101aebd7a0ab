source [file join [file dirname [info script]] load.tcl]

read_db $::env(INPUT_DB)
read_constraints $::env(LAYOUT_SDC)
check_constraints
source $::env(KIT_RC)

set_routing_layers -signal $::env(SIGNAL_LAYERS)
mfg_routing_adjustment
mfg_apply_padding

# scan_en gets its tree by location once the chains are stitched
set_dont_touch [get_nets -of_objects [get_ports scan_en]]

global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

check_macros
check_supply floorplanning
write_db $::env(STAGE_DIR)/fms.odb
