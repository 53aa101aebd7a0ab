set clk_period 833
set tb_clk_period 3200
set reset_input_delay 500

# functional mode
# scan shift and the reset bypass are off in functional mode. The layout flow sets test_pins_free to leave both pins timed, so that shift paths get hold repair.
if {![info exists test_pins_free]} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

source [file join [file dirname [info script]] fms_common.sdc]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set timebase [at_mean_arrival tb_clk]

# descriptor input, west edge
set_input_delay {*}$core -min 0 [get_ports desc_*]
set_input_delay {*}$core -max 400 [get_ports desc_*]

# mirror output, east edge
set_output_delay {*}$core -min 0 [get_ports mir_*]
set_output_delay {*}$core -max 500 [get_ports mir_*]

# time input, north edge
set_input_delay {*}$timebase -min 0 [get_ports tb_time*]
set_input_delay {*}$timebase -max 1300 [get_ports tb_time*]

# resets and test pins
set_input_delay {*}$core -min 0 [get_ports {rst_n scan_en test_mode}]
set_input_delay {*}$core -max $reset_input_delay [get_ports {rst_n scan_en test_mode}]
set_input_delay {*}$timebase -min 0 [get_ports tb_rst_n]
set_input_delay {*}$timebase -max $reset_input_delay [get_ports tb_rst_n]

# scan chains
# chains 0 to 10 hold clk registers and chain 11 holds the tb_clk registers
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay {*}$core -min 0 $core_scan_in
set_input_delay {*}$core -max 500 $core_scan_in
set_output_delay {*}$core -min 0 $core_scan_out
set_output_delay {*}$core -max 500 $core_scan_out
set_input_delay {*}$timebase -min 0 [get_ports {scan_in[11]}]
set_input_delay {*}$timebase -max 500 [get_ports {scan_in[11]}]
set_output_delay {*}$timebase -min 0 [get_ports {scan_out[11]}]
set_output_delay {*}$timebase -max 500 [get_ports {scan_out[11]}]
