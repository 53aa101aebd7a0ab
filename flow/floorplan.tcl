source [file join [file dirname [info script]] load.tcl]

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_lef $::env(MACRO_LEF)
read_verilog $::env(NETLIST)
link_design fms

read_constraints $::env(LAYOUT_SDC)
check_constraints

set block [ord::get_db_block]
set units [$block getDefUnits]
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(SITE)]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [expr {double([$site getWidth]) / $units}]
set row_height [expr {double([$site getHeight]) / $units}]

# area of the scan netlist
set cell_area 0.0
set macro_area 0.0
set twins 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($units * $units)}]
        continue
    }
    set twin [scan_twin $master]
    if {$twin ne ""} {
        set master $twin
        incr twins
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($units * $units)}]
}
set aspect $::env(CORE_ASPECT)
set rows $::env(CORE_ROWS)
set core_height [expr {$rows * $row_height}]
set core_width [expr {$aspect * $core_height}]
set margin [expr {$::env(CORE_MARGIN_ROWS) * $row_height}]
set die_width [expr {$core_width + 2 * $aspect * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

puts "floorplan: cells $cell_area um2 ($twins flip-flops counted as their scan twins), macros $macro_area um2"
puts [format "floorplan: %d rows of %.3f um, core %.3f x %.3f um, utilization %.2f%%" \
    $rows $row_height $core_width $core_height [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts [format "floorplan: margins %.3f um north and south, %.3f um east and west, die %.3f x %.3f um" \
    $margin [expr {$aspect * $margin}] $die_width $die_height]

# coordinates go in rounded to the database unit, since a value a hair over a row edge adds a row
proc microns {values} {
    lmap value $values {format %.3f $value}
}
initialize_floorplan -site $::env(SITE) \
    -die_area [microns [list 0 0 $die_width $die_height]] \
    -core_area [microns [list [expr {$aspect * $margin}] $margin [expr {$aspect * $margin + $core_width}] [expr {$margin + $core_height}]]]
source $::env(KIT_TRACKS)

set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $units}]
set core_y [expr {double([$core yMin]) / $units}]
set core_top [expr {double([$core yMax]) / $units}]

# macro rows
# table 0 is the north row and table 1 the south row, way 0 at the west end. Pairs stand
# back to back, so the pins of ways 2k and 2k+1 face one channel, and an odd last way
# faces a channel of its own. The read data pins sit at the low end of the macro, so the
# south row is flipped to bring them to the centre band.
set macro_master [[ord::get_db] findMaster $::env(MACRO_MASTER)]
set macro_width [expr {double([$macro_master getWidth]) / $units}]
set macro_height [expr {double([$macro_master getHeight]) / $units}]
set channel $::env(MACRO_CHANNEL)

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(MACRO_MASTER)} {
        continue
    }
    if {![regexp $::env(MACRO_PATTERN) [$inst getName] -> table way]} {
        error "floorplan: cannot read table and way from [$inst getName]"
    }
    if {[dict exists $macros $table $way]} {
        error "floorplan: table $table way $way found twice"
    }
    dict set macros $table $way $inst
}
set ways [dict size [dict get $macros 0]]
foreach table {0 1} {
    for {set way 0} {$way < $ways} {incr way} {
        if {![dict exists $macros $table $way]} {
            error "floorplan: table $table has no way $way of $ways"
        }
    }
}
if {[llength [macro_instances]] != 2 * $ways} {
    error "floorplan: [llength [macro_instances]] macros, expected [expr {2 * $ways}]"
}

proc snap_site {x} {
    global core_x site_width
    expr {$core_x + ceil(($x - $core_x) / $site_width - 1e-6) * $site_width}
}

