  // Operations in flight from stage 5 on: the copies agree on every register that a valid slot uses. A
  // register refilled while its slot is empty may differ, and nothing reads it.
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
            assert (gold.u_update.port_data == mutant.u_update.port_data);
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
