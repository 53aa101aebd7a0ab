read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_lef $::env(MACRO_LEF)
read_def $::env(PICTURE_DEF)

# the named nets with the cells around them; every other signal wire is taken out
set block [ord::get_db_block]
set units [$block getDefUnits]
set named {}
foreach name $::env(PICTURE_NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        error "picture: no routed net $name in $::env(PICTURE_DEF)"
    }
    dict set named $name 1
}
set box {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    if {![dict exists $named [$net getName]]} {
        odb::dbWire_destroy $wire
        continue
    }
    foreach iterm [$net getITerms] {
        set rect [[$iterm getInst] getBBox]
        set corners [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        if {$box eq ""} {
            set box $corners
        } else {
            lassign $box x0 y0 x1 y1
            set box [list [expr {min($x0, [lindex $corners 0])}] [expr {min($y0, [lindex $corners 1])}] \
                [expr {max($x1, [lindex $corners 2])}] [expr {max($y1, [lindex $corners 3])}]]
        }
    }
}

# the window holds the cells on the nets with a margin on each side
set margin [expr {$::env(PICTURE_MARGIN) * $units}]
lassign $box x0 y0 x1 y1
set area [list [expr {double($x0 - $margin) / $units}] [expr {double($y0 - $margin) / $units}] \
    [expr {double($x1 + $margin) / $units}] [expr {double($y1 + $margin) / $units}]]
# cell outlines only, so that the wires stand out
set shown {}
foreach layer {V0 M1 M6 M7 M8 M9 V5 V6 V7 V8 Pad} {
    lappend shown -display_option [list "Layers/$layer" false]
}
lappend shown -display_option {Nets/Power false} -display_option {Nets/Ground false}
set resolution [expr {([lindex $area 2] - [lindex $area 0]) / $::env(PICTURE_WIDTH)}]
file delete $::env(PICTURE_IMAGE)
save_image -area $area -resolution $resolution {*}$shown $::env(PICTURE_IMAGE)
if {![file exists $::env(PICTURE_IMAGE)]} {
    error "picture: $::env(PICTURE_IMAGE) was not written"
}
puts "picture: $::env(PICTURE_IMAGE), window [join [lmap value $area {format %.2f $value}] { }] um"
