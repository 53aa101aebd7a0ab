source [file join [file dirname [info script]] load.tcl]

read_db $::env(INPUT_DB)
read_constraints $::env(LAYOUT_SDC)
check_constraints

set block [ord::get_db_block]
set db [ord::get_db]

proc flop_clock {inst} {
    set clocks [lsort -unique [lmap clock [get_property [get_pins "[$inst getName]/CLK"] clocks] {get_name $clock}]]
    if {[llength $clocks] != 1} {
        error "stitch: [$inst getName] is clocked by {$clocks}, expected one clock"
    }
    return [lindex $clocks 0]
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# the register behind a net, through inverters and buffers
proc register_behind {net} {
    for {set depth 0} {$depth < 4} {incr depth} {
        set inst [driver_of $net]
        if {$inst eq ""} {
            return ""
        }
        set master [$inst getMaster]
        if {[$master isSequential] && ![$master isBlock]} {
            return $inst
        }
        if {![regexp {^(INV|BUF|HB)} [$master getName]]} {
            return ""
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    return ""
}

# scan flip-flops by clock
# a flop whose D comes straight from a register of another clock is the first stage of a
# synchronizer and never ends a chain.
set flops {}
set first_stages {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [flop_clock $inst]
    dict lappend flops $clock $inst
    set source [register_behind [[$inst findITerm D] getNet]]
    if {$source ne "" && [flop_clock $source] ne $clock} {
        dict set first_stages [$inst getName] 1
    }
}
puts "stitch: [dict size $first_stages] synchronizer first stages"

# chains of each clock
# the core clock's flops are cut into strips of equal count from west to east. Each strip
# is cut again into an even number of columns about SCAN_COLUMN_WIDTH wide, which the
# chain climbs and descends in turn, so that it starts and ends at its pins on the south
# edge.
proc order_strip {members} {
    set placed [lsort -real -index 1 [lmap inst $members {list $inst {*}[center $inst]}]]
    set width [expr {double([lindex $placed end 1] - [lindex $placed 0 1]) / [[ord::get_db_block] getDefUnits]}]
    set columns [expr {2 * max(1, round($width / (2 * $::env(SCAN_COLUMN_WIDTH))))}]
    set order {}
    set count [llength $placed]
    for {set column 0} {$column < $columns} {incr column} {
        set slice [lrange $placed [expr {$column * $count / $columns}] [expr {($column + 1) * $count / $columns - 1}]]
        if {$column % 2} {
            set slice [lsort -real -decreasing -index 2 $slice]
        } else {
            set slice [lsort -real -index 2 $slice]
        }
        lappend order {*}[lmap entry $slice {lindex $entry 0}]
    }
    return $order
}

set chains {}
set index 0
foreach {clock count} $::env(SCAN_DOMAINS) {
    if {![dict exists $flops $clock]} {
        error "stitch: no scan flops on clock $clock"
    }
    set members [lsort -real -index 1 [lmap inst [dict get $flops $clock] {list $inst {*}[center $inst]}]]
    set total [llength $members]
    for {set strip 0} {$strip < $count} {incr strip} {
        set from [expr {$strip * $total / $count}]
        set to [expr {($strip + 1) * $total / $count - 1}]
        set order [order_strip [lmap entry [lrange $members $from $to] {lindex $entry 0}]]
        set last [expr {[llength $order] - 1}]
        for {set swap $last} {$swap > 0 && [dict exists $first_stages [[lindex $order $swap] getName]]} {incr swap -1} {}
        if {$swap != $last} {
            set tail [lindex $order $last]
            lset order $last [lindex $order $swap]
            lset order $swap $tail
        }
        if {[llength $order] > $::env(SCAN_CHAIN_LIMIT)} {
            error "stitch: chain $index holds [llength $order] flops, over $::env(SCAN_CHAIN_LIMIT)"
        }
        lappend chains [list $index $clock $order]
        incr index
    }
    dict unset flops $clock
}
if {[dict size $flops]} {
    error "stitch: scan flops on clocks [dict keys $flops] have no chain"
}
if {$index != $::env(SCAN_CHAINS)} {
    error "stitch: $index chains built, $::env(SCAN_CHAINS) expected"
}

# wiring
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "${name}_net"]
        $bterm connect $net
    }
    return $net
}

