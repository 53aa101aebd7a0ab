--- a/design.json
+++ b/design.json
@@ -30,7 +30,7 @@
     "seconds": 40,
     "timescale": "1ns/1ps",
     "plusargs": ["+test=workload", "+test=reset_core,step_reset", "+test=reset_time,step_back", "+test=reset_interplay",
-                 "+test=config,step_shift", "+test=flush", "+test=collide", "+test=wrap", "+test=aging,step_far",
+                 "+test=config,step_shift", "+test=flush", "+test=collide", "+test=wrap,mode3", "+test=aging,step_far",
                  "+test=dr1", "+test=testmode", "+test=starve,step_ages"]
   },
   "spec": "doc/spec.rst",
--- a/model/fms_model.sv
+++ b/model/fms_model.sv
@@ -814,6 +814,7 @@
       case (ce[25:24])
         2'd1: mirror = !ne.wrapped && ne.count <= ce[15:0];
         2'd2: mirror = (ne.count & ((16'd1 << ce[19:16]) - 16'd1)) == 16'd0;
+        2'd3: mirror = (!ne.wrapped && ne.count <= ce[15:0]) || (ne.count & ((16'd1 << ce[19:16]) - 16'd1)) == 16'd0;
         default: mirror = 0;
       endcase
       if (mirror) begin
--- a/rtl/fms_decide.sv
+++ b/rtl/fms_decide.sv
@@ -73,12 +73,14 @@
     end
   end
 
+  // each mode bit enables one rule, so mode 3 takes both
   always_comb begin
     mirror = 1'b0;
-    if (rule.mode == MODE_FIRST_N) begin
+    if (rule.mode[0]) begin
       mirror = ~op_wrapped & (op_count <= rule.limit);
