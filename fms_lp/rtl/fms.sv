module fms import fms_pkg::*; #(
  parameter int WAYS = 7,
  parameter int SCAN_CHAINS = 12
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    tb_clk,
  input  logic                    tb_rst_n,
  input  logic                    desc_valid,
  input  logic [KEY_BITS-1:0]     desc_key,
  input  logic [META_BITS-1:0]    desc_meta,
  output logic                    mir_valid,
  output logic                    mir_type,
  output logic [OUT_BITS-1:0]     mir_data,
  input  logic [TB_TIME_BITS-1:0] tb_time,
  input  logic                    scan_en,
  input  logic                    test_mode,
  // chains are stitched in layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]  scan_out
);

  logic                               core_rst_n;
  logic                               time_rst_n;
  logic                               time_clear_n;

  logic                               gclk_s0_key;
  logic                               gclk_s0_meta;
  logic                               gclk_s1;
  logic                               gclk_s2;
  logic                               gclk_s3;
  logic                               gclk_s4;
  logic                               gclk_s5;
  logic                               gclk_s6;

  // slot valid chain, always clocked
  logic                               s0_valid;
  logic                               s1_valid;
  logic                               s2_valid;
  logic                               s3_valid;
  logic                               s4_valid;
  logic                               s5_valid;
  logic                               s6_valid;

  // slot contents
  logic [KEY_BITS-1:0]                s0_key;
  logic [META_BITS-1:0]               s0_meta;
  logic                               s0_config;
  config_t                            s0_op;
  logic                               s1_config;
  logic                               s2_config;
  kind_t                              s3_kind;
  kind_t                              s4_kind;
  kind_t                              s5_kind;
  kind_t                              s6_kind;
  config_t                            s1_op;
  config_t                            s2_op;
  config_t                            s3_op;
  config_t                            s4_op;
  config_t                            s5_op;
  config_t                            s6_op;
  logic [WORD_BITS-1:0]               s1_word;
  logic [WORD_BITS-1:0]               s2_word;
  logic [WORD_BITS-1:0]               s3_word;
  logic [WORD_BITS-1:0]               s4_word;
  logic [WORD_BITS-1:0]               s5_word;
  logic [WORD_BITS-1:0]               s6_word;

  // configuration strobes
  logic                               s0_active;
  logic                               s3_active;
  logic                               s5_active;
  logic                               secret_write;
  logic                               secret_commit;
  logic                               secret_read;
  logic                               aging_write;
  logic                               aging_read;
  logic                               class_write;
  logic                               s4_active;
  logic                               flush_next;
  logic [WORD_BITS-1:0]               secret_read_data;
  logic [WORD_BITS-1:0]               aging_read_data;
  logic [SECRET_BITS-1:0]             secret_active;
  logic [LIMIT_BITS-1:0]              age_limit_next;
  logic [SHIFT_BITS-1:0]              time_shift_next;
  logic [3:0]                         class_index;
  rule_t                              class_rule;

  // time
  logic [TIME_BITS-1:0]               now;
  logic                               time_valid;
  logic                               time_known;

  // hash
  logic [ROW_BITS-1:0]                bucket0;
  logic [ROW_BITS-1:0]                bucket1;
  logic [FP_BITS-1:0]                 fingerprint;

  // tables
  logic                               scrub_issue;
  logic                               sweep_write;
  logic                               read_enable;
  logic [1:0][ROW_BITS-1:0]           read_row;
  logic [1:0][WAYS-1:0][WORD_BITS-1:0] read_data;
  logic [1:0][WAYS-1:0]               write_enable;
  logic [1:0][ROW_BITS-1:0]           write_row;
  logic [1:0][WAYS-1:0][WORD_BITS-1:0] write_data;
  logic [1:0][WAYS-1:0][WORD_BITS-1:0] write_mask;

  // s4 register
  logic [1:0][WAYS-1:0]               way_match;
  logic [1:0][WAYS-1:0]               way_live;
  logic [1:0][WAYS-1:0]               way_free;
  logic [1:0][WAYS-1:0]               way_reclaim;
  logic [1:0][WAYS-1:0][COUNT_BITS-1:0] way_count;
  logic [1:0][WAYS-1:0]               way_wrapped;
  logic [1:0][WAYS-1:0][CLASS_BITS-1:0] way_class;
  logic [1:0][ROW_BITS-1:0]           op_row;
  logic [FP_BITS-1:0]                 op_fingerprint;
  logic [TIME_BITS-1:0]               op_now;
  logic                               op_untracked;
  logic [1:0]                         ahead_row;
  logic                               ahead_fingerprint;
  logic                               ahead_aged;

  // s5 and s6 registers
  logic [1:0][ROW_BITS-1:0]           near_row;
  logic [1:0][WAYS-1:0]               near_full;
  logic [1:0][WAYS-1:0]               near_clear;
  flow_t                              near_entry;
  logic [1:0][ROW_BITS-1:0]           far_row;
  logic [1:0][WAYS-1:0]               far_full;
  logic [1:0][WAYS-1:0]               far_clear;
  flow_t                              far_entry;
  logic                               far_hit;
  logic                               far_insert;
  logic                               far_fail;
  logic                               far_untracked;

  assign scan_out = '0;

  // resets
  fms_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_clear_n(),
    .rst_sync_n (core_rst_n)
  );

  fms_reset_sync u_time_reset (
    .clk        (tb_clk),
    .rst_n      (tb_rst_n),
    .test_mode  (test_mode),
    .rst_clear_n(time_clear_n),
    .rst_sync_n (time_rst_n)
  );

  // stage clock gates
  fms_clock_gate u_gate_s0_key (
    .clk    (clk),
    .enable (desc_valid | ~core_rst_n),
    .scan_en(scan_en),
    .gclk   (gclk_s0_key)
  );

  fms_clock_gate u_gate_s0_meta (
    .clk    (clk),
    .enable (desc_valid | ~core_rst_n),
    .scan_en(scan_en),
    .gclk   (gclk_s0_meta)
  );

  fms_clock_gate u_gate_s1 (
    .clk    (clk),
    .enable (s0_valid | ~core_rst_n),
    .scan_en(scan_en),
    .gclk   (gclk_s1)
  );

  fms_clock_gate u_gate_s2 (
    .clk    (clk),
    .enable (s1_valid | ~core_rst_n),
    .scan_en(scan_en),
    .gclk   (gclk_s2)
  );

  fms_clock_gate u_gate_s3 (
    .clk    (clk),
    .enable (s2_valid | scrub_issue | ~core_rst_n),
    .scan_en(scan_en),
    .gclk   (gclk_s3)
  );

  fms_clock_gate u_gate_s4 (
    .clk    (clk),
    .enable (s3_valid | ~core_rst_n),
    .scan_en(scan_en),
    .gclk   (gclk_s4)
  );

  fms_clock_gate u_gate_s5 (
    .clk    (clk),
    .enable (s4_valid | sweep_write | ~core_rst_n),
    .scan_en(scan_en),
    .gclk   (gclk_s5)
  );

  fms_clock_gate u_gate_s6 (
    .clk    (clk),
    .enable (s5_valid | sweep_write | flush_next | ~core_rst_n),
    .scan_en(scan_en),
    .gclk   (gclk_s6)
  );

  // valid chain
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      s0_valid <= 1'b0;
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
      s6_valid <= 1'b0;
    end else begin
      s0_valid <= desc_valid;
      s1_valid <= s0_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid | scrub_issue;
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
      s6_valid <= s5_valid;
    end
  end

  // s0: input registers
  always_ff @(posedge gclk_s0_key) begin
    s0_key <= desc_key;
  end

  always_ff @(posedge gclk_s0_meta) begin
    s0_meta <= desc_meta;
  end

  // s1: decode, secret access
  assign s0_config = s0_meta[META_BITS-1];
  assign s0_op = decode_config(s0_key[24:0]);
  assign s0_active = s0_valid & s0_config & (s0_op.status == STATUS_DONE);
  assign secret_write = s0_active & (s0_op.opcode == OP_SECRET_WRITE);
  assign secret_commit = s0_active & (s0_op.opcode == OP_SECRET_COMMIT);
  assign secret_read = s0_active & (s0_op.opcode == OP_SECRET_READ);

  always_ff @(posedge gclk_s1) begin
    s1_config <= s0_config;
    s1_op <= s0_op;
    if (secret_read) begin
      s1_word <= secret_read_data;
    end else if (s0_config) begin
      s1_word <= s0_key[127:64];
    end else begin
      s1_word <= s0_meta;
    end
  end

  fms_hash u_hash (
    .gclk_s1    (gclk_s1),
    .gclk_s2    (gclk_s2),
    .key        (s0_key),
    .secret     (secret_active),
    .bucket0    (bucket0),
    .bucket1    (bucket1),
    .fingerprint(fingerprint)
  );

  // s2
  always_ff @(posedge gclk_s2) begin
    s2_config <= s1_config;
    s2_op <= s1_op;
    s2_word <= s1_word;
  end

  // s3: a scrub takes an empty slot
  always_ff @(posedge gclk_s3) begin
    if (!s2_valid) begin
      s3_kind <= KIND_SCRUB;
    end else if (s2_config) begin
      s3_kind <= KIND_CONFIG;
    end else begin
      s3_kind <= KIND_DATA;
    end
    s3_op <= s2_op;
    s3_word <= s2_word;
  end

  // s4: aging register access
  assign s3_active = s3_valid & (s3_kind == KIND_CONFIG) & (s3_op.status == STATUS_DONE);
  assign aging_write = s3_active & (s3_op.opcode == OP_AGING_WRITE);
  assign aging_read = s3_active & (s3_op.opcode == OP_AGING_READ);

  always_ff @(posedge gclk_s4) begin
    s4_kind <= s3_kind;
    s4_op <= s3_op;
    s4_word <= aging_read ? aging_read_data : s3_word;
  end

  // s5: a flush sets up the sweep that starts at its write edge
  assign s4_active = s4_valid & (s4_kind == KIND_CONFIG) & (s4_op.status == STATUS_DONE);
  assign flush_next = s4_active & (s4_op.opcode == OP_FLUSH);

  always_ff @(posedge gclk_s5) begin
    s5_kind <= s4_kind;
    s5_op <= s4_op;
    s5_word <= s4_word;
  end

  // s6: class table access
  assign s5_active = s5_valid & (s5_kind == KIND_CONFIG) & (s5_op.status == STATUS_DONE);
  assign class_write = s5_active & (s5_op.opcode == OP_CLASS_WRITE);
  assign class_index = (s5_kind == KIND_CONFIG) ? s5_op.index : near_entry.flow_class;

  always_ff @(posedge gclk_s6) begin
    s6_kind <= s5_kind;
    s6_op <= s5_op;
    s6_word <= s5_word;
  end

  fms_config u_config (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .secret_write    (secret_write),
    .secret_commit   (secret_commit),
    .secret_index    (s0_op.index),
    .secret_data     (s0_key[127:64]),
    .secret_read_data(secret_read_data),
    .secret_active   (secret_active),
    .aging_write     (aging_write),
    .limit_data      (s3_word[14:0]),
    .shift_data      (s3_word[21:16]),
    .aging_read_data (aging_read_data),
    .age_limit_next  (age_limit_next),
    .time_shift_next (time_shift_next),
    .class_write     (class_write),
    .class_index     (class_index),
    .class_data      ({s5_word[25:24], s5_word[19:16], s5_word[15:0]}),
    .class_rule      (class_rule)
  );

  fms_timebase u_timebase (
    .tb_clk         (tb_clk),
    .tb_rst_n       (time_rst_n),
    .tb_clear_n     (time_clear_n),
    .tb_time        (tb_time),
    .clk            (clk),
    .time_known     (time_known),
    .time_shift_next(time_shift_next),
    .now            (now),
    .time_valid     (time_valid)
  );

  // flow tables, one macro per way
  for (genvar table_index = 0; table_index < 2; table_index++) begin : g_table
    for (genvar way = 0; way < WAYS; way++) begin : g_way
      fms_sram_2p u_sram (
        .clk         (clk),
        .scan_en     (scan_en),
        .read_enable (read_enable),
        .read_row    (read_row[table_index]),
        .read_data   (read_data[table_index][way]),
        .write_enable(write_enable[table_index][way]),
        .write_row   (write_row[table_index]),
        .write_data  (write_data[table_index][way]),
        .write_mask  (write_mask[table_index][way])
      );
    end
  end

  fms_match #(.WAYS(WAYS)) u_match (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .gclk_s3          (gclk_s3),
    .gclk_s4          (gclk_s4),
    .slot_valid       (s2_valid),
    .slot_data        (~s2_config),
    .bucket0          (bucket0),
    .bucket1          (bucket1),
    .fingerprint      (fingerprint),
    .sweep_write      (sweep_write),
    .scrub_issue      (scrub_issue),
    .read_enable      (read_enable),
    .read_row         (read_row),
    .read_data        (read_data),
    .ahead_valid      (s4_valid),
    .near_valid       (s5_valid),
    .near_row         (near_row),
    .near_full        (near_full),
    .near_clear       (near_clear),
    .near_entry       (near_entry),
    .far_valid        (s6_valid),
    .far_row          (far_row),
    .far_full         (far_full),
    .far_clear        (far_clear),
    .far_entry        (far_entry),
    .time_now         (now),
    .time_valid       (time_valid),
    .age_limit_next   (age_limit_next),
    .way_match        (way_match),
    .way_live         (way_live),
    .way_free         (way_free),
    .way_reclaim      (way_reclaim),
    .way_count        (way_count),
    .way_wrapped      (way_wrapped),
    .way_class        (way_class),
    .op_row           (op_row),
    .op_fingerprint   (op_fingerprint),
    .op_now           (op_now),
    .op_untracked     (op_untracked),
    .ahead_row        (ahead_row),
    .ahead_fingerprint(ahead_fingerprint),
    .ahead_aged       (ahead_aged),
    .time_known       (time_known)
  );

  fms_update #(.WAYS(WAYS)) u_update (
    .clk              (clk),
    .scan_en          (scan_en),
    .rst_n            (core_rst_n),
    .gclk_s5          (gclk_s5),
    .gclk_s6          (gclk_s6),
    .op_valid         (s4_valid),
    .op_data          (s4_kind == KIND_DATA),
    .op_scrub         (s4_kind == KIND_SCRUB),
    .class_in         (s4_word[CLASS_BITS-1:0]),
    .way_match        (way_match),
    .way_live         (way_live),
    .way_free         (way_free),
    .way_reclaim      (way_reclaim),
    .way_count        (way_count),
    .way_wrapped      (way_wrapped),
    .way_class        (way_class),
    .op_row           (op_row),
    .op_fingerprint   (op_fingerprint),
    .op_now           (op_now),
    .op_untracked     (op_untracked),
    .ahead_row        (ahead_row),
    .ahead_fingerprint(ahead_fingerprint),
    .ahead_aged       (ahead_aged),
    .flush_next       (flush_next),
    .sweep_write      (sweep_write),
    .write_enable     (write_enable),
    .write_row        (write_row),
    .write_data       (write_data),
    .write_mask       (write_mask),
    .near_row         (near_row),
    .near_full        (near_full),
    .near_clear       (near_clear),
    .near_entry       (near_entry),
    .far_row          (far_row),
    .far_full         (far_full),
    .far_clear        (far_clear),
    .far_entry        (far_entry),
    .far_hit          (far_hit),
    .far_insert       (far_insert),
    .far_fail         (far_fail),
    .far_untracked    (far_untracked)
  );

  fms_decide #(.WAYS(WAYS)) u_decide (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .gclk_s6     (gclk_s6),
    .class_rule  (class_rule),
    .op_valid    (s6_valid),
    .op_kind     (s6_kind),
    .op_config   (s6_op),
    .op_word     (s6_word),
    .op_count    (far_entry.count),
    .op_wrapped  (far_entry.wrapped),
    .op_class    (far_entry.flow_class),
    .op_row      (far_row),
    .op_full     (far_full),
    .op_clear    (far_clear),
    .op_hit      (far_hit),
    .op_insert   (far_insert),
    .op_fail     (far_fail),
    .op_untracked(far_untracked),
    .mir_valid   (mir_valid),
    .mir_type    (mir_type),
    .mir_data    (mir_data)
  );

endmodule
