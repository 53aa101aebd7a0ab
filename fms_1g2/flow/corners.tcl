if {[info exists ::env(STAGE_THREADS)]} {
    set_thread_count $::env(STAGE_THREADS)
} else {
    set_thread_count $::env(BACKEND_THREADS)
}

# The slow corner comes first, so setup repair and the plain reports read it. Timing for
# comparison with sign-off loads one corner a session, as sign-off does, because the port
# budgets and the latency of a generated clock depend on every corner that is loaded.
if {[info exists ::env(STAGE_CORNER)]} {
    set ::corners [list $::env(STAGE_CORNER)]
} else {
    set ::corners {slow fast}
}
set libraries [dict create slow $::env(SLOW_LIBS) fast $::env(FAST_LIBS) typical $::env(TYPICAL_LIBS)]
define_corners {*}$::corners
foreach corner $::corners {
    foreach lib [dict get $libraries $corner] {
        read_liberty -corner $corner $lib
    }
}

# the macro has a typical view only, which serves both corners under the SDC's doubled derate
foreach corner $::corners {
    read_liberty -corner $corner $::env(MACRO_LIB)
}

source $::env(RULES)
source [file join [file dirname [info script]] checks.tcl]

# worst slack of one corner and side, over every path group
proc corner_slack {corner side} {
    set file [file join $::env(STAGE_DIR) .slack.rpt]
    report_checks -path_delay $side -scenes $corner -format end -group_path_count 1 -digits 1 > $file
    set channel [open $file]
    set text [read $channel]
    close $channel
    file delete $file
    set worst ""
    foreach {all slack} [regexp -all -inline {(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text] {
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        error "timing: no $side path at the $corner corner"
    }
    return $worst
}

# one line a stage: setup and hold at each corner
proc report_stage_timing {stage} {
    set dir $::env(STAGE_DIR)
    report_tns -max -digits 1 > $dir/tns.rpt
    set channel [open $dir/tns.rpt]
    set tns [lindex [read $channel] end]
    close $channel
    set setup [join [lmap corner $::corners {format "%s ps %s" [corner_slack $corner max] $corner}] ", "]
    set hold [join [lmap corner $::corners {format "%s ps %s" [corner_slack $corner min] $corner}] ", "]
    set line "timing: $stage setup $setup (tns $tns), hold $hold"
    puts $line
    set channel [open $dir/timing.txt w]
    puts $channel $line
    close $channel
}

proc report_stage_paths {} {
    set dir $::env(STAGE_DIR)
    set first [lindex $::corners 0]
    report_checks -path_delay max -scenes $first -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $dir/timing_setup.rpt
    report_checks -path_delay max -scenes $first -format end -group_path_count 100 -digits 1 > $dir/timing_endpoints.rpt
    report_checks -path_delay max -scenes $first -group_path_count 100000 -slack_max 0 -digits 1 -format summary > $dir/violators.rpt
    report_checks -path_delay max -scenes $first -group_path_count 100000 -slack_max 60 -digits 1 -format summary > $dir/near.rpt
    foreach corner $::corners {
        report_checks -path_delay min -scenes $corner -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $dir/timing_hold_$corner.rpt
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/electrical.rpt
    report_clock_skew > $dir/clock_skew.rpt
    report_clock_latency > $dir/clock_latency.rpt
    report_design_area > $dir/utilization.rpt
    report_design_area
}

# trunk nets: from a clock port through buffers and inverters to the gates, reaching no register or macro clock pin
proc trunk_nets {} {
    set block [ord::get_db_block]
    set trunk {}
    set pending {}
    foreach clock {clk tb_clk} {
        lappend pending [[$block findBTerm $clock] getNet]
    }
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set sinks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
                incr sinks
            } elseif {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
                foreach pin [$inst getITerms] {
                    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                        lappend pending [$pin getNet]
                    }
                }
            }
        }
        if {!$sinks} {
            lappend trunk $net
        }
    }
    return $trunk
}