# pin column of the macro, west side, in database units
set pin_west_edge [$macro_master getWidth]
set pin_east_edge 0
foreach mterm [$macro_master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
        continue
    }
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set pin_west_edge [expr {min($pin_west_edge, [$box xMin])}]
            set pin_east_edge [expr {max($pin_east_edge, [$box xMax])}]
        }
    }
}
set m5_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
set m5_origin [lindex [$m5_grid getGridX] 0]
set m5_pitch [expr {[lindex [$m5_grid getGridX] 1] - $m5_origin}]
set pin_clearance [expr {round(0.006 * $units)}]

# The pin column must lie between two M5 tracks. Where a track runs over the pins, the
# router drops its vias onto them, and their M4 pads reach the ends of the macro's supply
# stripes 24 nm past the pins (shorts and spacing faults at every pin). 6 nm of clearance
# to the nearest track is the phase of the columns that routed clean.
proc pins_between_tracks {x side} {
    global units macro_master pin_west_edge pin_east_edge m5_origin m5_pitch pin_clearance
    set x [expr {round($x * $units)}]
    if {$side eq "west"} {
        set low [expr {$x + $pin_west_edge}]
        set high [expr {$x + $pin_east_edge}]
    } else {
        set low [expr {$x + [$macro_master getWidth] - $pin_east_edge}]
        set high [expr {$x + [$macro_master getWidth] - $pin_west_edge}]
    }
    set offset [expr {($low - $m5_origin) % $m5_pitch}]
    expr {$offset >= $pin_clearance && $offset + $high - $low + $pin_clearance <= $m5_pitch}
}

proc snap_slot {x side} {
    global site_width
    set x [snap_site $x]
    for {set step 0} {![pins_between_tracks $x $side]} {incr step} {
        if {$step > 16} {
            error "floorplan: no site puts the macro pins between M5 tracks"
        }
        set x [expr {$x + $site_width}]
    }
    return $x
}

# west edge and pin side of each way, and the channels between them
proc macro_slots {start} {
    global ways macro_width channel site_width
    set x $start
    set slots {}
    set channels {}
    for {set way 0} {$way < $ways} {incr way} {
        if {$way % 2 == 0 && $way < $ways - 1} {
            # back to back with the way before, a whole site apart, since the few nm that
            # rounding to the site grid leaves are under the spacing of their M1 to M3 obstructions
            if {$way > 0} {
                set x [expr {$x + $site_width}]
            }
            set x [snap_slot $x east]
            dict set slots $way [list $x east]
            lappend channels [expr {$x + $macro_width}]
            set x [expr {$x + $macro_width + $channel}]
        } else {
            if {$way % 2 == 0} {
                lappend channels $x
                set x [expr {$x + $channel}]
            }
            set x [snap_slot $x west]
            dict set slots $way [list $x west]
            set x [expr {$x + $macro_width}]
        }
    }
    list $slots $channels $x
}

# the row moves east by whole sites until no M5 supply strap only grazes the end of a
# macro's M4 supply stripes, where it could get no via
lassign [free_gap_offset M7 $core_x] strap_offset period
set strap_step [expr {$period * round($::env(SUPPLY_STRAP_PITCH) / $period) / 2}]
set strap_half [expr {$::env(SUPPLY_STRAP_WIDTH) / 2}]
set stripe_ends {}
foreach mterm [$macro_master getMTerms] {
    if {[$mterm getSigType] eq "POWER"} {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend stripe_ends [expr {double([$box xMin]) / $units}] [expr {double([$box xMax]) / $units}]
            }
        }
    }
}
set stripe_ends [list [tcl::mathfunc::min {*}$stripe_ends] [tcl::mathfunc::max {*}$stripe_ends]]

proc grazing_straps {slots} {
    global core_x strap_offset strap_step strap_half stripe_ends macro_width
    set count 0
    dict for {way slot} $slots {
        set x [lindex $slot 0]
        foreach end $stripe_ends {
            foreach edge [list [expr {$x + $end}] [expr {$x + $macro_width - $end}]] {
                set nearest [expr {$core_x + $strap_offset + round(($edge - $core_x - $strap_offset) / $strap_step) * $strap_step}]
                if {abs($nearest - $edge) < $strap_half} {
                    incr count
                }
            }
        }
    }
    return $count
}

