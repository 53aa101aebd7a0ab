module fms_config import fms_pkg::*; (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // s1: secret
  input  logic                       secret_write,
  input  logic                       secret_commit,
  input  logic [3:0]                 secret_index,
  input  logic [WORD_BITS-1:0]       secret_data,
  output logic [WORD_BITS-1:0]       secret_read_data,
  output logic [SECRET_BITS-1:0]     secret_active,

  // s4: aging register
  input  logic                       aging_write,
  input  logic [LIMIT_BITS-1:0]      limit_data,
  input  logic [SHIFT_BITS-1:0]      shift_data,
  output logic [WORD_BITS-1:0]       aging_read_data,
  output logic [LIMIT_BITS-1:0]      age_limit_next,
  output logic [SHIFT_BITS-1:0]      time_shift_next,

  // s6: class table
  input  logic                       class_write,
  input  logic [3:0]                 class_index,
  input  rule_t                      class_data,
  output rule_t                      class_rule
);

  localparam int LAST_WORD_BITS = SECRET_BITS - (SECRET_WORDS - 1) * WORD_BITS;

  logic [SECRET_BITS-1:0]                    secret_shadow;
  logic [SECRET_WORDS-1:0]                   shadow_clock;
  logic                                      active_clock;
  logic [7:0][WORD_BITS-1:0]                 shadow_words;
  logic [7:0][WORD_BITS-1:0]                 active_words;
  logic                                      aging_clock;
  logic [LIMIT_BITS-1:0]                     age_limit;
  logic [SHIFT_BITS-1:0]                     time_shift;
  logic [CLASSES-1:0]                        class_clock;
  rule_t [CLASSES-1:0]                       class_table;

  // shadow secret, one gate per word
  for (genvar word = 0; word < SECRET_WORDS; word++) begin : g_shadow
    localparam int LOW = word * WORD_BITS;
    localparam int BITS = (word == SECRET_WORDS - 1) ? LAST_WORD_BITS : WORD_BITS;

    fms_clock_gate u_gate (
      .clk    (clk),
      .enable ((secret_write && secret_index == 4'(word)) || !rst_n),
      .scan_en(scan_en),
      .gclk   (shadow_clock[word])
    );

    logic [BITS-1:0] value;

    always_ff @(posedge shadow_clock[word]) begin
      if (!rst_n) begin
        value <= DEFAULT_SECRET[LOW +: BITS];
      end else begin
        value <= secret_data[BITS-1:0];
      end
    end

    assign secret_shadow[LOW +: BITS] = value;
  end

  // active secret
  fms_clock_gate u_active_gate (
    .clk    (clk),
    .enable (secret_commit | ~rst_n),
    .scan_en(scan_en),
    .gclk   (active_clock)
  );

  always_ff @(posedge active_clock) begin
    if (!rst_n) begin
      secret_active <= DEFAULT_SECRET;
    end else begin
      secret_active <= secret_shadow;
    end
  end

  // secret read, index 8 and up selects the active secret
  assign shadow_words = (8 * WORD_BITS)'(secret_shadow);
  assign active_words = (8 * WORD_BITS)'(secret_active);
  assign secret_read_data = secret_index[3] ? active_words[secret_index[2:0]] : shadow_words[secret_index[2:0]];

  // aging register
  fms_clock_gate u_aging_gate (
    .clk    (clk),
    .enable (aging_write | ~rst_n),
    .scan_en(scan_en),
    .gclk   (aging_clock)
  );

  always_ff @(posedge aging_clock) begin
    if (!rst_n) begin
      age_limit <= AGE_LIMIT_RESET;
      time_shift <= TIME_SHIFT_RESET;
    end else begin
      age_limit <= age_limit_next;
      time_shift <= time_shift_next;
    end
  end

  // values for the next s4 cycle, read by the age window and the time slice
  always_comb begin
    if (!rst_n) begin
      age_limit_next = AGE_LIMIT_RESET;
    end else if (aging_write) begin
      age_limit_next = (limit_data == '0) ? LIMIT_BITS'(1) : limit_data;
    end else begin
      age_limit_next = age_limit;
    end
  end

  // The slice leaves the reset out to keep it off the long paths of the time, so the shift returns
  // to its reset value one cycle after the register does. Nothing is tracked in that cycle.
  always_comb begin
    if (aging_write) begin
      time_shift_next = (shift_data > TIME_SHIFT_MAX) ? TIME_SHIFT_MAX : shift_data;
    end else begin
      time_shift_next = time_shift;
    end
  end

  assign aging_read_data = {42'b0, time_shift, 1'b0, age_limit};

  // class table, one gate per entry
  for (genvar entry = 0; entry < CLASSES; entry++) begin : g_class
    fms_clock_gate u_gate (
      .clk    (clk),
      .enable ((class_write && class_index == 4'(entry)) || !rst_n),
      .scan_en(scan_en),
      .gclk   (class_clock[entry])
    );

    rule_t rule;

    always_ff @(posedge class_clock[entry]) begin
      if (!rst_n) begin
        rule <= '0;
      end else begin
        rule <= class_data;
      end
    end

    assign class_table[entry] = rule;
  end

  assign class_rule = class_table[class_index];

endmodule