# the builder's trunk keeps to the trunk layers apart from the ways into pins
proc route_trunk_on_trunk_layers {} {
    set names [lmap net [trunk_nets] {$net getName}]
    set_net_routing -layers $::mfg_clock_trunk_layers [get_nets $names]
    puts "route: [llength $names] trunk nets held to $::mfg_clock_trunk_layers"
}

# guide layers of the trunk nets after global routing
# A guide below M6 passes only where it touches a pin of its net, as the way into that pin.
proc report_trunk_guides {} {
    set low 0
    set stray 0
    set total 0
    set layers {}
    foreach net [trunk_nets] {
        set pins {}
        foreach term [concat [$net getITerms] [$net getBTerms]] {
            lappend pins [$term getBBox]
        }
        foreach guide [$net getGuides] {
            set layer [[$guide getLayer] getName]
            incr total
            dict incr layers $layer
            if {$layer in {M6 M7}} {
                continue
            }
            incr low
            set box [$guide getBox]
            set access 0
            foreach pin $pins {
                if {[$pin xMin] <= [$box xMax] && [$pin xMax] >= [$box xMin] &&
                    [$pin yMin] <= [$box yMax] && [$pin yMax] >= [$box yMin]} {
                    set access 1
                    break
                }
            }
            if {!$access} {
                puts "route: trunk net [$net getName] leaves M6-M7 on $layer away from its pins"
                incr stray
            }
        }
    }
    puts "route: trunk of [llength [trunk_nets]] nets, guides by layer: $layers"
    puts "route: $low of $total trunk guides below M6, all but $stray at a pin of the net"
    if {$stray} {
        error "route: $stray trunk guides below M6 away from any pin"
    }
}

# Overflow here is counted against the adjusted capacity, which leaves room for the reserved
# tracks. Whether an overflowing edge still has free tracks is in the router's own summary
# (GRT-9010), which the make rule reads from the stage log.
proc report_overflow {file} {
    set count 0
    if {[file exists $file]} {
        set channel [open $file]
        set count [regexp -all {violation type:} [read $channel]]
        close $channel
    }
    puts "route: $count gcell edges over the adjusted capacity"
}

# markers in a router report
proc count_markers {file} {
    set channel [open $file]
    set count [regexp -all {violation type:} [read $channel]]
    close $channel
    return $count
}

# Every port that switches meets a buffer, a register's D pin or a clock gate's enable first.
# Repair takes some of the synthesized port buffers away, so the bare ones get a buffer again
# here. A hold buffer serves as well. A scan input or an asynchronous set or clear counts as
# logic, since sign-off asks for a buffer in front of those.
proc buffer_bare_ports {cell} {
    set stage [file tail $::env(STAGE_DIR)]
    set block [ord::get_db_block]
    set count 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {clk tb_clk}} {
            continue
        }
        set bare 0
        foreach iterm [$net getITerms] {
            set master [$iterm getInst]
            set name [[$master getMaster] getName]
            if {[$bterm getIoType] eq "INPUT" && ![$iterm isInputSignal]} {
                continue
            }
            if {[$bterm getIoType] eq "OUTPUT" && ![$iterm isOutputSignal]} {
                continue
            }
            set data [expr {[$bterm getIoType] eq "OUTPUT" || [regexp {^(D|ENA)$} [[$iterm getMTerm] getName]]}]
            if {![regexp {^(BUF|HB|TIE)} $name] && !([[$master getMaster] isSequential] && $data)} {
                set bare 1
            }
        }
        if {$bare} {
            incr count
            insert_buffer -buffer_cell $cell -net [$net getName] -buffer_name ${stage}_port_buffer -net_name ${stage}_port_net
        }
    }
    puts "$stage: $count ports buffered"
}

