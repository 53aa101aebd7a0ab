module fms_match import fms_pkg::*; #(
  parameter int WAYS = 7,
  parameter int AGE_GROUP_BITS = 3
) (
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     scan_en,
  input  logic                                     gclk_s3,
  input  logic                                     gclk_s4,

  // s3: read issue
  input  logic                                     slot_valid,
  input  logic                                     slot_data,
  input  logic [ROW_BITS-1:0]                      bucket0,
  input  logic [ROW_BITS-1:0]                      bucket1,
  input  logic [FP_BITS-1:0]                       fingerprint,
  input  logic                                     sweep_write,
  output logic                                     scrub_issue,
  output logic                                     read_enable,
  output logic [1:0][ROW_BITS-1:0]                 read_row,

  // s4: merge and compare
  input  logic [1:0][WAYS-1:0][WORD_BITS-1:0]      read_data,
  input  logic                                     ahead_valid,
  input  logic                                     near_valid,
  input  logic [1:0][ROW_BITS-1:0]                 near_row,
  input  logic [1:0][WAYS-1:0]                     near_full,
  input  logic [1:0][WAYS-1:0]                     near_clear,
  input  flow_t                                    near_entry,
  input  logic                                     far_valid,
  input  logic [1:0][ROW_BITS-1:0]                 far_row,
  input  logic [1:0][WAYS-1:0]                     far_full,
  input  logic [1:0][WAYS-1:0]                     far_clear,
  input  flow_t                                    far_entry,
  input  logic [TIME_BITS-1:0]                     time_now,
  input  logic                                     time_valid,
  input  logic [LIMIT_BITS-1:0]                    age_limit_next,

  // s4 register
  output logic [1:0][WAYS-1:0]                     way_match,
  output logic [1:0][WAYS-1:0]                     way_live,
  output logic [1:0][WAYS-1:0]                     way_free,
  output logic [1:0][WAYS-1:0]                     way_reclaim,
  output logic [1:0][WAYS-1:0][COUNT_BITS-1:0]     way_count,
  output logic [1:0][WAYS-1:0]                     way_wrapped,
  output logic [1:0][WAYS-1:0][CLASS_BITS-1:0]     way_class,
  output logic [1:0][ROW_BITS-1:0]                 op_row,
  output logic [FP_BITS-1:0]                       op_fingerprint,
  output logic [TIME_BITS-1:0]                     op_now,
  output logic                                     op_untracked,
  output logic [1:0]                               ahead_row,
  output logic                                     ahead_fingerprint,
  output logic                                     ahead_aged,
  output logic                                     time_known
);

  localparam int AGE_GROUPS = ROWS >> AGE_GROUP_BITS;
  localparam int GROUP_ROWS = 1 << AGE_GROUP_BITS;

  logic [5:0]                scrub_interval;
  logic                      scrub_pending;
  logic                      scrub_due;
  logic [ROW_BITS-1:0]       scrub_row;

  logic [1:0][ROW_BITS-1:0]  s3_row;
  logic [FP_BITS-1:0]        s3_fingerprint;
  logic                      s3_untracked;

  logic [TIME_BITS-1:0]      now_next;
  logic [TIME_BITS-1:0]      now;
  logic                      known_next;
  logic [TIME_BITS-1:0]      window_start;
  logic                      window_wraps;
  logic [TIME_BITS-1:0]      recent_start;
  logic                      recent_wraps;

  logic [2:0]                step_passed;
  logic [1:0]                step_epochs;
  logic [1:0]                last_epochs;
  logic                      s3_visit;
  logic [1:0][AGE_GROUPS-1:0] gclk_age;
  logic [1:0][ROWS-1:0][1:0] row_age;
  logic [1:0][1:0]           s4_row_age;

  logic [1:0]                near_hit_row;
  logic [1:0]                far_hit_row;
  logic                      near_fingerprint;
  logic                      far_fingerprint;
  logic [1:0]                near_aged;
  logic [1:0]                far_aged;

  logic [1:0][WAYS-1:0]                 match_d;
  logic [1:0][WAYS-1:0]                 live_d;
  logic [1:0][WAYS-1:0]                 free_d;
  logic [1:0][WAYS-1:0]                 reclaim_d;
  logic [1:0][WAYS-1:0][COUNT_BITS-1:0] count_d;
  logic [1:0][WAYS-1:0]                 wrapped_d;
  logic [1:0][WAYS-1:0][CLASS_BITS-1:0] class_d;

  // Live means last_seen in [now - age_limit, now] modulo the time wrap. The row age resolves
  // the wrap: at 2 a last_seen in the last 16,384 units has wrapped, and at 3 every entry is aged.
  function automatic logic is_aged(input logic [TIME_BITS-1:0] seen,
                                   input logic [TIME_BITS-1:0] start,
                                   input logic                 wraps,
                                   input logic [TIME_BITS-1:0] recent,
                                   input logic                 recent_wrap,
                                   input logic [TIME_BITS-1:0] current,
                                   input logic [1:0]           age);
    logic before_now;
    logic in_window;
    logic in_recent;
    before_now = seen <= current;
    in_window = wraps ? (seen >= start || before_now) : (seen >= start && before_now);
    in_recent = recent_wrap ? (seen >= recent || before_now) : (seen >= recent && before_now);
    return (age == 2'd3) || !in_window || (age == 2'd2 && in_recent);
  endfunction

  function automatic logic [1:0] add_epochs(input logic [1:0] age, input logic [1:0] epochs);
    logic [2:0] sum;
    sum = age + epochs;
    return sum[2] ? 2'd3 : sum[1:0];
  endfunction

  // scrub interval and issue
  assign scrub_due = scrub_pending | (&scrub_interval);
  assign scrub_issue = scrub_due & ~slot_valid & ~sweep_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scrub_interval <= '0;
      scrub_pending <= 1'b0;
    end else begin
      scrub_interval <= scrub_interval + 6'd1;
      scrub_pending <= scrub_due & ~scrub_issue;
    end
  end

  // A request made while one is pending is merged with it, so two scrubs issue in consecutive
  // cycles only when a pending one takes the slot just before the next request.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) scrub_issue |=> !scrub_issue || &scrub_interval);

  always_ff @(posedge gclk_s3) begin
    if (!rst_n) begin
      scrub_row <= '0;
    end else if (scrub_issue) begin
      scrub_row <= scrub_row + 1'b1;
    end
  end

  // s4 time, held while the time-valid flag is low
  assign now_next = time_valid ? time_now : now;
  assign known_next = time_valid | (time_known & rst_n);

  // s3: read ports, no reads while a sweep writes or before the time is known
  assign read_row[0] = slot_valid ? bucket0 : scrub_row;
  assign read_row[1] = slot_valid ? bucket1 : scrub_row;
  assign read_enable = (slot_valid & slot_data & known_next & ~sweep_write) | scrub_issue;

  always_ff @(posedge gclk_s3) begin
    s3_row <= read_row;
    s3_fingerprint <= fingerprint;
    s3_untracked <= sweep_write | ~known_next;
  end

  always_ff @(posedge clk) begin
    s3_visit <= rst_n & read_enable;
  end

  // s4 time and age window, registered a cycle ahead from the age limit and time shift that s4
  // will see, so that an aging write takes effect for the descriptor directly behind it. A core
  // reset that finds the flag low sets the time to 0 with no time known. The windows and the step
  // leave the reset out, to keep it off their long paths, and they matter only after the sweep.
  always_ff @(posedge clk) begin
    now <= known_next ? now_next : '0;
    time_known <= known_next;
    window_start <= now_next - TIME_BITS'(age_limit_next);
    window_wraps <= TIME_BITS'(age_limit_next) > now_next;
    recent_start <= now_next - TIME_BITS'(EPOCH_UNITS - 1);
    recent_wraps <= TIME_BITS'(EPOCH_UNITS - 1) > now_next;
    last_epochs <= step_epochs;
  end

  // row ages
  // the step of each edge is the distance from the s4 time to the next one, and it passes
  // at most four multiples of the epoch, which saturate at 3
  assign step_passed = 3'((17'(now[EPOCH_BITS-1:0]) + 17'(TIME_BITS'(now_next - now))) >> EPOCH_BITS);
  assign step_epochs = step_passed[2] ? 2'd3 : step_passed[1:0];

  // One gate per group of eight rows in each table. A visit changes one row of each table, and
  // only a time step, a sweep or the reset changes every row, so a visit clocks two groups alone.
  for (genvar table_index = 0; table_index < 2; table_index++) begin : g_age_table
    for (genvar group = 0; group < AGE_GROUPS; group++) begin : g_age_group
      logic                       visited;
      logic [GROUP_ROWS-1:0][1:0] ages;

      assign visited = s3_visit && s3_row[table_index][ROW_BITS-1:AGE_GROUP_BITS] == (ROW_BITS-AGE_GROUP_BITS)'(group);

      fms_clock_gate u_gate_age (
        .clk    (clk),
        .enable (visited | (|step_epochs) | sweep_write | ~rst_n),
        .scan_en(scan_en),
        .gclk   (gclk_age[table_index][group])
      );

      always_ff @(posedge gclk_age[table_index][group]) begin
        for (int member = 0; member < GROUP_ROWS; member++) begin
          if (!rst_n || sweep_write) begin
            ages[member] <= '0;
          end else if (s3_visit && s3_row[table_index] == ROW_BITS'(group * GROUP_ROWS + member)) begin
            ages[member] <= step_epochs;
          end else begin
            ages[member] <= add_epochs(ages[member], step_epochs);
          end
        end
      end

      assign row_age[table_index][group*GROUP_ROWS +: GROUP_ROWS] = ages;
    end
  end

  always_comb begin
    for (int table_index = 0; table_index < 2; table_index++) begin
      s4_row_age[table_index] = row_age[table_index][s3_row[table_index]];
    end
  end

  // s4: forwarded entries of the second and third operation ahead
  always_comb begin
    for (int table_index = 0; table_index < 2; table_index++) begin
      near_hit_row[table_index] = near_valid && near_row[table_index] == s3_row[table_index];
      far_hit_row[table_index] = far_valid && far_row[table_index] == s3_row[table_index];
    end
  end

  assign near_fingerprint = near_entry.fingerprint == s3_fingerprint;
  assign far_fingerprint = far_entry.fingerprint == s3_fingerprint;
  always_comb begin
    for (int table_index = 0; table_index < 2; table_index++) begin
      near_aged[table_index] = is_aged(near_entry.last_seen, window_start, window_wraps, recent_start, recent_wraps,
                                       now, s4_row_age[table_index]);
      far_aged[table_index] = is_aged(far_entry.last_seen, window_start, window_wraps, recent_start, recent_wraps,
                                      now, s4_row_age[table_index]);
    end
  end

  // s4: merge and flags per way, with the flags of the read word formed before the merge
  always_comb begin
    for (int table_index = 0; table_index < 2; table_index++) begin
      for (int way = 0; way < WAYS; way++) begin
        entry_t stored;
        logic   near_writes;
        logic   near_clears;
        logic   far_writes;
        logic   far_clears;
        logic   valid;
        logic   same_fingerprint;
        logic   aged;

        stored = entry_t'(read_data[table_index][way][ENTRY_BITS-1:0]);
        near_writes = near_hit_row[table_index] & near_full[table_index][way];
        near_clears = near_hit_row[table_index] & near_clear[table_index][way];
        far_writes = far_hit_row[table_index] & far_full[table_index][way];
        far_clears = far_hit_row[table_index] & far_clear[table_index][way];

        if (near_writes) begin
          valid = 1'b1;
          same_fingerprint = near_fingerprint;
          aged = near_aged[table_index];
          count_d[table_index][way] = near_entry.count + 1'b1;
          wrapped_d[table_index][way] = near_entry.wrapped | (&near_entry.count);
          class_d[table_index][way] = near_entry.flow_class;
        end else if (far_writes) begin
          valid = ~near_clears;
          same_fingerprint = far_fingerprint;
          aged = far_aged[table_index];
          count_d[table_index][way] = far_entry.count + 1'b1;
          wrapped_d[table_index][way] = far_entry.wrapped | (&far_entry.count);
          class_d[table_index][way] = far_entry.flow_class;
        end else begin
          valid = stored.valid & ~near_clears & ~far_clears;
          same_fingerprint = stored.fingerprint == s3_fingerprint;
          aged = is_aged(stored.last_seen, window_start, window_wraps, recent_start, recent_wraps, now,
                         s4_row_age[table_index]);
          count_d[table_index][way] = stored.count + 1'b1;
          wrapped_d[table_index][way] = stored.wrapped | (&stored.count);
          class_d[table_index][way] = stored.flow_class;
        end

        match_d[table_index][way] = valid & same_fingerprint;
        live_d[table_index][way] = ~aged;
        free_d[table_index][way] = ~valid | aged;
        reclaim_d[table_index][way] = valid & aged;
      end
    end
  end

  // s4 register, with the compares against the operation directly ahead
  always_ff @(posedge gclk_s4) begin
    way_match <= match_d;
    way_live <= live_d;
    way_free <= free_d;
    way_reclaim <= reclaim_d;
    way_count <= count_d;
    way_wrapped <= wrapped_d;
    way_class <= class_d;
    op_row <= s3_row;
    op_fingerprint <= s3_fingerprint;
    op_now <= now;
    op_untracked <= s3_untracked;
    ahead_row[0] <= ahead_valid && op_row[0] == s3_row[0];
    ahead_row[1] <= ahead_valid && op_row[1] == s3_row[1];
    ahead_fingerprint <= op_fingerprint == s3_fingerprint;
    ahead_aged <= is_aged(op_now, window_start, window_wraps, recent_start, recent_wraps, now, last_epochs);
  end

endmodule
