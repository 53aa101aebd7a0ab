package fms_pkg;

  // table geometry
  localparam int ROW_BITS = 7;
  localparam int ROWS = 1 << ROW_BITS;
  localparam int WORD_BITS = 64;

  // descriptor and hash
  localparam int KEY_BITS = 320;
  localparam int META_BITS = 64;
  localparam int SECRET_BITS = 353;
  localparam int SECRET_WORDS = 6;
  localparam int HASH_BITS = 34;
  localparam int SLICE_BITS = 32;
  localparam int SLICES = KEY_BITS / SLICE_BITS;
  localparam int FP_BITS = 20;

  // flow entry
  localparam int COUNT_BITS = 16;
  localparam int TIME_BITS = 16;
  localparam int EPOCH_BITS = 14;
  localparam int EPOCH_UNITS = 1 << EPOCH_BITS;
  localparam int CLASS_BITS = 4;
  localparam int ENTRY_BITS = 58;

  typedef struct packed {
    logic [CLASS_BITS-1:0] flow_class;
    logic [TIME_BITS-1:0]  last_seen;
    logic [COUNT_BITS-1:0] count;
    logic [FP_BITS-1:0]    fingerprint;
    logic                  wrapped;
    logic                  valid;
  } entry_t;

  // an entry above its valid bit, as written and forwarded
  typedef struct packed {
    logic [CLASS_BITS-1:0] flow_class;
    logic [TIME_BITS-1:0]  last_seen;
    logic [COUNT_BITS-1:0] count;
    logic [FP_BITS-1:0]    fingerprint;
    logic                  wrapped;
  } flow_t;

  // class table entry
  typedef struct packed {
    logic [1:0]  mode;
    logic [3:0]  shift;
    logic [15:0] limit;
  } rule_t;

  localparam logic [1:0] MODE_FIRST_N = 2'd1;
  localparam logic [1:0] MODE_EVERY_NTH = 2'd2;
  localparam int CLASSES = 16;

  // aging register
  localparam int LIMIT_BITS = 15;
  localparam int SHIFT_BITS = 6;
  localparam logic [LIMIT_BITS-1:0] AGE_LIMIT_RESET = 15'd32767;
  localparam logic [SHIFT_BITS-1:0] TIME_SHIFT_RESET = 6'd12;
  localparam logic [SHIFT_BITS-1:0] TIME_SHIFT_MAX = 6'd32;

  // time base
  localparam int TB_TIME_BITS = 48;

  // slot contents
  typedef enum logic [1:0] {
    KIND_DATA   = 2'd0,
    KIND_CONFIG = 2'd1,
    KIND_SCRUB  = 2'd2
  } kind_t;

  // configuration packets
  localparam logic [7:0] OP_NOP           = 8'h00;
  localparam logic [7:0] OP_CLASS_WRITE   = 8'h01;
  localparam logic [7:0] OP_CLASS_READ    = 8'h02;
  localparam logic [7:0] OP_SECRET_WRITE  = 8'h03;
  localparam logic [7:0] OP_SECRET_READ   = 8'h04;
  localparam logic [7:0] OP_SECRET_COMMIT = 8'h05;
  localparam logic [7:0] OP_AGING_WRITE   = 8'h06;
  localparam logic [7:0] OP_AGING_READ    = 8'h07;
  localparam logic [7:0] OP_COUNTER_READ  = 8'h08;
  localparam logic [7:0] OP_FLUSH         = 8'h09;

  localparam logic [1:0] STATUS_DONE   = 2'd0;
  localparam logic [1:0] STATUS_OPCODE = 2'd1;
  localparam logic [1:0] STATUS_INDEX  = 2'd2;

  typedef struct packed {
    logic [7:0] opcode;
    logic [7:0] tag;
    logic [3:0] index;
    logic       clear;
    logic [1:0] status;
  } config_t;

  function automatic config_t decode_config(input logic [24:0] field);
    config_t    op;
    logic [7:0] index;
    index = field[23:16];
    op.opcode = field[7:0];
    op.tag = field[15:8];
    op.index = index[3:0];
    op.clear = field[24];
    case (op.opcode)
      OP_NOP, OP_SECRET_COMMIT, OP_AGING_WRITE, OP_AGING_READ, OP_FLUSH:
        op.status = STATUS_DONE;
      OP_CLASS_WRITE, OP_CLASS_READ:
        op.status = (index < 8'd16) ? STATUS_DONE : STATUS_INDEX;
      OP_SECRET_WRITE:
        op.status = (index < 8'd6) ? STATUS_DONE : STATUS_INDEX;
      OP_SECRET_READ:
        op.status = (index < 8'd6 || (index >= 8'd8 && index < 8'd14)) ? STATUS_DONE : STATUS_INDEX;
      OP_COUNTER_READ:
        op.status = (index < 8'd8) ? STATUS_DONE : STATUS_INDEX;
      default:
        op.status = STATUS_OPCODE;
    endcase
    return op;
  endfunction

  // counters
  localparam int COUNTER_BITS = 40;
  localparam int COUNTERS = 8;
  localparam int CNT_DESCRIPTORS  = 0;
  localparam int CNT_HITS         = 1;
  localparam int CNT_INSERTS      = 2;
  localparam int CNT_INSERT_FAILS = 3;
  localparam int CNT_UNTRACKED    = 4;
  localparam int CNT_MIRRORS      = 5;
  localparam int CNT_CONFIG       = 6;
  localparam int CNT_RECLAIMS     = 7;

  // output word
  localparam int OUT_BITS = 96;

  localparam logic [SECRET_BITS-1:0] DEFAULT_SECRET = {
    33'h1_B4C3_D2E1,
    64'h6A42_B73B_BEAC_01FA,
    64'h77CB_2DA3_8030_F20C,
    64'hD0CA_2BCB_AE7B_30B4,
    64'h4167_253D_43A3_8FB0,
    64'h6D5A_56DA_255B_0EC2
  };

endpackage
