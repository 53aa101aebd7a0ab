module fms_hash import fms_pkg::*; (
  input  logic                   gclk_s1,
  input  logic                   gclk_s2,
  input  logic [KEY_BITS-1:0]    key,
  input  logic [SECRET_BITS-1:0] secret,
  output logic [ROW_BITS-1:0]    bucket0,
  output logic [ROW_BITS-1:0]    bucket1,
  output logic [FP_BITS-1:0]     fingerprint
);

  logic [SLICES-1:0][HASH_BITS-1:0] partial;
  logic [SLICES-1:0][HASH_BITS-1:0] partial_q;
  logic [HASH_BITS-1:0]             hash;

  // s1: 34 partial parities per 32-bit key slice
  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int bit_index = 0; bit_index < HASH_BITS; bit_index++) begin
        partial[slice][bit_index] = ^(key[slice*SLICE_BITS +: SLICE_BITS]
                                      & secret[slice*SLICE_BITS + bit_index +: SLICE_BITS]);
      end
    end
  end

  always_ff @(posedge gclk_s1) begin
    partial_q <= partial;
  end

  // s2: reduce the slices
  always_comb begin
    hash = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      hash = hash ^ partial_q[slice];
    end
  end

  always_ff @(posedge gclk_s2) begin
    bucket0 <= hash[ROW_BITS-1:0];
    bucket1 <= hash[2*ROW_BITS-1:ROW_BITS];
    fingerprint <= hash[HASH_BITS-1:2*ROW_BITS];
  end

endmodule
