diff -ruN a/rtl/fms.sv b/rtl/fms.sv
--- a/rtl/fms.sv
+++ b/rtl/fms.sv
@@ -91,6 +91,7 @@
   // time
   logic [TIME_BITS-1:0]               now;
   logic                               time_valid;
+  logic                               time_known;
 
   // hash
   logic [ROW_BITS-1:0]                bucket0;
@@ -354,6 +355,7 @@
     .tb_clear_n     (time_clear_n),
     .tb_time        (tb_time),
     .clk            (clk),
+    .time_known     (time_known),
     .time_shift_next(time_shift_next),
     .now            (now),
     .time_valid     (time_valid)
@@ -418,7 +420,8 @@
     .op_untracked     (op_untracked),
     .ahead_row        (ahead_row),
     .ahead_fingerprint(ahead_fingerprint),
-    .ahead_aged       (ahead_aged)
+    .ahead_aged       (ahead_aged),
+    .time_known       (time_known)
   );
 
   fms_update #(.WAYS(WAYS)) u_update (
diff -ruN a/rtl/fms_match.sv b/rtl/fms_match.sv
--- a/rtl/fms_match.sv
+++ b/rtl/fms_match.sv
@@ -49,7 +49,8 @@
   output logic                                     op_untracked,
   output logic [1:0]                               ahead_row,
   output logic                                     ahead_fingerprint,
-  output logic                                     ahead_aged
+  output logic                                     ahead_aged,
+  output logic                                     time_known
 );
 
   logic [5:0]                scrub_interval;
@@ -64,7 +65,6 @@
   logic [TIME_BITS-1:0]      now_next;
   logic [TIME_BITS-1:0]      now;
   logic                      known_next;
-  logic                      time_known;
   logic [TIME_BITS-1:0]      window_start;
   logic                      window_wraps;
   logic [TIME_BITS-1:0]      recent_start;
diff -ruN a/rtl/fms_timebase.sv b/rtl/fms_timebase.sv
--- a/rtl/fms_timebase.sv
+++ b/rtl/fms_timebase.sv
@@ -4,21 +4,94 @@
   input  logic                    tb_clear_n,
   input  logic [TB_TIME_BITS-1:0] tb_time,
   input  logic                    clk,
+  input  logic                    time_known,
   input  logic [SHIFT_BITS-1:0]   time_shift_next,
   output logic [TIME_BITS-1:0]    now,
   output logic                    time_valid
 );
 
   logic [TB_TIME_BITS-1:0] captured;
+  logic [TB_TIME_BITS-1:0] previous;
   logic                    capture_seen;
   logic                    captured_valid;
+  logic                    known;
+  logic [TB_TIME_BITS-1:0] incoming;
+  logic [TB_TIME_BITS-1:0] corrected;
+  logic [TB_TIME_BITS:0]   distance;
+  logic                    step_back;
+  logic [TB_TIME_BITS-1:0] offset;
+  logic                    load;
+  logic                    retake;
+  logic [TB_TIME_BITS:0]   advanced;
+  logic [TB_TIME_BITS:0]   held_offset;
   logic [TB_TIME_BITS-1:0] gray;
   logic [TB_TIME_BITS-1:0] binary;
 
