set test_pins_free 1
source [file join [file dirname [info script]] fms_func.sdc]

# test pins
# scan_en and test_mode are static while the functional clocks run, so their paths into tb_clk registers are bounded by one clk period and not by the closest clk to tb_clk edge pair
set_max_delay $clk_period -from [get_ports {scan_en test_mode}] -to [get_clocks tb_clk]
