module fms_update import fms_pkg::*; #(
  parameter int WAYS = 7
) (
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     scan_en,
  input  logic                                     gclk_s5,
  input  logic                                     gclk_s6,

  // s5: operation in the s4 register
  input  logic                                     op_valid,
  input  logic                                     op_data,
  input  logic                                     op_scrub,
  input  logic [CLASS_BITS-1:0]                    class_in,
  input  logic [1:0][WAYS-1:0]                     way_match,
  input  logic [1:0][WAYS-1:0]                     way_live,
  input  logic [1:0][WAYS-1:0]                     way_free,
  input  logic [1:0][WAYS-1:0]                     way_reclaim,
  input  logic [1:0][WAYS-1:0][COUNT_BITS-1:0]     way_count,
  input  logic [1:0][WAYS-1:0]                     way_wrapped,
  input  logic [1:0][WAYS-1:0][CLASS_BITS-1:0]     way_class,
  input  logic [1:0][ROW_BITS-1:0]                 op_row,
  input  logic [FP_BITS-1:0]                       op_fingerprint,
  input  logic [TIME_BITS-1:0]                     op_now,
  input  logic                                     op_untracked,
  input  logic [1:0]                               ahead_row,
  input  logic                                     ahead_fingerprint,
  input  logic                                     ahead_aged,

  // s6: write ports and sweep
  input  logic                                     flush_next,
  output logic                                     sweep_write,
  output logic [1:0][WAYS-1:0]                     write_enable,
  output logic [1:0][ROW_BITS-1:0]                 write_row,
  output logic [1:0][WAYS-1:0][WORD_BITS-1:0]      write_data,
  output logic [1:0][WAYS-1:0][WORD_BITS-1:0]      write_mask,

  // s5 register, forwarded to s4 and s5
  output logic [1:0][ROW_BITS-1:0]                 near_row,
  output logic [1:0][WAYS-1:0]                     near_full,
  output logic [1:0][WAYS-1:0]                     near_clear,
  output flow_t                                    near_entry,

  // s6 register, forwarded to s4 and read by the decision
  output logic [1:0][ROW_BITS-1:0]                 far_row,
  output logic [1:0][WAYS-1:0]                     far_full,
  output logic [1:0][WAYS-1:0]                     far_clear,
  output flow_t                                    far_entry,
  output logic                                     far_hit,
  output logic                                     far_insert,
  output logic                                     far_fail,
  output logic                                     far_untracked
);

  localparam int SLOTS = 2 * WAYS;

  logic                      tracked;
  logic [1:0][WAYS-1:0]      ahead_writes;
  logic [1:0][WAYS-1:0]      match_now;
  logic [1:0][WAYS-1:0]      live_now;
  logic [1:0][WAYS-1:0]      free_now;
  logic [1:0][WAYS-1:0]      reclaim_now;
  logic [SLOTS-1:0]          leading_match;
  logic                      any_match;
  logic                      any_free;
  logic                      hit;
  logic                      from_ahead;
  logic [1:0][3:0]           free_count;
  logic [1:0][WAYS-1:0]      lowest_free;
  logic                      to_table1;
  logic [1:0][WAYS-1:0]      full_d;
  logic [1:0][WAYS-1:0]      clear_d;
  logic                      fail_d;
  logic                      insert_d;
  logic [COUNT_BITS-1:0]     hit_count;
  logic                      hit_wrapped;
  logic [CLASS_BITS-1:0]     hit_class;
  flow_t                     entry_d;

  logic                      near_hit;
  logic                      near_insert;
  logic                      near_fail;
  logic                      near_untracked;

  logic [ROW_BITS-1:0]       sweep_row;
  logic                      sweep_next;
  logic [ROW_BITS-1:0]       sweep_row_next;
  logic [1:0][WAYS-1:0]      write_next;
  logic [1:0]                gclk_port;
  logic [1:0][ROW_BITS-1:0]  port_row;
  flow_t [1:0]               port_data;
  logic [1:0][WAYS-1:0]      port_full;
  logic [1:0][WAYS-1:0]      port_valid;

  assign tracked = op_data & ~op_untracked;

  // s5: apply the write and clears of the operation directly ahead
  always_comb begin
    for (int table_index = 0; table_index < 2; table_index++) begin
      for (int way = 0; way < WAYS; way++) begin
        logic clears;
        ahead_writes[table_index][way] = ahead_row[table_index] & near_full[table_index][way];
        clears = ahead_row[table_index] & near_clear[table_index][way];
        if (ahead_writes[table_index][way]) begin
          match_now[table_index][way] = ahead_fingerprint;
          live_now[table_index][way] = ~ahead_aged;
          free_now[table_index][way] = ahead_aged;
          reclaim_now[table_index][way] = ahead_aged;
        end else begin
          match_now[table_index][way] = way_match[table_index][way] & ~clears;
          live_now[table_index][way] = way_live[table_index][way];
          free_now[table_index][way] = way_free[table_index][way] | clears;
          reclaim_now[table_index][way] = way_reclaim[table_index][way] & ~clears;
        end
      end
    end
  end

  // first match, table 0 ways first
  always_comb begin
    logic [SLOTS-1:0] candidates;
    logic             seen;
    candidates = {match_now[1], match_now[0]};
    seen = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      leading_match[slot] = candidates[slot] & ~seen;
      seen = seen | candidates[slot];
    end
    any_match = seen;
  end

  assign hit = |(leading_match & {live_now[1], live_now[0]});
  assign from_ahead = |(leading_match & {ahead_writes[1], ahead_writes[0]});

  // free ways and the lowest free way of each bucket
  always_comb begin
    for (int table_index = 0; table_index < 2; table_index++) begin
      logic seen;
      free_count[table_index] = '0;
      seen = 1'b0;
      for (int way = 0; way < WAYS; way++) begin
        free_count[table_index] = free_count[table_index] + 4'(free_now[table_index][way]);
        lowest_free[table_index][way] = free_now[table_index][way] & ~seen;
        seen = seen | free_now[table_index][way];
      end
    end
  end

  assign any_free = |free_now;
  assign to_table1 = free_count[1] > free_count[0];

  // way written and ways cleared
  always_comb begin
    for (int table_index = 0; table_index < 2; table_index++) begin
      logic chosen;
      chosen = (table_index == 1) ? to_table1 : ~to_table1;
      for (int way = 0; way < WAYS; way++) begin
        if (any_match) begin
          full_d[table_index][way] = tracked & leading_match[table_index*WAYS + way];
        end else begin
          full_d[table_index][way] = tracked & chosen & lowest_free[table_index][way];
        end
        clear_d[table_index][way] = (tracked | op_scrub) & reclaim_now[table_index][way]
                                    & ~full_d[table_index][way];
      end
    end
  end

  assign fail_d = tracked & ~any_match & ~any_free;
  assign insert_d = tracked & ~hit & ~fail_d;

  // count of a hit, taken from the new entry when the same flow is directly ahead
  always_comb begin
    hit_count = '0;
    hit_wrapped = 1'b0;
    hit_class = '0;
    for (int table_index = 0; table_index < 2; table_index++) begin
      for (int way = 0; way < WAYS; way++) begin
        if (leading_match[table_index*WAYS + way] & ~ahead_writes[table_index][way]) begin
          hit_count = hit_count | way_count[table_index][way];
          hit_wrapped = hit_wrapped | way_wrapped[table_index][way];
          hit_class = hit_class | way_class[table_index][way];
        end
      end
    end
    if (from_ahead) begin
      hit_count = near_entry.count + 1'b1;
      hit_wrapped = near_entry.wrapped | (&near_entry.count);
      hit_class = near_entry.flow_class;
    end
  end

  // new entry
  always_comb begin
    entry_d.fingerprint = op_fingerprint;
    entry_d.last_seen = op_now;
    if (hit) begin
      entry_d.wrapped = hit_wrapped;
      entry_d.count = hit_count;
      entry_d.flow_class = hit_class;
    end else begin
      entry_d.wrapped = 1'b0;
      entry_d.count = COUNT_BITS'(1);
      entry_d.flow_class = class_in;
    end
  end

  // s5 register
  always_ff @(posedge gclk_s5) begin
    near_row <= op_row;
    near_full <= full_d;
    near_clear <= clear_d;
    near_entry <= entry_d;
    near_hit <= tracked & hit;
    near_insert <= insert_d;
    near_fail <= fail_d;
    near_untracked <= op_untracked;
  end

  // s6: sweep, one row of every macro per cycle, set up while the flush is in s4
  always_ff @(posedge gclk_s6) begin
    if (!rst_n) begin
      sweep_write <= 1'b1;
      sweep_row <= '0;
    end else if (flush_next) begin
      sweep_write <= 1'b1;
      sweep_row <= '0;
    end else if (sweep_write) begin
      sweep_write <= ~&sweep_row;
      sweep_row <= sweep_row + 1'b1;
    end
  end

  assign sweep_next = ~rst_n | flush_next | (sweep_write & ~&sweep_row);
  assign sweep_row_next = (~rst_n | flush_next) ? '0 : sweep_row + 1'b1;

  // Write port registers of each table, loaded with the s5 result so that every macro pin starts at
  // a flip-flop. A sweep takes all ports, and a clear writes the valid bit alone. The registers of a
  // table load only for a write to it, so the address, data and mask of the other table hold.
  always_comb begin
    for (int table_index = 0; table_index < 2; table_index++) begin
      for (int way = 0; way < WAYS; way++) begin
        write_next[table_index][way] = sweep_next | (op_valid & (full_d[table_index][way] | clear_d[table_index][way]));
      end
    end
  end

  for (genvar table_index = 0; table_index < 2; table_index++) begin : g_port
    fms_clock_gate u_port_gate (
      .clk    (clk),
      .enable (|write_next[table_index]),
      .scan_en(scan_en),
      .gclk   (gclk_port[table_index])
    );

    always_ff @(posedge gclk_port[table_index]) begin
      port_row[table_index] <= sweep_next ? sweep_row_next : op_row[table_index];
      port_data[table_index] <= sweep_next ? '0 : entry_d;
      port_full[table_index] <= sweep_next ? '1 : full_d[table_index];
      port_valid[table_index] <= sweep_next ? '0 : full_d[table_index];
    end
  end

  // the enables are clocked every cycle, so that they drop when nothing writes
  always_ff @(posedge clk) begin
    write_enable <= write_next;
  end

  always_comb begin
    for (int table_index = 0; table_index < 2; table_index++) begin
      write_row[table_index] = port_row[table_index];
      for (int way = 0; way < WAYS; way++) begin
        write_data[table_index][way] = {(WORD_BITS-ENTRY_BITS)'(0), port_data[table_index], port_valid[table_index][way]};
        write_mask[table_index][way] = {{(WORD_BITS-1){port_full[table_index][way]}}, 1'b1};
      end
    end
  end

  // s6 register, where a sweep at the write edge leaves the operation untracked and unwritten
  always_ff @(posedge gclk_s6) begin
    far_row <= near_row;
    far_full <= sweep_write ? '0 : near_full;
    far_clear <= sweep_write ? '0 : near_clear;
    far_entry <= near_entry;
    far_hit <= near_hit;
    far_insert <= near_insert;
    far_fail <= near_fail;
    far_untracked <= near_untracked | sweep_write;
  end

  // One way written per operation at most, and never one it also clears. The retimed reset is
  // unknown at power-up until its second edge, so only a known high enables the checks.
  assert property (@(posedge gclk_s5) disable iff (rst_n !== 1'b1) $onehot0(full_d));
  assert property (@(posedge gclk_s5) disable iff (rst_n !== 1'b1) (full_d & clear_d) == '0);

endmodule
