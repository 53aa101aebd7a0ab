source [file join $::env(TREE_FLOW) corners.tcl]

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_lef $::env(MACRO_LEF)
read_def $::env(INPUT_DEF)
read_spef $::env(STAGE_SPEF)

set ::clock_tree_built 1
read_constraints $::env(MODE_SDC)
foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} {
        set_propagated_clock $clock
    }
}

# The released bound of one period of the named clock, put back in place of the tree's own, to time
# the same layout against it.
if {[info exists ::env(CROSSING_BOUND_CLOCK)] && $::env(CROSSING_BOUND_CLOCK) ne ""} {
    set bound [get_property [get_clocks $::env(CROSSING_BOUND_CLOCK)] period]
    set_max_delay $bound -ignore_clock_latency -from [get_clocks tb_clk] -to [get_clocks clk]
    puts [format "crossing: bound of %.0f ps put back" $bound]
}

# For the case that must miss the bound, the last wire into one first stage gets a long delay.
if {[info exists ::env(CROSSING_WIRE_DELAY)] && $::env(CROSSING_WIRE_DELAY) ne ""} {
    lassign $::env(CROSSING_WIRE_DELAY) pattern wire_delay
    set load [get_pins -of_objects [get_cells $pattern] -filter "name == D"]
    set driver [get_pins -of_objects [get_nets -of_objects $load] -filter "direction == output"]
    if {[llength $load] != 1 || [llength $driver] != 1} {
        error "crossing: $pattern names no single first stage"
    }
    set_assigned_delay -net -from $driver -to $load $wire_delay
    puts "crossing: wire from [get_full_name $driver] to [get_full_name $load] set to $wire_delay ps"
}

# first stages of the time and time-valid synchronizers
set corner [lindex $::corners 0]
set endpoints {}
foreach pattern {u_timebase.u_time_sync.stage1* u_timebase.u_valid_sync.stage1*} {
    set cells [get_cells -quiet $pattern]
    if {[llength $cells] == 0} {
        error "crossing: no cell matches $pattern"
    }
    foreach cell $cells {
        lappend endpoints [get_pins -of_objects $cell -filter "direction == input && name == D"]
    }
}

proc clock_arrival {pin min_max} {
    set vertex [lindex [sta::Pin_vertices $pin] 0]
    return [sta::Path_arrival [sta::vertex_worst_arrival_path_rf $vertex rise $min_max]]
}

# Each endpoint: the latest and earliest data delay from the launching clock pin, the first of which
# the bound measures with clock latency ignored, the time required by the bound less the setup time,
# the slack, and the clock arrivals at both flip-flops, which the bound leaves out.
set out [open $::env(STAGE_DIR)/crossing.txt w]
puts $out [format "%-44s %-44s %8s %8s %8s %8s %8s %8s" endpoint startpoint late early required slack launch capture]
set misses 0
set worst ""
foreach pin $endpoints {
    set late [find_timing_paths -to $pin -path_delay max -group_path_count 1]
    if {[llength $late] != 1 || ![$late is_path_delay]} {
        error "crossing: [get_full_name $pin] has no bounded path"
    }
    set start [get_property $late startpoint]
    set delay [expr {[$late data_arrival_time] - [$late source_clk_latency]}]
    set required [expr {[$late data_required_time] - [$late source_clk_latency]}]
    set slack [$late slack]
    set clock_pin [get_pins -of_objects [get_cells -of_objects $start] -filter "name == CLK"]
    set launch [clock_arrival $clock_pin max]
    set capture [clock_arrival [get_pins -of_objects [get_cells -of_objects $pin] -filter "name == CLK"] max]

    # a new search frees the paths of the last one
    set early [find_timing_paths -to $pin -path_delay min -unconstrained -group_path_count 1]
    if {[llength $early] != 1} {
        error "crossing: [get_full_name $pin] has no early path"
    }
    set early_delay [expr {[$early data_arrival_time] - [clock_arrival $clock_pin min]}]
    puts $out [format "%-44s %-44s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" [get_full_name $pin] [get_full_name $start] \
        [expr {$delay * 1e12}] [expr {$early_delay * 1e12}] [expr {$required * 1e12}] [expr {$slack * 1e12}] \
        [expr {$launch * 1e12}] [expr {$capture * 1e12}]]
    if {$slack < 0} {
        incr misses
    }
    if {$worst eq "" || $delay > [lindex $worst 1]} {
        set worst [list [get_full_name $pin] $delay $slack $required]
    }
}
close $out
puts [format "crossing: %s %d endpoints, latest %.1f ps at %s, slack %.1f ps, required %.1f ps, %d over the bound" \
    $corner [llength $endpoints] [expr {[lindex $worst 1] * 1e12}] [lindex $worst 0] [expr {[lindex $worst 2] * 1e12}] \
    [expr {[lindex $worst 3] * 1e12}] $misses]
if {$misses > 0} {
    exit 1
}
