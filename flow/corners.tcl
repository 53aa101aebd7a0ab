set_thread_count $::env(BACKEND_THREADS)

# the slow corner comes first, so setup repair and the plain reports read it
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}

# the macro has a typical view only, which serves both corners under the SDC's doubled derate
read_liberty -corner slow $::env(MACRO_LIB)
read_liberty -corner fast $::env(MACRO_LIB)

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
    return $worst
}

# one line a stage: setup at the slow corner, hold at both
proc report_stage_timing {stage} {
    set dir $::env(STAGE_DIR)
    report_tns -max -digits 1 > $dir/tns.rpt
    set channel [open $dir/tns.rpt]
    set tns [lindex [read $channel] end]
    close $channel
    set line [format "timing: %s setup %s ps (tns %s), hold %s ps slow, %s ps fast" $stage \
        [corner_slack slow max] $tns [corner_slack slow min] [corner_slack fast min]]
    puts $line
    set channel [open $dir/timing.txt w]
    puts $channel $line
    close $channel
}

proc report_stage_paths {} {
    set dir $::env(STAGE_DIR)
    report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $dir/timing_setup.rpt
    report_checks -path_delay max -scenes slow -format end -group_path_count 100 -digits 1 > $dir/timing_endpoints.rpt
    report_checks -path_delay min -scenes slow -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $dir/timing_hold_slow.rpt
    report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $dir/timing_hold_fast.rpt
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
