read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_lef $::env(MACRO_LEF)
read_def $::env(INPUT_DEF)

# via resistance
# The technology LEF gives the cuts no resistance, so the extractor would count every via as a
# short. The kit states it only in its estimate settings, in kohm a cut, and those values are put
# on the cut layers here.
set tech [ord::get_db_tech]
set cuts 0
set channel [open $::env(KIT_RC)]
foreach line [split [read $channel] \n] {
    if {![regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kohm]} {
        continue
    }
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || [$layer getType] ne "CUT"} {
        error "extract: $name in $::env(KIT_RC) is no cut layer"
    }
    $layer setResistance [expr {$kohm * 1000.0}]
    incr cuts
}
close $channel
if {!$cuts} {
    error "extract: no via resistance in $::env(KIT_RC)"
}
puts "extract: resistance set on $cuts cut layers"

define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $::env(KIT_RCX)
write_spef $::env(STAGE_DIR)/fms.spef
