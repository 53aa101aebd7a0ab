  // The mutant inverts fingerprint bit 12, which is word bit 14 of an entry. The macros keep, for each word,
  // the valid bit, which both copies write alike, and whether the copies wrote that mark bit differently.
  // A read returns the same free word to both copies, with the mutant's mark bit inverted where it was
  // written differently.
  localparam int MARK = 14;

  logic [1:0][WAYS-1:0][ROWS-1:0] stored_valid;
  logic [1:0][WAYS-1:0][ROWS-1:0] stored_flip;
  logic [1:0][WAYS-1:0]           read_valid;
  logic [1:0][WAYS-1:0]           read_flip;

  always_ff @(posedge clk) begin
    for (int table_index = 0; table_index < 2; table_index++) begin
      for (int way = 0; way < WAYS; way++) begin
        if (gold.read_enable) begin
          read_valid[table_index][way] <= stored_valid[table_index][way][gold.read_row[table_index]];
          read_flip[table_index][way] <= stored_flip[table_index][way][gold.read_row[table_index]];
        end
        if (gold.write_enable[table_index][way]) begin
          if (gold.write_mask[table_index][way][0])
            stored_valid[table_index][way][gold.write_row[table_index]] <= gold.write_data[table_index][way][0];
          if (gold.write_mask[table_index][way][MARK])
            stored_flip[table_index][way][gold.write_row[table_index]] <= gold.write_data[table_index][way][MARK]
                                                                          ^ mutant.write_data[table_index][way][MARK];
        end
      end
    end
  end

  for (genvar table_index = 0; table_index < 2; table_index++) begin : g_read
    for (genvar way = 0; way < WAYS; way++) begin : g_way
      assign gold_read[table_index][way] = {read_in[table_index][way][WORD_BITS-1:1], read_valid[table_index][way]};
      assign mutant_read[table_index][way] = gold_read[table_index][way]
                                             ^ (WORD_BITS'(read_flip[table_index][way]) << MARK);
    end
  end

  // macro pins, alike but for the mark bit
  always_comb begin
    logic [WORD_BITS-1:0] others;
    others = ~(WORD_BITS'(1) << MARK);
    assert (gold.read_enable == mutant.read_enable);
    if (gold.read_enable) assert (gold.read_row == mutant.read_row);
    for (int table_index = 0; table_index < 2; table_index++) begin
      for (int way = 0; way < WAYS; way++) begin
        assert (gold.write_enable[table_index][way] == mutant.write_enable[table_index][way]);
        if (gold.write_enable[table_index][way]) begin
          assert (gold.write_row[table_index] == mutant.write_row[table_index]);
          assert (gold.write_mask[table_index][way] == mutant.write_mask[table_index][way]);
          assert ((gold.write_data[table_index][way] & gold.write_mask[table_index][way] & others)
                  == (mutant.write_data[table_index][way] & mutant.write_mask[table_index][way] & others));
        end
      end
    end
  end

`ifndef PORTS_ONLY
  // After the core reset every valid entry carries the inverted bit, except in rows that the reset's sweep,
  // or a later one, has yet to clear. No row is read while a sweep runs.
  always_comb if (settled) begin
    for (int table_index = 0; table_index < 2; table_index++) begin
      for (int way = 0; way < WAYS; way++) begin
        for (int row = 0; row < ROWS; row++) begin
          if (stored_valid[table_index][way][row] && !(gold.sweep_write && ROW_BITS'(row) >= gold.u_update.sweep_row))
            assert (stored_flip[table_index][way][row]);
        end
      end
    end
  end

  // In flight, every fingerprint of an operation that uses it carries the inverted bit, and the flags
  // derived from fingerprints are equal. Empty and scrub slots carry words that no port or pin reads.
  localparam logic [FP_BITS-1:0] FLIP = FP_BITS'(1) << (MARK - 2);
  localparam logic [$bits(flow_t)-1:0] ENTRY_FLIP = $bits(flow_t)'(FLIP) << 1;
  localparam logic [SLICES*HASH_BITS-1:0] PARTIAL_FLIP = (SLICES*HASH_BITS)'(1) << 26;

  always_comb if (settled) begin
    assert ((gold.u_hash.partial_q ^ mutant.u_hash.partial_q) == PARTIAL_FLIP);
    if (gold.s2_valid) assert ((gold.u_hash.fingerprint ^ mutant.u_hash.fingerprint) == FLIP);
    if (gold.s3_valid && gold.s3_kind != KIND_SCRUB)
      assert ((gold.u_match.s3_fingerprint ^ mutant.u_match.s3_fingerprint) == FLIP);
    if (gold.s4_valid && gold.s4_kind != KIND_SCRUB) begin
      assert ((gold.u_match.op_fingerprint ^ mutant.u_match.op_fingerprint) == FLIP);
      if (gold.s4_kind == KIND_DATA && !gold.op_untracked) assert (gold.u_match.way_match == mutant.u_match.way_match);
    end
    if (gold.s4_valid && gold.ahead_row != '0 && gold.s4_kind != KIND_SCRUB && gold.s5_kind != KIND_SCRUB)
      assert (gold.ahead_fingerprint == mutant.ahead_fingerprint);
    if (gold.near_full != '0) assert (gold.s5_kind == KIND_DATA);
    if (gold.s5_valid && (gold.u_update.near_hit || gold.u_update.near_insert)) assert (gold.near_full != '0);
    if (gold.s6_valid && (gold.far_hit || gold.far_insert) && !gold.far_untracked) assert (gold.far_full != '0);
    if (gold.s5_valid) begin
      assert (gold.near_full == mutant.near_full);
      assert (gold.near_clear == mutant.near_clear);
      assert (gold.u_update.near_hit == mutant.u_update.near_hit);
      assert (gold.u_update.near_insert == mutant.u_update.near_insert);
      assert (gold.u_update.near_fail == mutant.u_update.near_fail);
      if (gold.near_full != '0) assert ((gold.near_entry ^ mutant.near_entry) == ENTRY_FLIP);
    end
    for (int table_index = 0; table_index < 2; table_index++) begin
      for (int way = 0; way < WAYS; way++) begin
        if (gold.write_enable[table_index][way]) begin
          assert (gold.u_update.port_full[table_index][way] == mutant.u_update.port_full[table_index][way]);
          assert (gold.u_update.port_valid[table_index][way] == mutant.u_update.port_valid[table_index][way]);
          if (gold.u_update.port_valid[table_index][way])
            assert ((gold.u_update.port_data[table_index] ^ mutant.u_update.port_data[table_index]) == ENTRY_FLIP);
        end
      end
    end
    if (gold.s6_valid) begin
      assert (gold.far_full == mutant.far_full);
      assert (gold.far_clear == mutant.far_clear);
      assert (gold.far_hit == mutant.far_hit);
      assert (gold.far_insert == mutant.far_insert);
      assert (gold.far_fail == mutant.far_fail);
      if (gold.far_full != '0) assert ((gold.far_entry ^ mutant.far_entry) == ENTRY_FLIP);
      if (gold.s6_kind == KIND_CONFIG || gold.far_full != '0) assert (gold.u_decide.rule == mutant.u_decide.rule);
    end
  end
`endif
