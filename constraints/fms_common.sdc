# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name tb_clk -period $tb_clk_period [get_ports tb_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the register file macros have a typical view only, so they take twice the derate of the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# time crossing into clk
# each gray time bit and the time-valid flag cross alone through two flops, so the skew between bits is bounded by one tb_clk period and hold does not apply
set_max_delay $tb_clk_period -ignore_clock_latency -from [get_clocks tb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tb_clk] -to [get_clocks clk]

# asynchronous resets
# In functional mode rst_n reaches only the clears of its synchronizer's two stages, whose release the stages
# resolve, so no removal check applies. The bound of one clk period from the port's input delay keeps that wire
# short and also times the test-mode bypass into every synchronous reset, which the layout flow leaves live.
set_max_delay [expr {$clk_period + $reset_input_delay}] -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# tb_rst_n is bounded the same way against tb_clk
set_max_delay [expr {$tb_clk_period + $reset_input_delay}] -ignore_clock_latency -from [get_ports tb_rst_n]
set_false_path -hold -from [get_ports tb_rst_n]
