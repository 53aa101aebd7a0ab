read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_lef $::env(MACRO_LEF)
read_def $::env(PICTURE_DEF)

# only the cells that the ECO added, with the macros for orientation
set channel [open $::env(PICTURE_CELLS)]
set added {}
foreach name [split [read $channel] \n] {
    if {$name ne ""} {
        dict set added $name 1
    }
}
close $channel
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $added [$inst getName]]} {
        incr kept
    } elseif {![[$inst getMaster] isBlock]} {
        odb::dbInst_destroy $inst
    }
}
if {!$kept} {
    error "picture: none of the cells in $::env(PICTURE_CELLS) is in $::env(PICTURE_DEF)"
}

set shown {}
foreach layer {M6 M7 M8 M9 V5 V6 V7 V8 Pad} {
    lappend shown -display_option [list "Layers/$layer" false]
}
lappend shown -display_option {Nets/Signal false} -display_option {Nets/Clock false} -display_option {Nets/Power false} \
    -display_option {Nets/Ground false}

set block [ord::get_db_block]
set die [$block getDieArea]
set units [$block getDefUnits]
set resolution [expr {double([$die dx]) / $units / $::env(PICTURE_WIDTH)}]
file delete $::env(PICTURE_IMAGE)
save_image -resolution $resolution {*}$shown $::env(PICTURE_IMAGE)
if {![file exists $::env(PICTURE_IMAGE)]} {
    error "picture: $::env(PICTURE_IMAGE) was not written"
}
puts "picture: $::env(PICTURE_IMAGE), $kept added cells"
