`timescale 1ns/1ps

// Counter reads in every slot, across the carries of the low counter bits: back-to-back reads of
// CONFIG, a read with clear while a carry is pending, and DESCRIPTORS read in the slot directly
// behind the descriptor that carries.
module fms_counter_tb;

  localparam int LATENCY = 9;
  localparam logic [7:0] OP_COUNTER_READ = 8'h08;
  localparam int CNT_DESCRIPTORS = 0;
  localparam int CNT_CONFIG = 6;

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
  logic [47:0]  tb_time = 48'h0000_0100_0000;
  logic [11:0]  scan_out;

  real period_ns = 1.0;
  longint cycle = 0;
  int errors = 0;
  int checked = 0;

  typedef struct {
    longint cycle;
    logic [7:0] tag;
    logic [39:0] value;
  } response_t;

  response_t expected[$];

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
      tb_clk = 1'b1;
      #1.6;
      tb_clk = 1'b0;
      #1.6;
    end
  end

  // the time base counts one tick a tb_clk cycle, in Gray code
  logic [47:0] tb_bin = 48'h0000_0100_0000;
  always @(negedge tb_clk) begin
    tb_bin <= tb_bin + 1;
    tb_time <= (tb_bin + 1) ^ ((tb_bin + 1) >> 1);
  end

  always @(posedge clk) cycle <= cycle + 1;

  // watchdog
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

  task automatic counter_read(int index, logic clear, logic [7:0] tag, logic [39:0] value);
    @(negedge clk);
    desc_valid = 1'b1;
    desc_meta = 64'h8000_0000_0000_0000;
    desc_key = '0;
    desc_key[7:0] = OP_COUNTER_READ;
    desc_key[15:8] = tag;
    desc_key[23:16] = 8'(index);
    desc_key[24] = clear;
    expected.push_back('{cycle: cycle + LATENCY, tag: tag, value: value});
  endtask

  task automatic descriptor(int flow);
    @(negedge clk);
    desc_valid = 1'b1;
    desc_meta = 64'(flow);
    desc_key = {10{32'(flow) * 32'h9e37_79b9}};
  endtask

  // responses against the reads, in order and at the latency
  always @(posedge clk) begin
    if (mir_valid && mir_type) begin
      if (expected.size() == 0) begin
        $display("BENCH ERROR cycle %0d: response with no read", cycle);
        errors++;
      end else begin
        response_t want;
        want = expected.pop_front();
        checked++;
        if (cycle != want.cycle || mir_data[7:0] != OP_COUNTER_READ || mir_data[15:8] != want.tag
            || mir_data[17:16] != 2'd0 || mir_data[95:32] != 64'(want.value)) begin
          $display("BENCH ERROR cycle %0d: read tag %0d expected %0d at cycle %0d, seen %0d tag %0d status %0d",
                   cycle, want.tag, want.value, want.cycle, mir_data[95:32], mir_data[15:8], mir_data[17:16]);
          errors++;
        end
      end
    end else if (mir_valid) begin
      $display("BENCH ERROR cycle %0d: mirror request from a class that never mirrors", cycle);
      errors++;
    end
  end

  initial begin
    logic [39:0] count;

    // both resets, then the sweep
    #0.01;
    rst_n = 1'b0;
    tb_rst_n = 1'b0;
    idle(12);
    rst_n = 1'b1;
    tb_rst_n = 1'b1;
    idle(150);

    // CONFIG read back to back: each read returns the packets ahead of it
    count = 0;
    for (int k = 0; k < 768; k++) begin
      counter_read(CNT_CONFIG, 1'b0, 8'(k), count);
      count++;
    end

    // a read with clear in the slot after the carry from 767 to 768, then reads from 1
    counter_read(CNT_CONFIG, 1'b1, 8'hc0, count);
    count = 1;
    for (int k = 0; k < 300; k++) begin
      counter_read(CNT_CONFIG, 1'b0, 8'(k), count);
      count++;
    end
    idle(20);

    // DESCRIPTORS read directly behind the descriptor that carries, and one slot later
    count = 0;
    for (int round = 0; round < 3; round++) begin
      for (int k = 0; k < 256; k++) descriptor(k);
      count += 256;
      counter_read(CNT_DESCRIPTORS, 1'b0, 8'(round), count);
      counter_read(CNT_DESCRIPTORS, 1'b0, 8'(round + 8), count);
    end
    descriptor(1);
    counter_read(CNT_DESCRIPTORS, 1'b1, 8'h80, count + 1);
    counter_read(CNT_DESCRIPTORS, 1'b0, 8'h81, 0);
    idle(LATENCY + 4);

    if (expected.size() != 0) begin
      $display("BENCH ERROR %0d reads without a response", expected.size());
      errors++;
    end
    $display("BENCH %0d counter reads checked", checked);
    if (errors == 0 && checked == 1077) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH ERROR %0d errors, %0d reads checked", errors, checked);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
