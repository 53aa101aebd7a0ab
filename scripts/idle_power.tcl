read_lef $::env(POWER_TECH_LEF)
foreach lef $::env(POWER_LEFS) {
    read_lef $lef
}
foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}
read_def $::env(POWER_DEF)
read_sdc $::env(POWER_SDC)

# parasitics
if {$::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
    puts "power: parasitics from $::env(POWER_SPEF)"
} else {
    source $::env(POWER_RC)
    estimate_parasitics -placement
    puts "power: parasitics estimated from placement"
}

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation

# A pin on no net, such as a spare cell's output, has no activity in any simulation, and the
# power report takes its activity from the cell's inputs. Such pins are counted apart.
set listing [file join [file dirname $::env(POWER_SAIF)] [file rootname [file tail $::env(POWER_SAIF)]].unannotated]
report_activity_annotation -report_unannotated > $listing
set block [ord::get_db_block]
set open 0
set channel [open $listing]
foreach line [split [read $channel] \n] {
    set name [string trim $line]
    if {![string match */* $name]} {
        continue
    }
    set iterm [$block findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
        incr open
    }
}
close $channel
puts "unannotated_open $open"
report_power -digits 6