-    end else if (rule.mode == MODE_EVERY_NTH) begin
-      mirror = (op_count & count_mask) == '0;
+    end
+    if (rule.mode[1]) begin
+      mirror = mirror | ((op_count & count_mask) == '0);
     end
     mirror = mirror & tracked;
   end
--- a/tb/fms_tb.sv
+++ b/tb/fms_tb.sv
@@ -516,6 +516,7 @@
   `include "fms_tb_tests.svh"
   `include "fms_tb_mutants.svh"
   `include "fms_tb_steps.svh"
+  `include "fms_tb_mode3.svh"
 
   task automatic run_test(string name);
     case (name)
@@ -536,6 +537,7 @@
       "step_shift": test_step_shift();
       "step_reset": test_step_reset();
       "step_far": test_step_far();
+      "mode3": test_mode3();
       default: begin
         $display("BENCH ERROR unknown test %s", name);
         $display("BENCH FAIL");
--- a/tb/fms_tb_mode3.svh
+++ b/tb/fms_tb_mode3.svh
@@ -0,0 +1,122 @@
+  // sampling mode 3 of release 2.1
+
+  // flow n in bucket 2n of table 0 and 2n + 1 of table 1
+  function automatic bit [319:0] sampled_key(int flow);
+    return steer_key(flow, 7'(2 * flow), 7'(2 * flow + 1), 20'h3_3000 + 20'(flow));
+  endfunction
+
+  function automatic void sampled(int flow, int cls, int n);
+    for (int i = 0; i < n; i++) desc(sampled_key(flow), flow, 4'(cls));
+  endfunction
+
+  function automatic void check_sampled(int flow, int mirrors, int last, string what);
+    check(mirrors_of(flow) == mirrors && count_of(flow) == last,
+          $sformatf("%s: flow %0d mirrored %0d times, last at count %0d, not %0d times and %0d", what, flow,
+                    mirrors_of(flow), count_of(flow), mirrors, last));
+  endfunction
+
+  task automatic check_mirrors(int total, string what);
+    bit [7:0] t;
+    t = cfg(OP_COUNTER_READ, 8'(CNT_MIRRORS));
+    settle(12);
+    check(resp(t) == 64'(total) && sc.mirrors_seen == total,
+          $sformatf("%s: MIRRORS reads %0d with %0d requests seen, not %0d", what, resp(t), sc.mirrors_seen, total));
+  endtask
+
+  task automatic test_mode3();
+    bit [7:0] t[3];
+    int packets;
+    int burst;
+    localparam int FIRST = 1;
+    localparam int NTH = 2;
+    localparam int EXAMPLE = 3;
+    localparam int BOTH = 4;
+    localparam int DENSE = 5;
+    localparam int NO_LIMIT = 6;
+    localparam int EVERY = 7;
+    localparam int UNTRACKED = 8;
+    localparam int FROM_FIRST = 9;
+    localparam int FROM_EVERY = 10;
+    localparam int WRAP = 11;
+    watchdog_cycles = 70000;
+    start();
+    steer_secret();
+    class_write(1, 3, 10, 8);
+    class_write(2, 3, 3, 3);
+    class_write(4, 3, 5, 4);
+    class_write(5, 3, 20, 4);
+    class_write(6, 3, 8, 1);
+    class_write(7, 3, 0, 3);
+    class_write(9, 3);
+    class_write(10, 3, 5, 15);
+    t[0] = cfg(OP_CLASS_READ, 8'd1);
+    t[1] = cfg(OP_CLASS_READ, 8'd9);
+    t[2] = cfg(OP_CLASS_READ, 8'd10);
+    fill(4);
+
+    // first-N part
+    sampled(FIRST, 1, 100);
+    settle(12);
+    check(resp(t[0]) == 64'h0308_000A && resp(t[1]) == 64'h0300_0000 && resp(t[2]) == 64'h030F_0005,
+          $sformatf("mode 3 entries read %h, %h and %h", resp(t[0]), resp(t[1]), resp(t[2])));
+    check_sampled(FIRST, 10, 10, "limit 10, every 256");
+
+    // every-Nth part
+    sampled(NTH, 2, 60);
+    settle(12);
+    check_sampled(NTH, 3 + 7, 56, "limit 3, every 8");
+
+    // counts that both parts select, mirrored once
+    for (int i = 0; i < 100; i++) begin
+      desc(sampled_key(EXAMPLE), EXAMPLE, 4'd4);
+      desc(sampled_key(BOTH), BOTH, 4'd5);
+      desc(sampled_key(DENSE), DENSE, 4'd6);
+    end
+    settle(12);
+    check_sampled(EXAMPLE, 5 + 6, 96, "limit 5, every 16");
+    check_sampled(BOTH, 20 + 5, 96, "limit 20, every 16");
+    check_sampled(DENSE, 8 + 46, 100, "limit 8, every 2");
+
+    sampled(NO_LIMIT, 7, 100);
+    settle(12);
+    check_sampled(NO_LIMIT, 12, 96, "limit 0, every 8");
+
+    // both fields at their reset values, beside a flow whose insert fails
+    sampled(EVERY, 9, 50);
+    for (int i = 0; i < 2 * WAYS; i++) desc(steer_key(40 + i, 7'd120, 7'd121, 20'h3_4000 + 20'(i)), 40 + i, 4'd0);
+    for (int i = 0; i < 10; i++) desc(steer_key(UNTRACKED, 7'd120, 7'd121, 20'h3_40FF), UNTRACKED, 4'd9);
+    settle(12);
+    check_sampled(EVERY, 50, 50, "limit 0, shift 0");
+    check(mirrors_of(UNTRACKED) == 0, $sformatf("untracked flow of mode 3 mirrored %0d times", mirrors_of(UNTRACKED)));
+    check_mirrors(10 + 10 + 11 + 25 + 54 + 12 + 50, "short flows");
+
+    // A class rewritten between two packets of a flow that run back to back. Counts 5 and 6
+    // straddle the write, and only the mode changes, so a write taken one slot early or late
+    // moves the total by one.
+    class_write(11, 1, 3, 0);
+    class_write(12, 2, 100, 3);
+    fill(4);
+    sampled(FROM_FIRST, 11, 5);
+    class_write(11, 3, 3, 0);
+    sampled(FROM_FIRST, 11, 5);
+    sampled(FROM_EVERY, 12, 5);
+    class_write(12, 3, 100, 3);
+    sampled(FROM_EVERY, 12, 7);
+    settle(12);
+    check_sampled(FROM_FIRST, 3 + 5, 10, "first-N rewritten to mode 3");
+    check_sampled(FROM_EVERY, 7, 12, "every-Nth rewritten to mode 3");
+    check_mirrors(172 + 8 + 7, "rewritten classes");
+
+    // counts 1 to 5, 32,768 and 0 at the wrap, and none of the 9 packets behind it
+    packets = 65536 + 9;
+    while (packets > 0) begin
+      burst = (packets > 1024) ? 1024 : packets;
+      sampled(WRAP, 10, burst);
+      packets -= burst;
+      throttle();
+    end
+    settle(12);
+    check_sampled(WRAP, 5 + 2, 0, "limit 5, every 32,768, past the wrap");
+    check(sc.last_mirror(WRAP)[80] == 1'b1, "last mirror of the flow past the wrap is not wrapped");
+    check_mirrors(187 + 7, "all flows");
+  endtask
