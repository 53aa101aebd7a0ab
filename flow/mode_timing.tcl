source [file join [file dirname [info script]] corners.tcl]

# The routed layout is timed in OpenROAD from its DEF and extracted SPEF, as sign-off times it.
# The global-route estimate needs the router's own database and its own timer settings. Either
# way the parasitics come before the constraints, so that the port budgets count from the
# clock arrivals of the wired tree.
if {$::env(STAGE_SPEF) ne ""} {
    read_lef $::env(TECH_LEF)
    foreach lef $::env(CELL_LEFS) {
        read_lef $lef
    }
    read_lef $::env(MACRO_LEF)
    read_def $::env(INPUT_DEF)
    read_spef $::env(STAGE_SPEF)
} else {
    read_db $::env(INPUT_DB)
    source $::env(PNR_TIMING)
    source $::env(KIT_RC)
    mfg_routing_layers $::env(SIGNAL_LAYERS)
    mfg_routing_adjustment
    estimate_parasitics -global_routing
}

set ::clock_tree_built 1
read_constraints $::env(MODE_SDC)
foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} {
        set_propagated_clock $clock
    }
}
check_constraints

report_stage_timing $::env(STAGE_LABEL)
report_stage_paths
