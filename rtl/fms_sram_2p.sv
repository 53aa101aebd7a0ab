module fms_sram_2p import fms_pkg::*; (
  input  logic                 clk,
  input  logic                 read_enable,
  input  logic [ROW_BITS-1:0]  read_row,
  output logic [WORD_BITS-1:0] read_data,
  input  logic                 write_enable,
  input  logic [ROW_BITS-1:0]  write_row,
  input  logic [WORD_BITS-1:0] write_data,
  input  logic [WORD_BITS-1:0] write_mask
);

  fakeregfile_128x64 u_macro (
    .rclk     (clk),
    .raddr_in (read_row),
    .ren_in   (read_enable),
    .rdata_out(read_data),
    .wclk     (clk),
    .waddr_in (write_row),
    .wen_in   (write_enable),
    .wdata_in (write_data),
    .wmask_in (write_mask)
  );

endmodule
