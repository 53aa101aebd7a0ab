read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_lef $::env(MACRO_LEF)
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set units [$block getDefUnits]

# gates from the list
set channel [open $::env(PICTURE_CELLS)]
set gates {}
foreach name [split [read $channel] \n] {
    if {$name eq ""} {
        continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "picture: no gate $name in $::env(PICTURE_DEF)"
    }
    lappend gates $inst
}
close $channel

# Each gated clock is followed from the gate's output through the tree's buffers to the macro
# clock pins, because the tree builder placed a buffer between every gate and its macro.
set gate_group 4
set read_group 2
set write_group 1
set kept {}
set drawn {}
set reached 0
foreach gate $gates {
    set group [expr {[string match *u_write_gate* [$gate getName]] ? $write_group : $read_group}]
    dict set kept [$gate getName] $gate_group
    set output NULL
    foreach iterm [$gate getITerms] {
        if {[$iterm isOutputSignal]} {
            set output [$iterm getNet]
        }
    }
    if {$output eq "NULL"} {
        error "picture: [$gate getName] drives no net"
    }
    set pending [list $output]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        dict set drawn [$net getName] $group
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$inst getName] eq [$gate getName] || ![$iterm isInputSignal]} {
                continue
            }
            set master [$inst getMaster]
            if {[$master isBlock]} {
                incr reached
                continue
            }
            if {![string match BUF* [$master getName]] && ![string match INV* [$master getName]]} {
                error "picture: the clock of [$gate getName] reaches [$inst getName], no buffer or macro"
            }
            dict set kept [$inst getName] $group
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                    lappend pending [$pin getNet]
                }
            }
        }
    }
}
if {$reached < [llength $gates]} {
    error "picture: the [llength $gates] gates reach $reached macro clock pins"
}

# only the gates, their buffers and the macros, and only the gated clock wires
foreach inst [$block getInsts] {
    if {![dict exists $kept [$inst getName]] && ![[$inst getMaster] isBlock]} {
        odb::dbInst_destroy $inst
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $drawn [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# Highlights and the save are made inside the window, which exists offscreen as well, because
# without it highlight_inst and highlight_net do nothing.
set die [$block getDieArea]
set resolution [expr {double([$die dx]) / $units / $::env(PICTURE_WIDTH)}]
# the macros' pin and blockage shapes on M1 to M4 would cover the wires
set shown {}
foreach option {Nets/Power Nets/Ground Layers/M1 Layers/M2 Layers/M3 Layers/M4 Layers/V1 Layers/V2 Layers/V3} {
    lappend shown -display_option [list $option false]
}
file delete $::env(PICTURE_IMAGE)
gui::show {
    dict for {name group} $kept {
        gui::highlight_inst $name $group
    }
    dict for {name group} $drawn {
        gui::highlight_net $name $group
    }
    # legend
    gui::add_label 30 58 "macro clock gates ([llength $gates])" "left center" red 14
    gui::add_label 30 53 "read clocks to the macros" "left center" cyan 14
    gui::add_label 30 48 "write clocks to the macros" "left center" yellow 14
    save_image -resolution $resolution {*}$shown $::env(PICTURE_IMAGE)
} false
if {![file exists $::env(PICTURE_IMAGE)]} {
    error "picture: $::env(PICTURE_IMAGE) was not written"
}
puts "picture: $::env(PICTURE_IMAGE), [llength $gates] gates, [dict size $drawn] nets to $reached macro clock pins"
