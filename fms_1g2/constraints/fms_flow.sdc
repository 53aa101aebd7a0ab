set test_pins_free 1
source [file join [file dirname [info script]] fms_func.sdc]

# test pins
# scan_en and test_mode are static while the functional clocks run and are timed against the 10 ns shift clock in
# shift mode, so the flow bounds them by a fixed 1000 ps, the bound of release 1.0, and not by the core period
set_max_delay 1000 -from [get_ports {scan_en test_mode}]