set start [expr {$core_x + $::env(HASH_WIDTH)}]
for {set shift 0} {$shift <= round(2 * $strap_step / $site_width)} {incr shift} {
    lassign [macro_slots [expr {$start + $shift * $site_width}]] slots channels macro_east
    set grazes [grazing_straps $slots]
    if {$grazes == 0} {
        break
    }
}
puts "floorplan: macro rows moved $shift sites east, $grazes stripe ends grazed by a strap"
puts [format "floorplan: hash region %.1f um, macro rows %.1f to %.1f um, east region %.1f um" \
    [expr {[lindex [dict get $slots 0] 0] - $core_x}] [lindex [dict get $slots 0] 0] $macro_east \
    [expr {double([$core xMax]) / $units - $macro_east}]]

set pin_center 0
foreach mterm [$macro_master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
        set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
        set pin_center [expr {([$box yMin] + [$box yMax]) / 2}]
        break
    }
}
set pin_layer [[ord::get_db_tech] findLayer M4]
set pin_tracks [$block findTrackGrid $pin_layer]
set track_origin [lindex [$pin_tracks getGridY] 0]
set track_pitch [expr {[lindex [$pin_tracks getGridY] 1] - $track_origin}]

# lowest or highest row edge at which the macro's pins fall on M4 tracks
proc macro_row_y {flipped from_top} {
    global units row_height core_y core_top macro_height macro_master pin_center track_origin track_pitch
    set rows [expr {int(floor(($core_top - $core_y - $macro_height) / $row_height))}]
    for {set step 0} {$step <= $rows} {incr step} {
        set row [expr {$from_top ? $rows - $step : $step}]
        set y [expr {round(($core_y + $row * $row_height) * $units)}]
        set pin [expr {$flipped ? $y + [$macro_master getHeight] - $pin_center : $y + $pin_center}]
        if {($pin - $track_origin) % $track_pitch == 0} {
            return [expr {double($y) / $units}]
        }
    }
    error "floorplan: no row puts the macro pins on M4 tracks"
}

set north_y [macro_row_y 0 1]
set south_y [macro_row_y 1 0]
dict for {table row} $macros {
    dict for {way inst} $row {
        lassign [dict get $slots $way] x side
        if {$table == 0} {
            set y $north_y
            set orient [expr {$side eq "west" ? "R0" : "MY"}]
        } else {
            set y $south_y
            set orient [expr {$side eq "west" ? "MX" : "R180"}]
        }
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
        $inst setPlacementStatus FIRM
        odb::dbBox_create $inst {*}[lrepeat 4 [expr {round($::env(MACRO_HALO) * $units)}]]
        puts [format "floorplan: table %d way %d at (%.3f, %.3f) %s pins %s" $table $way $x $y $orient $side]
    }
}
check_macros

# taps
tapcell -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -distance $::env(TAP_DISTANCE) \
    -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# a row piece that tapcell left without a tap, as in the macro channels, gets one at its
# west end, so that no cell lies beyond the kit's tap distance.
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL)]
set tapped {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tap_master} {
        set location [$inst getLocation]
        dict lappend tapped [lindex $location 1] [lindex $location 0]
    }
}
set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set covered 0
    if {[dict exists $tapped [$box yMin]]} {
        foreach x [dict get $tapped [$box yMin]] {
            if {$x >= [$box xMin] && $x < [$box xMax]} {
                set covered 1
                break
            }
        }
    }
    if {!$covered} {
        set tap [odb::dbInst_create $block $tap_master "TAP_ROW_[incr added]"]
        $tap setOrient [$row getOrient]
        $tap setLocation [$box xMin] [$box yMin]
        $tap setPlacementStatus LOCKED
    }
}
puts "floorplan: $added taps added to row pieces without one"

