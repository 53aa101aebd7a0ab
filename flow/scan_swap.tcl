source [file join [file dirname [info script]] load.tcl]

read_db $::env(INPUT_DB)

set block [ord::get_db_block]

# plain flip-flops to scan flip-flops
# the scan flip-flop has two more pins, so the master cannot be swapped in place: each flop
# is rebuilt under its own name on its own nets. Until the chains are stitched, SE hangs on
# scan_en and SI on the flop's own output, so that both pins are timed through global
# placement. Flip-flops with an asynchronous clear (reset synchronizers, time-valid flag)
# have no scan twin and stay as they are.
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}
set swapped {}
set unscannable {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} {
        continue
    }
    set twin [scan_twin $master]
    if {$twin eq ""} {
        if {![regexp {^(DFFASR|SDFH|ICG)} [$master getName]]} {
            lappend unscannable "[$inst getName] ([$master getName])"
        }
        continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set region [$inst getRegion]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    if {$region ne "NULL"} {
        $region addInst $scan
    }
    foreach {pin net} $connections {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable
    set output [[$scan findITerm QN] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "${name}_scan"]
        [$scan findITerm QN] connect $output
    }
    [$scan findITerm SI] connect $output
    dict incr swapped "[$master getName] -> [$twin getName]"
}

dict for {change count} $swapped {
    puts "scan: $count $change"
}
foreach flop $unscannable {
    puts "scan: no scan twin for $flop"
}
if {[llength $unscannable]} {
    error "scan: [llength $unscannable] flip-flops cannot join a chain"
}

set kept 0
foreach inst [$block getInsts] {
    if {[string match DFFASR* [[$inst getMaster] getName]]} {
        puts "scan: kept [$inst getName] ([[$inst getMaster] getName])"
        incr kept
    }
}
puts "scan: [tcl::mathop::+ 0 {*}[dict values $swapped]] flip-flops swapped, $kept with asynchronous clear kept"

global_connect
check_supply none
check_macros
write_db $::env(STAGE_DIR)/fms.odb