set gate_master [$db findMaster $::env(SCAN_OUT_GATE)]
set test_mode [port_net test_mode]
set chain_file [open $::env(STAGE_DIR)/chains.txt w]
foreach chain $chains {
    lassign $chain index clock order
    set previous [port_net "scan_in\[$index\]"]
    foreach inst $order {
        set pin [$inst findITerm SI]
        $pin disconnect
        $pin connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    # the output port keeps the buffer that synthesis put on it, now fed by the chain
    set port_buffer [driver_of [port_net "scan_out\[$index\]"]]
    if {$port_buffer eq "" || ![string match BUF* [[$port_buffer getMaster] getName]]} {
        error "stitch: scan_out\[$index\] has no port buffer"
    }
    foreach iterm [$port_buffer getITerms] {
        if {[$iterm isInputSignal]} {
            set input $iterm
        }
    }
    set tie_net [$input getNet]
    $input disconnect

    # In functional mode the chains run with the logic, and the interface promises a low
    # scan_out there, so each chain reaches its port through an AND with test_mode.
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
    set gated [odb::dbNet_create $block "scan_out_gated_$index"]
    lassign [$port_buffer getLocation] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $test_mode
    [$gate findITerm Y] connect $gated
    $input connect $gated
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
        set tie [driver_of $tie_net]
        if {$tie ne "" && [string match TIE* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $tie_net
    }

    puts $chain_file "chain $index clock $clock length [llength $order] in scan_in\[$index\] out scan_out\[$index\]"
    foreach inst $order {
        puts $chain_file "  [$inst getName]"
    }
    set length 0
    set last [center [lindex $order 0]]
    foreach inst [lrange $order 1 end] {
        set here [center $inst]
        set length [expr {$length + abs([lindex $here 0] - [lindex $last 0]) + abs([lindex $here 1] - [lindex $last 1])}]
        set last $here
    }
    puts [format "stitch: chain %2d clock %-6s %3d flops, %6.0f um between flops, ends on %s" \
        $index $clock [llength $order] [expr {$length / double([$block getDefUnits])}] [[lindex $order end] getName]]
}
close $chain_file

# scan enable tree
# every load of scan_en is cut by location into clusters of at most SCAN_ENABLE_FANOUT
# pins, each driven by a buffer at its centre, and the buffers are clustered the same way
# until the port drives no more than that many.
proc split_loads {loads limit} {
    if {[llength $loads] <= $limit} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -real -index $axis $loads]
    set half [expr {[llength $sorted] / 2}]
    concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $limit] \
           [split_loads [lrange $sorted $half end] $limit]
}

# the buffers and inverter pairs that placement put on the net are taken out first
proc enable_loads {net {inverted 0}} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal]} {
                    set out [$pin getNet]
                }
            }
            set loads [concat $loads [enable_loads $out [expr {$inverted ^ [string match *INV* $master]}]]]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $out
        } elseif {$inverted} {
            error "stitch: [$inst getName] takes scan_en inverted"
        } else {
            lappend loads [list $iterm {*}[center $inst]]
        }
    }
    return $loads
}

set enable_net [port_net scan_en]
$enable_net setDoNotTouch 0
set loads [enable_loads $enable_net]
puts "stitch: scan_en has [llength $loads] loads"
set buffer_master [$db findMaster $::env(SCAN_ENABLE_BUFFER)]
foreach mterm [$buffer_master getMTerms] {
    switch [$mterm getIoType] {
        INPUT { set buffer_in [$mterm getName] }
        OUTPUT { set buffer_out [$mterm getName] }
    }
}
set level 0
set buffers 0
while {[llength $loads] > $::env(SCAN_ENABLE_FANOUT)} {
    incr level
    set drivers {}
    foreach cluster [split_loads $loads $::env(SCAN_ENABLE_FANOUT)] {
        incr buffers
        set name "scan_en_tree_${level}_$buffers"
        set buffer [odb::dbInst_create $block $buffer_master $name]
        set net [odb::dbNet_create $block "${name}_out"]
        set x [expr {round([tcl::mathop::+ {*}[lmap load $cluster {lindex $load 1}]] / double([llength $cluster]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap load $cluster {lindex $load 2}]] / double([llength $cluster]))}]
        $buffer setLocation [expr {$x - [$buffer_master getWidth] / 2}] [expr {$y - [$buffer_master getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm $buffer_out] connect $net
        foreach load $cluster {
            set pin [lindex $load 0]
            $pin disconnect
            $pin connect $net
        }
        [$buffer findITerm $buffer_in] connect $enable_net
        lappend drivers [list [$buffer findITerm $buffer_in] $x $y]
    }
    set loads $drivers
}
puts "stitch: scan_en tree of $buffers buffers in $level levels, the port drives [llength $loads]"

global_connect
check_constraints
check_macros
check_supply floorplanning
write_db $::env(STAGE_DIR)/fms.odb
