source [file join [file dirname [info script]] load.tcl]

read_db $::env(INPUT_DB)
read_constraints $::env(LAYOUT_SDC)
check_constraints
source $::env(KIT_RC)

mfg_routing_layers $::env(SIGNAL_LAYERS)
mfg_routing_adjustment
mfg_apply_padding

global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

check_macros
check_supply floorplanning
write_db $::env(STAGE_DIR)/fms.odb
