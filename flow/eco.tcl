source [file join [file dirname [info script]] corners.tcl]

read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_constraints $::env(LAYOUT_SDC)
cut_test_mode_to_scan_out
source $::env(KIT_RC)

set block [ord::get_db_block]
set db [ord::get_db]
set dir $::env(STAGE_DIR)
set units [$block getDefUnits]

source $::env(ECO_CHANGES)
set change $eco_change

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    return $net
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

# every net whose pins change is routed again
set touched {}
proc touch {net} {
    if {$net ne "NULL" && $net ne ""} {
        dict set ::touched [$net getName] 1
    }
}

# fill cells give way for the whole stage and come back where the new cells leave room
set fillers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
        lappend fillers [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus]]
        odb::dbInst_destroy $inst
    }
}
puts "eco: [llength $fillers] fill cells taken out"

# the before state of placement, which no start cell may leave
set start_status {}
set start_place {}
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
    dict set start_place [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

# start cells that moved or changed master
proc report_start_cells {stage} {
    set moved 0
    set resized 0
    set first {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $::start_place $name]} {
            continue
        }
        lassign [dict get $::start_place $name] x y master
        if {[list {*}[$inst getLocation]] ne [list $x $y]} {
            incr moved
            lappend first $name
        }
        if {[[$inst getMaster] getName] ne $master} {
            incr resized
            lappend first $name
        }
    }
    puts "eco: $stage, $moved start cells moved, $resized resized [lrange $first 0 4]"
}

# dead cells
set removed 0
foreach name [dict get $change removed_cells] {
    set inst [find_inst $name]
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
    odb::dbInst_destroy $inst
    incr removed
}

# new nets and cells
foreach name [dict get $change added_nets] {
    if {[$block findNet $name] ne "NULL"} {
        error "eco: net $name exists already"
    }
    odb::dbNet_create $block $name
}
set new_cells {}
set new_flops {}
foreach cell [dict get $change added_cells] {
    # brackets in a register's name are escaped, as in the names that the netlist reader gave
    set name [string map {[ \\[ ] \\]} [dict get $cell name]]
    set master [$db findMaster [dict get $cell master]]
    if {$master eq "NULL"} {
        error "eco: no master [dict get $cell master]"
    }
    # a new register is a scan flip-flop from the start
    if {[$master isSequential]} {
        set twin NULL
        if {[regsub {^DFFHQN(x[0-9]+_ASAP7_75t_[A-Z]+)$} [$master getName] {SDFH\1} twin_name]} {
            set twin [$db findMaster $twin_name]
        }
        if {$twin eq "NULL"} {
            error "eco: [$master getName] of $name has no scan twin"
        }
        set master $twin
    }
    if {[$block findInst $name] ne "NULL"} {
        error "eco: instance $name exists already"
    }
    set inst [odb::dbInst_create $block $master $name]
    lappend new_cells $inst
    dict for {pin net} [dict get $cell connections] {
        if {$pin eq "CLK" && [$master isSequential]} {
            continue
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco: $name has no pin $pin"
        }
        set target [find_net $net]
        $iterm connect $target
        touch $target
    }
    if {[$master isSequential]} {
        lappend new_flops [list $inst [dict get $cell connections CLK]]
    }
}

# pins of existing cells that take another net
foreach item [dict get $change reconnect] {
    set inst [find_inst [dict get $item instance]]
    set iterm [$inst findITerm [dict get $item pin]]
    touch [$iterm getNet]
    $iterm disconnect
    set target [find_net [dict get $item net]]
    $iterm connect $target
    touch $target
}
puts "eco: [llength $new_cells] cells added ([llength $new_flops] flip-flops), $removed removed,\
    [llength [dict get $change reconnect]] pins reconnected"

