source [file join [file dirname [info script]] load.tcl]

read_db $::env(INPUT_DB)

set block [ord::get_db_block]
set units [$block getDefUnits]
set core [$block getCoreArea]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set core_x [expr {double([$core xMin]) / $units}]
set core_y [expr {double([$core yMin]) / $units}]
lassign [free_gap_offset M7 $core_x] m5_offset period
lassign [free_gap_offset M6 $core_y] m8_offset -

set m5_pitch [expr {$period * round($::env(SUPPLY_STRAP_PITCH) / $period)}]
set m8_pitch [expr {$period * round($::env(SUPPLY_BRIDGE_PITCH) / $period)}]
set m9_pitch $::env(SUPPLY_MESH_PITCH)
if {round($m5_pitch / $period) % 2 || round($m8_pitch / $period) % 2} {
    error "pdn: strap pitches must hold an even number of reserved-track periods"
}
puts [format "pdn: M5 straps every %.3f um from %.3f, M8 every %.3f um from %.3f, period %.3f um" \
    $m5_pitch $m5_offset $m8_pitch $m8_offset $period]

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(SUPPLY_STRAP_WIDTH) -pitch $m5_pitch -offset $m5_offset \
    -spacing [expr {$m5_pitch / 2 - $::env(SUPPLY_STRAP_WIDTH)}]
add_pdn_stripe -grid core -layer M8 -width $::env(SUPPLY_BRIDGE_WIDTH) -pitch $m8_pitch -offset $m8_offset \
    -spacing [expr {$m8_pitch / 2 - $::env(SUPPLY_BRIDGE_WIDTH)}]
add_pdn_stripe -grid core -layer M9 -width $::env(SUPPLY_MESH_WIDTH) -pitch $m9_pitch -offset [expr {$m9_pitch / 4}] \
    -spacing [expr {$m9_pitch / 2 - $::env(SUPPLY_MESH_WIDTH)}]
add_pdn_connect -grid core -layers {M1 M5}
add_pdn_connect -grid core -layers {M5 M8} -max_rows 1 -max_columns 1
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macros
# the core M5 straps cross every macro, so its grid only joins them to the M4 supply stripes.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $::env(MACRO_MASTER) \
    -halo [lrepeat 4 $::env(MACRO_HALO)]
add_pdn_connect -grid macros -layers {M4 M5}

file delete $::env(STAGE_DIR)/failed_vias.rpt
pdngen -failed_via_report $::env(STAGE_DIR)/failed_vias.rpt

# a strap that only grazes the end of a macro stripe or of a rail beside a channel gets
# no via there; the stripe or rail still joins the other straps, which check_supply proves below
set failed 0
if {[file exists $::env(STAGE_DIR)/failed_vias.rpt]} {
    set report [open $::env(STAGE_DIR)/failed_vias.rpt]
    set failed [llength [regexp -all -inline {violation type} [read $report]]]
    close $report
}
puts "pdn: $failed vias not built, listed in failed_vias.rpt"

# V1 keep-out around the rail vias
# The deck asks 30 nm corner to corner between V1 cuts with no M2 end-cap, where the router
# holds only the LEF's 18 nm, and its pin vias next to a rail via array broke that rule.
# Each array gets a V1 obstruction 30 nm larger on every side. The router keeps its own
# spacing from most obstructions but lets some pin vias come closer, so the obstruction
# covers the whole 30 nm and only an overlap would break it.
set v1 [[ord::get_db_tech] findLayer V1]
set keep_out [expr {round(0.030 * $units)}]
set kept 0
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] || [$sbox getBlockVia] eq "NULL"} {
                continue
            }
            set cuts {}
            foreach box [[$sbox getBlockVia] getBoxes] {
                if {[$box getTechLayer] eq $v1} {
                    lappend cuts [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                }
            }
            if {![llength $cuts]} {
                continue
            }
            lassign [$sbox getViaXY] x y
            set x0 [tcl::mathfunc::min {*}[lmap {a b c d} $cuts {set a}]]
            set y0 [tcl::mathfunc::min {*}[lmap {a b c d} $cuts {set b}]]
            set x1 [tcl::mathfunc::max {*}[lmap {a b c d} $cuts {set c}]]
            set y1 [tcl::mathfunc::max {*}[lmap {a b c d} $cuts {set d}]]
            odb::dbObstruction_create $block $v1 [expr {$x + $x0 - $keep_out}] [expr {$y + $y0 - $keep_out}] \
                [expr {$x + $x1 + $keep_out}] [expr {$y + $y1 + $keep_out}]
            incr kept
        }
    }
}
puts "pdn: $kept rail via arrays kept clear of the router's V1 by [expr {double($keep_out) / $units}] um"

check_supply
check_macros
write_db $::env(STAGE_DIR)/fms.odb