# pins
proc spread_pins {names layer edge from to} {
    global die_width die_height
    set count [llength $names]
    set step [expr {($to - $from) / $count}]
    set position [expr {$from + $step / 2}]
    foreach name $names {
        switch $edge {
            west  { set location [list 0 $position] }
            east  { set location [list $die_width $position] }
            south { set location [list $position 0] }
            north { set location [list $position $die_height] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

set core_right [expr {double([$core xMax]) / $units}]
spread_pins [concat [bus desc_key 320] desc_valid [bus desc_meta 64]] M4 west $core_y $core_top
spread_pins [concat [bus mir_data 96] mir_type mir_valid] M4 east $core_y $core_top

# clock and core reset above the centre band, time base at the north-east corner
set center [expr {$die_width / 2}]
spread_pins {rst_n clk} M5 north [expr {$center - 1}] [expr {$center + 1}]
set time_start [expr {$macro_east + 2}]
spread_pins [concat tb_rst_n tb_clk [bus tb_time 48]] M5 north $time_start [expr {$core_right - 2}]

# each chain's input and output side by side, chains west to east, test controls in the middle
set scan_step [expr {($core_right - $core_x) / 12}]
for {set chain 0} {$chain < 12} {incr chain} {
    set x [expr {$core_x + ($chain + 0.5) * $scan_step}]
    spread_pins [list "scan_in\[$chain\]" "scan_out\[$chain\]"] M5 south [expr {$x - 0.5}] [expr {$x + 0.5}]
}
spread_pins {scan_en test_mode} M5 south [expr {$center - 1}] [expr {$center + 1}]

set unplaced 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
        puts "floorplan: port [$bterm getName] has no pin"
        incr unplaced
    }
}
if {$unplaced} {
    error "floorplan: $unplaced ports without a pin"
}

# soft blockages at the channel mouths
# global placement would fill the channels with logic and the routes of 210 pins a
# macro would then overflow at the mouths. Repair and legalization may still use them.
set mouth_depth $::env(CHANNEL_MOUTH_DEPTH)
foreach channel_west $channels {
    set x0 [expr {$channel_west + $::env(MACRO_HALO)}]
    set x1 [expr {$channel_west + $channel - $::env(MACRO_HALO)}]
    foreach {y0 y1} [list [expr {$north_y - $::env(MACRO_HALO)}] [expr {$north_y + $mouth_depth}] \
                         [expr {$south_y + $macro_height - $mouth_depth}] [expr {$south_y + $macro_height + $::env(MACRO_HALO)}]] {
        set blockage [odb::dbBlockage_create $block {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $units)}}]]
        $blockage setSoft
    }
}

# port register regions
# input, output and time capture registers are held in short boxes beside their own pins.
# Their loads would otherwise pull them up to 80 um along or away from the edge (the
# metadata rides to the east edge), and the port budgets leave no room for that wire. The
# time capture registers load through their enable gate. The S0 clock gates take
# desc_valid in its own cycle, so they sit in the input strip beside its pin.
#
# the hash, the centre logic and the east logic get no region. The netlist is flat and
# their gates carry no unit name, so a region would hold the registers away from their
# logic, and placement keeps non-members out of a region. Pins and data flow place them,
# and detailed placement reports each unit's share of registers in its band.
proc pin_center {bterm} {
    set box [$bterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# registers behind each port, through buffers and up to logic_levels gates: {register pin_position}
proc port_registers {pattern {logic_levels 0}} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![string match $pattern [$bterm getName]] || [$bterm getNet] eq "NULL"} {
            continue
        }
        set input [expr {[$bterm getIoType] eq "INPUT"}]
        set nets [list [$bterm getNet]]
        for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
            set next {}
            foreach net $nets {
                foreach iterm [$net getITerms] {
                    set inst [$iterm getInst]
                    set master [$inst getMaster]
                    if {!($input ? [$iterm isInputSignal] : [$iterm isOutputSignal])} {
                        continue
                    }
                    if {[$master isSequential] && ![$master isBlock]} {
                        if {![dict exists $found [$inst getName]]} {
                            dict set found [$inst getName] [list $inst [pin_center $bterm]]
                        }
                    } elseif {[regexp {^(BUF|HB|INV)} [$master getName]] || $depth < $logic_levels} {
                        foreach other [$inst getITerms] {
                            if {($input ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
                                lappend next [$other getNet]
                            }
                        }
                    }
                }
            }
            set nets $next
        }
    }
    dict values $found
}

