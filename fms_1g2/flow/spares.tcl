source [file join [file dirname [info script]] load.tcl]

read_db $::env(INPUT_DB)
read_constraints $::env(LAYOUT_SDC)
check_constraints

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDefUnits]
set core [$block getCoreArea]
set pitch [expr {round($::env(SPARE_PITCH) * $units)}]
set clearance [expr {round($::env(SPARE_CLEARANCE) * $units)}]

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "${name}_net"]
        $bterm connect $net
    }
    return $net
}

proc overlaps {box x0 y0 x1 y1} {
    expr {$x0 < [lindex $box 2] && $x1 > [lindex $box 0] && $y0 < [lindex $box 3] && $y1 > [lindex $box 1]}
}

# keep-outs: macros with their clearance, and every region and hard blockage
set keep_out {}
foreach inst [macro_instances] {
    set box [$inst getBBox]
    lappend keep_out [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
        [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# flip-flops of each clock, for the clock of the nearest register
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clocks [lsort -unique [lmap clock [get_property [get_pins "[$inst getName]/CLK"] clocks] {get_name $clock}]]
    if {[llength $clocks] != 1} {
        continue
    }
    lassign [$inst getLocation] x y
    lappend flops [list $x $y [lindex $clocks 0]]
}

proc nearest_clock {x y} {
    set best ""
    set distance ""
    foreach flop $::flops {
        lassign $flop fx fy clock
        set here [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$distance eq "" || $here < $distance} {
            set distance $here
            set best $clock
        }
    }
    return $best
}

# group contents: one tie cell, then the spares in a row
set members {}
foreach {kind master count} $::env(SPARE_GROUP) {
    set found [$db findMaster $master]
    if {$found eq "NULL"} {
        error "spares: no master $master"
    }
    for {set index 0} {$index < $count} {incr index} {
        lappend members $kind$index $found
    }
}
set tie_master [$db findMaster $::env(SPARE_TIE)]
set group_width [$tie_master getWidth]
foreach {name master} $members {
    incr group_width [$master getWidth]
}
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]

set scan_enable [port_net scan_en]
set list_file [open $::env(STAGE_DIR)/spares.txt w]
puts $list_file "# spare cells: name master clock x_um y_um (inputs tied low, outputs unloaded)"
set groups 0
set cells 0
set clock_count [dict create]

set columns [expr {([$core xMax] - [$core xMin]) / $pitch}]
set rows [expr {([$core yMax] - [$core yMin]) / $pitch}]
set x_start [expr {[$core xMin] + (([$core xMax] - [$core xMin]) - ($columns - 1) * $pitch) / 2}]
set y_start [expr {[$core yMin] + (([$core yMax] - [$core yMin]) - ($rows - 1) * $pitch) / 2}]
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$x_start + $column * $pitch - $group_width / 2}]
        set y [expr {$y_start + $row * $pitch}]
        set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
        set free 1
        foreach box $keep_out {
            if {[overlaps $box $x $y [expr {$x + $group_width}] [expr {$y + $row_height}]]} {
                set free 0
                break
            }
        }
        if {!$free} {
            continue
        }

        set group [format "spare_%02d_%02d" $row $column]
        set clock [nearest_clock [expr {$x + $group_width / 2}] $y]
        set clock_net [[$block findBTerm $clock] getNet]
        set tie [odb::dbInst_create $block $tie_master ${group}_tie]
        set tie_net [odb::dbNet_create $block ${group}_low]
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal]} {
                $iterm connect $tie_net
            }
        }
        set placed [list $tie]
        foreach {kind master} $members {
            set inst [odb::dbInst_create $block $master ${group}_$kind]
            lappend placed $inst
            if {[string match SDFH* [$master getName]]} {
                [$inst findITerm D] connect $tie_net
                [$inst findITerm CLK] connect $clock_net
                [$inst findITerm SE] connect $scan_enable
                set output [odb::dbNet_create $block "${group}_${kind}_scan"]
                [$inst findITerm QN] connect $output
                [$inst findITerm SI] connect $output
                dict incr clock_count $clock
            } else {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm connect $tie_net
                    }
                }
            }
        }

        $tie_net setDoNotTouch 1

        # side by side in one row; detailed placement legalizes them with the rest
        set left $x
        foreach inst $placed {
            $inst setLocation $left $y
            $inst setPlacementStatus PLACED
            set left [expr {$left + [[$inst getMaster] getWidth]}]
            puts $list_file [format "%s %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] $clock \
                [expr {double([lindex [$inst getLocation] 0]) / $units}] [expr {double($y) / $units}]]
            # a spare flip-flop stays free, since the clock tree builder stops on one it may not touch
            if {![string match SDFH* [[$inst getMaster] getName]]} {
                $inst setDoNotTouch 1
            }
            incr cells
        }
        incr groups
    }
}
close $list_file
puts "spares: $groups groups of [expr {[llength $members] / 2 + 1}] cells every $::env(SPARE_PITCH) um, $cells cells, flip-flops by clock: $clock_count"

global_connect
check_supply none
check_macros
write_db $::env(STAGE_DIR)/fms.odb
