  // the macros return the same free word in both copies
  assign gold_read = read_in;
  assign mutant_read = read_in;

  `include "pins_equal.svh"

`ifndef PORTS_ONLY
  // The step after power-up loads one free value into both copies, so every register pair is still equal
  // in the reset step that follows. Without this the first state of a one-step induction is free there.
  always_comb if (resetting) begin
    assert (gold.s2_config == mutant.s2_config);
    assert (gold.s2_op == mutant.s2_op);
    assert (gold.s2_word == mutant.s2_word);
    assert (gold.u_hash.bucket0 == mutant.u_hash.bucket0);
    assert (gold.u_hash.bucket1 == mutant.u_hash.bucket1);
    assert (gold.u_hash.fingerprint == mutant.u_hash.fingerprint);
    assert (gold.s3_op == mutant.s3_op);
    assert (gold.s3_word == mutant.s3_word);
    assert (gold.s4_op == mutant.s4_op);
    assert (gold.s4_word == mutant.s4_word);
    assert (gold.s5_op == mutant.s5_op);
    assert (gold.s5_word == mutant.s5_word);
    assert (gold.s6_op == mutant.s6_op);
    assert (gold.s6_word == mutant.s6_word);
    assert (gold.u_match.s3_fingerprint == mutant.u_match.s3_fingerprint);
    assert (gold.u_match.op_fingerprint == mutant.u_match.op_fingerprint);
    assert (gold.u_match.way_match == mutant.u_match.way_match);
    assert (gold.u_match.ahead_fingerprint == mutant.u_match.ahead_fingerprint);
    assert (gold.near_full == mutant.near_full);
    assert (gold.near_clear == mutant.near_clear);
    assert (gold.u_update.near_hit == mutant.u_update.near_hit);
    assert (gold.u_update.near_insert == mutant.u_update.near_insert);
    assert (gold.u_update.near_fail == mutant.u_update.near_fail);
    assert (gold.near_entry == mutant.near_entry);
    assert (gold.far_full == mutant.far_full);
    assert (gold.far_clear == mutant.far_clear);
    assert (gold.far_hit == mutant.far_hit);
    assert (gold.far_insert == mutant.far_insert);
    assert (gold.far_fail == mutant.far_fail);
    assert (gold.far_entry == mutant.far_entry);
    assert (gold.u_update.port_full == mutant.u_update.port_full);
    assert (gold.u_update.port_valid == mutant.u_update.port_valid);
    assert (gold.u_update.port_data == mutant.u_update.port_data);
    assert (gold.u_decide.rule == mutant.u_decide.rule);
  end

  // Stage 2 loads whenever s1_valid is high in both copies, so a valid slot holds equal words. Later
  // stages may take stage 2 words into a scrub slot, and no port or macro pin reads those.
  always_comb if (settled) begin
    if (gold.s2_valid) begin
      assert (gold.s2_config == mutant.s2_config);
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
    if (gold.s4_valid && gold.ahead_row != '0) assert (gold.s5_valid);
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

  // Stage 5 on. The entry of each table's write port is compared only while that table writes it whole,
  // because a scrub that clears a way loads its port with the scrub's own fingerprint and the port then
  // holds it while the other table writes.
  always_comb if (settled) begin
    if (gold.near_full != '0) assert (gold.s5_kind == KIND_DATA);
    if (gold.s5_valid && (gold.u_update.near_hit || gold.u_update.near_insert)) assert (gold.near_full != '0);
    if (gold.s6_valid && (gold.far_hit || gold.far_insert) && !gold.far_untracked) assert (gold.far_full != '0);

    if (gold.s5_valid) begin
      assert (gold.near_full == mutant.near_full);
      assert (gold.near_clear == mutant.near_clear);
      assert (gold.u_update.near_hit == mutant.u_update.near_hit);
      assert (gold.u_update.near_insert == mutant.u_update.near_insert);
      assert (gold.u_update.near_fail == mutant.u_update.near_fail);
      if (gold.near_full != '0) assert (gold.near_entry == mutant.near_entry);
    end

    for (int table_index = 0; table_index < 2; table_index++) begin
      for (int way = 0; way < WAYS; way++) begin
        if (gold.write_enable[table_index][way]) begin
          assert (gold.u_update.port_full[table_index][way] == mutant.u_update.port_full[table_index][way]);
          assert (gold.u_update.port_valid[table_index][way] == mutant.u_update.port_valid[table_index][way]);
          if (gold.u_update.port_full[table_index][way])
            assert (gold.u_update.port_data[table_index] == mutant.u_update.port_data[table_index]);
        end
      end
    end

    if (gold.s6_valid) begin
      assert (gold.far_full == mutant.far_full);
      assert (gold.far_clear == mutant.far_clear);
      assert (gold.far_hit == mutant.far_hit);
      assert (gold.far_insert == mutant.far_insert);
      assert (gold.far_fail == mutant.far_fail);
      if (gold.far_full != '0) assert (gold.far_entry == mutant.far_entry);
      if (gold.s6_kind == KIND_CONFIG || gold.far_full != '0) assert (gold.u_decide.rule == mutant.u_decide.rule);
    end
  end
`endif