# one region for each stretch of the edge, holding the registers of the pins in it
# stretches are whole rows (or sites) long, and a short last one joins the one before it.
proc port_regions {name registers axis low high across_low across_high} {
    global block units row_height site_width
    set step [expr {round(($axis eq "y" ? $row_height : $site_width) * $units)}]
    set low [expr {round($low * $units)}]
    set high [expr {round($high * $units)}]
    set band [expr {$step * round($::env(PORT_BAND_LENGTH) * $units / $step)}]
    set bins [expr {($high - $low) / $band}]
    set members {}
    foreach entry $registers {
        lassign $entry inst position
        set along [lindex $position [expr {$axis eq "y"}]]
        set bin [expr {min(($along - $low) / $band, $bins - 1)}]
        dict lappend members $bin $inst
    }
    set across [list [expr {round($across_low * $units)}] [expr {round($across_high * $units)}]]
    set count 0
    dict for {bin insts} $members {
        set from [expr {$low + $bin * $band}]
        set to [expr {$bin == $bins - 1 ? $high : $from + $band}]
        set region [odb::dbRegion_create $block "${name}_$bin"]
        if {$axis eq "y"} {
            odb::dbBox_create $region [lindex $across 0] $from [lindex $across 1] $to
        } else {
            odb::dbBox_create $region $from [lindex $across 0] $to [lindex $across 1]
        }
        foreach inst $insts {
            $region addInst $inst
        }
        incr count [llength $insts]
    }
    puts "floorplan: $count $name in [dict size $members] regions of $::env(PORT_BAND_LENGTH) um"
}

set strip $::env(PORT_STRIP_WIDTH)
set inputs [port_registers desc_*]
set valid_pin [pin_center [$block findBTerm desc_valid]]
foreach inst [$block getInsts] {
    if {[regexp $::env(INPUT_GATE_PATTERN) [$inst getName]]} {
        lappend inputs [list $inst $valid_pin]
    }
}
port_regions input_registers $inputs y $core_y $core_top $core_x [expr {$core_x + $strip}]
port_regions output_registers [port_registers mir_*] y $core_y $core_top [expr {$core_right - $strip}] $core_right
port_regions time_capture [port_registers tb_time* 1] x $core_x $core_right \
    [expr {$core_top - $::env(TIME_CAPTURE_DEPTH)}] $core_top

# root-level clock gates
# every gate but the S0 ones sits beside the clock root in the centre band, so that the
# trunk ends at the gates and only the gated branches reach out to the registers.
set gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && [string match ICG* [[$inst getMaster] getName]]
        && ![regexp $::env(INPUT_GATE_PATTERN) [$inst getName]]} {
        lappend gates $inst
    }
}
lassign $::env(ROOT_GATE_BOX) gate_width gate_height
set band_y [expr {($south_y + $macro_height + $north_y) / 2}]
set gate_region [odb::dbRegion_create $block root_gates]
odb::dbBox_create $gate_region {*}[lmap value [list [expr {$center - $gate_width / 2}] [expr {$band_y - $gate_height / 2}] \
    [expr {$center + $gate_width / 2}] [expr {$band_y + $gate_height / 2}]] {expr {round($value * $units)}}]
foreach inst $gates {
    $gate_region addInst $inst
}
puts [format "floorplan: %d root-level clock gates at (%.1f, %.1f)" [llength $gates] $center $band_y]

# reserved tracks
mfg_reserve_tracks

check_macros
write_db $::env(STAGE_DIR)/fms.odb
