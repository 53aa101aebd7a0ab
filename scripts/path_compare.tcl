read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_lef $::env(MACRO_LEF)
read_def $::env(INPUT_DEF)

define_corners $::env(STAGE_CORNER)
foreach lib [concat $::env(CORNER_LIBS) $::env(MACRO_LIB)] {
    read_liberty -corner $::env(STAGE_CORNER) $lib
}
read_spef $::env(STAGE_SPEF)

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} {
        set_propagated_clock $clock
    }
}

# worst setup path into the endpoint, with both clock paths
set report $::env(COMPARE_REPORT)
report_checks -path_delay max -to [get_pins $::env(COMPARE_ENDPOINT)] -format full_clock_expanded \
    -fields {slew cap input_pins} -digits 2 > $report

# parasitics of the nets along the path, and arrival windows
foreach name $::env(COMPARE_NETS) {
    if {[get_nets -quiet $name] ne ""} {
        report_net -digits 4 $name >> $report
    }
}
set channel [open $report a]
foreach name $::env(COMPARE_PINS) {
    with_output_to_variable arrival [list report_arrival -digits 1 [get_pins $name]]
    puts $channel "Arrival $name $arrival"
}
close $channel
