  // Valid bits of the macros, written from the gold copy's pins, which the mutant's equal. The other bits
  // of a read word are free, and both copies read the same word.
  logic [1:0][WAYS-1:0][ROWS-1:0] stored_valid;
  logic [1:0][WAYS-1:0]           read_valid;

  always_ff @(posedge clk) begin
    for (int table_index = 0; table_index < 2; table_index++) begin
      for (int way = 0; way < WAYS; way++) begin
        if (gold.read_enable) read_valid[table_index][way] <= stored_valid[table_index][way][gold.read_row[table_index]];
        if (gold.write_enable[table_index][way] && gold.write_mask[table_index][way][0])
          stored_valid[table_index][way][gold.write_row[table_index]] <= gold.write_data[table_index][way][0];
      end
    end
  end

  for (genvar table_index = 0; table_index < 2; table_index++) begin : g_read
    for (genvar way = 0; way < WAYS; way++) begin : g_way
      assign gold_read[table_index][way] = {read_in[table_index][way][WORD_BITS-1:1], read_valid[table_index][way]};
    end
  end

  assign mutant_read = gold_read;

  `include "pins_equal.svh"

`ifndef PORTS_ONLY
  // a row age may differ only in a row with no valid entry, or in one that a running sweep has yet to clear
  always_comb begin
    for (int table_index = 0; table_index < 2; table_index++) begin
      for (int row = 0; row < ROWS; row++) begin
        logic occupied;
        occupied = 1'b0;
        for (int way = 0; way < WAYS; way++) occupied = occupied | stored_valid[table_index][way][row];
        if (occupied && !(gold.sweep_write && ROW_BITS'(row) >= gold.u_update.sweep_row))
          assert (gold.u_match.row_age[table_index][row] == mutant.u_match.row_age[table_index][row]);
      end
    end
  end

  // The row of every operation in flight was visited by that operation, and no sweep has cleared the ages
  // since, unless one runs now. A word just read with a valid entry comes from a row with equal ages.
  function automatic logic ages_equal(input int table_index, input logic [ROW_BITS-1:0] row);
    return gold.u_match.row_age[table_index][row] == mutant.u_match.row_age[table_index][row];
  endfunction

  always_comb if (settled) begin
    // a sweep that runs while a tracked operation is in flight began after that operation's read
    if (gold.sweep_write) begin
      if (gold.s3_valid && gold.s3_kind == KIND_DATA && !gold.u_match.s3_untracked)
        assert (gold.u_update.sweep_row == ROW_BITS'(0));
      if (gold.s4_valid && gold.s4_kind == KIND_DATA && !gold.op_untracked)
        assert (gold.u_update.sweep_row <= ROW_BITS'(1));
      if (gold.s5_valid && gold.near_full != '0) assert (gold.u_update.sweep_row <= ROW_BITS'(2));
      if (gold.s6_valid && gold.far_full != '0) assert (gold.u_update.sweep_row == ROW_BITS'(0));
    end

    for (int table_index = 0; table_index < 2; table_index++) begin
      if (gold.u_match.s3_visit && read_valid[table_index] != '0)
        assert (ages_equal(table_index, gold.u_match.s3_row[table_index]));
      if (!gold.sweep_write) begin
        if (gold.s4_valid && gold.s4_kind == KIND_DATA && !gold.op_untracked)
          assert (ages_equal(table_index, gold.op_row[table_index]));
        if (gold.s5_valid && gold.near_full[table_index] != '0)
          assert (ages_equal(table_index, gold.near_row[table_index]));
        if (gold.s6_valid && gold.far_full[table_index] != '0)
          assert (ages_equal(table_index, gold.far_row[table_index]));
      end
      if ((gold.write_enable[table_index] & gold.u_update.port_valid[table_index]) != '0)
        assert (ages_equal(table_index, gold.write_row[table_index]));
    end
  end

  // flags of a stage 4 operation that read its rows; a way with no valid entry may differ in its live flag
  always_comb if (settled) begin
    if (gold.s4_valid && (gold.s4_kind == KIND_SCRUB || (gold.s4_kind == KIND_DATA && !gold.op_untracked))) begin
      assert (gold.u_match.way_free == mutant.u_match.way_free);
      assert (gold.u_match.way_reclaim == mutant.u_match.way_reclaim);
      assert (((gold.u_match.way_live ^ mutant.u_match.way_live) & ~(gold.u_match.way_free & ~gold.u_match.way_reclaim)) == '0);
    end
  end

  `include "pipeline_equal.svh"
`endif
