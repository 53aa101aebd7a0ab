// The split counter against the single 40-bit sum of release 1.1, by induction from any state in
// which the two agree. Both run on every clock, as a closed clock gate leaves both unchanged.
module counter_proof (
  input logic       clk,
  input logic       rst_n,
  input logic       clear,
  input logic [3:0] increment
);

  logic [39:0] value;
  logic [39:0] reference;
  logic        started = 1'b0;

  fms_counter #(.BITS(40), .LOW_BITS(8), .STEP_BITS(4)) dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .clear    (clear),
    .increment(increment),
    .value    (value)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reference <= '0;
    end else if (clear) begin
      reference <= 40'(increment);
    end else begin
      reference <= reference + 40'(increment);
    end
  end

  always_ff @(posedge clk) begin
    started <= started | ~rst_n;
  end

  always_comb begin
    if (started) begin
      assert (value == reference);
    end
  end

endmodule
