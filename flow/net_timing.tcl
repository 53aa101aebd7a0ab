source [file join $::env(TREE_FLOW) corners.tcl]

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_lef $::env(MACRO_LEF)
read_def $::env(INPUT_DEF)
read_spef $::env(STAGE_SPEF)

set ::clock_tree_built 1
read_constraints $::env(MODE_SDC)
foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} {
        set_propagated_clock $clock
    }
}

# worst path and every endpoint through each named net
set corner [lindex $::corners 0]
set dir $::env(STAGE_DIR)
foreach name $::env(TIMING_NETS) {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
        puts "net_timing: $name $corner absent"
        continue
    }
    set line "net_timing: $name $corner"
    foreach side {max min} {
        set file $dir/[string map {/ _} $name]_$side.rpt
        report_checks -through $net -path_delay $side -format end -group_path_count 10000 -endpoint_path_count 1 \
            -unique_paths_to_endpoint -digits 1 > $file
        report_checks -through $net -path_delay $side -fields {capacitance slew fanout} -digits 1 >> $file
        set paths [find_timing_paths -through $net -path_delay $side -group_path_count 10000 -endpoint_path_count 1 \
            -unique_paths_to_endpoint]
        if {[llength $paths] == 0} {
            append line " [expr {$side eq "max" ? "setup" : "hold"}] none"
            continue
        }
        set worst [lindex $paths 0]
        foreach path $paths {
            if {[get_property $path slack] < [get_property $worst slack]} {
                set worst $path
            }
        }
        set slack [format %.1f [get_property $worst slack]]
        set endpoint [get_full_name [get_property $worst endpoint]]
        append line " [expr {$side eq "max" ? "setup" : "hold"}] $slack ps at $endpoint ([llength $paths] endpoints)"
    }
    puts $line
}

# worst paths from each named group of registers
if {[info exists ::env(TIMING_FROM)]} {
    foreach pattern $::env(TIMING_FROM) {
        set cells [get_cells -quiet $pattern]
        if {[llength $cells] == 0} {
            error "net_timing: no cell matches $pattern"
        }
        set line "net_timing: from $pattern $corner"
        foreach side {max min} {
            set paths [find_timing_paths -from $cells -path_delay $side -group_path_count 1 -endpoint_path_count 1]
            if {[llength $paths] == 0} {
                append line " [expr {$side eq "max" ? "setup" : "hold"}] none"
                continue
            }
            set path [lindex $paths 0]
            set slack [format %.1f [get_property $path slack]]
            append line " [expr {$side eq "max" ? "setup" : "hold"}] $slack ps at [get_full_name [get_property $path endpoint]]"
            report_checks -from $cells -path_delay $side -fields {capacitance slew fanout} -digits 1 \
                > $dir/from_[string map {* all / _} $pattern]_$side.rpt
        }
        puts $line
    }
}
