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

# Macro clock pins against the registers that launch into them and capture from them, in the
# functional mode. The worst path into the read pins, into the write pins and out of the read data
# of each macro gives the late clock arrival at the launching register and at the macro, and the
# early one at the macro and at the capturing register, and like is compared with like.
proc network_delays {args} {
    with_output_to_variable text [list report_checks -path_delay max -format full -digits 1 {*}$args]
    set delays {}
    foreach {line delay} [regexp -all -inline {(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay} $text] {
        lappend delays $delay
    }
    return $delays
}

if {[string match *func* [file tail $::env(MODE_SDC)]]} {
    set channel [open [file join $::env(STAGE_DIR) macro_clocks.rpt] w]
    puts $channel "# clock arrival in ps: macro late and early, read and write launch late, read data capture early"
    set macros {}
    foreach cell [get_cells -quiet {g_table*u_macro}] {
        lappend macros [get_full_name $cell]
    }
    set worst 0.0
    foreach macro [lsort $macros] {
        lassign [network_delays -to [get_pins $macro/raddr_in*]] read_launch macro_early
        lassign [network_delays -to [get_pins [list $macro/waddr_in* $macro/wdata_in* $macro/wmask_in* $macro/wen_in]]] \
            write_launch
        lassign [network_delays -from [get_pins $macro/rclk]] macro_late out_capture
        if {$out_capture eq "" || $write_launch eq "" || $macro_early eq ""} {
            error "macro_clocks: a path of $macro is missing"
        }
        set differences [list [expr {$macro_late - $read_launch}] [expr {$macro_late - $write_launch}] \
            [expr {$macro_early - $out_capture}]]
        foreach difference $differences {
            set worst [expr {max($worst, abs($difference))}]
        }
        puts $channel [format "%s  %.1f %.1f  %.1f %.1f  %.1f  %+.1f %+.1f %+.1f" $macro $macro_late $macro_early \
            $read_launch $write_launch $out_capture {*}$differences]
    }
    close $channel
    puts [format "macro_clocks: %d macros, clock pins within %.1f ps of the registers that launch into and capture from them" \
        [llength $macros] $worst]
}
