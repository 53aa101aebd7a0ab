set_thread_count $::env(THREADS)
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_lef $::env(MACRO_LEF)
read_def $::env(ECO_BASE_DEF)

set block [ord::get_db_block]
set dir $::env(STAGE_DIR)

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

proc net_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return [expr {$loads + [llength [$net getBTerms]]}]
}

# pin moves
source $::env(ECO_REWIRE)
set changed {}
foreach move $eco_rewire {
    lassign $move inst_name pin_name net_name
    set iterm [[find_inst $inst_name] findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "eco: no pin $inst_name/$pin_name"
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        $net setSigType SIGNAL
        puts "eco: net $net_name created"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {[$old getName] eq $net_name} {
            error "eco: $inst_name/$pin_name is already on $net_name"
        }
        dict set changed [$old getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set changed $net_name 1
    puts "eco: $inst_name/$pin_name to $net_name, from [expr {$old eq "NULL" ? "no net" : [$old getName]}]"
}

# a net left with its driver alone is taken off it, so that the driver stands like a spare
set removed {}
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {[net_loads $net] == 0} {
        foreach iterm [$net getITerms] {
            puts "eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] left without a load"
            $iterm disconnect
        }
        odb::dbNet_destroy $net
        dict unset changed $name
        lappend removed $name
    }
}
set changed [dict keys $changed]

# Every other net is held as special wiring, which the router neither moves nor rips up. The
# router's ECO mode would reroute neighbours and trunks, and no wire type stops it.
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set held 0
set boxes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -exact $changed [$net getName]] >= 0} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lassign [$shape getViaXY] x y
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr boxes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "eco: $held nets held as special wiring, $boxes shapes"

foreach name $changed {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [llength $changed] nets to route ([join $changed {, }]), [llength $removed] removed ([join $removed {, }])"

# the changed nets stay below the frozen layers
set_routing_layers -signal $::env(ECO_LAYERS)
lassign [split $::env(ECO_LAYERS) -] bottom top
global_route -verbose
detailed_route -output_drc $dir/drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
set antennas [check_antennas -report_file $dir/antenna.rpt]
puts "eco: $antennas antenna violations on the changed nets"

write_def $dir/routed.def
set channel [open $dir/nets.txt w]
foreach name $changed {
    puts $channel "routed $name"
}
foreach name $removed {
    puts $channel "removed $name"
}
close $channel
