module fms_sram_2p import fms_pkg::*; (
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 read_enable,
  input  logic [ROW_BITS-1:0]  read_row,
  output logic [WORD_BITS-1:0] read_data,
  input  logic                 write_enable,
  input  logic [ROW_BITS-1:0]  write_row,
  input  logic [WORD_BITS-1:0] write_data,
  input  logic [WORD_BITS-1:0] write_mask
);

  logic read_clock;
  logic write_clock;

  // Each port is clocked only in the cycles that use it, because the macro draws its clock energy
  // on every edge, used or not. The macro holds its read data and its words between those edges.
  fms_clock_gate u_read_gate (
    .clk    (clk),
    .enable (read_enable),
    .scan_en(scan_en),
    .gclk   (read_clock)
  );

  fms_clock_gate u_write_gate (
    .clk    (clk),
    .enable (write_enable),
    .scan_en(scan_en),
    .gclk   (write_clock)
  );

  fakeregfile_128x64 u_macro (
    .rclk     (read_clock),
    .raddr_in (read_row),
    .ren_in   (read_enable),
    .rdata_out(read_data),
    .wclk     (write_clock),
    .waddr_in (write_row),
    .wen_in   (write_enable),
    .wdata_in (write_data),
    .wmask_in (write_mask)
  );

endmodule
