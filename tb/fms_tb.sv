module fms_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import fms_model_pkg::*;
  import fms_tb_pkg::*;

  real period_ns = 1.0;
  string test_name = "";

  logic clk = 1'b0;
  logic tb_clk = 1'b0;
  logic rst_n = 1'b1;
  logic tb_rst_n = 1'b1;
  logic desc_valid = 1'b0;
  logic [319:0] desc_key = '0;
  logic [63:0] desc_meta = '0;
  logic [47:0] tb_time;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [11:0] scan_in = '0;
  wire mir_valid;
  wire mir_type;
  wire [95:0] mir_data;
  wire [11:0] scan_out;

  fms dut (
    .clk(clk),
    .rst_n(rst_n),
    .tb_clk(tb_clk),
    .tb_rst_n(tb_rst_n),
    .desc_valid(desc_valid),
    .desc_key(desc_key),
    .desc_meta(desc_meta),
    .mir_valid(mir_valid),
    .mir_type(mir_type),
    .mir_data(mir_data),
    .tb_time(tb_time),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  fms_model m;
  fms_scoreboard sc;
  fms_stimulus st;
  longint cycle = 0;

  // clocks

  bit tb_run = 1'b1;

  realtime last_rise = 0.0;

  // the time of each rising edge is taken before any process sees the edge
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
      if (clk) last_rise = $realtime;
    end
  end

  // both resets fall just after power-up, so flip-flops with an asynchronous clear see an edge
  initial begin
    #0.01;
    rst_n = 1'b0;
    tb_rst_n = 1'b0;
  end

  // tb_clk edges sit 50 ps off the clk grid, so the two never share a time step
  initial begin
    #0.05;
    forever begin
      if (tb_run) tb_clk = 1'b1;
      #1.6;
      tb_clk = 1'b0;
      #1.6;
    end
  end

  // time base

  bit [47:0] tb_bin = 48'h0000_0123_4000;
  bit tb_count = 1'b1;
  bit tb_load = 1'b0;
  bit [47:0] tb_load_value = '0;

  always @(negedge tb_clk) begin
    if (tb_load) begin
      tb_bin = tb_load_value;
      tb_load = 1'b0;
    end else if (tb_count) begin
      tb_bin = tb_bin + 48'd1;
    end
  end

  assign tb_time = tb_bin ^ (tb_bin >> 1);

  // Each reset as the logic sees it: two stages cleared by the pin, then two retiming flip-flops.
  // A domain enters reset at the third edge after the pin falls and leaves it at the fourth after
  // it rises; in test mode the pin acts at the next edge.

  // time base
  bit tb_stage1 = 1'b0;
  bit tb_stage2 = 1'b0;
  bit tb_retime1 = 1'b0;
  bit tb_retime2 = 1'b0;
  bit tb_falling = 1'b0;
  int tb_up = 0;
  longint tb_release_cycle = 0;

  always @(negedge tb_rst_n) begin
    tb_stage1 = 1'b0;
    tb_stage2 = 1'b0;
    tb_falling = 1'b1;
    m.tb_reset_asserted(cycle + 1);
  end

  always @(posedge tb_clk) begin
    bit in_reset;
    if (test_mode === 1'b1) in_reset = tb_rst_n !== 1'b1;
    else in_reset = !tb_retime2;
    if (in_reset) tb_falling = 1'b0;
    if (!in_reset && tb_falling) begin
      // the two captures behind the fall may or may not reach the core before the flag drops
      m.capture(cycle + 1, tb_time, 1'b0, 1'b0);
    end else if (!in_reset && test_mode === 1'b1) begin
      // bypassed: the first edge with tb_rst_n high captures and the next sets the time-valid flag,
      // after which aging resumes within 6 clk cycles
      tb_up++;
      m.capture(cycle + 1, tb_time, tb_up >= 2, tb_up == 1);
      if (tb_up == 1) begin
        m.tv_event(cycle + 1, TV_UNKNOWN);
        tb_release_cycle = cycle + 1;
      end
      if (tb_up == 2) m.tv_event(cycle + 1 + 6, TV_ON);
    end else if (!in_reset) begin
      tb_up++;
      m.capture(cycle + 1, tb_time, tb_up > 2, tb_up == 1);
      if (tb_up == 3) m.tv_event(cycle + 1 + 6, TV_ON);
    end else if (test_mode !== 1'b1 && tb_retime1 && tb_rst_n === 1'b1) begin
      // the edge that ends the reset: an implementation may capture here already
      m.capture(cycle + 1, tb_time, 1'b0, 1'b1);
      m.tv_event(cycle + 1, TV_UNKNOWN);
      tb_release_cycle = cycle + 1;
    end
    if (in_reset) tb_up = 0;
    tb_retime2 = tb_retime1;
    tb_retime1 = tb_stage2;
    if (tb_rst_n === 1'b1) begin
      tb_stage2 = tb_stage1;
      tb_stage1 = 1'b1;
    end
  end

  // core, and the model feed
  bit rst_stage1 = 1'b0;
  bit rst_stage2 = 1'b0;
  bit rst_retime1 = 1'b0;
  bit rst_retime2 = 1'b0;
  bit checking = 1'b0;
  int reset_edges = 0;
  longint watchdog_cycles = 400000;

  always @(negedge rst_n) begin
    rst_stage1 = 1'b0;
    rst_stage2 = 1'b0;
  end

  always @(posedge clk) begin
    bit reset_here;
    cycle++;
    sc.cycle = cycle;
    if (test_mode === 1'b1) reset_here = rst_n !== 1'b1;
    else reset_here = !rst_retime2;
    rst_retime2 = rst_retime1;
    rst_retime1 = rst_stage2;
    if (rst_n === 1'b1) begin
      rst_stage2 = rst_stage1;
      rst_stage1 = 1'b1;
    end
    // the retiming flip-flops start unknown, so the resets surely act from the third edge after power-up
    if (reset_here && reset_edges < 3) reset_edges++;
    if (reset_here) sc.lost_in_flight();
    if (reset_here && reset_edges == 3) checking = 1'b1;
    else if (desc_valid === 1'b1) sc.sent(cycle - 1, desc_key, desc_meta);
    m.clock_edge(cycle, reset_here, desc_valid === 1'b1, desc_key, desc_meta);
    if (cycle > watchdog_cycles) begin
      $display("BENCH ERROR watchdog: test %s still running at cycle %0d", test_name, cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // output check against the model, then the next stimulus

  longint compared = 0;
  real mark_ns[8];

  function automatic void check_outputs();
    out_t e;
    e = m.expected(cycle);
    compared++;
    if ($isunknown({mir_valid, mir_type, mir_data})) begin
      sc.fail($sformatf("unknown output: valid %b type %b data %h", mir_valid, mir_type, mir_data));
      return;
    end
    // the netlist passes the chain ends to scan_out in test mode
    if (test_mode !== 1'b1 && scan_out !== 12'd0) sc.fail($sformatf("scan_out %b in functional mode", scan_out));
    if (mir_valid !== 1'b1 && (mir_type !== 1'b0 || mir_data !== 96'd0))
      sc.fail($sformatf("mir_type %b mir_data %h while mir_valid is low", mir_type, mir_data));
    if ({mir_valid, mir_type, mir_data} !== {e.valid, e.kind, e.data})
      sc.fail($sformatf("output differs from the model\n    expected %s\n    seen     %s",
                        sc.show(e.valid, e.kind, e.data), sc.show(mir_valid, mir_type, mir_data)));
    if (mir_valid === 1'b1) sc.observe(mir_type, mir_data);
  endfunction

  function automatic void drive_idle();
    desc_valid = 1'b0;
    if (st.idle_noise) begin
      desc_key = st.rand_key();
      desc_meta = st.rand64();
    end else begin
      desc_key = '0;
      desc_meta = '0;
    end
  endfunction

  function automatic void drive_nop();
    item_t it;
    it = st.nop();
    desc_valid = 1'b1;
    desc_key = it.key;
    desc_meta = it.meta;
  endfunction

  // resets that fall between clock edges, arg picoseconds after a falling edge of clk
  real rst_delay_ns = 0.0;
  real tb_rst_delay_ns = 0.0;
  event rst_drop;
  event tb_rst_drop;

  always begin
    @(rst_drop);
    #(rst_delay_ns);
    rst_n = 1'b0;
  end

  always begin
    @(tb_rst_drop);
    #(tb_rst_delay_ns);
    tb_rst_n = 1'b0;
  end

  // outputs change only in the time step of a rising edge of clk
  always @(mir_valid or mir_type or mir_data)
    if (checking && $realtime != last_rise)
      sc.fail($sformatf("outputs change at %0.3f ns, %0.3f ns after the last rising edge of clk", $realtime,
                        $realtime - last_rise));

  // in busy mode an empty queue gives configuration packets, so no scrub is issued unless a test asks
  bit busy_mode = 1'b0;

  function automatic void drive_next();
    while (1) begin
      item_t it;
      if (st.items.size() == 0) begin
        if (busy_mode) drive_nop();
        else drive_idle();
        return;
      end
      it = st.items[0];
      case (it.kind)
        IT_IDLE: drive_idle();
        IT_XFER: begin
          desc_valid = 1'b1;
          desc_key = it.key;
          desc_meta = it.meta;
        end
        IT_RST:
          if (it.arg == 0) rst_n = 1'b0;
          else begin
            rst_delay_ns = real'(it.arg) / 1000.0;
            ->rst_drop;
          end
        IT_RST_RELEASE: rst_n = 1'b1;
        IT_TB_RST:
          if (it.arg == 0) tb_rst_n = 1'b0;
          else begin
            tb_rst_delay_ns = real'(it.arg) / 1000.0;
            ->tb_rst_drop;
          end
        IT_TB_RST_RELEASE: begin
          tb_rst_n = 1'b1;
          tb_release_cycle = 64'h7FFF_FFFF_FFFF_FFFF;
        end
        IT_TIME_LOAD: begin
          tb_load_value = it.value;
          tb_load = 1'b1;
        end
        IT_TIME_COUNT: tb_count = it.arg[0];
        IT_TB_RUN: tb_run = it.arg[0];
        IT_WAIT_TB_UP:
          if (tb_release_cycle > cycle) begin
            if (busy_mode) drive_nop();
            else drive_idle();
            return;
          end
        // busy until the next empty slot is far from a scrub request, so its scrub slot is exact
        IT_ALIGN_SCRUB:
          if (m.scrub_phase(cycle) < 16 || m.scrub_phase(cycle) > 40) begin
            drive_nop();
            return;
          end
        // busy until the slot that enters S3 with the scrub interval at arg
        IT_BUSY_TO_PHASE:
          if (m.scrub_phase(cycle) != it.arg) begin
            drive_nop();
            return;
          end
        IT_MARK: mark_ns[it.arg] = $realtime;
        default: ;
      endcase
      void'(st.items.pop_front());
      if (it.kind == IT_IDLE || it.kind == IT_XFER) return;
    end
  endfunction

  always @(negedge clk) begin
    if (checking) check_outputs();
    m.exec(cycle);
    while (m.errors.size() > 0) sc.fail({"model: ", m.errors.pop_front()});
    if (sc.fails >= 50) begin
      $display("BENCH ERROR too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
    drive_next();
  end

  // short names for the tests

  function automatic bit [319:0] flow_key(int id);
    return st.flow_key(id);
  endfunction

  function automatic bit [319:0] steer_key(int id, bit [6:0] b0, bit [6:0] b1, bit [19:0] fp);
    return st.steer_key(id, b0, b1, fp);
  endfunction

  function automatic void desc(bit [319:0] key, int flow, bit [3:0] cls);
    st.desc(key, flow, cls);
  endfunction

  function automatic bit [7:0] cfg(bit [7:0] op, bit [7:0] idx = 8'd0, bit [63:0] data = 64'd0, bit clr = 1'b0);
    return st.cfg(op, idx, data, clr);
  endfunction

  function automatic void fill(int n);
    st.fill(n);
  endfunction

  function automatic void idle(int n);
    st.idle(n);
  endfunction

  function automatic void action(int kind, int arg = 0, bit [47:0] value = '0);
    st.action(kind, arg, value);
  endfunction

  function automatic void write_secret(bit [352:0] s);
    st.write_secret(s);
  endfunction

  function automatic void steer_secret();
    st.write_secret(353'(STEER_WORD0));
  endfunction

  function automatic void class_write(int c, int mode, int limit = 0, int shift = 0);
    st.class_write(c, mode, limit, shift);
  endfunction

  function automatic void aging_write(int limit, int shift);
    st.aging_write(limit, shift);
  endfunction

  function automatic void time_load(bit [47:0] value, int busy = 14);
    st.time_load(value, busy);
  endfunction

  function automatic void mixed_traffic(int n, int config_every, int base = 0, int flows = 640);
    st.mixed_traffic(n, config_every, base, flows);
  endfunction

  function automatic void round_robin(int first_flow, int count, bit [6:0] first_row, int n);
    st.round_robin(first_flow, count, first_row, n);
  endfunction

  function automatic void check(bit ok, string s);
    sc.check(ok, s);
  endfunction

  function automatic bit [63:0] resp(bit [7:0] tag);
    return sc.resp(tag);
  endfunction

  function automatic bit [1:0] resp_status(bit [7:0] tag);
    return sc.resp_status(tag);
  endfunction

  function automatic int mirrors_of(int flow);
    return sc.mirrors_of(flow);
  endfunction

  function automatic int count_of(int flow);
    return sc.count_of(flow);
  endfunction

  function automatic void expect_at(int flow, int t, int bucket, int way, int count, string what);
    sc.expect_at(flow, t, bucket, way, count, what);
  endfunction

  task automatic run_items();
    while (st.items.size() > 0) @(negedge clk);
  endtask

  // waits until the queue has room, so long tests need not hold all their items
  task automatic throttle();
    while (st.items.size() > 2048) @(negedge clk);
  endtask

  task automatic settle(int n = 16);
    if (busy_mode) fill(n);
    else idle(n);
    run_items();
    @(negedge clk);
  endtask

  // power-up with both resets, then the core reset sweep with every slot busy
  task automatic start(int busy = 140);
    idle(6);
    action(IT_TB_RST_RELEASE);
    idle(4);
    action(IT_RST_RELEASE);
    fill(busy);
  endtask

  task automatic finish_test();
    bit [63:0] c[8];
    bit [7:0] tags[8];
    settle(24);
    for (int i = 0; i < 8; i++) tags[i] = cfg(OP_COUNTER_READ, 8'(i));
    settle(24);
    for (int i = 0; i < 8; i++) c[i] = resp(tags[i]);
    if (!st.cleared) check(c[0] == c[1] + c[2] + c[4], "DESCRIPTORS differs from HITS + INSERTS + UNTRACKED");
    check(compared > 0, "no output was compared");
    // every transfer has a fixed output slot, so each request and response leaves exactly LATENCY cycles after it
    check(sc.mirrors_seen + sc.responses_seen > 0 && sc.latency_min == LATENCY && sc.latency_max == LATENCY,
          $sformatf("latency %0d to %0d cycles, not %0d", sc.latency_min, sc.latency_max, LATENCY));
    $display("STAT test %s: %0d cycles, outputs compared in %0d cycles, %0d mirror requests, %0d responses",
             test_name, cycle, compared, sc.mirrors_seen, sc.responses_seen);
    $display("STAT counters: descriptors %0d hits %0d inserts %0d insert_fails %0d untracked %0d mirrors %0d config %0d reclaims %0d",
             c[0], c[1], c[2], c[3], c[4], c[5], c[6], c[7]);
    $display("STAT latency %0d to %0d cycles, %0d scrubs completed", sc.latency_min, sc.latency_max, m.scrubs_done);
    if (sc.fails == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH ERROR %0d errors", sc.fails);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  `include "fms_tb_tests.svh"
  `include "fms_tb_mutants.svh"

  initial begin
    m = new();
    sc = new();
    st = new(sc);
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    case (test_name)
      "workload": test_workload();
      "reset_core": test_reset_core();
      "reset_time": test_reset_time();
      "reset_interplay": test_reset_interplay();
      "config": test_config();
      "flush": test_flush();
      "collide": test_collide();
      "wrap": test_wrap();
      "aging": test_aging();
      "dr1": test_dr1();
      "testmode": test_testmode();
      "starve": test_starve();
      default: begin
        $display("BENCH ERROR unknown test %s", test_name);
        $display("BENCH FAIL");
        $finish;
      end
    endcase
    finish_test();
  end

endmodule
