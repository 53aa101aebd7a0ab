package fms_tb_pkg;

  import fms_model_pkg::*;

  // stimulus items, driven one cycle each at the falling edge of clk
  localparam int IT_IDLE = 0;
  localparam int IT_XFER = 1;
  localparam int IT_RST = 2;
  localparam int IT_RST_RELEASE = 3;
  localparam int IT_TB_RST = 4;
  localparam int IT_TB_RST_RELEASE = 5;
  localparam int IT_TIME_LOAD = 6;
  localparam int IT_TIME_COUNT = 7;
  localparam int IT_TB_RUN = 8;
  localparam int IT_WAIT_TB_UP = 9;
  localparam int IT_ALIGN_SCRUB = 10;
  localparam int IT_MARK = 11;
  localparam int IT_BUSY_TO_PHASE = 12;

  localparam int MARK_FULL_START = 0;
  localparam int MARK_FULL_END = 1;
  localparam int MARK_IDLE_START = 2;
  localparam int MARK_IDLE_END = 3;

  // with the steering secret (bit 33 alone) hash bit j is key bit 33 - j
  localparam bit [63:0] STEER_WORD0 = 64'h0000_0002_0000_0000;

  typedef struct {
    int kind;
    bit [319:0] key;
    bit [63:0] meta;
    bit [47:0] value;
    int arg;
  } item_t;

  function automatic bit [63:0] mix64(bit [63:0] x);
    x = x + 64'h9E37_79B9_7F4A_7C15;
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 31);
  endfunction

  // outputs seen at the ports

  class fms_scoreboard;

    int fails;
    longint cycle;
    longint mirrors_seen;
    longint responses_seen;
    int latency_min;
    int latency_max;
    longint sent_cycle[8192];
    longint cfg_cycle[256];
    longint cfg_in_flight[256][$];
    bit resp_seen[256];
    bit [95:0] resp_data[256];
    int flow_mirrors[int];
    bit [10:0] flow_loc[int];
    bit [15:0] flow_count[int];
    bit [95:0] flow_last[int];

    function new();
      fails = 0;
      cycle = 0;
      mirrors_seen = 0;
      responses_seen = 0;
      latency_min = 1000;
      latency_max = 0;
    endfunction

    function void fail(string s);
      fails++;
      if (fails <= 20) $display("BENCH ERROR cycle %0d: %s", cycle, s);
    endfunction

    function void check(bit ok, string s);
      if (!ok) fail(s);
    endfunction

    function string show(bit v, bit t, bit [95:0] d);
      if (!v) return "none";
      if (!t)
        return $sformatf("mirror way %0d table %0d bucket %0d class %0d wrapped %0d count %0d meta %h",
                         d[95:93], d[92], d[91:85], d[84:81], d[80], d[79:64], d[63:0]);
      return $sformatf("response op %h tag %h status %0d data %h", d[7:0], d[15:8], d[17:16], d[95:32]);
    endfunction

    // Fill packets draw their tags from a small set, and a tag can be in flight twice when packets
    // queued early meet packets made at the port, so each tag keeps its packets in order.
    function void sent(longint c, bit [319:0] key, bit [63:0] meta);
      if (meta[63]) begin
        cfg_cycle[key[15:8]] = c;
        cfg_in_flight[key[15:8]].push_back(c);
      end else begin
        sent_cycle[meta[16:4]] = c;
      end
    endfunction

    // a core reset drops every transfer in flight
    function void lost_in_flight();
      foreach (cfg_in_flight[tag]) cfg_in_flight[tag].delete();
    endfunction

    function void observe(bit t, bit [95:0] d);
      int lat;
      bit timed;
      timed = 1'b1;
      if (!t) begin
        int flow;
        mirrors_seen++;
        lat = int'(cycle - sent_cycle[d[16:4]]);
        flow = int'(d[62:36]);
        if (flow_mirrors.exists(flow)) begin
          // a hit must land on the entry the flow already holds
          if (d[79:64] == flow_count[flow] + 16'd1 && d[80] == flow_last[flow][80] &&
              d[95:85] != flow_loc[flow])
            fail($sformatf("flow %0d counts on from %0d at a second entry (%s)", flow, flow_count[flow],
                           show(1'b1, 1'b0, d)));
          flow_mirrors[flow]++;
        end else begin
          flow_mirrors[flow] = 1;
        end
        flow_loc[flow] = d[95:85];
        flow_count[flow] = d[79:64];
        flow_last[flow] = d;
      end else begin
        responses_seen++;
        if (cfg_in_flight[d[15:8]].size() == 0) begin
          fail($sformatf("response with tag %0d, which no packet in flight carries", d[15:8]));
          timed = 1'b0;
        end else begin
          lat = int'(cycle - cfg_in_flight[d[15:8]].pop_front());
        end
        resp_seen[d[15:8]] = 1'b1;
        resp_data[d[15:8]] = d;
      end
      if (timed && lat < latency_min) latency_min = lat;
      if (timed && lat > latency_max) latency_max = lat;
    endfunction

    function bit [63:0] resp(bit [7:0] tag);
      if (!resp_seen[tag]) begin
        fail($sformatf("no response with tag %0d", tag));
        return '0;
      end
      return resp_data[tag][95:32];
    endfunction

    function bit [1:0] resp_status(bit [7:0] tag);
      return resp_data[tag][17:16];
    endfunction

    function int mirrors_of(int flow);
      return flow_mirrors.exists(flow) ? flow_mirrors[flow] : 0;
    endfunction

    function int count_of(int flow);
      return flow_count.exists(flow) ? int'(flow_count[flow]) : -1;
    endfunction

    function bit [95:0] last_mirror(int flow);
      return flow_last.exists(flow) ? flow_last[flow] : 96'd0;
    endfunction

    // the entry that the flow's last mirror request names
    function void expect_at(int flow, int t, int bucket, int way, int count, string what);
      bit [95:0] d;
      if (!flow_last.exists(flow)) begin
        fail($sformatf("%s: flow %0d was never mirrored", what, flow));
        return;
      end
      d = flow_last[flow];
      if (d[92] != 1'(t) || d[91:85] != 7'(bucket) || d[95:93] != 3'(way) || d[79:64] != 16'(count))
        fail($sformatf("%s: flow %0d expected table %0d bucket %0d way %0d count %0d, seen %s", what, flow, t,
                       bucket, way, count, show(1'b1, 1'b0, d)));
    endfunction

  endclass

  // packet builders; $urandom is not used, so every start state replays the same stimulus

  class fms_stimulus;

    item_t items[$];
    bit idle_noise;
    bit [63:0] rng_state;
    bit [31:0] seq;
    bit [7:0] next_tag;
    bit [7:0] fill_tag;
    int last_flow;
    bit cleared;
    fms_scoreboard sc;

    function new(fms_scoreboard scoreboard);
      sc = scoreboard;
      idle_noise = 0;
      rng_state = 64'h2545_F491_4F6C_DD1D;
      seq = 32'd1;
      next_tag = 8'd0;
      fill_tag = 8'hF0;
      last_flow = 0;
      cleared = 0;
    endfunction

    function bit [63:0] rand64();
      rng_state = rng_state ^ (rng_state << 13);
      rng_state = rng_state ^ (rng_state >> 7);
      rng_state = rng_state ^ (rng_state << 17);
      return mix64(rng_state);
    endfunction

    function int rand_below(int n);
      bit [63:0] v;
      v = rand64();
      return int'(v[31:0] % 32'(n));
    endfunction

    function bit [319:0] rand_key();
      bit [319:0] k;
      for (int i = 0; i < 5; i++) k[i * 64 +: 64] = rand64();
      return k;
    endfunction

    function bit [319:0] flow_key(int id);
      bit [319:0] k;
      for (int i = 0; i < 5; i++) k[i * 64 +: 64] = mix64({32'(id), 32'(i) + 32'h5EED_0000});
      return k;
    endfunction

    function bit [319:0] steer_key(int id, bit [6:0] b0, bit [6:0] b1, bit [19:0] fp);
      bit [319:0] k;
      bit [33:0] h;
      k = flow_key(id);
      h = {fp, b1, b0};
      for (int j = 0; j < 34; j++) k[33 - j] = h[j];
      return k;
    endfunction

    // A random key whose buckets under the secret are b0 and b1 (-1 for any). The search walks the low
    // 16 key bits in Gray order, and each step flips one key bit, which flips one column of the
    // Toeplitz matrix in the hash.
    function bit [319:0] find_key(bit [352:0] secret, int b0, int b1);
      bit [319:0] k;
      bit [33:0] h;
      while (1) begin
        k = rand_key();
        h = toeplitz(k, secret);
        for (int n = 1; n <= 65536; n++) begin
          int i;
          if ((b0 < 0 || int'(h[6:0]) == b0) && (b1 < 0 || int'(h[13:7]) == b1)) begin
            if (toeplitz(k, secret) != h) sc.fail("key search lost its hash");
            return k;
          end
          i = 0;
          while (!n[i]) i++;
          k[i] = !k[i];
          h = h ^ secret[i +: 34];
        end
      end
    endfunction

    // meta: [3:0] class, [35:4] sequence number, [62:36] flow number
    function void desc(bit [319:0] key, int flow, bit [3:0] cls);
      item_t it;
      it = '{default: 0};
      it.kind = IT_XFER;
      it.key = key;
      it.meta = {1'b0, 27'(flow), seq, cls};
      seq = seq + 32'd1;
      items.push_back(it);
    endfunction

    function bit [7:0] cfg(bit [7:0] op, bit [7:0] idx, bit [63:0] data, bit clr);
      item_t it;
      bit [7:0] tag;
      tag = next_tag;
      next_tag = (next_tag == 8'd239) ? 8'd0 : next_tag + 8'd1;
      it = '{default: 0};
      it.kind = IT_XFER;
      // a Verilator build calls a function in the arm of a ?: that is not taken, so the draws are guarded by an if
      if (idle_noise) begin
        it.key = rand_key();
        it.meta = rand64();
      end
      it.key[7:0] = op;
      it.key[15:8] = tag;
      it.key[23:16] = idx;
      it.key[24] = clr;
      it.key[127:64] = data;
      it.meta[63] = 1'b1;
      sc.resp_seen[tag] = 1'b0;
      if (op == OP_COUNTER_READ && clr) cleared = 1;
      items.push_back(it);
      return tag;
    endfunction

    // configuration packets that only keep slots busy, with tags of their own
    function item_t nop();
      item_t it;
      it = '{default: 0};
      it.kind = IT_XFER;
      it.key[7:0] = OP_NOP;
      it.key[15:8] = fill_tag;
      it.meta[63] = 1'b1;
      fill_tag = (fill_tag == 8'hFF) ? 8'hF0 : fill_tag + 8'd1;
      return it;
    endfunction

    function void fill(int n);
      for (int i = 0; i < n; i++) items.push_back(nop());
    endfunction

    function void idle(int n);
      item_t it;
      it = '{default: 0};
      it.kind = IT_IDLE;
      for (int i = 0; i < n; i++) items.push_back(it);
    endfunction

    function void action(int kind, int arg, bit [47:0] value);
      item_t it;
      it = '{default: 0};
      it.kind = kind;
      it.arg = arg;
      it.value = value;
      items.push_back(it);
    endfunction

    function void write_secret(bit [352:0] s);
      for (int w = 0; w < 5; w++) void'(cfg(OP_SECRET_WRITE, 8'(w), s[w * 64 +: 64], 1'b0));
      void'(cfg(OP_SECRET_WRITE, 8'd5, 64'(s[352:320]), 1'b0));
      void'(cfg(OP_SECRET_COMMIT, 8'd0, 64'd0, 1'b0));
    endfunction

    function void class_write(int c, int mode, int limit, int shift);
      bit [63:0] v;
      v = '0;
      v[15:0] = 16'(limit);
      v[19:16] = 4'(shift);
      v[25:24] = 2'(mode);
      void'(cfg(OP_CLASS_WRITE, 8'(c), v, 1'b0));
    endfunction

    function void aging_write(int limit, int shift);
      bit [63:0] v;
      v = '0;
      v[14:0] = 15'(limit);
      v[21:16] = 6'(shift);
      void'(cfg(OP_AGING_WRITE, 8'd0, v, 1'b0));
    endfunction

    // a time jump is seen a few cycles late and leaves the synchronized time unsettled meanwhile,
    // so no descriptor is near it and the slots stay busy
    function void time_load(bit [47:0] value, int busy);
      fill(6);
      action(IT_TIME_LOAD, 0, value);
      fill(busy);
    endfunction

    // the order in which a simulator evaluates operands and arguments is not defined,
    // so each draw is taken on its own line and every simulator drives the same packets
    function void pick_config();
      int first;
      int second;
      case (rand_below(7))
        0: void'(cfg(OP_CLASS_READ, 8'(rand_below(16)), 64'd0, 1'b0));
        1: void'(cfg(OP_COUNTER_READ, 8'(rand_below(8)), 64'd0, 1'b0));
        2: void'(cfg(OP_AGING_READ, 8'd0, 64'd0, 1'b0));
        3: begin
          first = rand_below(2);
          second = rand_below(6);
          void'(cfg(OP_SECRET_READ, 8'(first * 8 + second), 64'd0, 1'b0));
        end
        4: void'(cfg(OP_NOP, 8'(rand_below(256)), 64'd0, 1'b0));
        5: begin
          first = rand_below(65536);
          second = rand_below(16);
          class_write(15, 0, first, second);
        end
        default: void'(cfg(OP_CLASS_READ, 8'd15, 64'd0, 1'b0));
      endcase
    endfunction

    // mixed flows: a hot set, repeats and a wide cold set, with the class fixed by the flow
    function void mixed_traffic(int n, int config_every, int base, int flows);
      for (int i = 0; i < n; i++) begin
        int r;
        int flow;
        if (config_every > 0 && i % config_every == config_every / 2) begin
          pick_config();
          continue;
        end
        r = rand_below(100);
        if (r < 45) flow = rand_below(32);
        else if (r < 57) flow = last_flow;
        else flow = 32 + rand_below(flows - 32);
        last_flow = flow;
        desc(flow_key(base + flow), base + flow, 4'(flow % 16));
      end
    endfunction

    // flows first_flow onwards, one per row pair from first_row, every packet mirrored
    function void round_robin(int first_flow, int count, bit [6:0] first_row, int n);
      for (int i = 0; i < n; i++) begin
        int k;
        k = i % count;
        desc(steer_key(first_flow + k, first_row + 7'(k), first_row + 7'(k), 20'h1_1000 + 20'(k)), first_flow + k,
             4'd3);
      end
    endfunction

  endclass

endpackage
