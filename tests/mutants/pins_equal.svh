  // macro pins as the macro model uses them: enables, addresses while enabled, written bits under the mask
  always_comb begin
    assert (gold.read_enable == mutant.read_enable);
    if (gold.read_enable) assert (gold.read_row == mutant.read_row);
    for (int table_index = 0; table_index < 2; table_index++) begin
      for (int way = 0; way < WAYS; way++) begin
        assert (gold.write_enable[table_index][way] == mutant.write_enable[table_index][way]);
        if (gold.write_enable[table_index][way]) begin
          assert (gold.write_row[table_index] == mutant.write_row[table_index]);
          assert (gold.write_mask[table_index][way] == mutant.write_mask[table_index][way]);
          assert ((gold.write_data[table_index][way] & gold.write_mask[table_index][way])
                  == (mutant.write_data[table_index][way] & mutant.write_mask[table_index][way]));
        end
      end
    end
  end
