  // the macros return the same free word in both copies
  assign gold_read = read_in;
  assign mutant_read = read_in;

  `include "pins_equal.svh"

`ifndef PORTS_ONLY
  // The mutant's gate of table 1, group 4 stays closed at a reset edge with no visit, time step or sweep,
  // so those eight rows may keep their ages through the reset. Every reset edge sets up a sweep from
  // row 0, which clears every row at the first edge out of the reset, and nothing reads a row before.
  localparam int GROUP_ROWS = 8;
  localparam int MUTANT_GROUP = 4;

  always_comb begin
    for (int table_index = 0; table_index < 2; table_index++) begin
      for (int row = 0; row < ROWS; row++) begin
        if (gold.u_match.row_age[table_index][row] != mutant.u_match.row_age[table_index][row]) begin
          assert (table_index == 1 && row / GROUP_ROWS == MUTANT_GROUP);
          assert (gold.sweep_write && gold.u_update.sweep_row == '0 && !gold.u_match.s3_visit);
          assert (gold.u_match.row_age[table_index][row] == 2'd0);
        end
      end
    end
  end

  // Stage 4 flags read in the reset may differ, and they stay in stage 4 only while it is empty. A slot
  // in stage 4 that matched the row of the slot ahead finds that slot valid, so a write port takes the
  // forwarded entry only from a valid slot.
  always_comb if (settled && gold.s4_valid) begin
    assert (gold.u_match.way_live == mutant.u_match.way_live);
    assert (gold.u_match.way_free == mutant.u_match.way_free);
    assert (gold.u_match.way_reclaim == mutant.u_match.way_reclaim);
    if (gold.ahead_row != '0) assert (gold.s5_valid);
  end

  `include "pipeline_equal.svh"
`endif
