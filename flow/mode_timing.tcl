source [file join [file dirname [info script]] corners.tcl]

read_db $::env(INPUT_DB)
source $::env(KIT_RC)

# The parasitics come before the constraints, so that the port budgets count from the
# clock arrivals of the wired tree, as at sign-off.
if {$::env(STAGE_SPEF) ne ""} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(STAGE_SPEF)
    }
} else {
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

# Both corners share this session, where a generated clock would take the latency of one
# corner into the other. Such a clock needs a session a corner.
foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
        error "timing: [get_name $clock] is a generated clock, which this session would time with mixed corners"
    }
}

report_stage_timing $::env(STAGE_LABEL)
report_stage_paths
