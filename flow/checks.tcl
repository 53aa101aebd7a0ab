# every check ends the run with an error, so make stops at the stage that broke.

set sdc_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins}

# an object query in the SDC that finds nothing fails the stage, -quiet or not
proc read_constraints {files} {
    set ::sdc_unmatched {}
    foreach query $::sdc_queries {
        rename $query sdc_$query
        proc $query {args} [string map [list QUERY $query] {
            set found [sdc_QUERY {*}$args]
            if {[llength $found] == 0} {
                lappend ::sdc_unmatched "QUERY $args"
            }
            return $found
        }]
    }
    set failed [catch {
        foreach file $files {
            read_sdc $file
        }
    } message]
    foreach query $::sdc_queries {
        rename $query {}
        rename sdc_$query $query
    }
    if {$failed} {
        error "constraints: $message"
    }
    if {[llength $::sdc_unmatched]} {
        foreach query $::sdc_unmatched {
            puts "constraints: matches nothing: $query"
        }
        error "constraints: [llength $::sdc_unmatched] queries match nothing"
    }
}

proc check_constraints {} {
    set unclocked 0
    foreach pin [all_registers -clock_pins] {
        if {[llength [get_property $pin clocks]] == 0} {
            puts "constraints: no clock at [get_full_name $pin]"
            incr unclocked
        }
    }
    set clean [check_setup -verbose]
    if {!$clean || $unclocked} {
        error "constraints: check_setup found unconstrained or unclocked endpoints"
    }
    puts "constraints: every endpoint is constrained"
}

proc macro_instances {} {
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    return $macros
}

# placed, inside the core, on the site and row grid, and clear of each other
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set row [lindex [$block getRows] 0]
    set site [$row getSite]
    set step_x [$site getWidth]
    set step_y [$site getHeight]
    set origin_x [[$row getBBox] xMin]
    set origin_y [[$row getBBox] yMin]
    set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
    set faults {}
    set macros [macro_instances]
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        if {([$box xMin] - $origin_x) % $step_x || ([$box yMin] - $origin_y) % $step_y} {
            lappend faults "$name is off the placement grid"
        }
    }
    for {set i 0} {$i < [llength $macros]} {incr i} {
        set a [[lindex $macros $i] getBBox]
        for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
            set b [[lindex $macros $j] getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
                [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
            }
        }
    }
    foreach fault $faults {
        puts "macros: $fault"
    }
    if {[llength $faults]} {
        error "macros: [llength $faults] illegal macro placements"
    }
    puts "macros: [llength $macros] macros legal"
}

# every supply pin on its net, and each supply net one connected grid
# cells that are placed but not yet legal touch no rail, so the grid alone is checked
# (grid floorplanning) until detailed placement.
proc check_supply {{grid full}} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                if {$open < 10} {
                    puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
                }
                incr open
            }
        }
    }
    if {$open} {
        error "supply: $open supply pins unconnected"
    }
    foreach net {VDD VSS} {
        switch $grid {
            full { check_power_grid -net $net }
            floorplanning { check_power_grid -net $net -floorplanning }
        }
    }
    puts "supply: every supply pin connected"
}

# Both sign-off modes hold test_mode constant, and the flow constraints leave it free. Its
# path through the scan_out gates is then timed port to port within one clk period, which
# no mode has, so it is cut here for the flow alone.
proc cut_test_mode_to_scan_out {} {
    set_false_path -from [get_ports test_mode] -to [get_ports scan_out*]
}
