  // the macros return the same free word in both copies
  assign gold_read = read_in;
  assign mutant_read = read_in;

  `include "pins_equal.svh"

`ifndef PORTS_ONLY
  // The mutant keeps the key register closed in the core reset, where the gold copy loads it, and a
  // valid descriptor loads both alike. The copies then differ only in words that an empty or scrub
  // slot carries, and no port or macro pin reads those words.
  always_comb if (settled) begin
    if (gold.s0_valid) assert (gold.s0_key == mutant.s0_key);

    if (gold.s1_valid) begin
      assert (gold.s1_op == mutant.s1_op);
      assert (gold.s1_word == mutant.s1_word);
      assert (gold.u_hash.partial_q == mutant.u_hash.partial_q);
    end

    if (gold.s2_valid) begin
      assert (gold.s2_op == mutant.s2_op);
      assert (gold.s2_word == mutant.s2_word);
      assert (gold.u_hash.bucket0 == mutant.u_hash.bucket0);
      assert (gold.u_hash.bucket1 == mutant.u_hash.bucket1);
      assert (gold.u_hash.fingerprint == mutant.u_hash.fingerprint);
    end

    if (gold.s3_kind != KIND_SCRUB) begin
      assert (gold.s3_op == mutant.s3_op);
      assert (gold.s3_word == mutant.s3_word);
      assert (gold.u_match.s3_fingerprint == mutant.u_match.s3_fingerprint);
    end

    if (gold.s4_kind != KIND_SCRUB) begin
      assert (gold.s4_op == mutant.s4_op);
      assert (gold.s4_word == mutant.s4_word);
      assert (gold.u_match.op_fingerprint == mutant.u_match.op_fingerprint);
      assert (gold.u_match.way_match == mutant.u_match.way_match);
    end
    if (gold.s4_valid && gold.ahead_row != '0 && gold.s4_kind != KIND_SCRUB && gold.s5_kind != KIND_SCRUB)
      assert (gold.ahead_fingerprint == mutant.ahead_fingerprint);

    if (gold.s5_kind != KIND_SCRUB) begin
      assert (gold.s5_op == mutant.s5_op);
      assert (gold.s5_word == mutant.s5_word);
    end
    if (gold.s6_kind != KIND_SCRUB) begin
      assert (gold.s6_op == mutant.s6_op);
      assert (gold.s6_word == mutant.s6_word);
    end
  end

  `include "pipeline_equal.svh"
`endif
