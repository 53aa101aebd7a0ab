module fms_counter #(
  parameter int BITS = 40,
  parameter int LOW_BITS = 8,
  parameter int STEP_BITS = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     clear,
  input  logic [STEP_BITS-1:0]     increment,
  output logic [BITS-1:0]          value
);

  localparam int HIGH_BITS = BITS - LOW_BITS;

  logic [LOW_BITS-1:0]  low;
  logic [HIGH_BITS-1:0] high;
  logic                 carry;
  logic [LOW_BITS:0]    low_sum;
  logic [HIGH_BITS-1:0] high_next;

  // High bits plus the carry with a look-ahead of log depth, written out because a plain + is built
  // as a ripple through all 32 bits, which takes most of a cycle before the read select.
  function automatic logic [HIGH_BITS-1:0] add_carry(input logic [HIGH_BITS-1:0] word, input logic carry_in);
    logic [HIGH_BITS-1:0] passes;
    passes = {word[HIGH_BITS-2:0], carry_in};
    for (int span = 1; span < HIGH_BITS; span = span * 2) begin
      for (int index = HIGH_BITS - 1; index >= span; index--) begin
        passes[index] = passes[index] & passes[index - span];
      end
    end
    return word ^ passes;
  endfunction

  // The low bits take the increment and the high bits take their carry one cycle later. A carry
  // leaves the low bits at 13 or less, so it is taken up by the next increment before another
  // can arise, and the value adds it while it waits.
  assign low_sum = (LOW_BITS + 1)'(low) + (LOW_BITS + 1)'(increment);
  assign high_next = add_carry(high, carry);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low <= '0;
      high <= '0;
      carry <= 1'b0;
    end else if (clear) begin
      low <= LOW_BITS'(increment);
      high <= '0;
      carry <= 1'b0;
    end else begin
      low <= low_sum[LOW_BITS-1:0];
      high <= high_next;
      carry <= low_sum[LOW_BITS];
    end
  end

  assign value = {high_next, low};

endmodule
