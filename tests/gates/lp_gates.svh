  // Each copy has macros of its own. A port works at an edge of clk only when its clock runs there,
  // which for a gated clock means that the copy's gate had its enable or scan enable high, and its
  // enable pin is high. Every word keeps its valid bit. A read returns the free word of that cycle with
  // the copy's own valid bit, and the macro holds it until the port reads again.
  logic [1:0][WAYS-1:0]                gold_read_on;
  logic [1:0][WAYS-1:0]                gold_write_on;
  logic [1:0][WAYS-1:0]                mutant_read_on;
  logic [1:0][WAYS-1:0]                mutant_write_on;

  `include "macro_clocks.svh"

  // macro pins
  logic [1:0][WAYS-1:0]                gold_ren;
  logic [1:0][WAYS-1:0][ROW_BITS-1:0]  gold_raddr;
  logic [1:0][WAYS-1:0]                gold_wen;
  logic [1:0][WAYS-1:0][ROW_BITS-1:0]  gold_waddr;
  logic [1:0][WAYS-1:0][WORD_BITS-1:0] gold_wdata;
  logic [1:0][WAYS-1:0][WORD_BITS-1:0] gold_wmask;
  logic [1:0][WAYS-1:0]                mutant_ren;
  logic [1:0][WAYS-1:0][ROW_BITS-1:0]  mutant_raddr;
  logic [1:0][WAYS-1:0]                mutant_wen;
  logic [1:0][WAYS-1:0][ROW_BITS-1:0]  mutant_waddr;
  logic [1:0][WAYS-1:0][WORD_BITS-1:0] mutant_wdata;
  logic [1:0][WAYS-1:0][WORD_BITS-1:0] mutant_wmask;

  for (genvar table_index = 0; table_index < 2; table_index++) begin : g_pins
    for (genvar way = 0; way < WAYS; way++) begin : g_way
      assign gold_ren[table_index][way] = gold.g_table[table_index].g_way[way].u_sram.u_macro.ren_in;
      assign gold_raddr[table_index][way] = gold.g_table[table_index].g_way[way].u_sram.u_macro.raddr_in;
      assign gold_wen[table_index][way] = gold.g_table[table_index].g_way[way].u_sram.u_macro.wen_in;
      assign gold_waddr[table_index][way] = gold.g_table[table_index].g_way[way].u_sram.u_macro.waddr_in;
      assign gold_wdata[table_index][way] = gold.g_table[table_index].g_way[way].u_sram.u_macro.wdata_in;
      assign gold_wmask[table_index][way] = gold.g_table[table_index].g_way[way].u_sram.u_macro.wmask_in;
      assign mutant_ren[table_index][way] = mutant.g_table[table_index].g_way[way].u_sram.u_macro.ren_in;
      assign mutant_raddr[table_index][way] = mutant.g_table[table_index].g_way[way].u_sram.u_macro.raddr_in;
      assign mutant_wen[table_index][way] = mutant.g_table[table_index].g_way[way].u_sram.u_macro.wen_in;
      assign mutant_waddr[table_index][way] = mutant.g_table[table_index].g_way[way].u_sram.u_macro.waddr_in;
      assign mutant_wdata[table_index][way] = mutant.g_table[table_index].g_way[way].u_sram.u_macro.wdata_in;
      assign mutant_wmask[table_index][way] = mutant.g_table[table_index].g_way[way].u_sram.u_macro.wmask_in;
    end
  end

  // operations of each port
  logic [1:0][WAYS-1:0]                gold_reads;
  logic [1:0][WAYS-1:0]                gold_writes;
  logic [1:0][WAYS-1:0]                mutant_reads;
  logic [1:0][WAYS-1:0]                mutant_writes;
  logic [1:0][WAYS-1:0][ROWS-1:0]      gold_stored;
  logic [1:0][WAYS-1:0][ROWS-1:0]      mutant_stored;

  assign gold_reads = gold_read_on & gold_ren;
  assign gold_writes = gold_write_on & gold_wen;
  assign mutant_reads = mutant_read_on & mutant_ren;
  assign mutant_writes = mutant_write_on & mutant_wen;

  always_ff @(posedge clk) begin
    for (int table_index = 0; table_index < 2; table_index++) begin
      for (int way = 0; way < WAYS; way++) begin
        if (gold_reads[table_index][way])
          gold_read[table_index][way] <= {read_in[table_index][way][WORD_BITS-1:1],
                                          gold_stored[table_index][way][gold_raddr[table_index][way]]};
        if (mutant_reads[table_index][way])
          mutant_read[table_index][way] <= {read_in[table_index][way][WORD_BITS-1:1],
                                            mutant_stored[table_index][way][mutant_raddr[table_index][way]]};
        if (gold_writes[table_index][way] && gold_wmask[table_index][way][0])
          gold_stored[table_index][way][gold_waddr[table_index][way]] <= gold_wdata[table_index][way][0];
        if (mutant_writes[table_index][way] && mutant_wmask[table_index][way][0])
          mutant_stored[table_index][way][mutant_waddr[table_index][way]] <= mutant_wdata[table_index][way][0];
      end
    end
  end

  // The copies must do the same operations on their macros. This keeps the words of both alike, which
  // the free upper bits of a read stand for.
  logic [1:0][WAYS-1:0]                read_rows_apart;
  logic [1:0][WAYS-1:0]                write_rows_apart;
  logic [1:0][WAYS-1:0]                write_masks_apart;
  logic [1:0][WAYS-1:0]                write_words_apart;

  always_comb begin
    for (int table_index = 0; table_index < 2; table_index++) begin
      for (int way = 0; way < WAYS; way++) begin
        read_rows_apart[table_index][way] = gold_reads[table_index][way]
                                            && gold_raddr[table_index][way] != mutant_raddr[table_index][way];
        write_rows_apart[table_index][way] = gold_writes[table_index][way]
                                             && gold_waddr[table_index][way] != mutant_waddr[table_index][way];
        write_masks_apart[table_index][way] = gold_writes[table_index][way]
                                              && gold_wmask[table_index][way] != mutant_wmask[table_index][way];
        write_words_apart[table_index][way] = gold_writes[table_index][way]
                                              && (gold_wdata[table_index][way] & gold_wmask[table_index][way])
                                                 != (mutant_wdata[table_index][way] & mutant_wmask[table_index][way]);
      end
    end
  end

  always_comb begin
    macro_reads_equal: assert (gold_reads == mutant_reads);
    macro_read_rows_equal: assert (read_rows_apart == '0);
    macro_writes_equal: assert (gold_writes == mutant_writes);
    macro_write_rows_equal: assert (write_rows_apart == '0);
    macro_write_masks_equal: assert (write_masks_apart == '0);
    macro_write_words_equal: assert (write_words_apart == '0);
  end

`ifndef PORTS_ONLY
  // The macros of both copies hold the same valid bits and read data. The write port registers of a
  // table equal those of release 1.1 whenever the table is written, and may differ in other cycles.
  logic [1:0]                          ports_apart;

  always_comb begin
    for (int table_index = 0; table_index < 2; table_index++) begin
      ports_apart[table_index] = gold.write_enable[table_index] != '0
        && (gold.u_update.port_row[table_index] != mutant.u_update.port_row[table_index]
            || gold.u_update.port_full[table_index] != mutant.u_update.port_full[table_index]
            || gold.u_update.port_valid[table_index] != mutant.u_update.port_valid[table_index]
            || gold.u_update.port_data != mutant.u_update.port_data[table_index]);
    end
  end

  always_comb begin
    macro_valid_bits_equal: assert (gold_stored == mutant_stored);
    macro_read_data_equal: assert (gold_read == mutant_read);
    write_ports_equal: assert (ports_apart == '0);
  end
`endif
