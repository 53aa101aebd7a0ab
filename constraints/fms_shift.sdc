set clk_period 10000
set tb_clk_period 10000
set reset_input_delay 3000

# scan shift mode
# scan_en selects the scan inputs and test_mode bypasses the reset synchronizers while the chains shift
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] fms_common.sdc]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set timebase [at_mean_arrival tb_clk]

# every port has the tester budget in shift
set core_inputs [get_ports {desc_* rst_n scan_en test_mode}]
set_input_delay {*}$core -min 0 $core_inputs
set_input_delay {*}$core -max 3000 $core_inputs
set_output_delay {*}$core -min 0 [get_ports mir_*]
set_output_delay {*}$core -max 3000 [get_ports mir_*]
set_input_delay {*}$timebase -min 0 [get_ports {tb_time* tb_rst_n}]
set_input_delay {*}$timebase -max 3000 [get_ports {tb_time* tb_rst_n}]

# scan chains
# chains 0 to 10 hold clk registers and chain 11 holds the tb_clk registers
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay {*}$core -min 0 $core_scan_in
set_input_delay {*}$core -max 3000 $core_scan_in
set_output_delay {*}$core -min 0 $core_scan_out
set_output_delay {*}$core -max 3000 $core_scan_out
set_input_delay {*}$timebase -min 0 [get_ports {scan_in[11]}]
set_input_delay {*}$timebase -max 3000 [get_ports {scan_in[11]}]
set_output_delay {*}$timebase -min 0 [get_ports {scan_out[11]}]
set_output_delay {*}$timebase -max 3000 [get_ports {scan_out[11]}]
