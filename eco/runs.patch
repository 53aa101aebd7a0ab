--- a/design.json
+++ b/design.json
@@ -28,9 +28,9 @@
     "data": [],
     "seconds": 40,
     "timescale": "1ns/1ps",
-    "plusargs": ["+test=workload", "+test=reset_core", "+test=reset_time", "+test=reset_interplay",
-                 "+test=config", "+test=flush", "+test=collide", "+test=wrap", "+test=aging", "+test=dr1",
-                 "+test=testmode", "+test=starve"]
+    "plusargs": ["+test=workload", "+test=reset_core,step_reset", "+test=reset_time,step_back", "+test=reset_interplay",
+                 "+test=config,step_shift", "+test=flush", "+test=collide", "+test=wrap", "+test=aging,step_far",
+                 "+test=dr1", "+test=testmode", "+test=starve,step_ages"]
   },
   "spec": "doc/spec.rst",
   "model": "model/fms_model.sv",
--- a/tb/fms_tb.sv
+++ b/tb/fms_tb.sv
@@ -167,6 +167,7 @@
   bit rst_retime1 = 1'b0;
   bit rst_retime2 = 1'b0;
   bit checking = 1'b0;
+  bit between_tests = 1'b0;
   int reset_edges = 0;
   longint watchdog_cycles = 400000;
 
@@ -190,7 +191,7 @@
     // the retiming flip-flops start unknown, so the resets surely act from the third edge after power-up
     if (reset_here && reset_edges < 3) reset_edges++;
     if (reset_here) sc.lost_in_flight();
