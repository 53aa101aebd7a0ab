module proof_top import fms_pkg::*; #(
  parameter int WAYS = 7
) (
  input  logic                          clk,
  input  logic                          valid_in,
  input  logic [KEY_BITS-1:0]           key_in,
  input  logic [META_BITS-1:0]          meta_in,
  input  logic                          reset_in,
  input  logic [1:0][WAYS-1:0][WORD_BITS-1:0] read_in,
  input  logic [SLICES-1:0][HASH_BITS-1:0] partial_in
`ifdef KEYS_APART
  ,input logic [SLICES-1:0][HASH_BITS-1:0] partial_apart
`endif
  `include "cut_ports.svh"
);

  logic                                 loading = 1'b1;
  logic                                 resetting = 1'b0;
  logic                                 core_reset_n;
  logic                                 settled;
  logic [1:0][WAYS-1:0][WORD_BITS-1:0]  gold_read;
  logic [1:0][WAYS-1:0][WORD_BITS-1:0]  mutant_read;

  logic                                 gold_valid;
  logic                                 gold_type;
  logic [OUT_BITS-1:0]                  gold_data;
  logic [11:0]                          gold_scan;
  logic                                 mutant_valid;
  logic                                 mutant_type;
  logic [OUT_BITS-1:0]                  mutant_data;
  logic [11:0]                          mutant_scan;

  // One step is one clk cycle. Both copies load their power-up state in the first step, and the core
  // reset is asserted in the second, and at will after that. scan_en and test_mode stay low: the RTL has
  // no scan chains, and test_mode reaches only the reset synchronizers, whose output is free here.
  always_ff @(posedge clk) begin
    loading <= 1'b0;
    resetting <= loading;
  end

  assign core_reset_n = reset_in & ~loading & ~resetting;
  assign settled = ~loading & ~resetting;

  fms gold (
    .clk(clk), .rst_n(1'b1), .tb_clk(1'b0), .tb_rst_n(1'b1),
    .desc_valid(valid_in), .desc_key(key_in), .desc_meta(meta_in),
    .mir_valid(gold_valid), .mir_type(gold_type), .mir_data(gold_data),
    .tb_time('0), .scan_en(1'b0), .test_mode(1'b0), .scan_in('0), .scan_out(gold_scan)
  );

  mut_fms mutant (
    .clk(clk), .rst_n(1'b1), .tb_clk(1'b0), .tb_rst_n(1'b1),
    .desc_valid(valid_in), .desc_key(key_in), .desc_meta(meta_in),
    .mir_valid(mutant_valid), .mir_type(mutant_type), .mir_data(mutant_data),
    .tb_time('0), .scan_en(1'b0), .test_mode(1'b0), .scan_in('0), .scan_out(mutant_scan)
  );

  // reset synchronizers, driven alike in both copies
  assign gold.u_core_reset.rst_sync_n = core_reset_n;
  assign gold.u_core_reset.rst_clear_n = core_reset_n;
  assign gold.u_time_reset.rst_sync_n = 1'b1;
  assign gold.u_time_reset.rst_clear_n = 1'b1;
  assign mutant.u_core_reset.rst_sync_n = core_reset_n;
  assign mutant.u_core_reset.rst_clear_n = core_reset_n;
  assign mutant.u_time_reset.rst_sync_n = 1'b1;
  assign mutant.u_time_reset.rst_clear_n = 1'b1;

  // The time base's outputs (the sliced time and the time-valid flag) are free inputs shared by both
  // copies, and its inputs from the core are asserted equal. prove.py writes both from the RTL's header.
  `include "cuts.svh"

  for (genvar table_index = 0; table_index < 2; table_index++) begin : g_table
    for (genvar way = 0; way < WAYS; way++) begin : g_way
      assign gold.g_table[table_index].g_way[way].u_sram.u_macro.rdata_out = gold_read[table_index][way];
      assign mutant.g_table[table_index].g_way[way].u_sram.u_macro.rdata_out = mutant_read[table_index][way];
    end
  end

  // ports
  always_comb begin
    assert (gold_valid == mutant_valid);
    assert (gold_type == mutant_type);
    assert (gold_data == mutant_data);
    assert (gold_scan == mutant_scan);
  end

  // the inputs of the cut hash stage
`ifdef KEYS_APART
  logic [SLICES-1:0][HASH_BITS-1:0]     mutant_partial;
  assign mutant_partial = (gold.u_hash.key == mutant.u_hash.key) ? partial_in : partial_apart;
`endif
  always_comb begin
`ifndef KEYS_APART
    assert (gold.u_hash.key == mutant.u_hash.key);
`endif
    assert (gold.u_hash.secret == mutant.u_hash.secret);
  end

  `include "registers.svh"
  `include "mutant.svh"

endmodule