-  // capture, held during time-base reset
+  function automatic logic [TB_TIME_BITS-1:0] to_binary(input logic [TB_TIME_BITS-1:0] code);
+    logic [TB_TIME_BITS-1:0] value;
+    value = code;
+    for (int step = 1; step < TB_TIME_BITS; step = step * 2) begin
+      value = value ^ (value >> step);
+    end
+    return value;
+  endfunction
+
+  // Sum of two 48-bit values with a carry look-ahead of log depth, written out because tb_time
+  // arrives 1.3 ns into the cycle and a ripple carry through its sum misses the capture edge.
+  function automatic logic [TB_TIME_BITS:0] fast_sum(input logic [TB_TIME_BITS-1:0] first,
+                                                     input logic [TB_TIME_BITS-1:0] second,
+                                                     input logic                    carry_in);
+    logic [TB_TIME_BITS-1:0] half_sum;
+    logic [TB_TIME_BITS-1:0] carry_out;
+    logic [TB_TIME_BITS-1:0] passes;
+    half_sum = first ^ second;
+    carry_out = first & second;
+    passes = half_sum;
+    carry_out[0] = carry_out[0] | (passes[0] & carry_in);
+    for (int span = 1; span < TB_TIME_BITS; span = span * 2) begin
+      for (int index = TB_TIME_BITS - 1; index >= span; index--) begin
+        carry_out[index] = carry_out[index] | (passes[index] & carry_out[index - span]);
+        passes[index] = passes[index] & passes[index - span];
+      end
+    end
+    return {carry_out[TB_TIME_BITS-1], half_sum ^ {carry_out[TB_TIME_BITS-2:0], carry_in}};
+  endfunction
+
+  // core time-known flag, for the first capture after a time-base reset
+  fms_sync #(.WIDTH(1)) u_known_sync (
+    .clk     (tb_clk),
+    .async_in(time_known),
+    .sync_out(known)
+  );
+
+  // step of the time base since the last capture
+  // Outside a reset only a step of one code back is dropped, and a jump of several codes back is a
+  // load, which is taken as it is. A first capture after a reset below the last one is a step back
+  // at any distance, so a time base that restarts at 0 late in its count is no step forward.
+  assign incoming = to_binary(tb_time);
+  assign distance = fast_sum(incoming, ~previous, 1'b1);
+  assign load = ~capture_seen & ~known;
+  assign step_back = capture_seen ? (&distance[TB_TIME_BITS-1:0]) : (distance[TB_TIME_BITS-1] | ~distance[TB_TIME_BITS]);
+  assign retake = capture_seen & distance[TB_TIME_BITS-1] & ~(&distance[TB_TIME_BITS-1:0]);
+
+  // The corrected time is tb_time plus an offset that changes only on a step back, so tb_time,
+  // which arrives late in the cycle, passes one sum of log depth on its way to each register.
+  assign corrected = to_binary(captured);
+  assign advanced = fast_sum(incoming, offset, 1'b0);
+  assign held_offset = fast_sum(corrected, ~incoming, 1'b1);
+
+  // capture of the corrected time, held during time-base reset
   always_ff @(posedge tb_clk) begin
     if (tb_rst_n) begin
-      captured <= tb_time;
+      previous <= incoming;
+      if (load || retake) begin
+        captured <= tb_time;
+        offset <= '0;
+      end else if (step_back) begin
+        offset <= held_offset[TB_TIME_BITS-1:0];
+      end else begin
+        captured <= advanced[TB_TIME_BITS-1:0] ^ (advanced[TB_TIME_BITS-1:0] >> 1);
+      end
     end
   end
 
@@ -48,13 +121,7 @@
     .sync_out(time_valid)
   );
 
-  // gray to binary as a log-depth prefix
-  always_comb begin
-    binary = gray;
-    for (int step = 1; step < TB_TIME_BITS; step = step * 2) begin
-      binary = binary ^ (binary >> step);
-    end
-  end
+  assign binary = to_binary(gray);
 
   // The slice takes the shift that the next s4 cycle sees, so an aging write moves the time
   // for the slot directly behind it, as it does the age limit.
diff -ruN a/constraints/fms_common.sdc b/constraints/fms_common.sdc
--- a/constraints/fms_common.sdc
+++ b/constraints/fms_common.sdc
@@ -33,3 +33,10 @@
 # tb_rst_n is bounded the same way against tb_clk
 set_max_delay [expr {$tb_clk_period + $reset_input_delay}] -ignore_clock_latency -from [get_ports tb_rst_n]
 set_false_path -hold -from [get_ports tb_rst_n]
+
+# core time-known flag into tb_clk
+# It crosses alone through two flops and is read only at the first capture after a time-base
+# reset, so hold does not apply. The bound of one clk period keeps a flag that has just risen in
+# view of the next restart.
+set_max_delay $clk_period -ignore_clock_latency -from [get_cells {u_match.time_known*}] -to [get_clocks tb_clk]
+set_false_path -hold -from [get_cells {u_match.time_known*}] -to [get_clocks tb_clk]