# rail vias trimmed clear of the cells' own V1
# The deck asks 30 nm corner to corner between V1 cuts whose facing ends have no M2 cap.
# Scan flip-flops and the large clock gates have V1 cuts 27 nm from a rail, and wherever
# one of them lands beside a rail via array of the grid, the array's nearest cuts go. The
# rail keeps its other cuts and straps, so no cell loses its supply.
proc trim_rail_vias {} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set v1 [$tech findLayer V1]
    set m1 [$tech findLayer M1]
    set m2 [$tech findLayer M2]
    set reach [expr {0.031 * [$block getDefUnits]}]

    # arrays by rail: x, box and cuts
    set arrays {}
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia] || [$sbox getBlockVia] eq "NULL"} {
                    continue
                }
                set cuts {}
                foreach box [[$sbox getBlockVia] getBoxes] {
                    if {[$box getTechLayer] eq $v1} {
                        lappend cuts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    }
                }
                if {[llength $cuts]} {
                    lassign [$sbox getViaXY] x y
                    dict lappend arrays $y [list $x $sbox [lsort -integer -index 0 $cuts]]
                }
            }
        }
    }

    # V1 cuts of each master within reach of its top or bottom edge
    set master_cuts {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set height [$master getHeight]
            set boxes [$master getObstructions]
            foreach mterm [$master getMTerms] {
                foreach mpin [$mterm getMPins] {
                    lappend boxes {*}[$mpin getGeometry]
                }
            }
            set near {}
            foreach box $boxes {
                if {[$box getTechLayer] eq $v1 && ([$box yMin] < 2 * $reach || [$box yMax] > $height - 2 * $reach)} {
                    lappend near [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
            if {[llength $near]} {
                dict set master_cuts [$master getName] $near
            }
        }
    }

    # cuts of the arrays that come too close to a cell's cut
    set drop {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![dict exists $master_cuts [$master getName]]} {
            continue
        }
        set x [[$inst getBBox] xMin]
        set y [[$inst getBBox] yMin]
        set width [$master getWidth]
        set height [$master getHeight]
        set orient [$inst getOrient]
        foreach cut [dict get $master_cuts [$master getName]] {
            lassign $cut x0 y0 x1 y1
            if {$orient in {MY R180}} {
                lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
            }
            if {$orient in {MX R180}} {
                lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
            }
            set cell [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
            foreach rail [list $y [expr {$y + $height}]] {
                if {![dict exists $arrays $rail]} {
                    continue
                }
                foreach array [dict get $arrays $rail] {
                    lassign $array via_x sbox cuts
                    set index 0
                    foreach grid_cut $cuts {
                        lassign $grid_cut gx0 gy0 gx1 gy1
                        set dx [expr {max(0, $via_x + $gx0 - [lindex $cell 2], [lindex $cell 0] - $via_x - $gx1)}]
                        set dy [expr {max(0, $rail + $gy0 - [lindex $cell 3], [lindex $cell 1] - $rail - $gy1)}]
                        if {hypot($dx, $dy) < $reach} {
                            dict set drop $sbox $index 1
                        }
                        incr index
                    }
                }
            }
        }
    }

    # each trimmed array becomes a via of its remaining cuts, or goes
    set trimmed 0
    set removed 0
    foreach array [concat {*}[dict values $arrays]] {
        lassign $array via_x sbox cuts
        if {![dict exists $drop $sbox]} {
            continue
        }
        set kept {}
        set index 0
        foreach cut $cuts {
            if {![dict exists $drop $sbox $index]} {
                lappend kept $cut
            }
            incr index
        }
        set swire [$sbox getSWire]
        set shape [$sbox getWireShapeType]
        set via_y [lindex [$sbox getViaXY] 1]
        odb::dbSBox_destroy $sbox
        if {![llength $kept]} {
            incr removed
            continue
        }
        set name "rail_v1_[join [lmap cut $kept {lindex $cut 0}] _]"
        set via [$block findVia $name]
        if {$via eq "NULL"} {
            set via [odb::dbVia_create $block $name]
            set left [lindex $kept 0 0]
            set right [lindex $kept end 2]
            set low [lindex $kept 0 1]
            set high [lindex $kept 0 3]
            odb::dbBox_create $via $m1 $left $low $right $high
            odb::dbBox_create $via $m2 [expr {$left - 2}] $low [expr {$right + 2}] $high
            foreach cut $kept {
                odb::dbBox_create $via $v1 {*}$cut
            }
        }
        odb::dbSBox_create $swire $via $via_x $via_y $shape
        incr trimmed
    }
    puts "route: $trimmed rail via arrays trimmed and $removed removed beside the cells' own V1"
}
