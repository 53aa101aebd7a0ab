module fms_decide import fms_pkg::*; #(
  parameter int WAYS = 7
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         gclk_s6,

  // s6: class rule of the operation in s6
  input  rule_t                        class_rule,

  // s7: operation in the s6 registers
  input  logic                         op_valid,
  input  kind_t                        op_kind,
  input  config_t                      op_config,
  input  logic [WORD_BITS-1:0]         op_word,
  input  logic [COUNT_BITS-1:0]        op_count,
  input  logic                         op_wrapped,
  input  logic [CLASS_BITS-1:0]        op_class,
  input  logic [1:0][ROW_BITS-1:0]     op_row,
  input  logic [1:0][WAYS-1:0]         op_full,
  input  logic [1:0][WAYS-1:0]         op_clear,
  input  logic                         op_hit,
  input  logic                         op_insert,
  input  logic                         op_fail,
  input  logic                         op_untracked,

  // s8: output registers
  output logic                         mir_valid,
  output logic                         mir_type,
  output logic [OUT_BITS-1:0]          mir_data
);

  rule_t                                    rule;
  logic                                     is_data;
  logic                                     is_config;
  logic                                     is_scrub;
  logic                                     tracked;
  logic [COUNT_BITS-1:0]                    count_mask;
  logic                                     mirror;
  logic [3:0]                               reclaims;
  logic                                     entry_table;
  logic [2:0]                               entry_way;
  logic                                     counter_read;
  logic [COUNTERS-1:0][3:0]                 increment;
  logic [COUNTERS-1:0]                      counter_clear;
  logic [COUNTERS-1:0]                      counter_clock;
  logic [COUNTERS-1:0][COUNTER_BITS-1:0]    counter;
  logic [WORD_BITS-1:0]                     read_data;
  logic                                     out_valid_d;
  logic                                     out_type_d;
  logic [OUT_BITS-1:0]                      out_data_d;
  logic                                     out_valid;
  logic                                     out_type;
  logic [OUT_BITS-1:0]                      out_data;
  logic                                     out_clock;
  logic                                     port_clock;

  // s6: class rule register
  always_ff @(posedge gclk_s6) begin
    rule <= class_rule;
  end

  assign is_data = op_valid & (op_kind == KIND_DATA);
  assign is_config = op_valid & (op_kind == KIND_CONFIG);
  assign is_scrub = op_valid & (op_kind == KIND_SCRUB);
  assign tracked = is_data & ~op_untracked & (op_hit | op_insert);

  // sampling rule on the entry as written
  always_comb begin
    for (int position = 0; position < COUNT_BITS; position++) begin
      count_mask[position] = position < int'(rule.shift);
    end
  end

  always_comb begin
    mirror = 1'b0;
    if (rule.mode == MODE_FIRST_N) begin
      mirror = ~op_wrapped & (op_count <= rule.limit);
    end else if (rule.mode == MODE_EVERY_NTH) begin
      mirror = (op_count & count_mask) == '0;
    end
    mirror = mirror & tracked;
  end

  // table and way of the entry
  always_comb begin
    entry_table = |op_full[1];
    entry_way = '0;
    for (int way = 0; way < WAYS; way++) begin
      if (op_full[0][way] | op_full[1][way]) begin
        entry_way = entry_way | 3'(way);
      end
    end
  end

  // counter events of this slot
  always_comb begin
    reclaims = '0;
    for (int table_index = 0; table_index < 2; table_index++) begin
      for (int way = 0; way < WAYS; way++) begin
        reclaims = reclaims + 4'(op_clear[table_index][way]);
      end
    end
  end

  assign counter_read = is_config & (op_config.status == STATUS_DONE) & (op_config.opcode == OP_COUNTER_READ);

  always_comb begin
    increment = '0;
    increment[CNT_DESCRIPTORS][0] = is_data;
    increment[CNT_HITS][0] = is_data & ~op_untracked & op_hit;
    increment[CNT_INSERTS][0] = is_data & ~op_untracked & op_insert;
    increment[CNT_INSERT_FAILS][0] = is_data & ~op_untracked & op_fail;
    increment[CNT_UNTRACKED][0] = is_data & (op_untracked | op_fail);
    increment[CNT_MIRRORS][0] = mirror;
    increment[CNT_CONFIG][0] = is_config;
    increment[CNT_RECLAIMS] = (is_data | is_scrub) ? reclaims : '0;
    for (int index = 0; index < COUNTERS; index++) begin
      counter_clear[index] = counter_read & op_config.clear & (op_config.index == 4'(index));
    end
  end

  // counters, one gate each, with a clear loading the increment of the same cycle
  // A carry of the low bits that waits for the next increment needs no clock, because the value
  // adds it, so the gate opens only on an increment, a clear or the reset.
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    fms_clock_gate u_gate (
      .clk    (clk),
      .enable ((|increment[index]) | counter_clear[index] | ~rst_n),
      .scan_en(scan_en),
      .gclk   (counter_clock[index])
    );

    fms_counter #(.BITS(COUNTER_BITS), .LOW_BITS(8), .STEP_BITS(4)) u_counter (
      .clk      (counter_clock[index]),
      .rst_n    (rst_n),
      .clear    (counter_clear[index]),
      .increment(increment[index]),
      .value    (counter[index])
    );
  end

  // response data
  always_comb begin
    read_data = '0;
    if (op_config.status == STATUS_DONE) begin
      case (op_config.opcode)
        OP_SECRET_READ, OP_AGING_READ:
          read_data = op_word;
        OP_CLASS_READ:
          read_data = {38'b0, rule.mode, 4'b0, rule.shift, rule.limit};
        OP_COUNTER_READ:
          read_data = WORD_BITS'(counter[op_config.index[2:0]]);
        default:
          read_data = '0;
      endcase
    end
  end

  // s7: mirror request or response
  always_comb begin
    out_valid_d = 1'b0;
    out_type_d = 1'b0;
    out_data_d = '0;
    if (mirror) begin
      out_valid_d = 1'b1;
      out_data_d = {entry_way, entry_table, op_row[entry_table], op_class,
                    op_wrapped, op_count, op_word};
    end else if (is_config) begin
      out_valid_d = 1'b1;
      out_type_d = 1'b1;
      out_data_d = {read_data, 14'b0, op_config.status, op_config.tag, op_config.opcode};
    end
  end

  // the output stages also clock once behind a valid word, to return to zero
  fms_clock_gate u_out_gate (
    .clk    (clk),
    .enable (op_valid | out_valid | ~rst_n),
    .scan_en(scan_en),
    .gclk   (out_clock)
  );

  always_ff @(posedge out_clock) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_type <= 1'b0;
      out_data <= '0;
    end else begin
      out_valid <= out_valid_d;
      out_type <= out_type_d;
      out_data <= out_data_d;
    end
  end

  fms_clock_gate u_port_gate (
    .clk    (clk),
    .enable (out_valid | mir_valid | ~rst_n),
    .scan_en(scan_en),
    .gclk   (port_clock)
  );

  always_ff @(posedge port_clock) begin
    if (!rst_n) begin
      mir_valid <= 1'b0;
      mir_type <= 1'b0;
      mir_data <= '0;
    end else begin
      mir_valid <= out_valid;
      mir_type <= out_type;
      mir_data <= out_data;
    end
  end

endmodule
