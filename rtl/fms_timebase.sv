module fms_timebase import fms_pkg::*; (
  input  logic                    tb_clk,
  input  logic                    tb_rst_n,
  input  logic                    tb_clear_n,
  input  logic [TB_TIME_BITS-1:0] tb_time,
  input  logic                    clk,
  input  logic [SHIFT_BITS-1:0]   time_shift_next,
  output logic [TIME_BITS-1:0]    now,
  output logic                    time_valid
);

  logic [TB_TIME_BITS-1:0] captured;
  logic                    capture_seen;
  logic                    captured_valid;
  logic [TB_TIME_BITS-1:0] gray;
  logic [TB_TIME_BITS-1:0] binary;

  // capture, held during time-base reset
  always_ff @(posedge tb_clk) begin
    if (tb_rst_n) begin
      captured <= tb_time;
    end
  end

  always_ff @(posedge tb_clk) begin
    capture_seen <= tb_rst_n;
  end

  // set one cycle after the first capture behind the reset
  always_ff @(posedge tb_clk or negedge tb_clear_n) begin
    if (!tb_clear_n) begin
      captured_valid <= 1'b0;
    end else begin
      captured_valid <= capture_seen;
    end
  end

  // crossing, one synchronizer per bit
  fms_sync #(.WIDTH(TB_TIME_BITS)) u_time_sync (
    .clk     (clk),
    .async_in(captured),
    .sync_out(gray)
  );

  fms_sync #(.WIDTH(1)) u_valid_sync (
    .clk     (clk),
    .async_in(captured_valid),
    .sync_out(time_valid)
  );

  // gray to binary as a log-depth prefix
  always_comb begin
    binary = gray;
    for (int step = 1; step < TB_TIME_BITS; step = step * 2) begin
      binary = binary ^ (binary >> step);
    end
  end

  // The slice takes the shift that the next s4 cycle sees, so an aging write moves the time
  // for the slot directly behind it, as it does the age limit.
  assign now = TIME_BITS'(binary >> time_shift_next);

endmodule
