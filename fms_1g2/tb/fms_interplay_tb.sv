`timescale 1ns/1ps

// The time base starts long after the core reset while two flows send a packet every 20 cycles, at
// the grade's clock. Neither flow may age across the first time: the first-8 flow is mirrored
// exactly 8 times and the every-packet flow on every tracked packet, both with counts that never
// restart. The checks hold wherever the first time lands between the rounds.
module fms_interplay_tb;

  localparam int ROUNDS = 80;
  localparam int START_ROUND = 42;
  localparam int START_GAP = 13;
  localparam logic [7:0] OP_CLASS_WRITE = 8'h01;
  localparam logic [7:0] OP_COUNTER_READ = 8'h08;
  localparam int CNT_DESCRIPTORS = 0;
  localparam int CNT_HITS = 1;
  localparam int CNT_INSERTS = 2;
  localparam int CNT_UNTRACKED = 4;
  localparam int CNT_RECLAIMS = 7;
  localparam logic [58:0] FLOW_F = 59'h650;
  localparam logic [58:0] FLOW_G = 59'h651;

  logic         clk = 1'b0;
  logic         tb_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         tb_rst_n = 1'b1;
  logic         desc_valid = 1'b0;
  logic [319:0] desc_key = '0;
  logic [63:0]  desc_meta = '0;
  logic         mir_valid;
  logic         mir_type;
  logic [95:0]  mir_data;
  logic [47:0]  tb_time;
  logic [11:0]  scan_out;

  real period_ns = 1.0;
  bit tb_run = 1'b0;
  longint cycle = 0;
  int errors = 0;
  int mirrors_f = 0;
  int mirrors_g = 0;
  int last_count_f = 0;
  int last_count_g = 0;
  logic [39:0] counter_value[8];
  bit counter_seen[8];

  // the first time that reaches the core is 40,000 units at the reset time shift of 12
  logic [47:0] tb_bin = 48'(40000) << 12;
  assign tb_time = tb_bin ^ (tb_bin >> 1);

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

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #0.05;
    forever begin
      if (tb_run) tb_clk = 1'b1;
      #1.6;
      tb_clk = 1'b0;
      #1.6;
    end
  end

  always @(negedge tb_clk) tb_bin <= tb_bin + 1;

  always @(posedge clk) cycle <= cycle + 1;

  initial begin
    #(20000.0 * period_ns);
    $display("BENCH ERROR watchdog at cycle %0d", cycle);
    $display("BENCH FAIL");
    $finish;
  end

  // inputs change on the falling edge
  task automatic idle(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      desc_valid = 1'b0;
      desc_key = '0;
      desc_meta = '0;
    end
  endtask

  task automatic config_packet(logic [7:0] opcode, int index, logic [63:0] data);
    @(negedge clk);
    desc_valid = 1'b1;
    desc_meta = 64'h8000_0000_0000_0000;
    desc_key = '0;
    desc_key[7:0] = opcode;
    desc_key[15:8] = 8'(index);
    desc_key[23:16] = 8'(index);
    desc_key[127:64] = data;
  endtask

  task automatic descriptor(logic [58:0] flow, logic [3:0] class_index);
    @(negedge clk);
    desc_valid = 1'b1;
    desc_meta = {1'b0, flow, class_index};
    desc_key = {10{32'(flow) * 32'h9e37_79b9 + 32'h1234_5678}};
  endtask

  task automatic check(bit condition, string message);
    if (!condition) begin
      $display("BENCH ERROR %s", message);
      errors++;
    end
  endtask

  // outputs: counts of each flow in order, and counter reads by tag
  always @(posedge clk) begin
    if (mir_valid && !mir_type) begin
      int count;
      count = int'(mir_data[79:64]);
      if (mir_data[62:4] == FLOW_F) begin
        mirrors_f++;
        check(count == last_count_f + 1 && mir_data[84:81] == 4'd8,
              $sformatf("cycle %0d: first-8 flow mirrored with count %0d class %0d after count %0d", cycle, count,
                        mir_data[84:81], last_count_f));
        last_count_f = count;
      end else if (mir_data[62:4] == FLOW_G) begin
        mirrors_g++;
        check(count == last_count_g + 1 && mir_data[84:81] == 4'd3,
              $sformatf("cycle %0d: every-packet flow mirrored with count %0d class %0d after count %0d", cycle,
                        count, mir_data[84:81], last_count_g));
        last_count_g = count;
      end else begin
        check(1'b0, $sformatf("cycle %0d: mirror of an unknown flow", cycle));
      end
    end else if (mir_valid && mir_type) begin
      check(mir_data[17:16] == 2'd0, $sformatf("cycle %0d: configuration status %0d", cycle, mir_data[17:16]));
      if (mir_data[7:0] == OP_COUNTER_READ) begin
        counter_value[mir_data[10:8]] = mir_data[71:32];
        counter_seen[mir_data[10:8]] = 1'b1;
      end
    end
  end

  initial begin
    int untracked;

    // both resets with the time base stopped, then the sweep
    #0.01;
    rst_n = 1'b0;
    tb_rst_n = 1'b0;
    idle(12);
    rst_n = 1'b1;
    tb_rst_n = 1'b1;
    idle(150);

    // class 8 first-8, class 3 every packet
    config_packet(OP_CLASS_WRITE, 8, 64'(32'h0100_0008));
    config_packet(OP_CLASS_WRITE, 3, 64'(32'h0200_0000));
    idle(4);

    // both flows every 20 cycles, with the time base started between two rounds
    for (int round = 0; round < ROUNDS; round++) begin
      descriptor(FLOW_F, 4'd8);
      descriptor(FLOW_G, 4'd3);
      if (round == START_ROUND) begin
        idle(START_GAP);
        tb_run = 1'b1;
        idle(18 - START_GAP);
      end else begin
        idle(18);
      end
    end
    for (int index = 0; index < 8; index++) config_packet(OP_COUNTER_READ, index, '0);
    idle(20);

    for (int index = 0; index < 8; index++) check(counter_seen[index], $sformatf("no response to counter read %0d", index));
    untracked = int'(counter_value[CNT_UNTRACKED]);
    check(mirrors_f == 8 && last_count_f == 8,
          $sformatf("first-8 flow across the first time: %0d mirrors, last count %0d, not 8 and 8", mirrors_f, last_count_f));
    check(mirrors_g > 0 && mirrors_g == last_count_g,
          $sformatf("every-packet flow: %0d mirrors, last count %0d", mirrors_g, last_count_g));
    check(counter_value[CNT_DESCRIPTORS] == 40'(2 * ROUNDS),
          $sformatf("DESCRIPTORS reads %0d, not %0d", counter_value[CNT_DESCRIPTORS], 2 * ROUNDS));
    check(counter_value[CNT_INSERTS] == 40'd2 && counter_value[CNT_RECLAIMS] == 40'd0,
          $sformatf("flows that never pause: %0d inserts, %0d reclaims, not 2 and 0", counter_value[CNT_INSERTS],
                    counter_value[CNT_RECLAIMS]));
    check(counter_value[CNT_HITS] + counter_value[CNT_INSERTS] + counter_value[CNT_UNTRACKED] == 40'(2 * ROUNDS),
          $sformatf("HITS %0d + INSERTS %0d + UNTRACKED %0d is not %0d", counter_value[CNT_HITS],
                    counter_value[CNT_INSERTS], untracked, 2 * ROUNDS));
    // every round up to the start is untracked, and the first time arrives within three rounds of it
    check(untracked >= 2 * (START_ROUND + 1) && untracked <= 2 * (START_ROUND + 4),
          $sformatf("%0d descriptors untracked before the first time, not %0d to %0d", untracked, 2 * (START_ROUND + 1),
                    2 * (START_ROUND + 4)));
    // the flows alternate, so their tracked packets differ by one at most, and every tracked packet of the
    // every-packet flow is mirrored
    check((2 * ROUNDS - untracked - mirrors_g) - mirrors_g inside {-1, 0, 1},
          $sformatf("%0d tracked packets, %0d of them mirrored for the every-packet flow", 2 * ROUNDS - untracked,
                    mirrors_g));

    $display("BENCH untracked %0d, first-8 mirrors %0d, every-packet mirrors %0d", untracked, mirrors_f, mirrors_g);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH ERROR %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
