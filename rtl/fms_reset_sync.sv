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
  logic test_mode_n;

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

  // Test mode drives the reset straight from the port. The bypass of the retimed output is
  // built from kit cells, so that synthesis cannot fold it into the reset logic behind it and
  // test_mode at 0 still blocks every path from the pin.
  assign rst_clear_n = test_mode ? rst_n : stage2;

  INVx1_ASAP7_75t_R u_test_mode_n (
    .A(test_mode),
    .Y(test_mode_n)
  );

  AO22x2_ASAP7_75t_R u_bypass (
    .A1(test_mode),
    .A2(rst_n),
    .B1(test_mode_n),
    .B2(retime2),
    .Y (rst_sync_n)
  );

endmodule
