module fms_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_clear_n,
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;
  logic retime1;
  logic retime2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // The cleared stages follow the pin at once, so two more flip-flops retime the assertion
  // too. Synchronous resets and gate enables take only the retimed output.
  always_ff @(posedge clk) begin
    retime1 <= stage2;
    retime2 <= retime1;
  end

  // test mode drives the reset straight from the port
  assign rst_clear_n = test_mode ? rst_n : stage2;
  assign rst_sync_n = test_mode ? rst_n : retime2;

endmodule
