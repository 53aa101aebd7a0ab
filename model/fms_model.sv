package fms_model_pkg;

  localparam int WAYS = 7;
  localparam int ROWS = 128;
  localparam int LATENCY = 9;

  // counter indices
  localparam int CNT_DESCRIPTORS = 0;
  localparam int CNT_HITS = 1;
  localparam int CNT_INSERTS = 2;
  localparam int CNT_INSERT_FAILS = 3;
  localparam int CNT_UNTRACKED = 4;
  localparam int CNT_MIRRORS = 5;
  localparam int CNT_CONFIG = 6;
  localparam int CNT_RECLAIMS = 7;

  // opcodes
  localparam bit [7:0] OP_NOP = 8'h00;
  localparam bit [7:0] OP_CLASS_WRITE = 8'h01;
  localparam bit [7:0] OP_CLASS_READ = 8'h02;
  localparam bit [7:0] OP_SECRET_WRITE = 8'h03;
  localparam bit [7:0] OP_SECRET_READ = 8'h04;
  localparam bit [7:0] OP_SECRET_COMMIT = 8'h05;
  localparam bit [7:0] OP_AGING_WRITE = 8'h06;
  localparam bit [7:0] OP_AGING_READ = 8'h07;
  localparam bit [7:0] OP_COUNTER_READ = 8'h08;
  localparam bit [7:0] OP_FLUSH = 8'h09;

  localparam bit [352:0] DEFAULT_SECRET = {
    33'h1_B4C3_D2E1,
    64'h6A42_B73B_BEAC_01FA,
    64'h77CB_2DA3_8030_F20C,
    64'hD0CA_2BCB_AE7B_30B4,
    64'h4167_253D_43A3_8FB0,
    64'h6D5A_56DA_255B_0EC2
  };

  localparam bit [14:0] AGE_LIMIT_RESET = 15'h7FFF;
  localparam bit [5:0] TIME_SHIFT_RESET = 6'd12;

  // time-valid flag as the model knows it
  localparam int TV_OFF = 0;
  localparam int TV_ON = 1;
  localparam int TV_UNKNOWN = 2;

  // kinds of core time value
  localparam int TIME_CAPTURE = 0;
  localparam int TIME_ZERO = 1;
  localparam int TIME_SHIFT = 2;

  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  // scrub issue tolerance, in cycles and slots, and how far ahead of a slot the schedule looks
  localparam int PEND_TOL = 2;
  localparam int SWEEP_TOL = 3;
  localparam int LOOKAHEAD = 4;

  typedef struct {
    bit valid;
    bit wrapped;
    bit [19:0] fp;
    bit [15:0] count;
    longint seen_lo;
    longint seen_hi;
    bit seen_known;
    bit [3:0] cls;
  } entry_t;

  typedef struct {
    bit valid;
    bit kind;
    bit [95:0] data;
  } out_t;

  typedef struct {
    longint slot;
    bit valid;
    bit [319:0] key;
    bit [63:0] meta;
    bit scrub;
    int scrub_index;
    int amb_lo;
    int amb_hi;
  } slot_t;

  // One value that the core time can take. Values follow each other in the order of the list, and
  // elapsed is the sum of the steps from the first, so an age is a difference of two of them.
  typedef struct {
    int kind;
    longint e;
    longint sure;
    bit [47:0] gray;
    bit after_reset;
    bit doubt;
    bit hold;
    bit [5:0] shift;
    bit [15:0] value;
    longint elapsed;
  } time_value_t;

  typedef struct {
    longint from;
    int state;
  } tv_event_t;

  typedef struct {
    int pend_off;
    int blk_a;
    int blk_b;
    bit clear_wins;
    bit pending;
    longint next_set;
    int count;
    longint last_issue;
  } scrubber_t;

  typedef struct {
    longint lo;
    longint hi;
  } window_t;

  function automatic bit [33:0] toeplitz(bit [319:0] key, bit [352:0] secret);
    bit [33:0] h;
    for (int j = 0; j < 34; j++) h[j] = ^(key & secret[j +: 320]);
    return h;
  endfunction

  function automatic bit [47:0] gray_to_bin(bit [47:0] g);
    bit [47:0] b;
    b[47] = g[47];
    for (int i = 46; i >= 0; i--) b[i] = b[i + 1] ^ g[i];
    return b;
  endfunction

  function automatic bit [15:0] time_slice(bit [47:0] bin, int shift);
    bit [47:0] s;
    s = bin >> shift;
    return s[15:0];
  endfunction

  function automatic int popcount48(bit [47:0] v);
    int n = 0;
    for (int i = 0; i < 48; i++) n += v[i];
    return n;
  endfunction

  class fms_model;

    // architectural state
    entry_t tbl[2][ROWS][WAYS];
    bit [25:0] class_tbl[16];
    bit [352:0] shadow_secret;
    bit [352:0] active_secret;
    bit [14:0] age_limit;
    bit [5:0] time_shift;
    bit [39:0] cnt[8];

    // sweep in write edges
    longint sweep_s;
    longint sweep_e;

    // reset and slots
    bit in_reset;
    longint r;
    longint cyc;
    slot_t pend[$];
    out_t ring[16];
    longint ring_cyc[16];

    // The scrubber is run as the specification gives it (index 0) and under every reading a cycle or
    // two off, so that no test rests on the exact scrub slot. A result that depends on the choice is an error.
    scrubber_t scrubbers[$];
    window_t blocked[$];
    longint sched_next;
    int diverge_run;
    bit rows_uncertain;
    int slack;
    bit inexact[int];
    int scrubs_done;

    // core time, and the last core reset edge that found no time (-1 once a time is known)
    time_value_t times[$];
    tv_event_t tv_events[$];
    longint lost_at;
    bit lost_doubt;

    string errors[$];

    function new();
      in_reset = 1;
      cyc = 0;
      r = 0;
      scrubs_done = 0;
      for (int i = 0; i < 16; i++) ring_cyc[i] = -1;
      tv_events.push_back('{from: 0, state: TV_UNKNOWN});
      lost_at = 0;
      lost_doubt = 1;
      // the time at power-up is not known
      times.push_back('{kind: TIME_ZERO, e: 0, sure: NEVER, gray: 0, after_reset: 0, doubt: 1, hold: 0,
                        shift: TIME_SHIFT_RESET, value: 0, elapsed: 0});
      time_shift = TIME_SHIFT_RESET;
      reset_state();
    endfunction

    function void error(string s);
      if (errors.size() < 64) errors.push_back(s);
    endfunction

    function void reset_state();
      for (int t = 0; t < 2; t++)
        for (int row = 0; row < ROWS; row++)
          for (int w = 0; w < WAYS; w++) tbl[t][row][w] = '{default: 0};
      foreach (class_tbl[i]) class_tbl[i] = '0;
      shadow_secret = DEFAULT_SECRET;
      active_secret = DEFAULT_SECRET;
      age_limit = AGE_LIMIT_RESET;
      time_shift = TIME_SHIFT_RESET;
      foreach (cnt[i]) cnt[i] = '0;
      sweep_s = r + 1;
      sweep_e = r + 128;

      scrubbers.delete();
      for (int p = -PEND_TOL; p <= PEND_TOL; p++)
        for (int ai = 0; ai < 4; ai++)
          for (int b = -SWEEP_TOL; b <= SWEEP_TOL; b += SWEEP_TOL)
            for (int cw = 0; cw < 2; cw++) begin
              scrubber_t s;
              int a;
              a = (ai == 0) ? -SWEEP_TOL : (ai == 1) ? 0 : (ai == 2) ? SWEEP_TOL - 1 : SWEEP_TOL;
              s.pend_off = p;
              s.blk_a = a;
              s.blk_b = b;
              s.clear_wins = cw[0];
              s.pending = 0;
              s.next_set = r + 63 + p;
              s.count = 0;
              s.last_issue = -1000;
              if (p == 0 && a == 0 && b == 0 && cw == 0) scrubbers.push_front(s);
              else scrubbers.push_back(s);
            end
      blocked.delete();
      blocked.push_back('{lo: r, hi: r + 124});
      sched_next = r;
      diverge_run = 0;
      rows_uncertain = 0;
      slack = 0;
      inexact.delete();
    endfunction

    // port events

    // posedge p, with the transfer presented in cycle p - 1
    function void clock_edge(longint p, bit core_reset, bit valid, bit [319:0] key, bit [63:0] meta);
      slot_t s;
      cyc = p;
      if (core_reset) begin
        int tv;
        time_value_t last;
        pend.delete();
        for (int i = 0; i < 16; i++) if (ring_cyc[i] >= p) ring_cyc[i] = -1;
        if (!in_reset && time_shift != TIME_SHIFT_RESET) add_shift(p + 1, TIME_SHIFT_RESET);
        time_shift = TIME_SHIFT_RESET;
        in_reset = 1;

        // the core time is set to 0 while the time-valid flag is low, and is not known until the flag rises
        tv = tv_at(p);
        if (tv == TV_ON) begin
          lost_at = -1;
        end else begin
          lost_at = p;
          lost_doubt = tv == TV_UNKNOWN;
        end
        last = times[times.size() - 1];
        if (tv != TV_ON && !(last.kind == TIME_ZERO && last.doubt == (tv != TV_OFF))) begin
          time_value_t z;
          z = '{default: 0};
          z.kind = TIME_ZERO;
          z.e = p;
          z.sure = (tv == TV_OFF) ? p : NEVER;
          z.doubt = tv != TV_OFF;
          add_time(z);
        end
        return;
      end
      if (in_reset) begin
        in_reset = 0;
        r = p - 1;
        reset_state();
      end
      s = '{default: 0};
      s.slot = p - 1;
      s.valid = valid;
      s.key = key;
      s.meta = meta;
      s.amb_lo = 0;
      s.amb_hi = 0;
      pend.push_back(s);
      if (valid && meta[63] && key[7:0] == OP_FLUSH) add_block(p - 1 + 1, p - 1 + 130);
      while (sched_next <= p - 1 - LOOKAHEAD) begin
        schedule(sched_next);
        sched_next++;
      end
    endfunction

    function void capture(longint e, bit [47:0] gray, bit definite, bit after_reset);
      time_value_t c;
      c = '{default: 0};
      c.kind = TIME_CAPTURE;
      c.e = e;
      c.sure = definite ? e + 6 : NEVER;
      c.gray = gray;
      c.after_reset = after_reset;
      add_time(c);
    endfunction

    function void tb_reset_asserted(longint e);
      foreach (times[i]) if (times[i].kind == TIME_CAPTURE && times[i].e >= e - 8) times[i].sure = NEVER;
      tv_event(e, TV_UNKNOWN);
      tv_event(e + 5, TV_OFF);
    endfunction

    function void tv_event(longint from, int state);
      int i;
      i = tv_events.size();
      while (i > 0 && tv_events[i - 1].from > from) i--;
      tv_events.insert(i, '{from: from, state: state});
      while (tv_events.size() > 16) void'(tv_events.pop_front());
    endfunction

    // scrub scheduling

    function void add_block(longint lo, longint hi);
      if (blocked.size() > 0 && lo <= blocked[blocked.size() - 1].hi + 1)
        blocked[blocked.size() - 1].hi = hi;
      else
        blocked.push_back('{lo: lo, hi: hi});
      while (blocked.size() > 4) void'(blocked.pop_front());
    endfunction

    function bit is_blocked(longint k, int a, int b);
      foreach (blocked[i]) if (k >= blocked[i].lo + a && k <= blocked[i].hi + b) return 1;
      return 0;
    endfunction

    function int pend_index(longint k);
      if (pend.size() == 0) return -1;
      if (k < pend[0].slot || k > pend[pend.size() - 1].slot) return -1;
      return int'(k - pend[0].slot);
    endfunction

    function void schedule(longint k);
      int idx;
      bit empty;
      int lo;
      int hi;
      idx = pend_index(k);
      if (idx < 0) return;
      empty = !pend[idx].valid;
      foreach (scrubbers[i]) begin
        while (k + 3 >= scrubbers[i].next_set) begin
          if (!(scrubbers[i].clear_wins && scrubbers[i].last_issue == scrubbers[i].next_set - 1))
            scrubbers[i].pending = 1;
          scrubbers[i].next_set += 64;
        end
        if (empty && scrubbers[i].pending && !is_blocked(k, scrubbers[i].blk_a, scrubbers[i].blk_b)) begin
          scrubbers[i].pending = 0;
          scrubbers[i].last_issue = k + 3;
          if (i == 0) begin
            pend[idx].scrub = 1;
            pend[idx].scrub_index = scrubbers[i].count;
          end
          scrubbers[i].count++;
        end
      end
      lo = scrubbers[0].count;
      hi = scrubbers[0].count;
      foreach (scrubbers[i]) begin
        if (scrubbers[i].count < lo) lo = scrubbers[i].count;
        if (scrubbers[i].count > hi) hi = scrubbers[i].count;
      end
      if (lo != hi) begin
        if (!empty && !rows_uncertain) begin
          pend[idx].amb_lo = lo;
          pend[idx].amb_hi = hi;
          for (int j = lo; j < hi; j++) inexact[j] = 1;
        end
        diverge_run++;
        if (diverge_run > 24) begin
          rows_uncertain = 1;
          if (hi - lo > slack) slack = hi - lo;
        end
      end else begin
        diverge_run = 0;
      end
    endfunction

    // core time

    // 0 the S4 time in cycle c is not known, 1 it is, 2 either
    function int known_at(longint c);
      bit unsure;
      if (lost_at < 0) return 1;
      unsure = lost_doubt;
      foreach (tv_events[i])
        if (tv_events[i].from > lost_at && tv_events[i].from <= c) begin
          if (tv_events[i].state == TV_ON) return 1;
          if (tv_events[i].state == TV_UNKNOWN) unsure = 1;
        end
      return unsure ? 2 : 0;
    endfunction

    function int tv_at(longint c);
      int st;
      st = TV_UNKNOWN;
      foreach (tv_events[i]) if (tv_events[i].from <= c) st = tv_events[i].state;
      return st;
    endfunction

    // places a value in the list by its first cycle and renews the values behind it
    function void add_time(time_value_t t);
      int i;
      i = times.size();
      while (i > 1 && times[i - 1].e > t.e) i--;
      times.insert(i, t);
      for (int j = i; j < times.size(); j++) renew_time(j);
      prune_times();
    endfunction

    function void renew_time(int i);
      time_value_t p;
      p = times[i - 1];
      case (times[i].kind)
        TIME_CAPTURE: begin
          times[i].shift = p.shift;
          times[i].value = time_slice(gray_to_bin(times[i].gray), p.shift);
        end
        TIME_ZERO: begin
          times[i].shift = p.shift;
          times[i].value = 0;
        end
        default: begin
          // a new slice of the capture in the core, unless the time is held
          times[i].value = p.value;
          if (!times[i].hold)
            for (int j = i - 1; j >= 0; j--)
              if (times[j].kind == TIME_CAPTURE) begin
                times[i].value = time_slice(gray_to_bin(times[j].gray), times[i].shift);
                break;
              end else if (times[j].kind == TIME_ZERO) begin
                break;
              end
        end
      endcase
      times[i].elapsed = p.elapsed + longint'(16'(times[i].value - p.value));
    endfunction

    // keeps the list from the last value that was surely in the core well before now
    function void prune_times();
      int keep;
      if (times.size() < 48) return;
      keep = 0;
      for (int i = times.size() - 1; i > 0; i--)
        if (times[i].sure <= cyc - 64) begin
          keep = i;
          break;
        end
      for (int i = 0; i < keep; i++) void'(times.pop_front());
    endfunction

    // A change of time_shift, seen by the S4 time from cycle x on. The new value is exact unless a
    // capture that may or may not have reached the core by then carries another time.
    function void add_shift(longint x, bit [5:0] shift);
      time_value_t t;
      int tv;
      int first;
      int last_sure;
      tv = tv_at(x);
      t = '{default: 0};
      t.kind = TIME_SHIFT;
      t.e = x;
      t.sure = x;
      t.shift = shift;
      t.hold = tv == TV_OFF;
      t.doubt = tv == TV_UNKNOWN;
      first = 0;
      foreach (times[i]) if (times[i].kind == TIME_ZERO && times[i].e <= x) first = i;
      last_sure = -1;
      for (int i = first; i < times.size(); i++)
        if (times[i].kind == TIME_CAPTURE && times[i].e <= x && times[i].sure <= x) last_sure = i;
      for (int i = first; i < times.size(); i++)
        if (times[i].kind == TIME_CAPTURE && times[i].e <= x && times[i].sure > x &&
            (last_sure < 0 || times[i].gray != times[last_sure].gray)) begin
          t.doubt = 1;
          if (times[i].sure > t.sure) t.sure = times[i].sure;
        end
      add_time(t);
    endfunction

    // The core time in cycle c as an interval of elapsed time. The core holds the last value that is
    // surely in it or one of those behind it that may have arrived. A jump of more than one Gray step
    // may be seen half changed, so the time is not known while it may be arriving.
    function void now_at(longint c, output longint lo, output longint hi, output bit known);
      int base;
      bit [47:0] prev;
      bit have_prev;
      lo = 0;
      hi = 0;
      known = 0;
      base = -1;
      for (int i = times.size() - 1; i >= 0; i--)
        if (times[i].sure <= c) begin
          base = i;
          break;
        end
      if (base < 0) return;
      lo = times[base].elapsed;
      hi = lo;
      have_prev = 0;
      for (int j = base; j >= 0; j--)
        if (times[j].kind == TIME_CAPTURE) begin
          prev = times[j].gray;
          have_prev = 1;
          break;
        end
      for (int i = base + 1; i < times.size() && times[i].e <= c; i++) begin
        if (times[i].doubt) return;
        if (times[i].kind == TIME_CAPTURE) begin
          if (have_prev && !times[i].after_reset && popcount48(times[i].gray ^ prev) > 1) return;
          prev = times[i].gray;
          have_prev = 1;
        end
        hi = times[i].elapsed;
      end
      known = 1;
    endfunction

    // 0 live, 1 aged, 2 not known
    function int aged3(entry_t e, longint now_lo, longint now_hi, bit now_known);
      longint lo;
      longint hi;
      if (!e.valid) return 0;
      if (!now_known || !e.seen_known) return 2;
      // the core time never runs backwards, so overlapping intervals mean an age from 0
      lo = now_lo - e.seen_hi;
      if (lo < 0) lo = 0;
      hi = now_hi - e.seen_lo;
      if (lo > longint'(age_limit)) return 1;
      if (hi <= longint'(age_limit)) return 0;
      return 2;
    endfunction

    // execution in slot order

    function void exec(longint k);
      while (pend.size() > 0 && pend[0].slot <= k - 8) begin
        slot_t s;
        out_t o;
        s = pend.pop_front();
        o = '{default: 0};
        if (s.valid && !s.meta[63]) o = exec_desc(s);
        else if (s.valid) o = exec_config(s);
        else if (s.scrub) exec_scrub(s);
        ring[(s.slot + LATENCY) % 16] = o;
        ring_cyc[(s.slot + LATENCY) % 16] = s.slot + LATENCY;
      end
    endfunction

    function out_t expected(longint c);
      out_t o;
      o = '{default: 0};
      if (c >= 0 && ring_cyc[c % 16] == c) o = ring[c % 16];
      return o;
    endfunction

    function bit untracked(longint n);
      return (n + 4 <= sweep_e) && (n + 7 >= sweep_s);
    endfunction

    function bit any_aged(int t, int row, longint now_lo, longint now_hi, bit now_known);
      for (int w = 0; w < WAYS; w++)
        if (tbl[t][row][w].valid && aged3(tbl[t][row][w], now_lo, now_hi, now_known) != 0) return 1;
      return 0;
    endfunction

    function out_t exec_desc(slot_t s);
      out_t o;
      bit [33:0] h;
      int rows[2];
      bit [19:0] fp;
      longint now_lo;
      longint now_hi;
      bit now_known;
      int ag[2][WAYS];
      bit found;
      int mt;
      int mw;
      int nfree[2];
      int wt;
      int ww;
      entry_t e;
      entry_t ne;
      bit [25:0] ce;
      bit mirror;

      o = '{default: 0};
      cnt[CNT_DESCRIPTORS]++;
      if (untracked(s.slot)) begin
        cnt[CNT_UNTRACKED]++;
        return o;
      end

      // a descriptor is not tracked before the core has a time
      case (known_at(s.slot + 4))
        0: begin
          cnt[CNT_UNTRACKED]++;
          return o;
        end
        1: lost_at = -1;
        default: error($sformatf("slot %0d: whether the core time is known in its S4 cycle is not known", s.slot));
      endcase

      h = toeplitz(s.key, active_secret);
      rows[0] = int'(h[6:0]);
      rows[1] = int'(h[13:7]);
      fp = h[33:14];
      now_at(s.slot + 4, now_lo, now_hi, now_known);

      for (int t = 0; t < 2; t++)
        for (int w = 0; w < WAYS; w++) begin
          ag[t][w] = aged3(tbl[t][rows[t]][w], now_lo, now_hi, now_known);
          if (ag[t][w] == 2) begin
            string now_s;
            string seen_s;
            now_s = now_known ? $sformatf("%0d to %0d", now_lo, now_hi) : "unknown";
            seen_s = tbl[t][rows[t]][w].seen_known ?
                     $sformatf("%0d to %0d", tbl[t][rows[t]][w].seen_lo, tbl[t][rows[t]][w].seen_hi) : "unknown";
            error($sformatf("slot %0d: age of table %0d row %0d way %0d is not known (now %s, seen %s, limit %0d)",
                            s.slot, t, rows[t], w, now_s, seen_s, age_limit));
          end
        end

      for (int j = s.amb_lo; j < s.amb_hi; j++) begin
        if (j % ROWS == rows[0] && any_aged(0, rows[0], now_lo, now_hi, now_known) ||
            j % ROWS == rows[1] && any_aged(1, rows[1], now_lo, now_hi, now_known))
          error($sformatf("slot %0d: outcome depends on the exact slot of a scrub of row %0d",
                          s.slot, j % ROWS));
      end

      found = 0;
      mt = 0;
      mw = 0;
      for (int t = 0; t < 2 && !found; t++)
        for (int w = 0; w < WAYS && !found; w++)
          if (tbl[t][rows[t]][w].valid && tbl[t][rows[t]][w].fp == fp) begin
            found = 1;
            mt = t;
            mw = w;
          end

      ne = '{default: 0};
      ne.valid = 1;
      ne.fp = fp;
      ne.seen_lo = now_lo;
      ne.seen_hi = now_hi;
      ne.seen_known = now_known;
      if (found && ag[mt][mw] == 0) begin
        e = tbl[mt][rows[mt]][mw];
        ne.count = e.count + 16'd1;
        ne.wrapped = e.wrapped | (e.count == 16'hFFFF);
        ne.cls = e.cls;
        wt = mt;
        ww = mw;
        cnt[CNT_HITS]++;
      end else begin
        if (found) begin
          wt = mt;
          ww = mw;
        end else begin
          for (int t = 0; t < 2; t++) begin
            nfree[t] = 0;
            for (int w = 0; w < WAYS; w++)
              if (!tbl[t][rows[t]][w].valid || ag[t][w] != 0) nfree[t]++;
          end
          if (nfree[0] == 0 && nfree[1] == 0) begin
            cnt[CNT_INSERT_FAILS]++;
            cnt[CNT_UNTRACKED]++;
            return o;
          end
          wt = (nfree[0] >= nfree[1]) ? 0 : 1;
          ww = -1;
          for (int w = WAYS - 1; w >= 0; w--)
            if (!tbl[wt][rows[wt]][w].valid || ag[wt][w] != 0) ww = w;
        end
        ne.count = 16'd1;
        ne.wrapped = 0;
        ne.cls = s.meta[3:0];
        cnt[CNT_INSERTS]++;
      end

      tbl[wt][rows[wt]][ww] = ne;
      for (int t = 0; t < 2; t++)
        for (int w = 0; w < WAYS; w++)
          if (!(t == wt && w == ww) && tbl[t][rows[t]][w].valid && ag[t][w] != 0) begin
            tbl[t][rows[t]][w].valid = 0;
            cnt[CNT_RECLAIMS]++;
          end

      ce = class_tbl[ne.cls];
      case (ce[25:24])
        2'd1: mirror = !ne.wrapped && ne.count <= ce[15:0];
        2'd2: mirror = (ne.count & ((16'd1 << ce[19:16]) - 16'd1)) == 16'd0;
        default: mirror = 0;
      endcase
      if (mirror) begin
        cnt[CNT_MIRRORS]++;
        o.valid = 1;
        o.kind = 0;
        o.data = {3'(ww), 1'(wt), 7'(rows[wt]), ne.cls, ne.wrapped, ne.count, s.meta};
      end
      return o;
    endfunction

    function out_t exec_config(slot_t s);
      out_t o;
      bit [7:0] op;
      bit [7:0] tag;
      bit [7:0] idx;
      bit clr;
      bit [63:0] wd;
      bit [1:0] status;
      bit [63:0] rd;
      op = s.key[7:0];
      tag = s.key[15:8];
      idx = s.key[23:16];
      clr = s.key[24];
      wd = s.key[127:64];
      status = 0;
      rd = 0;
      case (op)
        OP_NOP: ;
        OP_CLASS_WRITE:
          if (idx < 16) class_tbl[idx] = wd[25:0] & 26'h30F_FFFF;
          else status = 2;
        OP_CLASS_READ:
          if (idx < 16) rd = 64'(class_tbl[idx]);
          else status = 2;
        OP_SECRET_WRITE:
          if (idx < 5) shadow_secret[idx * 64 +: 64] = wd;
          else if (idx == 5) shadow_secret[352:320] = wd[32:0];
          else status = 2;
        OP_SECRET_READ:
          if (idx < 5) rd = shadow_secret[idx * 64 +: 64];
          else if (idx == 5) rd = 64'(shadow_secret[352:320]);
          else if (idx >= 8 && idx < 13) rd = active_secret[(idx - 8) * 64 +: 64];
          else if (idx == 13) rd = 64'(active_secret[352:320]);
          else status = 2;
        OP_SECRET_COMMIT:
          active_secret = shadow_secret;
        OP_AGING_WRITE: begin
          bit [5:0] shift;
          age_limit = (wd[14:0] == 0) ? 15'd1 : wd[14:0];
          shift = (wd[21:16] > 32) ? 6'd32 : wd[21:16];
          if (shift != time_shift) add_shift(s.slot + 5, shift);
          time_shift = shift;
        end
        OP_AGING_READ:
          rd = {42'b0, time_shift, 1'b0, age_limit};
        OP_COUNTER_READ:
          if (idx < 8) begin
            rd = 64'(cnt[idx]);
            if (clr) cnt[idx] = '0;
          end else status = 2;
        OP_FLUSH: begin
          for (int t = 0; t < 2; t++)
            for (int row = 0; row < ROWS; row++)
              for (int w = 0; w < WAYS; w++) tbl[t][row][w].valid = 0;
          sweep_s = s.slot + 7;
          sweep_e = s.slot + 134;
        end
        default: status = 1;
      endcase
      cnt[CNT_CONFIG]++;
      o.valid = 1;
      o.kind = 1;
      o.data = {rd, 14'b0, status, tag, op};
      return o;
    endfunction

    function void exec_scrub(slot_t s);
      int row;
      longint now_lo;
      longint now_hi;
      bit now_known;
      row = s.scrub_index % ROWS;
      scrubs_done++;

      // the exact slot of a scrub is known only to a few cycles
      now_known = 1;
      for (longint c = s.slot + 4 - PEND_TOL; c <= s.slot + 4 + PEND_TOL; c++) begin
        longint l;
        longint h;
        bit k;
        now_at(c, l, h, k);
        if (c == s.slot + 4 - PEND_TOL) now_lo = l;
        now_hi = h;
        now_known &= k;
      end

      if (inexact.exists(s.scrub_index) || rows_uncertain) begin
        for (int dr = -(slack + 1); dr <= slack + 1; dr++) begin
          int rr;
          rr = (row + dr + ROWS) % ROWS;
          if (any_aged(0, rr, now_lo, now_hi, now_known) || any_aged(1, rr, now_lo, now_hi, now_known))
            error($sformatf("slot %0d: scrub %0d of row %0d meets aged entries while its timing is not exact",
                            s.slot, s.scrub_index, row));
        end
      end

      for (int t = 0; t < 2; t++)
        for (int w = 0; w < WAYS; w++)
          if (tbl[t][row][w].valid) begin
            int a;
            a = aged3(tbl[t][row][w], now_lo, now_hi, now_known);
            if (a == 2)
              error($sformatf("slot %0d: scrub of row %0d finds table %0d way %0d of unknown age",
                              s.slot, row, t, w));
            if (a == 1) begin
              tbl[t][row][w].valid = 0;
              cnt[CNT_RECLAIMS]++;
            end
          end
    endfunction

    // phase of the scrub interval counter at the S3 cycle of slot k
    function int scrub_phase(longint k);
      return int'((k + 3 - r) % 64);
    endfunction

  endclass

endpackage
