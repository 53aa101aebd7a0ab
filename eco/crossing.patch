--- a/constraints/fms_common.sdc
+++ b/constraints/fms_common.sdc
@@ -19,8 +19,12 @@
 set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
 
 # time crossing into clk
-# each gray time bit and the time-valid flag cross alone through two flops, so the skew between bits is bounded by one tb_clk period and hold does not apply
-set_max_delay $tb_clk_period -ignore_clock_latency -from [get_clocks tb_clk] -to [get_clocks clk]
+# Each gray time bit and the time-valid flag cross alone through two flops, so hold does not apply.
+# The first capture after a time-base reset changes several bits one tb_clk period after the flag
+# falls and before it rises. The bound of one clk period keeps every change of the flag in another
+# clk cycle than the bits of that capture, with margin for the clock skew and jitter that this check
+# ignores.
+set_max_delay $clk_period -ignore_clock_latency -from [get_clocks tb_clk] -to [get_clocks clk]
 set_false_path -hold -from [get_clocks tb_clk] -to [get_clocks clk]
 
 # asynchronous resets