# first places
# each new cell starts at the mean of the pins it connects to, the new cells among them
# from their last estimate, until the estimates settle
set estimate {}
foreach inst $new_cells {
    dict set estimate [$inst getName] {}
}
for {set round 0} {$round < 48} {incr round} {
    # nets of many pins count only for cells that reach nothing else
    set fanout_limit [expr {$round < 40 ? 40 : 100000}]
    foreach inst $new_cells {
        if {$round >= 40 && [dict get $estimate [$inst getName]] ne {}} {
            continue
        }
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            if {[llength [$net getITerms]] > $fanout_limit} {
                continue
            }
            foreach other [$net getITerms] {
                set peer [$other getInst]
                if {$peer eq $inst} {
                    continue
                }
                set known [dict exists $estimate [$peer getName]]
                if {$known && [dict get $estimate [$peer getName]] eq {}} {
                    continue
                }
                lassign [expr {$known ? [dict get $estimate [$peer getName]] : [center $peer]}] x y
                lappend xs $x
                lappend ys $y
            }
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
        if {[llength $xs]} {
            dict set estimate [$inst getName] [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
        }
    }
}
foreach inst $new_cells {
    set place [dict get $estimate [$inst getName]]
    if {$place eq {}} {
        error "eco: [$inst getName] connects to nothing placed"
    }
    lassign $place x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# every start cell is locked while the new ones are placed, spread and legalized
proc lock_start {locked} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $::start_status [$inst getName]]} {
            $inst setPlacementStatus [expr {$locked ? "LOCKED" : [dict get $::start_status [$inst getName]]}]
        }
    }
}
proc legalize {} {
    lock_start 1
    mfg_apply_padding
    detailed_placement
    lock_start 0
}
lock_start 1
global_placement -incremental -skip_io -density $::env(PLACE_DENSITY)
lock_start 0
report_start_cells "global placement"
legalize
report_start_cells "legalized"

# clocks
# a new flip-flop takes the leaf net of the nearest register of its clock group in the start
# design, a leaf buffer of the same gate or the same ungated tree
set chain_of {}
foreach flop $new_flops {
    lassign $flop inst clock
    set peers [dict get $clock peers]
    if {![llength $peers]} {
        error "eco: [$inst getName] has no register of its clock group in the start design"
    }
    lassign [center $inst] x y
    set best ""
    foreach name $peers {
        set peer [find_inst $name]
        lassign [center $peer] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $peer
            set best_distance $distance
        }
    }
    set leaf [[$best findITerm CLK] getNet]
    [$inst findITerm CLK] connect $leaf
    touch $leaf
    dict set chain_of [$inst getName] [dict get $clock source]
    puts [format "eco: %s clocked by %s beside %s, %.1f um away" [$inst getName] [$leaf getName] [$best getName] \
        [expr {$best_distance / double($units)}]]
}

