lassign $argv out_dir sdc
set sources [lrange $argv 2 end]
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM

# libraries
# lvt comes first, so it sets the units and gives the flip-flops; the macro comes last because its view is in ns and pF
set libs {}
foreach vt {LVT SLVT RVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        lappend libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
lappend libs $lib_dir/fakeregfile_128x64.lib
foreach lib $libs {
    read_liberty $lib
}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef -library $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef -library $platform/lef/fakeregfile_128x64.lef

# barred cells
# DFFHQx4 has no scan twin, scan flip-flops come from layout, and the platform bars the smallest drives
set_dont_use {DFFHQx4* DFFLQ* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# registers
# every register of the RTL keeps its name and polarity, so that layout can swap it to a scan flip-flop and the equivalence checks pair it
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# margin for layout
# paths are built 5% longer than the constraints' derate asks, to leave room for what placement and scan lose
set_layout_estimate -figures {derate 0.05}
set_thread_count $::env(SYNTH_THREADS)

read_rtl -top fms {*}$sources
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out_dir/stages

write_netlist $out_dir/fms.v

# reports
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 20 -format end > $out_dir/endpoints.rpt
report_checks -path_count 3 > $out_dir/paths.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_check_types -violators > $out_dir/limits.rpt

set counts [dict create logic 0 flops 0 clock_gates 0 macros 0]
set slvt 0
set standard 0
set area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    switch -glob $master {
        fakeregfile* { set kind macros }
        ICG*         { set kind clock_gates }
        DFF*         -
        SDF*         { set kind flops }
        default      { set kind logic }
    }
    dict incr counts $kind
    set area [expr {$area + [get_property $cell area]}]
    if {$kind ne "macros"} {
        incr standard
        if {[string match *_SL $master]} { incr slvt }
    }
}

set summary [open $out_dir/summary.rpt w]
dict for {kind count} $counts {
    puts $summary [format "%-12s %8d" $kind $count]
}
puts $summary [format "%-12s %8d" cells $standard]
puts $summary [format "%-12s %8.1f um2" area $area]
puts $summary [format "%-12s %8.1f %%" slvt_share [expr {100.0 * $slvt / max($standard, 1)}]]

# worst paths by the layout estimate
# report_checks times the netlist before layout buffers its large fanouts, so the estimate is the figure to judge
set estimate [open $out_dir/estimate.rpt]
set paths [regexp -all -inline {Path from (\S+) to (\S+): [^\n]*slack (-?[0-9.]+)} [read $estimate]]
close $estimate
set ranked [lsort -real -index 2 [lmap {all from to slack} $paths {list $from $to $slack}]]
puts $summary [format "%-12s %8.1f ps (estimate)" worst_slack [lindex $ranked 0 2]]
puts $summary [format "%-12s %8.1f ps (ideal clock, unbuffered)" unbuffered [worst_slack -max]]
foreach path [lrange $ranked 0 4] {
    lassign $path from to slack
    puts $summary [format "%8.1f ps  %s -> %s" $slack $from $to]
}
close $summary
