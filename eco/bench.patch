diff --git a/model/fms_model.sv b/model/fms_model.sv
index 89eb28e..0394d39 100644
--- a/model/fms_model.sv
+++ b/model/fms_model.sv
@@ -132,6 +132,10 @@ package fms_model_pkg;
     return b;
   endfunction
 
+  function automatic bit [47:0] bin_to_gray(bit [47:0] b);
+    return b ^ (b >> 1);
+  endfunction
+
   function automatic bit [15:0] time_slice(bit [47:0] bin, int shift);
     bit [47:0] s;
     s = bin >> shift;
@@ -183,6 +187,20 @@ package fms_model_pkg;
     tv_event_t tv_events[$];
     longint lost_at;
     bit lost_doubt;
+    longint cleared_from;
+    int known_before;
+
+    // time base: the last tb_time captured and the corrected time, both binary
+    bit [47:0] tb_previous;
+    bit [47:0] tb_corrected;
+    bit tb_defined;
+
+    // the state ahead of the last first capture after a time-base reset
+    bit first_open;
+    longint first_e;
+    bit [47:0] first_previous;
+    bit [47:0] first_corrected;
+    bit first_defined;
 
     string errors[$];
 
@@ -195,6 +213,10 @@ package fms_model_pkg;
       tv_events.push_back('{from: 0, state: TV_UNKNOWN});
       lost_at = 0;
       lost_doubt = 1;
+      cleared_from = 0;
+      known_before = 2;
+      tb_defined = 0;
+      first_open = 0;
       // the time at power-up is not known
       times.push_back('{kind: TIME_ZERO, e: 0, sure: NEVER, gray: 0, after_reset: 0, doubt: 1, hold: 0,
                         shift: TIME_SHIFT_RESET, value: 0, elapsed: 0});
@@ -256,6 +278,8 @@ package fms_model_pkg;
       if (core_reset) begin
         int tv;
         time_value_t last;
+        bit was_in_reset;
+        was_in_reset = in_reset;
         pend.delete();
         for (int i = 0; i < 16; i++) if (ring_cyc[i] >= p) ring_cyc[i] = -1;
         if (!in_reset && time_shift != TIME_SHIFT_RESET) add_shift(p + 1, TIME_SHIFT_RESET);
@@ -264,6 +288,10 @@ package fms_model_pkg;
 
         // the core time is set to 0 while the time-valid flag is low, and is not known until the flag rises
         tv = tv_at(p);
+        if (tv != TV_ON && (lost_at < 0 || !was_in_reset)) begin
+          cleared_from = p;
+          known_before = known_at(p - 1);
+        end
         if (tv == TV_ON) begin
           lost_at = -1;
         end else begin
@@ -302,17 +330,94 @@ package fms_model_pkg;
       end
     endfunction
 
+    // A capture by tb_clk. The capture register holds the corrected time, which follows every forward
+    // step of tb_time, holds on a step back and takes tb_time itself on a load, and the list gets its
+    // Gray code.
     function void capture(longint e, bit [47:0] gray, bit definite, bit after_reset);
       time_value_t c;