# scan chains
# a new flip-flop enters the chain of its clock right before the nearest flip-flop of that chain,
# and takes its scan enable from the same buffer
set chains {}
set channel [open $::env(ECO_CHAINS)]
foreach line [split [read $channel] \n] {
    if {[regexp {^chain (\d+) clock (\S+) length \d+ in (\S+) out (\S+)} $line -> index clock scan_in scan_out]} {
        set current $index
        dict set chains $index [dict create clock $clock in $scan_in out $scan_out flops {}]
    } elseif {[regexp {^\s+(\S+)} $line -> name]} {
        dict with chains $current {
            lappend flops $name
        }
    }
}
close $channel
foreach flop $new_flops {
    set inst [lindex $flop 0]
    set clock [dict get $chain_of [$inst getName]]
    lassign [center $inst] x y
    set best ""
    dict for {index chain} $chains {
        if {[dict get $chain clock] ne $clock} {
            continue
        }
        foreach name [dict get $chain flops] {
            set peer [$block findInst $name]
            if {$peer eq "NULL"} {
                error "eco: chain $index names $name, which the design lacks"
            }
            lassign [center $peer] px py
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $name
                set best_chain $index
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "eco: no chain of clock $clock for [$inst getName]"
    }
    set next [find_inst $best]
    set next_in [$next findITerm SI]
    set scan_net [$next_in getNet]
    [$inst findITerm SI] connect $scan_net
    $next_in disconnect
    $next_in connect [[$inst findITerm QN] getNet]
    [$inst findITerm SE] connect [[$next findITerm SE] getNet]
    touch $scan_net
    touch [[$inst findITerm QN] getNet]
    touch [[$next findITerm SE] getNet]
    set flops [dict get $chains $best_chain flops]
    set position [lsearch -exact $flops $best]
    dict set chains $best_chain flops [linsert $flops $position [$inst getName]]
}
set channel [open $dir/chains.txt w]
dict for {index chain} $chains {
    set length [llength [dict get $chain flops]]
    if {$length > $::env(SCAN_CHAIN_LIMIT)} {
        error "eco: chain $index holds $length flip-flops, over $::env(SCAN_CHAIN_LIMIT)"
    }
    puts $channel "chain $index clock [dict get $chain clock] length $length in [dict get $chain in] out [dict get $chain out]"
    foreach name [dict get $chain flops] {
        puts $channel "  $name"
    }
    puts "eco: chain $index clock [dict get $chain clock] $length flip-flops"
}
close $channel

# routing of the touched nets
mfg_routing_layers $::env(SIGNAL_LAYERS)
mfg_routing_adjustment
route_trunk_on_trunk_layers
global_route -start_incremental -allow_congestion
set rerouted 0
dict for {name flag} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
global_route -end_incremental -congestion_report_file $dir/congestion.rpt
estimate_parasitics -global_routing
report_stage_timing placed

# repair of the new logic on its routes, with every start cell untouched
foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
global_route -start_incremental -allow_congestion
lock_start 1
repair_design
repair_timing -setup -setup_margin $::env(BACKEND_SETUP_MARGIN) -skip_cell_moves -skip_placing_again
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -skip_cell_moves -skip_placing_again
lock_start 0
report_start_cells "repaired"
legalize
report_start_cells "legalized after repair"
foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} {
        $inst setDoNotTouch 0
    } else {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                touch $net
                set wire [$net getWire]
                if {$wire ne "NULL"} {
                    odb::dbWire_destroy $wire
                }
            }
        }
    }
}
global_route -end_incremental -congestion_report_file $dir/congestion.rpt
set rerouted [dict size $touched]
puts "eco: $rerouted nets routed again"
set channel [open $dir/rerouted.txt w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel

estimate_parasitics -global_routing
report_stage_timing eco
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew} -digits 1 \
    > $dir/eco_setup.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 > $dir/eco_hold.rpt

trim_rail_vias
lassign [split $::env(SIGNAL_LAYERS) -] bottom top
detailed_route -output_drc $dir/drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
set antennas [check_antennas -report_file $dir/antenna.rpt]
puts "route: $antennas antenna violations after routing"
if {$antennas} {
    repair_antennas -ratio_margin $::env(ANTENNA_MARGIN)
    detailed_route -output_drc $dir/drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
    set antennas [check_antennas -report_file $dir/antenna.rpt]
    puts "route: $antennas antenna violations after repair"
}

# fill: the start design's fill cells come back wherever no new cell stands, under their own names
set boxes {}
foreach inst [$block getInsts] {
    if {![dict exists $start_status [$inst getName]]} {
        set box [$inst getBBox]
        dict lappend boxes [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
set restored 0
set dropped {}
foreach filler $fillers {
    lassign $filler name master_name x y orient status
    set master [$db findMaster $master_name]
    set x1 [expr {$x + [$master getWidth]}]
    set y1 [expr {$y + [$master getHeight]}]
    set clear 1
    if {[dict exists $boxes $y]} {
        foreach box [dict get $boxes $y] {
            lassign $box bx0 bx1
            if {$x < $bx1 && $x1 > $bx0} {
                set clear 0
                break
            }
        }
    }
    if {!$clear} {
        lappend dropped $name
        continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    incr restored
}
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement -verbose
set channel [open $dir/fill_removed.txt w]
puts $channel [join $dropped \n]
close $channel
puts "eco: $restored fill cells back in place, [llength $dropped] gave way to new cells"

detailed_route -check_only -output_drc $dir/drc.rpt
set markers [count_markers $dir/drc.rpt]
set opens [check_wiring]
puts "route: $markers router markers, $opens wiring faults, $antennas antenna violations"

check_supply
check_macros
write_db $dir/fms.odb
write_def $dir/fms.def