-    if (reset_here && reset_edges == 3) checking = 1'b1;
+    if (reset_here && reset_edges == 3 && !between_tests) checking = 1'b1;
     else if (desc_valid === 1'b1) sc.sent(cycle - 1, desc_key, desc_meta);
     m.clock_edge(cycle, reset_here, desc_valid === 1'b1, desc_key, desc_meta);
     if (cycle > watchdog_cycles) begin
@@ -203,12 +204,32 @@
   // output check against the model, then the next stimulus
 
   longint compared = 0;
+  longint check_calls = 0;
+  longint entry_checks = 0;
+  int fails_before = 0;
   real mark_ns[8];
 
+  // digests of the ports, so that a test inside a longer run can be shown to see what it sees alone
+  bit [63:0] inputs_digest = '0;
+  bit [63:0] time_digest = '0;
+  bit [63:0] outputs_digest = '0;
+
+  function automatic bit [63:0] fold(bit [63:0] digest, bit [447:0] value);
+    for (int i = 0; i < 7; i++) digest = mix64(digest ^ value[i * 64 +: 64]);
+    return digest;
+  endfunction
+
+  always @(posedge clk)
+    inputs_digest = fold(inputs_digest, 448'({desc_valid, desc_key, desc_meta, rst_n, tb_rst_n, test_mode, scan_en,
+                                              scan_in}));
+
+  always @(posedge tb_clk) time_digest = fold(time_digest, 448'({tb_rst_n, tb_time}));
+
   function automatic void check_outputs();
     out_t e;
     e = m.expected(cycle);
     compared++;
+    outputs_digest = fold(outputs_digest, 448'({mir_valid, mir_type, mir_data, scan_out}));
     if ($isunknown({mir_valid, mir_type, mir_data})) begin
       sc.fail($sformatf("unknown output: valid %b type %b data %h", mir_valid, mir_type, mir_data));
       return;
@@ -409,6 +430,7 @@
   endfunction
 
   function automatic void check(bit ok, string s);
+    check_calls++;
     sc.check(ok, s);
   endfunction
 
@@ -429,6 +451,7 @@
   endfunction
 
   function automatic void expect_at(int flow, int t, int bucket, int way, int count, string what);
+    entry_checks++;
     sc.expect_at(flow, t, bucket, way, count, what);
   endfunction
 
@@ -474,6 +497,13 @@
     $display("STAT counters: descriptors %0d hits %0d inserts %0d insert_fails %0d untracked %0d mirrors %0d config %0d reclaims %0d",
              c[0], c[1], c[2], c[3], c[4], c[5], c[6], c[7]);
     $display("STAT latency %0d to %0d cycles, %0d scrubs completed", sc.latency_min, sc.latency_max, m.scrubs_done);
+    $display("STAT checks %s: %0d calls of check, %0d entries checked, outputs compared in %0d cycles, %0d errors",
+             test_name, check_calls, entry_checks, compared, sc.fails - fails_before);
+    $display("STAT digest %s: inputs %h, time base %h, outputs %h", test_name, inputs_digest, time_digest,
+             outputs_digest);
+  endtask
+
+  task automatic finish_run();
     if (sc.fails == 0) begin
       $display("BENCH PASS");
     end else begin
@@ -487,12 +517,8 @@
   `include "fms_tb_mutants.svh"
   `include "fms_tb_steps.svh"
 
-  initial begin
-    m = new();
-    sc = new();
-    st = new(sc);
-    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
-    case (test_name)
+  task automatic run_test(string name);
+    case (name)
       "workload": test_workload();
       "reset_core": test_reset_core();
       "reset_time": test_reset_time();
@@ -511,12 +537,139 @@
       "step_reset": test_step_reset();
       "step_far": test_step_far();
       default: begin
-        $display("BENCH ERROR unknown test %s", test_name);
+        $display("BENCH ERROR unknown test %s", name);
         $display("BENCH FAIL");
         $finish;
       end
     endcase
-    finish_test();
+  endtask
+
+  // the simulator takes $realtime as whole nanoseconds inside an expression, so it is read into a variable first
+  function automatic longint now_ps();
+    realtime now;
+    now = $realtime;
+    return longint'(now * 1000.0);
+  endfunction
+
+  // A run may hold several tests, each started as at power-up. Between two tests both resets are
+  // held low, then the bench starts afresh at a falling edge of clk that lies on the tb_clk grid, so
+  // that the next test sees every port as it does alone. The error count goes on across tests.
+  task automatic next_test();
+    longint rise_ps;
+    longint half_ps;
+    int fails;
+    int waited;
+
+    // both resets low, with nothing checked
+    between_tests = 1'b1;
+    checking = 1'b0;
+    busy_mode = 1'b0;
+    st.idle_noise = 1'b0;
+    tb_run = 1'b1;
+    watchdog_cycles = cycle + 20000;
+    rst_n = 1'b0;
+    tb_rst_n = 1'b0;
+    m = new();
+    test_mode = 1'b0;
+    scan_en = 1'b0;
+    scan_in = '0;
+    repeat (8) @(posedge tb_clk);
+
+    // a falling edge of clk a whole number of tb_clk periods of 3.2 ns from time 0
+    @(posedge clk);
+    rise_ps = now_ps();
+    @(negedge clk);
+    half_ps = now_ps() - rise_ps;
+    waited = 0;
+    do begin
+      @(posedge clk);
+      rise_ps = now_ps();
+      waited++;
+    end while ((rise_ps + half_ps) % 3200 != 0 && waited < 5000);
+    if (waited >= 5000) begin
+      $display("BENCH ERROR no falling edge of clk on the tb_clk grid in 5000 cycles");
+      $display("BENCH FAIL");
+      $finish;
+    end
+    #0.05;
+
+    // the bench as at time 0
+    fails = sc.fails;
+    m = new();
+    sc = new();
+    sc.fails = fails;
+    st = new(sc);
+    cycle = 0;
+    tb_bin = 48'h0000_0123_4000;
+    tb_count = 1'b1;
+    tb_load = 1'b0;
+    tb_load_value = '0;
+    tb_step = 1'b0;
+    tb_step_value = '0;
+    tb_stage1 = 1'b0;
+    tb_stage2 = 1'b0;
+    tb_retime1 = 1'b0;
+    tb_retime2 = 1'b0;
+    tb_falling = 1'b0;
+    tb_up = 0;
+    tb_release_cycle = 0;
+    rst_stage1 = 1'b0;
+    rst_stage2 = 1'b0;
+    rst_retime1 = 1'b0;
+    rst_retime2 = 1'b0;
+    reset_edges = 0;
+    watchdog_cycles = 400000;
+    rst_delay_ns = 0.0;
+    tb_rst_delay_ns = 0.0;
+    foreach (mark_ns[i]) mark_ns[i] = 0.0;
+    background_next = 0;
+    background_restart();
+    between_tests = 1'b0;
+    rst_n = 1'b1;
+    tb_rst_n = 1'b1;
+
+    // The falling edge takes the place of time 0, and both resets fall 10 ps after it as at power-up.
+    // The test starts 1 ps after the edge, so that no stimulus of it is driven at the edge itself.
+    @(negedge clk);
+    #0.001;
+    fork
+      begin
+        #0.009;
+        rst_n = 1'b0;
+        tb_rst_n = 1'b0;
+      end
+    join_none
+  endtask
+
+  initial begin
+    string list;
+    string tests[$];
+    int first;
+    m = new();
+    sc = new();
+    st = new(sc);
+    if (!$value$plusargs("test=%s", list)) list = "workload";
+    first = 0;
+    for (int i = 0; i <= list.len(); i++)
+      if (i == list.len() || list.getc(i) == ",") begin
+        tests.push_back(list.substr(first, i - 1));
+        first = i + 1;
+      end
+    foreach (tests[i]) begin
+      if (i > 0) next_test();
+      test_name = tests[i];
+      compared = 0;
+      check_calls = 0;
+      entry_checks = 0;
+      fails_before = sc.fails;
+      inputs_digest = '0;
+      time_digest = '0;
+      outputs_digest = '0;
+      $display("STAT part %s, %0d of %0d, from %0.3f ns", test_name, i + 1, tests.size(), $realtime);
+      run_test(test_name);
+      finish_test();
+    end
+    finish_run();
   end
 
 endmodule
--- a/tb/fms_tb_steps.svh
+++ b/tb/fms_tb_steps.svh
@@ -3,7 +3,7 @@
   localparam int BACKGROUND_FLOW = 7000;
 
   int background_next = 0;
-  int background_sent[8];
+  int background_sent[8] = '{default: 0};
 
   // tb_time moves by codes at the next falling edge of tb_clk, in place of the count
   function automatic void time_step(longint codes);
