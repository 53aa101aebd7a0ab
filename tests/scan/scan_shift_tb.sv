module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 12;
  localparam int MAX_CYCLES = 4096;
  localparam real PERIOD_NS = 10.0;

  logic clk = 1'b0;
  logic tb_clk = 1'b0;
  logic rst_n = 1'b1;
  logic tb_rst_n = 1'b1;
  logic desc_valid = 1'b0;
  logic [319:0] desc_key = '0;
  logic [63:0] desc_meta = '0;
  logic [47:0] tb_time = '0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire mir_valid;
  wire mir_type;
  wire [95:0] mir_data;
  wire [CHAINS-1:0] scan_out;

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

  logic [CHAINS-1:0] pattern [MAX_CYCLES];
  string pattern_file;
  int cycles;

  // Both clocks rise together in the middle of each 10 ns cycle. scan_in changes while they
  // are low, and scan_out is sampled late in the high phase, after the shift edge.
  initial begin
    foreach (pattern[cycle]) pattern[cycle] = 'x;
    if (!$value$plusargs("pattern=%s", pattern_file)) begin
      $display("SHIFT ERROR no +pattern file");
      $finish;
    end
    $readmemb(pattern_file, pattern);
    cycles = 0;
    while (cycles < MAX_CYCLES && !$isunknown(pattern[cycles])) cycles++;
    if (cycles == 0) begin
      $display("SHIFT ERROR %s holds no pattern", pattern_file);
      $finish;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      clk = 1'b0;
      tb_clk = 1'b0;
      scan_in = pattern[cycle];
      #(PERIOD_NS / 2);
      clk = 1'b1;
      tb_clk = 1'b1;
      #(PERIOD_NS * 0.4);
      $display("SHIFT %0d %b", cycle, scan_out);
      #(PERIOD_NS * 0.1);
    end
    $display("SHIFT DONE %0d cycles", cycles);
    $finish;
  end

endmodule
