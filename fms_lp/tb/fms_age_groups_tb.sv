`timescale 1ns/1ps

module fms_age_groups_tb;

  import fms_model_pkg::*;
  import fms_tb_pkg::*;

  localparam int GROUPS = 16;
  localparam int GROUP_ROWS = 8;
  localparam int MEMBER_ORDER[GROUP_ROWS] = '{0, 1, 4, 5, 2, 3, 6, 7};
  // The stepped time leaves each flow a 16-bit distance of 100, under the age limit, so only its
  // row age can age it. A neighbour visited first catches an age taken by the wrong row.
  localparam int AGE_LIMIT = 1000;
  localparam int TIME_STEP = 20000;
  localparam int DRIFT = 100;
  localparam bit [47:0] START_TIME = 48'h0000_0200_1000;
  localparam int PARK_ROW = 127;
  localparam int BLOCK_ROW = 127;
  localparam int BLOCKER = 2999;
  localparam longint WATCHDOG_CYCLES = 4000;

  logic         clk = 1'b0;
  logic         tb_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         tb_rst_n = 1'b1;
  logic         desc_valid = 1'b0;
  logic [319:0] desc_key = '0;
  logic [63:0]  desc_meta = '0;
  logic [47:0]  tb_time;
  wire          mir_valid;
  wire          mir_type;
  wire  [95:0]  mir_data;
  wire  [11:0]  scan_out;

  fms dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .tb_clk    (tb_clk),
    .tb_rst_n  (tb_rst_n),
    .desc_valid(desc_valid),
    .desc_key  (desc_key),
    .desc_meta (desc_meta),
    .mir_valid (mir_valid),
    .mir_type  (mir_type),
    .mir_data  (mir_data),
    .tb_time   (tb_time),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (12'b0),
    .scan_out  (scan_out)
  );

  fms_model m;
  fms_scoreboard sc;
  fms_stimulus st;

  real period_ns = 1.0;
  realtime last_rise = 0.0;
  longint cycle = 0;
  longint compared = 0;
  bit checking = 1'b0;
  bit busy_mode = 1'b0;
  int errors = 0;

  bit [319:0] keys[2][ROWS];
  bit [319:0] blocker_key;
  int counts[2][ROWS][$];

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
      if (clk) last_rise = $realtime;
    end
  end

  initial begin
    #0.01;
    rst_n = 1'b0;
    tb_rst_n = 1'b0;
  end

  initial begin
    #0.05;
    forever begin
      tb_clk = 1'b1;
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

  // Both resets as the logic sees them, two cleared stages and two retiming flip-flops, as the
  // release testbench feeds them to the model in functional mode.
  bit tb_stage1 = 1'b0;
  bit tb_stage2 = 1'b0;
  bit tb_retime1 = 1'b0;
  bit tb_retime2 = 1'b0;
  bit tb_falling = 1'b0;
  int tb_up = 0;

  always @(negedge tb_rst_n) begin
    tb_stage1 = 1'b0;
    tb_stage2 = 1'b0;
    tb_falling = 1'b1;
    m.tb_reset_asserted(cycle + 1);
  end

  always @(posedge tb_clk) begin
    bit in_reset;
    in_reset = !tb_retime2;
    if (in_reset) tb_falling = 1'b0;
    if (!in_reset && tb_falling) begin
      m.capture(cycle + 1, tb_time, 1'b0, 1'b0);
    end else if (!in_reset) begin
      tb_up++;
      m.capture(cycle + 1, tb_time, tb_up > 2, tb_up == 1);
      if (tb_up == 3) m.tv_event(cycle + 1 + 6, TV_ON);
    end else if (tb_retime1 && tb_rst_n === 1'b1) begin
      m.capture(cycle + 1, tb_time, 1'b0, 1'b1);
      m.tv_event(cycle + 1, TV_UNKNOWN);
    end
    if (in_reset) tb_up = 0;
    tb_retime2 = tb_retime1;
    tb_retime1 = tb_stage2;
    if (tb_rst_n === 1'b1) begin
      tb_stage2 = tb_stage1;
      tb_stage1 = 1'b1;
    end
  end

  bit rst_stage1 = 1'b0;
  bit rst_stage2 = 1'b0;
  bit rst_retime1 = 1'b0;
  bit rst_retime2 = 1'b0;
  int reset_edges = 0;

  always @(negedge rst_n) begin
    rst_stage1 = 1'b0;
    rst_stage2 = 1'b0;
  end

  always @(posedge clk) begin
    bit reset_here;
    cycle++;
    sc.cycle = cycle;
    reset_here = !rst_retime2;
    rst_retime2 = rst_retime1;
    rst_retime1 = rst_stage2;
    if (rst_n === 1'b1) begin
      rst_stage2 = rst_stage1;
      rst_stage1 = 1'b1;
    end
    if (reset_here && reset_edges < 3) reset_edges++;
    if (reset_here) sc.lost_in_flight();
    if (reset_here && reset_edges == 3) checking = 1'b1;
    else if (desc_valid === 1'b1) sc.sent(cycle - 1, desc_key, desc_meta);
    m.clock_edge(cycle, reset_here, desc_valid === 1'b1, desc_key, desc_meta);
    if (cycle > WATCHDOG_CYCLES) begin
      $display("BENCH ERROR watchdog at cycle %0d", cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // outputs against the model
  function automatic void check_outputs();
    out_t e;
    e = m.expected(cycle);
    compared++;
    if ($isunknown({mir_valid, mir_type, mir_data})) begin
      sc.fail($sformatf("unknown output: valid %b type %b data %h", mir_valid, mir_type, mir_data));
      return;
    end
    if (scan_out !== 12'd0) sc.fail($sformatf("scan_out %b in functional mode", scan_out));
    if (mir_valid !== 1'b1 && (mir_type !== 1'b0 || mir_data !== 96'd0))
      sc.fail($sformatf("mir_type %b mir_data %h while mir_valid is low", mir_type, mir_data));
    if ({mir_valid, mir_type, mir_data} !== {e.valid, e.kind, e.data})
      sc.fail($sformatf("output differs from the model\n    expected %s\n    seen     %s",
                        sc.show(e.valid, e.kind, e.data), sc.show(mir_valid, mir_type, mir_data)));
    if (mir_valid === 1'b1) begin
      sc.observe(mir_type, mir_data);
      if (!mir_type) record(mir_data);
    end
  endfunction

  // the counts of each row's flow, in order
  function automatic void record(bit [95:0] data);
    int flow;
    flow = int'(data[62:36]);
    if (flow >= 1000 && flow < 1000 + ROWS) counts[0][flow - 1000].push_back(int'(data[79:64]));
    else if (flow >= 2000 && flow < 2000 + ROWS) counts[1][flow - 2000].push_back(int'(data[79:64]));
  endfunction

  always @(mir_valid or mir_type or mir_data)
    if (checking && $realtime != last_rise)
      sc.fail($sformatf("outputs change at %0.3f ns, %0.3f ns after the last rising edge of clk", $realtime,
                        $realtime - last_rise));

  // stimulus, driven at the falling edge of clk
  function automatic void drive(item_t it);
    desc_valid = 1'b1;
    desc_key = it.key;
    desc_meta = it.meta;
  endfunction

  function automatic void drive_idle();
    desc_valid = 1'b0;
    desc_key = '0;
    desc_meta = '0;
  endfunction

  function automatic void drive_next();
    while (1) begin
      item_t it;
      if (st.items.size() == 0) begin
        if (busy_mode) drive(st.nop());
        else drive_idle();
        return;
      end
      it = st.items.pop_front();
      case (it.kind)
        IT_IDLE: begin
          drive_idle();
          return;
        end
        IT_XFER: begin
          drive(it);
          return;
        end
        IT_RST_RELEASE: rst_n = 1'b1;
        IT_TB_RST_RELEASE: tb_rst_n = 1'b1;
        IT_TIME_LOAD: begin
          tb_load_value = it.value;
          tb_load = 1'b1;
        end
        IT_TIME_COUNT: tb_count = it.arg[0];
        default: ;
      endcase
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

  function automatic int flow_of(int table_index, int row);
    return 1000 * (table_index + 1) + row;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("BENCH ERROR %s", message);
  endfunction

  // Keys under the reset secret: table 0 flows share bucket PARK_ROW of table 1, which stays empty,
  // and table 1 flows share bucket BLOCK_ROW of table 0 with the blocker, whose live entry sends them
  // to table 1. Every fingerprint differs, so no flow can match another's entry.
  function automatic void find_keys();
    bit used[bit [19:0]];
    bit [33:0] hash;
    blocker_key = st.find_key(DEFAULT_SECRET, BLOCK_ROW, -1);
    hash = toeplitz(blocker_key, DEFAULT_SECRET);
    used[hash[33:14]] = 1'b1;
    for (int table_index = 0; table_index < 2; table_index++)
      for (int row = 0; row < ROWS; row++) begin
        do begin
          if (table_index == 0) keys[table_index][row] = st.find_key(DEFAULT_SECRET, row, PARK_ROW);
          else keys[table_index][row] = st.find_key(DEFAULT_SECRET, BLOCK_ROW, row);
          hash = toeplitz(keys[table_index][row], DEFAULT_SECRET);
        end while (used.exists(hash[33:14]));
        used[hash[33:14]] = 1'b1;
      end
  endfunction

  function automatic void age_round(int table_index, inout bit [47:0] now);
    void'(st.cfg(OP_FLUSH, 8'd0, 64'd0, 1'b0));
    st.fill(132);
    if (table_index == 1) st.desc(blocker_key, BLOCKER, 4'd3);
    for (int row = 0; row < ROWS; row++) st.desc(keys[table_index][row], flow_of(table_index, row), 4'd3);

    // every row age to 3, with the flows 100 units old in 16 bits
    for (int step = 1; step <= 3; step++) st.time_load(now + 48'(step * TIME_STEP), 14);
    now = now + 48'(65536 + DRIFT);
    st.time_load(now, 14);

    for (int order = 0; order < GROUP_ROWS; order++)
      for (int pass = 0; pass < 2; pass++)
        for (int group = 0; group < GROUPS; group++) begin
          int row;
          row = group * GROUP_ROWS + MEMBER_ORDER[order];
          st.desc(keys[table_index][row], flow_of(table_index, row), 4'd3);
        end
  endfunction

  initial begin
    bit [47:0] now;
    bit [7:0] tags[8];
    bit [63:0] counter[8];
    longint expected[8];
    int rows_checked;
    m = new();
    sc = new();
    st = new(sc);
    find_keys();

    // power-up with every slot busy through the reset sweep
    busy_mode = 1'b1;
    st.idle(6);
    st.action(IT_TB_RST_RELEASE, 0, '0);
    st.idle(4);
    st.action(IT_RST_RELEASE, 0, '0);
    st.fill(140);

    // class 3 mirrors every packet, time stopped at shift 0
    st.class_write(3, 2, 0, 0);
    st.aging_write(AGE_LIMIT, 0);
    st.action(IT_TIME_COUNT, 0, '0);
    now = START_TIME;
    st.time_load(now, 14);
    for (int table_index = 0; table_index < 2; table_index++) age_round(table_index, now);

    st.fill(24);
    for (int index = 0; index < 8; index++) tags[index] = st.cfg(OP_COUNTER_READ, 8'(index), 64'd0, 1'b0);
    st.fill(24);
    while (st.items.size() > 0) @(negedge clk);
    repeat (4) @(negedge clk);

    // each flow: inserted, reused in place once aged, then a hit
    rows_checked = 0;
    for (int table_index = 0; table_index < 2; table_index++)
      for (int row = 0; row < ROWS; row++) begin
        string seen;
        seen = "";
        foreach (counts[table_index][row][k]) seen = {seen, (k == 0) ? "" : " ", $sformatf("%0d", counts[table_index][row][k])};
        if (counts[table_index][row].size() != 3 || counts[table_index][row][0] != 1 ||
            counts[table_index][row][1] != 1 || counts[table_index][row][2] != 2)
          fail($sformatf("table %0d row %0d of group %0d: counts %s after its row aged, not 1 1 2", table_index, row,
                         row / GROUP_ROWS, seen));
        else rows_checked++;
      end

    for (int index = 0; index < 8; index++) counter[index] = sc.resp(tags[index]);
    expected[CNT_DESCRIPTORS] = 2 * 3 * ROWS + 1;
    expected[CNT_HITS] = 2 * ROWS;
    expected[CNT_INSERTS] = 2 * 2 * ROWS + 1;
    expected[CNT_INSERT_FAILS] = 0;
    expected[CNT_UNTRACKED] = 0;
    expected[CNT_MIRRORS] = 2 * 3 * ROWS + 1;
    // the blocker, aged, is reclaimed by the first table 1 flow sent behind the steps
    expected[CNT_RECLAIMS] = 1;
    for (int index = 0; index < 8; index++)
      if (index != CNT_CONFIG && counter[index] != 64'(expected[index]))
        fail($sformatf("counter %0d reads %0d, not %0d", index, counter[index], expected[index]));
    if (sc.latency_min != LATENCY || sc.latency_max != LATENCY)
      fail($sformatf("latency %0d to %0d cycles, not %0d", sc.latency_min, sc.latency_max, LATENCY));

    $display("STAT test age_groups: %0d cycles, outputs compared in %0d cycles, %0d mirror requests, %0d responses",
             cycle, compared, sc.mirrors_seen, sc.responses_seen);
    $display("STAT counters: descriptors %0d hits %0d inserts %0d insert_fails %0d untracked %0d mirrors %0d config %0d reclaims %0d",
             counter[0], counter[1], counter[2], counter[3], counter[4], counter[5], counter[6], counter[7]);
    $display("STAT rows %0d of %0d counted 1 1 2, %0d errors against the model", rows_checked, 2 * ROWS, sc.fails);
    if (errors == 0 && sc.fails == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH ERROR %0d errors", errors + sc.fails);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