+      bit [47:0] t;
+      bit [47:0] distance;
+      bit [47:0] stepped;
+      bit stepped_known;
+      bit [47:0] corrected;
+      bit doubt;
+      int known;
+
+      // the edge that ends the reset captures nothing, so of two first captures in a row the later one counts
+      if (after_reset && first_open && e - first_e <= 5) begin
+        drop_capture(first_e);
+        tb_previous = first_previous;
+        tb_corrected = first_corrected;
+        tb_defined = first_defined;
+      end
+      first_open = after_reset;
+      if (after_reset) begin
+        first_e = e;
+        first_previous = tb_previous;
+        first_corrected = tb_corrected;
+        first_defined = tb_defined;
+      end
+
+      t = gray_to_bin(gray);
+      distance = t - tb_previous;
+      stepped_known = tb_defined;
+      doubt = 0;
+      if (after_reset) begin
+        // A first time below the last one captured, or at a forward distance of 2 to the power 47 or
+        // more, is a step back. The core without a time takes the first time as it is.
+        stepped = (distance[47] || t < tb_previous) ? tb_corrected : tb_corrected + distance;
+        known = known_sync_at(e);
+        if (known == 0) begin
+          corrected = t;
+        end else begin
+          corrected = stepped;
+          doubt = !stepped_known || (known == 2 && stepped != t);
+        end
+      end else begin
+        // one code back holds, and a jump of several codes back is a load of tb_time
+        if (distance == '1) corrected = tb_corrected;
+        else if (distance[47]) corrected = t;
+        else corrected = tb_corrected + distance;
+        doubt = !stepped_known;
+      end
+      tb_previous = t;
+      tb_corrected = corrected;
+      tb_defined = 1;
+
       c = '{default: 0};
       c.kind = TIME_CAPTURE;
       c.e = e;
       c.sure = definite ? e + 6 : NEVER;
-      c.gray = gray;
+      c.gray = bin_to_gray(corrected);
       c.after_reset = after_reset;
+      c.doubt = doubt;
       add_time(c);
     endfunction
 
+    function void drop_capture(longint e);
+      for (int i = times.size() - 1; i > 0; i--)
+        if (times[i].kind == TIME_CAPTURE && times[i].e == e) begin
+          times.delete(i);
+          for (int j = i; j < times.size(); j++) renew_time(j);
+          return;
+        end
+    endfunction
+
+    // The time-known flip-flop as the time base sees it at a capture in cycle e: two tb_clk edges late,
+    // about 6.4 cycles, give or take the phase of the edges and a synchronizer that may resolve either way.
+    // 0 low, 1 high, 2 either
+    function int known_sync_at(longint e);
+      int k;
+      int seen;
+      seen = -1;
+      for (longint c = e - 9; c <= e - 6; c++) begin
+        k = (lost_at >= 0 && c < cleared_from) ? known_before : known_at(c);
+        if (seen < 0) seen = k;
+        else if (k != seen) seen = 2;
+      end
+      return seen;
+    endfunction
+
     function void tb_reset_asserted(longint e);
       foreach (times[i]) if (times[i].kind == TIME_CAPTURE && times[i].e >= e - 8) times[i].sure = NEVER;
       tv_event(e, TV_UNKNOWN);
diff --git a/tb/fms_tb.sv b/tb/fms_tb.sv
index 8392661..7457004 100644
--- a/tb/fms_tb.sv
+++ b/tb/fms_tb.sv
@@ -87,11 +87,16 @@ module fms_tb;
   bit tb_count = 1'b1;
   bit tb_load = 1'b0;
   bit [47:0] tb_load_value = '0;
+  bit tb_step = 1'b0;
+  bit [47:0] tb_step_value = '0;
 
   always @(negedge tb_clk) begin
     if (tb_load) begin
       tb_bin = tb_load_value;
       tb_load = 1'b0;
+    end else if (tb_step) begin
+      tb_bin = tb_bin + tb_step_value;
+      tb_step = 1'b0;
     end else if (tb_count) begin
       tb_bin = tb_bin + 48'd1;
     end
@@ -302,6 +307,10 @@ module fms_tb;
           tb_load = 1'b1;
         end
         IT_TIME_COUNT: tb_count = it.arg[0];
+        IT_TIME_STEP: begin
+          tb_step_value = it.value;
+          tb_step = 1'b1;
+        end
         IT_TB_RUN: tb_run = it.arg[0];
         IT_WAIT_TB_UP:
           if (tb_release_cycle > cycle) begin
@@ -476,6 +485,7 @@ module fms_tb;
 
   `include "fms_tb_tests.svh"
   `include "fms_tb_mutants.svh"
+  `include "fms_tb_steps.svh"
 
   initial begin
     m = new();
@@ -495,6 +505,11 @@ module fms_tb;
       "dr1": test_dr1();
       "testmode": test_testmode();
       "starve": test_starve();
+      "step_back": test_step_back();
+      "step_ages": test_step_ages();
+      "step_shift": test_step_shift();
+      "step_reset": test_step_reset();
+      "step_far": test_step_far();
       default: begin
         $display("BENCH ERROR unknown test %s", test_name);
         $display("BENCH FAIL");
diff --git a/tb/fms_tb_pkg.sv b/tb/fms_tb_pkg.sv
index 5a39f1c..99ce680 100644
--- a/tb/fms_tb_pkg.sv
+++ b/tb/fms_tb_pkg.sv
@@ -16,6 +16,7 @@ package fms_tb_pkg;
   localparam int IT_ALIGN_SCRUB = 10;
   localparam int IT_MARK = 11;
   localparam int IT_BUSY_TO_PHASE = 12;
+  localparam int IT_TIME_STEP = 13;
 
   localparam int MARK_FULL_START = 0;
   localparam int MARK_FULL_END = 1;
diff --git a/tb/fms_tb_steps.svh b/tb/fms_tb_steps.svh
new file mode 100644
index 0000000..b6fc376
--- /dev/null
+++ b/tb/fms_tb_steps.svh
@@ -0,0 +1,735 @@
+  // steps back of the time base
+
+  localparam int BACKGROUND_FLOW = 7000;
+
+  int background_next = 0;
+  int background_sent[8];
+
+  // tb_time moves by codes at the next falling edge of tb_clk, in place of the count
+  function automatic void time_step(longint codes);
+    action(IT_TIME_STEP, 0, 48'(codes));
+  endfunction
+
+  // a step of several codes, with the slots around it busy as for time_load
+  function automatic void time_jump(longint codes, int busy = 14);
+    fill(6);
+    time_step(codes);
+    fill(busy);
+  endfunction
+
+  // a flow of its own in row pair (row, row), mirrored on every packet
+  function automatic void send(int flow, int row, int n = 1);
+    for (int i = 0; i < n; i++) desc(steer_key(flow, 7'(row), 7'(row), 20'h2_0000 + 20'(flow)), flow, 4'd3);
+  endfunction
+
+  // eight flows in rows 10 to 17, one descriptor per cycle
+  function automatic void background(int n);
+    for (int i = 0; i < n; i++) begin
+      int row;
+      row = 10 + background_next;
+      desc(steer_key(BACKGROUND_FLOW + background_next, 7'(row), 7'(row), 20'h1_1000 + 20'(background_next)),
+           BACKGROUND_FLOW + background_next, 4'd3);
+      background_sent[background_next]++;
+      background_next = (background_next + 1) % 8;
+    end
+  endfunction
+
+  // the background flows restart from here
+  function automatic void background_restart();
+    foreach (background_sent[i]) background_sent[i] = 0;
+  endfunction
+
+  function automatic void check_background(string what);
+    for (int i = 0; i < 8; i++)
+      check(count_of(BACKGROUND_FLOW + i) == (background_sent[i] & 32'hFFFF),
+            $sformatf("%s: background flow %0d counts %0d, not %0d", what, BACKGROUND_FLOW + i,
+                      count_of(BACKGROUND_FLOW + i), background_sent[i] & 32'hFFFF));
+  endfunction
+
+  // time-base reset with every slot busy, tb_time stepped or loaded inside it
+  function automatic void time_restart(longint codes, bit load = 1'b0, bit [47:0] value = '0, int delay = 150);
+    action(IT_TB_RST, delay);
+    background(24);
+    if (load) action(IT_TIME_LOAD, 0, value);
+    else time_step(codes);
+    background(24);
+    action(IT_TB_RST_RELEASE);
+    action(IT_WAIT_TB_UP);
+  endfunction
+
+  // HITS, INSERTS, RECLAIMS and UNTRACKED, read in four slots in a row
+  function automatic bit [31:0] read_counts();
+    bit [31:0] tags;
+    tags[7:0] = cfg(OP_COUNTER_READ, 8'(CNT_HITS));
+    tags[15:8] = cfg(OP_COUNTER_READ, 8'(CNT_INSERTS));
+    tags[23:16] = cfg(OP_COUNTER_READ, 8'(CNT_RECLAIMS));
+    tags[31:24] = cfg(OP_COUNTER_READ, 8'(CNT_UNTRACKED));
+    return tags;
+  endfunction
+
+  function automatic void check_counts(bit [31:0] opening, bit [31:0] closing, longint hits, longint inserts,
+                                       longint reclaims, string what);
+    longint delta[4];
+    for (int i = 0; i < 4; i++) delta[i] = longint'(resp(closing[8 * i +: 8]) - resp(opening[8 * i +: 8]));
+    check(delta[0] == hits && delta[1] == inserts && delta[2] == reclaims && delta[3] == 0,
+          $sformatf("%s: %0d hits, %0d inserts, %0d reclaims, %0d untracked, not %0d, %0d, %0d and 0", what, delta[0],
+                    delta[1], delta[2], delta[3], hits, inserts, reclaims));
+  endfunction
+
+  function automatic void expect_flow(int flow, int t, int row, int way, int count, int mirrors, string what);
+    expect_at(flow, t, row, way, count, what);
+    check(mirrors_of(flow) == mirrors, $sformatf("%s: flow %0d mirrored %0d times, not %0d", what, flow,
+                                                 mirrors_of(flow), mirrors));
+  endfunction
+
+  // Steps back with the time base running and with it stopped, at shift 0 and 32, across the 48-bit
+  // wrap and at a forward distance of 2 to the power 47, one descriptor per cycle around each step.
+  // A step of more than one code back is a time-base restart, except for loads of tb_time outside a
+  // reset, which the core takes as they are and which age every entry.
+
+  task automatic test_step_back();
+    localparam int RUNNING = 4;
+    longint back[RUNNING] = '{1, 5000, (longint'(1) << 46) + 12345, 2};
+    string what[RUNNING] = '{"step of one code back", "restart 5,000 codes below",
+                             "restart 2 to the power 46 and 12,345 codes below", "load two codes back"};
+    bit [31:0] opening[RUNNING + 3];
+    bit [31:0] closing[RUNNING + 3];
+    bit [31:0] first_seq;
+    longint n[RUNNING + 3];
+    localparam int LOADED = 3;
+    localparam int WRAP_BACK = RUNNING;
+    localparam int WRAP_RESTART = RUNNING + 1;
+    localparam int FAR = RUNNING + 2;
+    localparam int W = 7100;
+    localparam int Z = 7110;
+    localparam int X = 7120;
+    localparam int Y = 7121;
+    localparam int U = 7122;
+    localparam int V = 7123;
+    localparam int P = 7124;
+    localparam int Q = 7125;
+    watchdog_cycles = 12000;
+    busy_mode = 1'b1;
+    start();
+    steer_secret();
+    class_write(3, 2, 0, 0);
+    aging_write(200, 0);
+    fill(14);
+    background(64);
+
+    // Time running, limit 200 units of 3.2 cycles. W rests 100 units before the step and 50 after,
+    // Z another 150, so Z is aged only if aging goes on at its normal rate behind the step. The load
+    // moves the core time back by two units, which ages every entry, so the background flows restart.
+    for (int k = 0; k < RUNNING; k++) begin
+      opening[k] = read_counts();
+      first_seq = st.seq;
+      send(W + k, 30 + 2 * k, 2);
+      send(Z + k, 31 + 2 * k, 2);
+      background(320);
+      if (k == LOADED) begin
+        time_jump(-back[k]);
+        background_restart();
+      end else if (back[k] == 1) begin
+        time_step(-1);
+      end else begin
+        time_restart(-back[k], 1'b0, '0, 290);
+      end
+      background(160);
+      send(W + k, 30 + 2 * k);
+      background(480);
+      send(Z + k, 31 + 2 * k);
+      background(8);
+      n[k] = longint'(st.seq - first_seq);
+      closing[k] = read_counts();
+    end
+
+    // Time stopped at 0, limit 100. One code back across the wrap, then the time runs across it.
+    // V rests 50 units and U about 160.
+    action(IT_TIME_COUNT, 0);
+    aging_write(100, 0);
+    time_load(48'h0000_0000_0000);
+    void'(cfg(OP_FLUSH));
+    fill(132);
+    background_restart();
+    background(16);
+    opening[WRAP_BACK] = read_counts();
+    first_seq = st.seq;
+    send(U, 42, 2);
+    background(16);
+    time_step(-1);
+    action(IT_TIME_COUNT, 1);
+    background(192);
+    send(V, 43, 2);
+    background(160);
+    send(V, 43);
+    background(160);
+    send(U, 42);
+    background(8);
+    n[WRAP_BACK] = longint'(st.seq - first_seq);
+    closing[WRAP_BACK] = read_counts();
+
+    // Time stopped, limit 100. The load of tb_time about 100 codes back ages every entry. Then a
+    // restart 128 codes below across the wrap, 100 codes forward across it (busy), where X at age 100
+    // is live, and one code more, where Y at age 101 is aged.
+    action(IT_TIME_COUNT, 0);
+    time_load(48'h0000_0000_0040);
+    background_restart();
+    background(16);
+    opening[WRAP_RESTART] = read_counts();
+    first_seq = st.seq;
+    send(X, 40, 2);
+    send(Y, 41, 2);
+    background(16);
+    time_restart(0, 1'b1, 48'hFFFF_FFFF_FFC0);
+    background(16);
+    send(X, 40);
+    background(8);
+    time_load(48'h0000_0000_0024);
+    background(8);
+    send(X, 40);
+    background(8);
+    action(IT_TIME_LOAD, 0, 48'h0000_0000_0025);
+    background(16);
+    send(Y, 41);
+    send(X, 40);
+    background(8);
+    n[WRAP_RESTART] = longint'(st.seq - first_seq);
+    closing[WRAP_RESTART] = read_counts();
+    settle(12);
+    check_background("background flows across steps back and the wrap");
+
+    // Shift 32, time stopped. A restart exactly 2 to the power 47 codes above the held time is a step
+    // back, which in the core time would read 32,768 units. A forward step of one code less ages
+    // every entry.
+    aging_write(100, 32);
+    time_load(48'h0000_1234_5678);
+    void'(cfg(OP_FLUSH));
+    fill(132);
+    background_restart();
+    background(16);
+    opening[FAR] = read_counts();
+    first_seq = st.seq;
+    send(P, 44, 2);
+    send(Q, 45, 2);
+    background(16);
+    time_restart(longint'(1) << 47);
+    background(16);
+    send(P, 44);
+    background(8);
+    time_jump((longint'(1) << 47) - 1);
+    background_restart();
+    background(8);
+    send(Q, 45);
+    send(P, 44);
+    background(8);
+    n[FAR] = longint'(st.seq - first_seq);
+    closing[FAR] = read_counts();
+    settle(12);
+
+    for (int k = 0; k < RUNNING; k++) begin
+      int inserts;
+      inserts = (k == LOADED) ? 12 : 3;
+      check_counts(opening[k], closing[k], n[k] - inserts, inserts, 0, $sformatf("%s, time running", what[k]));
+      expect_flow(W + k, 0, 30 + 2 * k, 0, (k == LOADED) ? 1 : 3, 3, $sformatf("flow resting 150 units across a %s",
+                                                                              what[k]));
+      expect_flow(Z + k, 0, 31 + 2 * k, 0, 1, 3, $sformatf("flow resting 300 units across a %s", what[k]));
+    end
+    check_counts(opening[WRAP_BACK], closing[WRAP_BACK], n[WRAP_BACK] - 3, 3, 0,
+                 "one code back across the 48-bit wrap, time running");
+    expect_flow(V, 0, 43, 0, 3, 3, "flow resting 50 units behind one code back across the 48-bit wrap");
+    expect_flow(U, 0, 42, 0, 1, 3, "flow resting 160 units across one code back across the 48-bit wrap");
+    check_counts(opening[WRAP_RESTART], closing[WRAP_RESTART], n[WRAP_RESTART] - 3, 3, 0,
+                 "restart and steps across the 48-bit wrap");
+    expect_flow(X, 0, 40, 0, 5, 5, "age 100 across the 48-bit wrap, then 1");
+    expect_flow(Y, 0, 41, 0, 1, 3, "age 101 across the 48-bit wrap");
+    check_counts(opening[FAR], closing[FAR], n[FAR] - 12, 12, 0,
+                 "restart 2 to the power 47 codes above, then one less forward");
+    expect_flow(P, 0, 44, 0, 1, 4, "flow across a restart 2 to the power 47 codes above and one less forward");
+    expect_flow(Q, 0, 45, 0, 1, 3, "flow across a forward step of 2 to the power 47 less one");
+    check_background("background flows after a forward step of 2 to the power 47 less one");
+  endtask
+
+  // Flows at every age around the age limit of 32,767 and the row age steps, with the time stopped and
+  // every slot busy: one code back, a restart 25,000 codes below, then one code forward.
+
+  task automatic test_step_ages();
+    // write times from BASE, and whether the flow is still live at age limit 32,767 at NOW and at NOW + 1
+    localparam bit [47:0] BASE = 48'h0000_0200_0000;
+    localparam int NOW = 90000;
+    localparam int KINDS = 11;
+    localparam int VISITOR = 2;
+    int at[KINDS] = '{0, 24364, 57000, 57232, 57233, 57234, 73615, 73616, 73617, 89999, 90000};
+    bit live[KINDS] = '{0, 0, 0, 0, 1, 1, 1, 1, 1, 1, 1};
+    bit live_later[KINDS] = '{0, 0, 0, 0, 0, 1, 1, 1, 1, 1, 1};
+    string what[KINDS] = '{"row age 3, 16-bit distance 24,464", "row age 2, 16-bit distance 100",
+                           "visitor of the row age 2 bucket", "age 32,768", "age 32,767", "age 32,766",
+                           "age 16,385, row age 1", "age 16,384, row age 1", "age 16,383, row age 1", "age 1",
+                           "age 0"};
+    string phase[3] = '{"one code back", "restart 25,000 codes below", "one code forward behind two steps back"};
+    bit [31:0] opening;
+    bit [31:0] closing;
+    bit [31:0] first_seq;
+    int inserts;
+    localparam int FLOW = 7200;
+    watchdog_cycles = 6000;
+    busy_mode = 1'b1;
+    start();
+    steer_secret();
+    class_write(3, 2, 0, 0);
+    aging_write(32767, 0);
+    action(IT_TIME_COUNT, 0);
+
+    // Three sets of flows, one per phase, written twice at each time. The visitor shares the buckets
+    // of kind 1 and takes table 1, so kind 1 has row age 2 at NOW with a 16-bit distance of 100.
+    for (int k = 0; k < KINDS; k++) begin
+      time_load(BASE + 48'(at[k]));
+      for (int s = 0; s < 3; s++)
+        send(FLOW + 20 * s + k, 30 + 15 * s + ((k == VISITOR) ? 1 : k), 2);
+    end
+
+    // every slot a descriptor around each step
+    background(64);
+    opening = read_counts();
+    first_seq = st.seq;
+    for (int s = 0; s < 3; s++) begin
+      background(16);
+      case (s)
+        0: time_step(-1);
+        1: time_restart(-25000);
+        default: time_step(1);
+      endcase
+      background(16);
+      for (int k = 0; k < KINDS; k++)
+        if (k != VISITOR) send(FLOW + 20 * s + k, 30 + 15 * s + k);
+    end
+    background(16);
+    closing = read_counts();
+    settle(12);
+
+    inserts = 0;
+    for (int s = 0; s < 3; s++)
+      for (int k = 0; k < KINDS; k++) begin
+        bit stays;
+        int flow;
+        int row;
+        flow = FLOW + 20 * s + k;
+        row = 30 + 15 * s + ((k == VISITOR) ? 1 : k);
+        stays = (s == 2) ? live_later[k] : live[k];
+        if (k == VISITOR) begin
+          expect_flow(flow, 1, row, 0, 2, 2, $sformatf("%s, %s", phase[s], what[k]));
+        end else begin
+          expect_flow(flow, 0, row, 0, stays ? 3 : 1, 3, $sformatf("%s, %s", phase[s], what[k]));
+          if (!stays) inserts++;
+        end
+      end
+    // each probe of kind 1 reclaims its visitor
+    check_counts(opening, closing, longint'(st.seq - first_seq) - inserts, inserts, 3,
+                 "flows at every age across steps back");
+    check_background("background flows across steps back");
+  endtask
+
+  // A time_shift write next to a step of one code back, put 6 to 0 slots ahead of the write, so that the
+  // step reaches the core before, with and after the slot behind the write. Every write but the fifth
+  // moves the core time by at most 16,384 units and ages nothing, and the fifth moves it by 32,768.
+  // The steps leave tb_time 8 codes behind the corrected time, just below a multiple of 2 to the
+  // power 23, so a core that followed tb_time would see each slice one unit low.
+
+  task automatic test_step_shift();
+    // from BASE the slice at shift 12 is 2,048, and each shift less doubles it modulo 2 to the power 16
+    localparam bit [47:0] BASE = 48'h0000_1080_0000;
+    localparam int FLOW = 7300;
+    localparam int REPS = 8;
+    localparam int AGES = 4;
+    localparam int KEPT = FLOW + 10 * REPS;
+    localparam int DUE = KEPT + 1;
+    // Slice 40,959 at shift 10, four codes below the next unit and 2 to the power 25 plus 4 codes below
+    // BASE. Were the corrected time to stay 8 codes ahead of tb_time, the slice would be 40,960.
+    localparam bit [47:0] LOAD = BASE - (48'd1 << 26) + (48'h7FFF << 10) + 48'd1020;
+    int shift[REPS + 1] = '{12, 11, 10, 9, 8, 7, 12, 11, 10};
+    int lead[REPS] = '{6, 5, 4, 3, 1, 2, 1, 0};
+    bit [31:0] opening[REPS + 1];
+    bit [31:0] closing[REPS + 1];
+    bit [31:0] first_seq;
+    longint n[REPS + 1];
+    watchdog_cycles = 6000;
+    busy_mode = 1'b1;
+    start();
+    steer_secret();
+    class_write(3, 2, 0, 0);
+    aging_write(32767, 12);
+    action(IT_TIME_COUNT, 0);
+    time_load(BASE);
+    background(16);
+
+    for (int r = 0; r < REPS; r++) begin
+      for (int k = 0; k < 3; k++)
+        for (int i = 0; i < 5; i++) send(FLOW + 10 * r + i, 30 + 5 * r + i);
+      background(32);
+      opening[r] = read_counts();
+      first_seq = st.seq;
+
+      // four background slots and two flows ahead of the write, three flows behind it
+      for (int j = 0; j < 6; j++) begin
+        if (j == 6 - lead[r]) time_step(-1);
+        if (j < 4) background(1);
+        else send(FLOW + 10 * r + j - 4, 30 + 5 * r + j - 4);
+      end
+      if (lead[r] == 0) time_step(-1);
+      aging_write(32767, shift[r + 1]);
+      if (r == AGES) background_restart();
+      for (int i = 2; i < 5; i++) send(FLOW + 10 * r + i, 30 + 5 * r + i);
+      background(32);
+      n[r] = longint'(st.seq - first_seq);
+      closing[r] = read_counts();
+    end
+
+    // A load several codes back drops those 8 codes. KEPT rests exactly the age limit across it and
+    // is live, and DUE, written with it, is aged four codes later, where tb_time starts a unit.
+    send(KEPT, 70, 2);
+    send(DUE, 71, 2);
+    background(32);
+    opening[REPS] = read_counts();
+    first_seq = st.seq;
+    time_load(LOAD);
+    send(KEPT, 70);
+    background(16);
+    time_jump(4);
+    send(DUE, 71);
+    background(16);
+    n[REPS] = longint'(st.seq - first_seq);
+    closing[REPS] = read_counts();
+    settle(12);
+
+    for (int r = 0; r < REPS; r++) begin
+      string what;
+      what = $sformatf("shift %0d to %0d with one code back %0d slots ahead of the write", shift[r], shift[r + 1],
+                       lead[r]);
+      if (r == AGES) check_counts(opening[r], closing[r], n[r] - 11, 11, 0, what);
+      else check_counts(opening[r], closing[r], n[r], 0, 0, what);
+      for (int i = 0; i < 5; i++)
+        expect_flow(FLOW + 10 * r + i, 0, 30 + 5 * r + i, 0, (r == AGES && i >= 2) ? 1 : 4, 4,
+                    $sformatf("%s, flow %0d slots %s it", what, (i < 2) ? 2 - i : i - 1,
+                              (i < 2) ? "ahead of" : "behind"));
+    end
+    check_counts(opening[REPS], closing[REPS], n[REPS] - 1, 1, 0, "load several codes back behind steps back");
+    expect_flow(KEPT, 0, 70, 0, 3, 3, "age 32,767 across a load several codes back behind steps back");
+    expect_flow(DUE, 0, 71, 0, 1, 3, "age 32,768 four codes after a load several codes back behind steps back");
+    check_background("background flows across time_shift writes and steps back");
+  endtask
+
+  // Time-base resets that restart below, at and above the held time and across the 48-bit wrap, and a
+  // core reset inside a time-base reset, with a descriptor in the first cycle after each reset. Limit
+  // 300 units, shift 0.
+
+  task automatic test_step_reset();
+    bit [31:0] opening[6];
+    bit [31:0] closing[6];
+    bit [31:0] first_seq;
+    longint n[6];
+    bit [7:0] t[8];
+    localparam int W = 7400;
+    localparam int Z = 7401;
+    localparam int A = 7410;
+    localparam int B = 7420;
+    localparam int C = 7430;
+    localparam int Q = 7440;
+    localparam int F = 7450;
+    localparam int G = 7451;
+    localparam int E = 7460;
+    localparam int H = 7470;
+    watchdog_cycles = 9000;
+    busy_mode = 1'b1;
+    start();
+    steer_secret();
+    class_write(3, 2, 0, 0);
+    aging_write(300, 0);
+    fill(14);
+    background(64);
+
+    // 5,000 codes below the held time with the time running through the reset: W is probed about 130
+    // units after its last packet and Z about 380, so aging goes on at its normal rate from the restart
+    opening[0] = read_counts();
+    first_seq = st.seq;
+    send(W, 30, 2);
+    send(Z, 31, 2);
+    background(96);
+    action(IT_TB_RST, 290);
+    background(24);
+    time_step(-5000);
+    background(24);
+    action(IT_TB_RST_RELEASE);
+    action(IT_WAIT_TB_UP);
+    send(Q, 32);
+    background(320);
+    send(W, 30);
+    background(800);
+    send(Z, 31);
+    background(16);
+    n[0] = longint'(st.seq - first_seq);
+    closing[0] = read_counts();
+
+    // Time stopped from here. One code below the held time: A at age 300 is live, A + 1 of the same
+    // age is aged one code later, A + 2 is written at the held time.
+    action(IT_TIME_COUNT, 0);
+    background(16);
+    send(A, 33, 2);
+    send(A + 1, 34, 2);
+    background(16);
+    time_jump(300);
+    send(A + 2, 35, 2);
+    background(24);
+    opening[1] = read_counts();
+    first_seq = st.seq;
+    action(IT_TB_RST, 150);
+    background(24);
+    time_step(-1);
+    background(24);
+    action(IT_TB_RST_RELEASE);
+    action(IT_WAIT_TB_UP);
+    send(Q + 1, 36);
+    background(24);
+    send(A, 33);
+    send(A + 2, 35);
+    background(8);
+    time_step(1);
+    background(24);
+    send(A + 1, 34);
+    background(8);
+    n[1] = longint'(st.seq - first_seq);
+    closing[1] = read_counts();
+
+    // restart at the held time, the same flows
+    send(B, 37, 2);
+    send(B + 1, 38, 2);
+    background(16);
+    time_jump(300);
+    send(B + 2, 39, 2);
+    background(24);
+    opening[2] = read_counts();
+    first_seq = st.seq;
+    action(IT_TB_RST, 150);
+    background(48);
+    action(IT_TB_RST_RELEASE);
+    action(IT_WAIT_TB_UP);
+    send(Q + 2, 40);
+    background(24);
+    send(B, 37);
+    send(B + 2, 39);
+    background(8);
+    time_step(1);
+    background(24);
+    send(B + 1, 38);
+    background(8);
+    n[2] = longint'(st.seq - first_seq);
+    closing[2] = read_counts();
+
+    // 300 codes above the held time, which is still about 5,000 codes below the corrected time:
+    // C written one code before the held time is aged, C + 1 at the held time is at the limit
+    send(C, 41, 2);
+    background(16);
+    time_step(1);
+    background(24);
+    send(C + 1, 42, 2);
+    background(24);
+    opening[3] = read_counts();
+    first_seq = st.seq;
+    action(IT_TB_RST, 150);
+    background(24);
+    time_step(300);
+    background(24);
+    action(IT_TB_RST_RELEASE);
+    action(IT_WAIT_TB_UP);
+    send(Q + 3, 43);
+    background(24);
+    send(C, 41);
+    send(C + 1, 42);
+    background(8);
+    n[3] = longint'(st.seq - first_seq);
+    closing[3] = read_counts();
+
+    // Two restarts across the 48-bit wrap. The value 2 to the power 48 minus 2 lies above the held time
+    // but more than 2 to the power 47 codes ahead of it, and 1 lies below 2 to the power 48 minus 1
+    // although only two codes ahead. Both restarts are steps back. E and E + 2 are written before them and E + 1 one code after the
+    // first, so E at age 300 is live, and one code later E + 1 at age 300 is live and E + 2 aged.
+    send(E, 47, 2);
+    send(E + 2, 49, 2);
+    background(24);
+    opening[4] = read_counts();
+    first_seq = st.seq;
+    time_restart(0, 1'b1, 48'hFFFF_FFFF_FFFE);
+    send(Q + 5, 50);
+    background(24);
+    time_step(1);
+    background(24);
+    send(E + 1, 48, 2);
+    background(16);
+    time_restart(0, 1'b1, 48'h0000_0000_0001);
+    send(Q + 6, 51);
+    background(24);
+    time_jump(299);
+    send(E, 47);
+    background(8);
+    time_step(1);
+    background(24);
+    send(E + 1, 48);
+    send(E + 2, 49);
+    background(8);
+    n[4] = longint'(st.seq - first_seq);
+    closing[4] = read_counts();
+    settle(12);
+
+    check_counts(opening[0], closing[0], n[0] - 4, 4, 0, "restart 5,000 codes below, time running");
+    expect_flow(W, 0, 30, 0, 3, 3, "flow resting 130 units across a restart below the held time");
+    expect_flow(Z, 0, 31, 0, 1, 3, "flow resting 380 units across a restart below the held time");
+    expect_flow(Q, 0, 32, 0, 1, 1, "first descriptor after a restart below the held time");
+    check_counts(opening[1], closing[1], n[1] - 2, 2, 0, "restart one code below");
+    expect_flow(A, 0, 33, 0, 3, 3, "age 300 across a restart one code below");
+    expect_flow(A + 1, 0, 34, 0, 1, 3, "age 301 one code after a restart one code below");
+    expect_flow(A + 2, 0, 35, 0, 3, 3, "age 0 across a restart one code below");
+    expect_flow(Q + 1, 0, 36, 0, 1, 1, "first descriptor after a restart one code below");
+    check_counts(opening[2], closing[2], n[2] - 2, 2, 0, "restart at the held time");
+    expect_flow(B, 0, 37, 0, 3, 3, "age 300 across a restart at the held time");
+    expect_flow(B + 1, 0, 38, 0, 1, 3, "age 301 one code after a restart at the held time");
+    expect_flow(B + 2, 0, 39, 0, 3, 3, "age 0 across a restart at the held time");
+    expect_flow(Q + 2, 0, 40, 0, 1, 1, "first descriptor after a restart at the held time");
+    check_counts(opening[3], closing[3], n[3] - 2, 2, 0, "restart 300 codes above");
+    expect_flow(C, 0, 41, 0, 1, 3, "age 301 across a restart 300 codes above");
+    expect_flow(C + 1, 0, 42, 0, 3, 3, "age 300 across a restart 300 codes above");
+    expect_flow(Q + 3, 0, 43, 0, 1, 1, "first descriptor after a restart 300 codes above");
+    check_counts(opening[4], closing[4], n[4] - 4, 4, 0, "restarts across the 48-bit wrap");
+    expect_flow(E, 0, 47, 0, 3, 3, "age 300 across two restarts across the 48-bit wrap");
+    expect_flow(E + 1, 0, 48, 0, 3, 3, "age 300 across a restart from 2 to the power 48 minus 1 to 1");
+    expect_flow(E + 2, 0, 49, 0, 1, 3, "age 301 across two restarts across the 48-bit wrap");
+    expect_flow(Q + 5, 0, 50, 0, 1, 1, "first descriptor after a restart at 2 to the power 48 minus 2");
+    expect_flow(Q + 6, 0, 51, 0, 1, 1, "first descriptor after a restart at 1");
+    check_background("background flows across time-base resets");
+
+    // A core reset inside a time-base reset that restarts 7,000 codes below the held time. The core has
+    // no time, so the first time is taken as it is: descriptors are untracked until it arrives, and
+    // F (first-8) and G, sent before and after, are each inserted once.
+    action(IT_TIME_COUNT, 1);
+    action(IT_TB_RST, 330);
+    background(24);
+    action(IT_RST);
+    fill(3);
+    action(IT_RST_RELEASE);
+    fill(4);
+    send(Q + 4, 44);
+    steer_secret();
+    class_write(3, 2, 0, 0);
+    class_write(8, 1, 8);
+    aging_write(300, 0);
+    time_step(-7000);
+    fill(117);
+    for (int k = 0; k < 6; k++) begin
+      desc(steer_key(F, 45, 45, 20'h2_0000 + 20'(F)), F, 4'd8);
+      send(G, 46);
+      fill(18);
+    end
+    action(IT_TB_RST_RELEASE);
+    fill(48);
+    for (int k = 0; k < 12; k++) begin
+      desc(steer_key(F, 45, 45, 20'h2_0000 + 20'(F)), F, 4'd8);
+      send(G, 46);
+      fill(18);
+    end
+    background_restart();
+    background(64);
+    for (int i = 0; i < 8; i++) t[i] = cfg(OP_COUNTER_READ, 8'(i));
+    settle(12);
+    check(resp(t[CNT_DESCRIPTORS]) == 101 && resp(t[CNT_UNTRACKED]) == 13 && resp(t[CNT_INSERTS]) == 10 &&
+          resp(t[CNT_HITS]) == 78 && resp(t[CNT_RECLAIMS]) == 0,
+          $sformatf({"core reset inside a time-base reset: %0d descriptors, %0d untracked, %0d inserts, %0d hits, ",
+                     "%0d reclaims, not 101, 13, 10, 78 and 0"}, resp(t[CNT_DESCRIPTORS]), resp(t[CNT_UNTRACKED]),
+                    resp(t[CNT_INSERTS]), resp(t[CNT_HITS]), resp(t[CNT_RECLAIMS])));
+    check(mirrors_of(Q + 4) == 0, "descriptor in the first cycle after the core reset was mirrored");
+    expect_flow(F, 0, 45, 0, 8, 8, "first-8 flow across the first time after a core reset");
+    expect_flow(G, 0, 46, 0, 12, 12, "flow across the first time after a core reset");
+    check_background("background flows after the first time");
+
+    // The first time was taken with no offset, so the core's units start where tb_time crosses a
+    // multiple of 2 to the power 10. H and H + 1 rest 100 units at shift 10 from two codes below such
+    // a multiple, and H + 1 is live one code later, H aged two codes later.
+    action(IT_TIME_COUNT, 0);
+    aging_write(100, 10);
+    time_load(48'h0000_0010_03FE);
+    opening[5] = read_counts();
+    first_seq = st.seq;
+    send(H, 52, 2);
+    send(H + 1, 53, 2);
+    fill(16);
+    time_jump(100 * 1024);
+    time_step(1);
+    fill(16);
+    send(H + 1, 53);
+    fill(8);
+    time_step(1);
+    fill(16);
+    send(H, 52);
+    fill(8);
+    n[5] = longint'(st.seq - first_seq);
+    closing[5] = read_counts();
+    settle(12);
+    check_counts(opening[5], closing[5], n[5] - 3, 3, 0, "units of the first time after a core reset");
+    expect_flow(H + 1, 0, 53, 0, 3, 3, "age 100 one code below a unit of the first time after a core reset");
+    expect_flow(H, 0, 52, 0, 1, 3, "age 101 at a unit of the first time after a core reset");
+  endtask
+
+  // Time-base restarts far from the held time, at shift 32 with the time stopped. A restart below the
+  // held time is a step back at any distance, also across the 48-bit wrap, and so is one 2 to the power
+  // 47 codes or more above it. A restart 2 to the power 47 minus one codes above is a forward step of
+  // 32,767 or 32,768 units, which ages every entry.
+
+  task automatic test_step_far();
+    localparam int P = 7500;
+    localparam int Q = 7510;
+    localparam int CASES = 5;
+    bit [47:0] held[CASES] = '{48'hC000_0000_0000, 48'h1000_0000_0000, 48'hC000_0000_0000, 48'h0000_1000_0000,
+                               48'h1000_0000_0000};
+    bit [47:0] restarts[CASES] = '{48'h4000_0000_0000, 48'h9000_0001_0000, 48'h3FFF_FFFF_FFFF, 48'hFFFF_0000_0000,
+                                   48'h8FFF_FFFF_FFFF};
+    bit stays[CASES] = '{1, 1, 1, 1, 0};
+    string what[CASES] = '{"restart 2 to the power 47 codes below", "restart 2 to the power 47 and 65,536 codes above",
+                           "restart 2 to the power 47 and one codes below",
+                           "restart 2 to the power 32 and 2 to the power 28 codes below across the 48-bit wrap",
+                           "restart 2 to the power 47 minus one codes above"};
+    bit [31:0] opening[CASES];
+    bit [31:0] closing[CASES];
+    bit [31:0] first_seq;
+    longint n[CASES];
+    watchdog_cycles = 4000;
+    busy_mode = 1'b1;
+    start();
+    steer_secret();
+    class_write(3, 2, 0, 0);
+    aging_write(100, 32);
+    action(IT_TIME_COUNT, 0);
+
+    for (int k = 0; k < CASES; k++) begin
+      time_load(held[k]);
+      fill(8);
+      opening[k] = read_counts();
+      first_seq = st.seq;
+      send(P + k, 30 + k, 2);
+      fill(16);
+      action(IT_TB_RST, 150);
+      fill(24);
+      action(IT_TIME_LOAD, 0, restarts[k]);
+      fill(24);
+      action(IT_TB_RST_RELEASE);
+      action(IT_WAIT_TB_UP);
+      send(Q + k, 40 + k);
+      fill(24);
+      send(P + k, 30 + k);
+      fill(8);
+      n[k] = longint'(st.seq - first_seq);
+      closing[k] = read_counts();
+    end
+    settle(12);
+
+    for (int k = 0; k < CASES; k++) begin
+      check_counts(opening[k], closing[k], n[k] - (stays[k] ? 2 : 3), stays[k] ? 2 : 3, 0, what[k]);
+      expect_flow(P + k, 0, 30 + k, 0, stays[k] ? 3 : 1, 3, what[k]);
+      expect_flow(Q + k, 0, 40 + k, 0, 1, 1, $sformatf("first descriptor after a %s", what[k]));
+    end
+  endtask
