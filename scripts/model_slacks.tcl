foreach lib $::env(MODEL_LIBS) {
    read_liberty $lib
}
read_verilog $::env(MODEL_NETLIST)
link_design $::env(MODEL_TOP)

# the SDC comes before the SPEF, so that its set_load is timed with the wires
set ::clock_tree_built 1
foreach file $::env(MODEL_SDC) {
    read_sdc $file
}
if {$::env(MODEL_SPEF) ne ""} {
    read_spef $::env(MODEL_SPEF)
}
set_propagated_clock [all_clocks]
set output [open $::env(MODEL_OUTPUT) w]

# the constraints as read, and the clock arrival at every register the port budgets count from
if {$::env(MODEL_RESOLVED) ne ""} {
    write_sdc -no_timestamp $::env(MODEL_RESOLVED)
    set channel [open $::env(MODEL_RESOLVED)]
    set text [read $channel]
    close $channel
    foreach name [lsort -unique [regexp -all -inline -- {-reference_pin \[get_pins \{[^\}]+\}\]} $text]] {
        regexp {\{([^\}]+)\}} $name -> name
        set pin [get_pins $name]
        puts $output "reference $name [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]"
    }
}

# worst setup and hold slack through each port
set sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend sources [get_full_name $source]
    }
}
foreach port [concat [all_inputs] [all_outputs]] {
    if {[get_full_name $port] in $sources} {
        continue
    }
    puts $output "port [get_full_name $port] [get_property $port direction] [get_property $port slack_max] [get_property $port slack_min]"
}
close $output
puts "model_slacks: $::env(MODEL_OUTPUT)"
