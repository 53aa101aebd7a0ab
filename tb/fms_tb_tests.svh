  // sustained load, then idle with the time base running

  task automatic test_workload();
    bit [7:0] tag_a;
    bit [7:0] tag_b;
    bit [7:0] tags[8];
    bit [63:0] c[8];
    longint window;
    real rate;
    watchdog_cycles = 40000;
    start();
    class_write(1, 1, 4);
    class_write(2, 1, 1);
    class_write(3, 2, 0, 0);
    class_write(4, 2, 0, 1);
    class_write(5, 2, 0, 3);
    class_write(6, 1, 100);
    class_write(7, 3, 5, 2);
    class_write(8, 2, 0, 4);
    class_write(9, 1, 16);
    class_write(10, 2, 0, 2);
    class_write(11, 1, 0);
    class_write(12, 2, 0, 15);
    class_write(13, 1, 65535);
    class_write(14, 2, 0, 6);
    class_write(15, 0, 7, 3);
    fill(4);

    action(IT_MARK, MARK_FULL_START);
    mixed_traffic(4000, 487);
    tag_a = cfg(OP_COUNTER_READ, 8'(CNT_DESCRIPTORS));
    mixed_traffic(12000, 0);
    tag_b = cfg(OP_COUNTER_READ, 8'(CNT_DESCRIPTORS));
    mixed_traffic(4000, 487);
    action(IT_MARK, MARK_FULL_END);
    idle(40);
    action(IT_MARK, MARK_IDLE_START);
    idle(3000);
    action(IT_MARK, MARK_IDLE_END);
    for (int i = 0; i < 8; i++) tags[i] = cfg(OP_COUNTER_READ, 8'(i));
    settle(20);

    // throughput from the counter, between two reads with only descriptors in between
    window = sc.cfg_cycle[tag_b] - sc.cfg_cycle[tag_a] - 1;
    rate = real'(resp(tag_b) - resp(tag_a)) / real'(window);
    for (int i = 0; i < 8; i++) c[i] = resp(tags[i]);
    check(window == 12000, $sformatf("throughput window is %0d cycles, not 12000", window));
    check(c[CNT_INSERT_FAILS] < 8, $sformatf("%0d insert failures in the workload", c[CNT_INSERT_FAILS]));
    check(c[CNT_MIRRORS] == 64'(sc.mirrors_seen), "MIRRORS differs from the mirror requests seen");
    $display("FIGURE descriptors_per_cycle %0.4f", rate);
    $display("FIGURE latency_cycles %0d", sc.latency_max);
    $display("FIGURE full_start_ns %0.1f", mark_ns[MARK_FULL_START]);
    $display("FIGURE full_end_ns %0.1f", mark_ns[MARK_FULL_END]);
    $display("FIGURE idle_start_ns %0.1f", mark_ns[MARK_IDLE_START]);
    $display("FIGURE idle_end_ns %0.1f", mark_ns[MARK_IDLE_END]);
    check(rate >= 1.0, "sustained rate below one descriptor per cycle");

    // A scrub request left pending by busy slots takes the empty slot at interval 62, and the next
    // request, made at 63, takes the empty slot right behind it: two row reads in consecutive cycles.
    fill(70);
    action(IT_BUSY_TO_PHASE, 62);
    idle(2);
    fill(4);
  endtask

  // core reset in mid-traffic

  task automatic test_reset_core();
    bit [7:0] t[16];
    bit [319:0] keys[4];
    int rows[4][2] = '{'{126, -1}, '{127, -1}, '{126, 126}, '{127, 127}};
    watchdog_cycles = 20000;
    start();
    class_write(3, 2, 0, 0);
    aging_write(5000, 4);
    write_secret({33'h1_0000_0001, 256'h1234_5678_9ABC_DEF0_0FED_CBA9_8765_4321_0011_2233_4455_6677_8899_AABB_CCDD_EEFF,
                  64'h0});
    class_write(4, 1, 3);
    fill(6);
    mixed_traffic(300, 0, 5000, 96);

    // reset 1: rst_n falls 0.37 ns after a falling edge of clk and is held three cycles, so the two
    // descriptors sampled before the reset acts are lost; the four edges behind the release are still
    // in reset, then a descriptor in the first cycle after it, then reads
    action(IT_RST, 370);
    mixed_traffic(3, 0, 5000, 96);
    action(IT_RST_RELEASE);
    mixed_traffic(4, 0, 5000, 96);
    desc(flow_key(5001), 5001, 4'd3);
    t[0] = cfg(OP_COUNTER_READ, 8'(CNT_DESCRIPTORS));
    t[1] = cfg(OP_COUNTER_READ, 8'(CNT_UNTRACKED));
    t[2] = cfg(OP_CLASS_READ, 8'd3);
    t[3] = cfg(OP_AGING_READ);
    t[4] = cfg(OP_SECRET_READ, 8'd0);
    t[5] = cfg(OP_SECRET_READ, 8'd13);
    t[6] = cfg(OP_COUNTER_READ, 8'(CNT_CONFIG));
    class_write(3, 2, 0, 0);
    mixed_traffic(150, 0, 5000, 96);
    t[7] = cfg(OP_COUNTER_READ, 8'(CNT_UNTRACKED));
    settle(12);
    check(resp(t[0]) == 1, $sformatf("DESCRIPTORS after reset reads %0d, not 1", resp(t[0])));
    check(resp(t[1]) == 1, $sformatf("UNTRACKED after reset reads %0d, not 1", resp(t[1])));
    check(resp(t[2]) == 0, "class entry not cleared by the reset");
    check(resp(t[3]) == 64'h000C_7FFF, $sformatf("aging register %h after reset", resp(t[3])));
    check(resp(t[4]) == DEFAULT_SECRET[63:0], "shadow secret word 0 not reset");
    check(resp(t[5]) == 64'(DEFAULT_SECRET[352:320]), "active secret word 5 not reset");
    check(resp(t[6]) == 6, $sformatf("CONFIG after reset reads %0d, not 6", resp(t[6])));
    // descriptors in the cycles r to r + 124: one, then 116 of the 150 behind the eight packets
    check(resp(t[7]) == 117, $sformatf("UNTRACKED after the sweep reads %0d, not 117", resp(t[7])));

    // reset 2: rst_n low for 0.39 ns, just after a rising edge, so the three descriptors sampled
    // before the reset acts are lost; a read in the first cycle after it, then a descriptor
    mixed_traffic(200, 0, 5000, 96);
    action(IT_RST, 610);
    mixed_traffic(1, 0, 5000, 96);
    action(IT_RST_RELEASE);
    mixed_traffic(4, 0, 5000, 96);
    t[0] = cfg(OP_COUNTER_READ, 8'(CNT_DESCRIPTORS));
    desc(flow_key(5002), 5002, 4'd3);
    t[1] = cfg(OP_COUNTER_READ, 8'(CNT_DESCRIPTORS));
    class_write(3, 2, 0, 0);
    fill(130);
    mixed_traffic(300, 0, 5000, 96);
    settle(12);
    check(resp(t[0]) == 0, $sformatf("DESCRIPTORS in the first cycle reads %0d, not 0", resp(t[0])));
    check(resp(t[1]) == 1, $sformatf("DESCRIPTORS after one descriptor reads %0d, not 1", resp(t[1])));

    // reset 3: during a flush sweep
    void'(cfg(OP_FLUSH));
    mixed_traffic(60, 0, 5000, 96);
    action(IT_RST);
    mixed_traffic(5, 0, 5000, 96);
    action(IT_RST_RELEASE);
    mixed_traffic(4, 0, 5000, 96);
    class_write(3, 2, 0, 0);
    mixed_traffic(300, 0, 5000, 96);

    // reset 4: with a mirror request in every slot in flight
    for (int i = 0; i < 40; i++) desc(flow_key(5000 + i % 4), 5000 + i % 4, 4'd3);
    action(IT_RST);
    for (int i = 0; i < 4; i++) desc(flow_key(5000 + i % 4), 5000 + i % 4, 4'd3);
    action(IT_RST_RELEASE);
    mixed_traffic(4, 0, 5000, 96);
    class_write(3, 2, 0, 0);
    mixed_traffic(300, 0, 5000, 96);

    // reset 5: long, with the time base running
    action(IT_RST);
    idle(200);
    action(IT_RST_RELEASE);
    idle(4);
    for (int i = 0; i < 8; i++) t[i] = cfg(OP_COUNTER_READ, 8'(i));
    class_write(3, 2, 0, 0);
    mixed_traffic(400, 0, 5000, 96);
    settle(12);
    for (int i = 0; i < 8; i++)
      check(resp(t[i]) == ((i == CNT_CONFIG) ? i : 0), $sformatf("counter %0d reads %0d after reset", i, resp(t[i])));

    // reset 6: flows in rows 126 and 127, the last rows the sweep clears, counted to 500 under
    // first-100; after the reset the class is written again, the descriptors of cycles r + 123 and
    // r + 124 are untracked, and those from r + 125 on find every entry cleared
    for (int i = 0; i < 4; i++) keys[i] = st.find_key(DEFAULT_SECRET, rows[i][0], rows[i][1]);
    for (int i = 0; i < 4; i++)
      for (int j = 0; j < i; j++)
        check(toeplitz(keys[i], DEFAULT_SECRET) != toeplitz(keys[j], DEFAULT_SECRET), "two flows of reset 6 share a hash");
    void'(cfg(OP_FLUSH));
    fill(130);
    class_write(6, 1, 100);
    for (int k = 0; k < 500; k++) begin
      for (int i = 0; i < 4; i++) desc(keys[i], 5100 + i, 4'd6);
      throttle();
    end
    settle(12);
    // the flows in rows 126 and 127 of table 1 find their table 0 bucket one way fuller
    for (int i = 0; i < 4; i++) expect_at(5100 + i, i / 2, rows[i][0], 0, 100, "flow ahead of reset 6");
    action(IT_RST, 150);
    idle(3);
    action(IT_RST_RELEASE);
    idle(4);
    class_write(6, 1, 100);
    fill(122);
    desc(keys[2], 5102, 4'd6);
    desc(keys[3], 5103, 4'd6);
    desc(keys[3], 5103, 4'd6);
    desc(keys[2], 5102, 4'd6);
    desc(keys[0], 5100, 4'd6);
    desc(keys[1], 5101, 4'd6);
    for (int i = 0; i < 8; i++) t[i] = cfg(OP_COUNTER_READ, 8'(i));
    settle(12);
    check(resp(t[CNT_DESCRIPTORS]) == 6 && resp(t[CNT_UNTRACKED]) == 2 && resp(t[CNT_INSERTS]) == 4 &&
          resp(t[CNT_HITS]) == 0 && resp(t[CNT_MIRRORS]) == 4,
          $sformatf("reset 6: %0d descriptors, %0d untracked, %0d inserts, %0d hits, %0d mirrors, not 6, 2, 4, 0, 4",
                    resp(t[CNT_DESCRIPTORS]), resp(t[CNT_UNTRACKED]), resp(t[CNT_INSERTS]), resp(t[CNT_HITS]),
                    resp(t[CNT_MIRRORS])));
    for (int i = 0; i < 4; i++)
      check(mirrors_of(5100 + i) == 101 && count_of(5100 + i) == 1,
            $sformatf("flow %0d across reset 6: %0d mirrors, last count %0d, not 101 and 1", 5100 + i,
                      mirrors_of(5100 + i), count_of(5100 + i)));
  endtask

  // time-base reset in mid-traffic

  task automatic test_reset_time();
    bit [7:0] t;
    int rounds;
    localparam int Z = 1000;
    localparam int Q = 1001;
    localparam int W = 1002;
    watchdog_cycles = 12000;
    start();
    steer_secret();
    class_write(3, 2, 0, 0);
    aging_write(200, 0);
    fill(14);

    // Z is aged when the time base stops, W is 125 units old
    desc(steer_key(Z, 50, 50, 20'hABCDE), Z, 4'd3);
    round_robin(1100, 8, 70, 600);
    desc(steer_key(W, 55, 55, 20'h2468A), W, 4'd3);
    round_robin(1100, 8, 70, 400);

    // tb_rst_n falls 0.29 ns after a falling edge of clk; the time is held, so Z stays aged and is
    // inserted afresh, and W is still live 750 cycles (234 units of the time base) later
    action(IT_TB_RST, 290);
    round_robin(1100, 8, 70, 16);
    // the count stops behind the last two captures, so the time resumes where it stopped
    action(IT_TIME_COUNT, 0);
    round_robin(1100, 8, 70, 136);
    desc(steer_key(Z, 50, 50, 20'hABCDE), Z, 4'd3);
    round_robin(1100, 8, 70, 600);
    desc(steer_key(W, 55, 55, 20'h2468A), W, 4'd3);
    round_robin(1100, 8, 70, 152);
    action(IT_TIME_COUNT, 1);

    // a descriptor and a read in the first cycle after the time base leaves reset
    action(IT_TB_RST_RELEASE);
    action(IT_WAIT_TB_UP);
    desc(steer_key(Q, 60, 60, 20'h12345), Q, 4'd3);
    t = cfg(OP_AGING_READ);
    round_robin(1100, 8, 70, 904);

    // aging resumed: Z reuses its entry
    desc(steer_key(Z, 50, 50, 20'hABCDE), Z, 4'd3);
    round_robin(1100, 8, 70, 40);
    settle(12);
    rounds = (600 + 400 + 16 + 136 + 600 + 152 + 904 + 40) / 8;
    check(resp(t) == 64'h0000_00C8, $sformatf("aging register %h", resp(t)));
    check(mirrors_of(Z) == 3, $sformatf("flow Z mirrored %0d times, not 3", mirrors_of(Z)));
    expect_at(Z, 0, 50, 0, 1, "Z after the time-base reset");
    check(mirrors_of(W) == 2, $sformatf("flow W mirrored %0d times, not 2", mirrors_of(W)));
    expect_at(W, 0, 55, 0, 2, "W, live when the time base stopped");
    expect_at(Q, 0, 60, 0, 1, "first descriptor after the time-base reset");
    for (int i = 0; i < 8; i++)
      check(mirrors_of(1100 + i) == rounds, $sformatf("background flow %0d mirrored %0d times, not %0d", 1100 + i,
                                                       mirrors_of(1100 + i), rounds));
  endtask

  // tb_clk starts 1,000 cycles after the core reset ends

  task automatic test_reset_interplay();
    bit [7:0] t[8];
    bit [319:0] key_f;
    bit [319:0] key_g;
    localparam int F = 650;
    localparam int G = 651;
    localparam int ROUNDS = 80;
    localparam int START_ROUND = 42;
    localparam int LAST_AHEAD = 21;
    localparam real TB_PERIOD_NS = 3.2;
    real tb_cycles;
    int start_slot;
    int first_behind;
    int start_gap;
    int arrival_gap;
    watchdog_cycles = 8000;
    tb_run = 1'b0;
    // the first time that reaches the core is 40,000 units, past the widest age limit
    tb_bin = 48'(40000) << 12;
    start();
    steer_secret();
    class_write(3, 2, 0, 0);
    class_write(8, 1, 8);
    key_f = steer_key(F, 12, 13, 20'h6_5000);
    key_g = steer_key(G, 12, 13, 20'h6_5001);
    fill(4);

    // Where the time base starts, in slots from the F descriptor of round START_ROUND. Slot n is driven
    // at the falling edge n periods on, and the first tb_clk edge comes up to one tb_clk period after it.
    // The fourth edge ends the time-base reset and may capture, so it must follow the rising edge of the
    // S4 cycle of the last descriptor ahead (slot LAST_AHEAD, that edge 3.5 periods behind it). The time
    // has arrived at the seventh rising edge of clk after the seventh tb_clk edge, which must come before
    // the rising edge of the S4 cycle of the first descriptor behind (2.5 periods ahead of its slot).
    tb_cycles = TB_PERIOD_NS / period_ns;
    start_slot = int'($ceil(LAST_AHEAD + 3.5 - 3.0 * tb_cycles));
    first_behind = int'($floor(start_slot + 2.5 + 7.0 * tb_cycles)) + 1;
    start_gap = start_slot - 2;
    arrival_gap = first_behind - LAST_AHEAD - 1;
    if (arrival_gap < 18) arrival_gap = 18;
    check(start_gap >= 0 && start_gap <= 18,
          $sformatf("time-base start %0d slots into the gap of round %0d, outside it", start_gap, START_ROUND));
    $display("STAT time base started %0d slots into the gap of round %0d, first time in a gap of %0d slots",
             start_gap, START_ROUND, arrival_gap);

    // F (first-8) and G (every packet) in one bucket pair, every 20 cycles from before the time base
    // starts to well after, so neither may age. The first time reaches the core in the gap behind
    // round START_ROUND + 1, which is widened where the clock period asks for it.
    for (int k = 0; k < ROUNDS; k++) begin
      desc(key_f, F, 4'd8);
      desc(key_g, G, 4'd3);
      if (k == START_ROUND) begin
        fill(start_gap);
        action(IT_TB_RUN, 1);
        fill(18 - start_gap);
      end else if (k == START_ROUND + 1) begin
        fill(arrival_gap);
      end else begin
        fill(18);
      end
    end
    for (int i = 0; i < 8; i++) t[i] = cfg(OP_COUNTER_READ, 8'(i), 64'd0, 1'b1);
    settle(12);
    check(mirrors_of(F) == 8 && count_of(F) == 8,
          $sformatf("first-8 flow across the first time: %0d mirrors, last count %0d, not 8 and 8", mirrors_of(F),
                    count_of(F)));
    check(mirrors_of(G) > 0 && mirrors_of(G) == count_of(G),
          $sformatf("flow mirrored on every packet across the first time: %0d mirrors, last count %0d", mirrors_of(G),
                    count_of(G)));
    check(resp(t[CNT_INSERTS]) == 2 && resp(t[CNT_RECLAIMS]) == 0,
          $sformatf("flows that never pause: %0d inserts, %0d reclaims, not 2 and 0", resp(t[CNT_INSERTS]),
                    resp(t[CNT_RECLAIMS])));
    // every descriptor up to round START_ROUND + 1 is ahead of the first time
    check(resp(t[CNT_UNTRACKED]) == 2 * (START_ROUND + 2),
          $sformatf("%0d descriptors untracked before the first time, not %0d", resp(t[CNT_UNTRACKED]),
                    2 * (START_ROUND + 2)));

    // a new time slice with the table flushed: flows sent every 30 cycles stay live at an age limit of
    // 20 units, and flows left for 240 cycles are aged
    void'(cfg(OP_FLUSH));
    fill(132);
    aging_write(20, 0);
    fill(14);
    for (int i = 0; i < 24; i++) desc(flow_key(600 + i), 600 + i, 4'd3);
    for (int k = 0; k < 8; k++) begin
      for (int i = 0; i < 12; i++) desc(flow_key(600 + i), 600 + i, 4'd3);
      fill(18);
    end
    for (int i = 0; i < 24; i++) desc(flow_key(600 + i), 600 + i, 4'd3);
    t[0] = cfg(OP_COUNTER_READ, 8'(CNT_INSERTS));
    settle(12);
    for (int i = 0; i < 12; i++)
      check(count_of(600 + i) == 10, $sformatf("live flow %0d count %0d, not 10", 600 + i, count_of(600 + i)));
    for (int i = 12; i < 24; i++)
      check(count_of(600 + i) == 1, $sformatf("idle flow %0d count %0d, not 1", 600 + i, count_of(600 + i)));
    check(mirrors_of(600) == 10, $sformatf("flow 600 mirrored %0d times, not 10", mirrors_of(600)));
    check(resp(t[0]) == 24 + 12, $sformatf("INSERTS reads %0d, not 36", resp(t[0])));
  endtask

  // configuration operations

  task automatic test_config();
    bit [7:0] t[64];
    bit [63:0] cls_val[16];
    bit [352:0] s;
    localparam int G = 700;
    localparam int H = 701;
    watchdog_cycles = 12000;
    st.idle_noise = 1'b1;
    start();

    // reset values
    for (int c = 0; c < 16; c++) t[c] = cfg(OP_CLASS_READ, 8'(c));
    t[16] = cfg(OP_AGING_READ);
    for (int w = 0; w < 6; w++) begin
      t[17 + w] = cfg(OP_SECRET_READ, 8'(w));
      t[23 + w] = cfg(OP_SECRET_READ, 8'(8 + w));
    end
    for (int i = 0; i < 8; i++) t[29 + i] = cfg(OP_COUNTER_READ, 8'(i));
    settle(12);
    for (int c = 0; c < 16; c++) check(resp(t[c]) == 0, $sformatf("class %0d reads %h after reset", c, resp(t[c])));
    check(resp(t[16]) == 64'h000C_7FFF, $sformatf("aging register reads %h after reset", resp(t[16])));
    for (int w = 0; w < 6; w++) begin
      bit [63:0] d;
      d = (w < 5) ? DEFAULT_SECRET[w * 64 +: 64] : 64'(DEFAULT_SECRET[352:320]);
      check(resp(t[17 + w]) == d, $sformatf("shadow secret word %0d reads %h", w, resp(t[17 + w])));
      check(resp(t[23 + w]) == d, $sformatf("active secret word %0d reads %h", w, resp(t[23 + w])));
    end
    for (int i = 0; i < 8; i++)
      if (i != CNT_CONFIG) check(resp(t[29 + i]) == 0, $sformatf("counter %0d reads %0d", i, resp(t[29 + i])));
    // start() puts four of its packets into cycles still in reset
    check(resp(t[29 + CNT_CONFIG]) == 136 + 16 + 1 + 12 + 6, "CONFIG does not count exactly the packets ahead");

    // class table, with reserved bits set
    for (int c = 0; c < 16; c++) begin
      cls_val[c] = st.rand64();
      void'(cfg(OP_CLASS_WRITE, 8'(c), cls_val[c]));
    end
    for (int c = 0; c < 16; c++) t[c] = cfg(OP_CLASS_READ, 8'(c));
    t[16] = cfg(OP_CLASS_WRITE, 8'd16, '1);
    t[17] = cfg(OP_CLASS_WRITE, 8'd255, '1);
    t[18] = cfg(OP_CLASS_READ, 8'd16);
    t[19] = cfg(OP_CLASS_READ, 8'h80);
    t[20] = cfg(OP_CLASS_READ, 8'd0);
    settle(12);
    for (int c = 0; c < 16; c++)
      check(resp(t[c]) == (cls_val[c] & 64'h30F_FFFF), $sformatf("class %0d reads %h", c, resp(t[c])));
    for (int i = 16; i < 20; i++)
      check(resp_status(t[i]) == 2 && resp(t[i]) == 0, $sformatf("class index out of range, packet %0d", i));
    check(resp(t[20]) == (cls_val[0] & 64'h30F_FFFF), "class 0 changed by a write out of range");

    // secret: shadow, active, bad indices, commit
    for (int i = 0; i < 6; i++) s[i * 64 +: 64] = st.rand64();
    for (int w = 0; w < 5; w++) void'(cfg(OP_SECRET_WRITE, 8'(w), s[w * 64 +: 64]));
    void'(cfg(OP_SECRET_WRITE, 8'd5, {31'h7FFF_FFFF, s[352:320]}));
    t[0] = cfg(OP_SECRET_WRITE, 8'd6, '1);
    t[1] = cfg(OP_SECRET_WRITE, 8'd8, '1);
    t[2] = cfg(OP_SECRET_READ, 8'd6);
    t[3] = cfg(OP_SECRET_READ, 8'd7);
    t[4] = cfg(OP_SECRET_READ, 8'd14);
    t[5] = cfg(OP_SECRET_READ, 8'd255);
    for (int w = 0; w < 6; w++) begin
      t[6 + w] = cfg(OP_SECRET_READ, 8'(w));
      t[12 + w] = cfg(OP_SECRET_READ, 8'(8 + w));
    end
    t[18] = cfg(OP_SECRET_COMMIT, 8'd77);
    for (int w = 0; w < 6; w++) t[19 + w] = cfg(OP_SECRET_READ, 8'(8 + w));
    settle(12);
    for (int i = 0; i < 6; i++)
      check(resp_status(t[i]) == 2 && resp(t[i]) == 0, $sformatf("secret index out of range, packet %0d", i));
    for (int w = 0; w < 6; w++) begin
      bit [63:0] d;
      d = (w < 5) ? s[w * 64 +: 64] : 64'(s[352:320]);
      check(resp(t[6 + w]) == d, $sformatf("shadow word %0d reads %h, not %h", w, resp(t[6 + w]), d));
      check(resp(t[12 + w]) == ((w < 5) ? DEFAULT_SECRET[w * 64 +: 64] : 64'(DEFAULT_SECRET[352:320])),
            $sformatf("active word %0d changed before the commit", w));
      check(resp(t[19 + w]) == d, $sformatf("active word %0d reads %h after the commit", w, resp(t[19 + w])));
    end
    check(resp_status(t[18]) == 0, "commit with an index gives a bad status");

    // a commit in the slot right after a write
    t[0] = cfg(OP_SECRET_WRITE, 8'd2, 64'h0123_4567_89AB_CDEF);
    t[1] = cfg(OP_SECRET_COMMIT);
    t[2] = cfg(OP_SECRET_READ, 8'd10);
    t[3] = cfg(OP_SECRET_WRITE, 8'd1, 64'hFEDC_BA98_7654_3210);
    t[4] = cfg(OP_SECRET_READ, 8'd1);
    t[5] = cfg(OP_SECRET_READ, 8'd9);
    settle(12);
    check(resp(t[2]) == 64'h0123_4567_89AB_CDEF, "write followed by a commit in the next slot is lost");
    check(resp(t[4]) == 64'hFEDC_BA98_7654_3210, "read in the slot after a write misses it");
    check(resp(t[5]) == s[127:64], "active word 1 changed without a commit");

    // aging register clamps
    t[0] = cfg(OP_AGING_WRITE, 8'd0, 64'h0);
    t[1] = cfg(OP_AGING_READ);
    t[2] = cfg(OP_AGING_WRITE, 8'd0, 64'hFFFF_FFFF_FFE0_FFFF);
    t[3] = cfg(OP_AGING_READ);
    t[4] = cfg(OP_AGING_WRITE, 8'd0, 64'h0000_0000_0021_8000);
    t[5] = cfg(OP_AGING_READ);
    t[6] = cfg(OP_AGING_WRITE, 8'd0, 64'h0000_0000_0020_1234);
    t[7] = cfg(OP_AGING_READ);
    t[8] = cfg(OP_AGING_WRITE, 8'd0, 64'h0000_0000_001F_7FFF);
    t[9] = cfg(OP_AGING_READ, 8'd99);
    t[10] = cfg(OP_AGING_WRITE, 8'd0, 64'h0000_0000_000C_7FFF);
    settle(12);
    check(resp(t[1]) == 64'h0000_0001, $sformatf("age limit 0 reads back %h", resp(t[1])));
    check(resp(t[3]) == 64'h0020_7FFF, $sformatf("all ones reads back %h", resp(t[3])));
    check(resp(t[5]) == 64'h0020_0001, $sformatf("shift 33 and limit 0x8000 read back %h", resp(t[5])));
    check(resp(t[7]) == 64'h0020_1234, $sformatf("shift 32 reads back %h", resp(t[7])));
    check(resp(t[9]) == 64'h001F_7FFF, $sformatf("shift 31 reads back %h", resp(t[9])));

    // counters with and without clear
    for (int i = 0; i < 20; i++) desc(flow_key(650 + i % 5), 650 + i % 5, 4'd0);
    t[0] = cfg(OP_COUNTER_READ, 8'(CNT_DESCRIPTORS), 64'd0, 1'b1);
    t[1] = cfg(OP_COUNTER_READ, 8'(CNT_DESCRIPTORS));
    desc(flow_key(650), 650, 4'd0);
    desc(flow_key(651), 651, 4'd0);
    t[2] = cfg(OP_COUNTER_READ, 8'(CNT_DESCRIPTORS));
    desc(flow_key(652), 652, 4'd0);
    desc(flow_key(653), 653, 4'd0);
    t[3] = cfg(OP_COUNTER_READ, 8'(CNT_DESCRIPTORS));
    t[4] = cfg(OP_COUNTER_READ, 8'(CNT_HITS));
    t[5] = cfg(OP_COUNTER_READ, 8'(CNT_HITS), 64'd0, 1'b1);
    t[6] = cfg(OP_COUNTER_READ, 8'(CNT_HITS));
    t[7] = cfg(OP_COUNTER_READ, 8'(CNT_CONFIG), 64'd0, 1'b1);
    t[8] = cfg(OP_COUNTER_READ, 8'(CNT_CONFIG));
    t[9] = cfg(OP_COUNTER_READ, 8'd8, 64'd0, 1'b1);
    t[10] = cfg(OP_COUNTER_READ, 8'd200);
    t[11] = cfg(OP_COUNTER_READ, 8'(CNT_INSERTS));
    settle(12);
    check(resp(t[1]) == 0, "DESCRIPTORS not cleared by a read with clear");
    check(resp(t[2]) == 2 && resp(t[3]) == 4, "counter read does not see exactly the slots ahead");
    check(resp(t[4]) == resp(t[5]) && resp(t[6]) == 0, "HITS read with clear");
    check(resp(t[8]) == 1, $sformatf("CONFIG after a read with clear reads %0d, not 1", resp(t[8])));
    check(resp_status(t[9]) == 2 && resp_status(t[10]) == 2 && resp(t[9]) == 0, "counter index out of range");
    check(resp(t[11]) == 5, $sformatf("INSERTS reads %0d, not 5", resp(t[11])));

    // unknown opcodes and ignored indices
    t[0] = cfg(8'h0A);
    t[1] = cfg(8'h55, 8'd3, '1);
    t[2] = cfg(8'hFF, 8'd0, '1, 1'b1);
    t[3] = cfg(OP_NOP, 8'd200);
    t[4] = cfg(OP_FLUSH, 8'd250);
    fill(130);
    t[5] = cfg(OP_CLASS_READ, 8'd5);
    settle(12);
    for (int i = 0; i < 3; i++)
      check(resp_status(t[i]) == 1 && resp(t[i]) == 0, $sformatf("unknown opcode packet %0d", i));
    check(resp_status(t[3]) == 0 && resp_status(t[4]) == 0, "ignored index gives a bad status");
    check(resp(t[5]) == (cls_val[5] & 64'h30F_FFFF), "unknown opcode changed the class table");

    // two packets back to back
    t[0] = cfg(OP_CLASS_WRITE, 8'd7, 64'h0000_0000_0209_0010);
    t[1] = cfg(OP_CLASS_READ, 8'd7);
    t[2] = cfg(OP_AGING_WRITE, 8'd0, 64'h0000_0000_0005_0123);
    t[3] = cfg(OP_AGING_READ);
    settle(12);
    check(resp(t[1]) == 64'h0209_0010, "class read in the slot after its write");
    check(resp(t[3]) == 64'h0005_0123, "aging read in the slot after its write");

    // ordering: age limit with descriptors just ahead and behind, time held
    steer_secret();
    class_write(3, 2, 0, 0);
    aging_write(300, 0);
    action(IT_TIME_COUNT, 0);
    time_load(48'h0000_0000_0BB8);
    for (int i = 0; i < 6; i++) desc(steer_key(720 + i, 7'(100 + i), 7'(100 + i), 20'h7_2000 + 20'(i)), 720 + i, 4'd3);
    time_load(48'h0000_0000_0C80);
    for (int i = 0; i < 3; i++) desc(steer_key(720 + i, 7'(100 + i), 7'(100 + i), 20'h7_2000 + 20'(i)), 720 + i, 4'd3);
    aging_write(100, 0);
    for (int i = 3; i < 6; i++) desc(steer_key(720 + i, 7'(100 + i), 7'(100 + i), 20'h7_2000 + 20'(i)), 720 + i, 4'd3);

    // ordering: class entry
    class_write(5, 0);
    for (int i = 0; i < 4; i++) desc(steer_key(G, 110, 111, 20'h7_7000), G, 4'd5);
    class_write(5, 2, 0, 0);
    for (int i = 0; i < 3; i++) desc(steer_key(G, 110, 111, 20'h7_7000), G, 4'd5);

    // ordering for every class entry: a write between two packets of one flow
    for (int c = 0; c < 16; c++) class_write(c, 0);
    for (int c = 0; c < 16; c++) desc(flow_key(740 + c), 740 + c, 4'(c));
    for (int c = 0; c < 16; c++) begin
      desc(flow_key(740 + c), 740 + c, 4'(c));
      class_write(c, 2, 0, 0);
      desc(flow_key(740 + c), 740 + c, 4'(c));
    end
    for (int c = 0; c < 16; c++) begin
      desc(flow_key(740 + c), 740 + c, 4'(c));
      class_write(c, 0);
      desc(flow_key(740 + c), 740 + c, 4'(c));
    end
    class_write(3, 2, 0, 0);

    // ordering: secret commit, descriptors hashed with the old and the new secret
    for (int w = 0; w < 5; w++) void'(cfg(OP_SECRET_WRITE, 8'(w), DEFAULT_SECRET[w * 64 +: 64]));
    void'(cfg(OP_SECRET_WRITE, 8'd5, 64'(DEFAULT_SECRET[352:320])));
    desc(steer_key(H, 115, 116, 20'h7_8000), H, 4'd3);
    desc(steer_key(H, 115, 116, 20'h7_8000), H, 4'd3);
    void'(cfg(OP_SECRET_COMMIT));
    desc(steer_key(H, 115, 116, 20'h7_8000), H, 4'd3);
    desc(steer_key(H, 115, 116, 20'h7_8000), H, 4'd3);
    settle(12);
    for (int i = 0; i < 3; i++)
      expect_at(720 + i, 0, 100 + i, 0, 2, "descriptor ahead of the age limit write");
    for (int i = 3; i < 6; i++)
      expect_at(720 + i, 0, 100 + i, 0, 1, "descriptor behind the age limit write");
    check(mirrors_of(G) == 3 && count_of(G) == 7, $sformatf("class write ordering: %0d mirrors, last count %0d",
                                                                mirrors_of(G), count_of(G)));
    for (int c = 0; c < 16; c++)
      check(mirrors_of(740 + c) == 2 && count_of(740 + c) == 4,
            $sformatf("class %0d write ordering: %0d mirrors, last count %0d", c, mirrors_of(740 + c),
                      count_of(740 + c)));
    check(mirrors_of(H) == 4 && count_of(H) == 2 && sc.last_mirror(H)[91:85] != 7'd115,
          "descriptors behind the commit are not hashed with the new secret");
  endtask

  // flush and re-key

  task automatic test_flush();
    bit [7:0] t[8];
    bit [352:0] s;
    int edge_rows[4][2] = '{'{126, 60}, '{127, 61}, '{126, 126}, '{127, 127}};
    int edge_order[6] = '{2, 3, 3, 2, 0, 1};
    localparam int B = 420;
    watchdog_cycles = 14000;
    start();
    steer_secret();
    class_write(3, 2, 0, 0);
    class_write(9, 1, 16);
    fill(4);

    // both buckets full: one more flow is never tracked
    for (int i = 0; i <= 2 * WAYS; i++) desc(steer_key(300 + i, 5, 9, 20'h9_0000 + 20'(i)), 300 + i, 4'd3);
    void'(cfg(OP_COUNTER_READ, 8'(CNT_INSERT_FAILS), 64'd0, 1'b1));
    void'(cfg(OP_COUNTER_READ, 8'(CNT_UNTRACKED), 64'd0, 1'b1));
    for (int i = 0; i < 1000; i++) desc(steer_key(300 + 2 * WAYS, 5, 9, 20'h9_0000 + 20'(2 * WAYS)), 300 + 2 * WAYS, 4'd3);
    t[0] = cfg(OP_COUNTER_READ, 8'(CNT_INSERT_FAILS));
    t[1] = cfg(OP_COUNTER_READ, 8'(CNT_UNTRACKED));
    settle(12);
    check(resp(t[0]) == 1000 && resp(t[1]) == 1000,
          $sformatf("full buckets: %0d insert failures, %0d untracked", resp(t[0]), resp(t[1])));
    check(mirrors_of(300 + 2 * WAYS) == 0, "a flow with no entry was mirrored");
    for (int i = 0; i < 2 * WAYS; i++) expect_at(300 + i, i % 2, (i % 2) ? 9 : 5, i / 2, 1, "bucket fill");

    // re-key and flush, the flows come back spread out
    for (int i = 0; i < 6; i++) s[i * 64 +: 64] = st.rand64();
    write_secret(s);
    void'(cfg(OP_FLUSH));
    for (int i = 0; i < 130; i++)
      desc(steer_key(300 + i % 9, 5, 9, 20'h9_0000 + 20'(i % 9)), 300 + i % 9, 4'd3);
    for (int i = 0; i <= 2 * WAYS; i++) desc(steer_key(300 + i, 5, 9, 20'h9_0000 + 20'(i)), 300 + i, 4'd3);
    t[0] = cfg(OP_COUNTER_READ, 8'(CNT_INSERT_FAILS));
    settle(12);
    check(resp(t[0]) == 1000, "insert failures after the re-key");
    for (int i = 0; i <= 2 * WAYS; i++)
      check(count_of(300 + i) == 1, $sformatf("flow %0d count %0d after the flush", 300 + i, count_of(300 + i)));

    // existing flows in rows 0 to 6 right behind a flush
    steer_secret();
    void'(cfg(OP_FLUSH));
    fill(132);
    for (int k = 0; k < 2; k++)
      for (int d = 1; d <= 7; d++) desc(steer_key(400 + d, 7'(d - 1), 7'(100 + d), 20'hA_0000 + 20'(d)), 400 + d, 4'd3);
    fill(4);
    void'(cfg(OP_FLUSH));
    for (int d = 1; d <= 7; d++) desc(steer_key(400 + d, 7'(d - 1), 7'(100 + d), 20'hA_0000 + 20'(d)), 400 + d, 4'd3);
    fill(124);
    for (int d = 1; d <= 7; d++) desc(steer_key(400 + d, 7'(d - 1), 7'(100 + d), 20'hA_0000 + 20'(d)), 400 + d, 4'd3);
    settle(12);
    for (int d = 1; d <= 7; d++) begin
      check(mirrors_of(400 + d) == 3, $sformatf("flow in row %0d mirrored %0d times", d - 1, mirrors_of(400 + d)));
      expect_at(400 + d, 0, d - 1, 0, 1, "entry behind the flush");
    end

    // flush during a first-16 burst
    for (int i = 0; i < 10; i++) desc(steer_key(B, 64, 65, 20'hB_0000), B, 4'd9);
    void'(cfg(OP_FLUSH));
    for (int i = 0; i < 200; i++) desc(steer_key(B, 64, 65, 20'hB_0000), B, 4'd9);
    settle(12);
    check(mirrors_of(B) == 26 && count_of(B) == 16,
          $sformatf("first-16 burst across a flush: %0d mirrors, last count %0d", mirrors_of(B), count_of(B)));

    // a flush during a sweep restarts it
    void'(cfg(OP_COUNTER_READ, 8'(CNT_UNTRACKED), 64'd0, 1'b1));
    void'(cfg(OP_FLUSH));
    for (int i = 0; i < 59; i++) desc(steer_key(430 + i % 9, 7'(20 + i % 9), 7'(30 + i % 9), 20'hC_0000), 430 + i % 9, 4'd3);
    void'(cfg(OP_FLUSH));
    for (int i = 0; i < 200; i++) desc(steer_key(430 + i % 9, 7'(20 + i % 9), 7'(30 + i % 9), 20'hC_0000), 430 + i % 9, 4'd3);
    t[0] = cfg(OP_COUNTER_READ, 8'(CNT_UNTRACKED));
    settle(12);
    check(resp(t[0]) == 189, $sformatf("restarted sweep: %0d untracked, not 189", resp(t[0])));

    // Flows in rows 126 and 127 of both tables, the last rows a sweep clears, counted to 500 under
    // first-100. The descriptors in slots 129 and 130 behind a FLUSH read those rows at the edges
    // where the sweep writes them and are untracked; those from slot 131 on find the rows cleared.
    class_write(10, 1, 100);
    for (int k = 0; k < 500; k++) begin
      for (int i = 0; i < 4; i++) desc(steer_key(440 + i, edge_rows[i][0], edge_rows[i][1], 20'hE_0000 + 20'(i)), 440 + i, 4'd10);
      throttle();
    end
    settle(12);
    for (int i = 0; i < 4; i++) expect_at(440 + i, i / 2, edge_rows[i][0], 0, 100, "flow ahead of the flush");
    void'(cfg(OP_COUNTER_READ, 8'(CNT_UNTRACKED), 64'd0, 1'b1));
    void'(cfg(OP_COUNTER_READ, 8'(CNT_INSERTS), 64'd0, 1'b1));
    void'(cfg(OP_FLUSH));
    fill(128);
    foreach (edge_order[k])
      desc(steer_key(440 + edge_order[k], edge_rows[edge_order[k]][0], edge_rows[edge_order[k]][1],
                     20'hE_0000 + 20'(edge_order[k])), 440 + edge_order[k], 4'd10);
    t[0] = cfg(OP_COUNTER_READ, 8'(CNT_UNTRACKED));
    t[1] = cfg(OP_COUNTER_READ, 8'(CNT_INSERTS));
    settle(12);
    check(resp(t[0]) == 2 && resp(t[1]) == 4,
          $sformatf("slots 129 to 134 behind a flush: %0d untracked, %0d inserts, not 2 and 4", resp(t[0]), resp(t[1])));
    for (int i = 0; i < 4; i++)
      check(mirrors_of(440 + i) == 101 && count_of(440 + i) == 1,
            $sformatf("flow %0d across the flush: %0d mirrors, last count %0d, not 101 and 1", 440 + i,
                      mirrors_of(440 + i), count_of(440 + i)));
  endtask

  // forwarding and collisions

  task automatic test_collide();
    int seq_flows[$];
    bit [319:0] fill_a[6];
    bit [319:0] fill_b[8];
    bit [319:0] key_a;
    bit [319:0] key_b;
    bit [7:0] t[4];
    bit [31:0] burst_seq[3];
    localparam int A = 270;
    localparam int B = 271;
    localparam int V2 = 272;
    localparam int V3 = 273;
    localparam int V4 = 274;
    watchdog_cycles = 30000;
    st.idle_noise = 1'b1;
    start();
    class_write(1, 1, 1);
    class_write(3, 2, 0, 0);
    fill(4);

    // Two new flows in one bucket back to back, under the default secret. Six flows in buckets
    // (100, 101) and eight in (102, 103) leave ways 0 to 2 of table 0 bucket 100 and ways 0 to 3 of
    // table 1 bucket 103 taken. A in (100, 101) goes to table 0 way 3 with 4 free ways against 4,
    // and B in (100, 103) right behind it finds 3 against 3 only if it sees A's write, so it takes
    // way 4; a B that missed A would overwrite way 3.
    for (int i = 0; i < 6; i++) fill_a[i] = st.find_key(DEFAULT_SECRET, 100, 101);
    for (int i = 0; i < 8; i++) fill_b[i] = st.find_key(DEFAULT_SECRET, 102, 103);
    key_a = st.find_key(DEFAULT_SECRET, 100, 101);
    key_b = st.find_key(DEFAULT_SECRET, 100, 103);
    for (int i = 0; i < 6; i++) desc(fill_a[i], 250 + i, 4'd3);
    for (int i = 0; i < 8; i++) desc(fill_b[i], 260 + i, 4'd3);
    fill(4);
    t[0] = cfg(OP_COUNTER_READ, 8'(CNT_INSERTS), 64'd0, 1'b1);
    t[1] = cfg(OP_COUNTER_READ, 8'(CNT_HITS), 64'd0, 1'b1);
    desc(key_a, A, 4'd1);
    desc(key_b, B, 4'd1);
    fill(3);
    desc(key_a, A, 4'd1);
    fill(5);
    desc(key_b, B, 4'd1);
    t[2] = cfg(OP_COUNTER_READ, 8'(CNT_INSERTS));
    t[3] = cfg(OP_COUNTER_READ, 8'(CNT_HITS));
    settle(12);
    expect_at(A, 0, 100, 3, 1, "first of two new flows in one bucket");
    expect_at(B, 0, 100, 4, 1, "second of two new flows in one bucket");
    check(mirrors_of(A) == 1 && mirrors_of(B) == 1,
          $sformatf("first-1 flows mirrored %0d and %0d times, not once each", mirrors_of(A), mirrors_of(B)));
    check(resp(t[2]) == 2 && resp(t[3]) == 2, $sformatf("two new flows and their second packets: %0d inserts, %0d hits, not 2 and 2",
                                                         resp(t[2]), resp(t[3])));

    steer_secret();
    fill(4);

    // Back-to-back packets of flows with a stored count of 5: two under first-6 (the 6th mirrored,
    // the 7th not), three under every-8 and four under first-9. A repeated count moves or adds a
    // mirror request, and a skipped one moves the every-8 request.
    class_write(5, 1, 6);
    class_write(6, 2, 0, 3);
    class_write(7, 1, 9);
    fill(4);
    for (int k = 0; k < 5; k++) begin
      desc(steer_key(V2, 24, 25, 20'h0_0190), V2, 4'd5);
      desc(steer_key(V3, 26, 27, 20'h0_0191), V3, 4'd6);
      desc(steer_key(V4, 28, 29, 20'h0_0192), V4, 4'd7);
      idle(4);
    end
    burst_seq[0] = st.seq + 32'd1;
    for (int i = 0; i < 2; i++) desc(steer_key(V2, 24, 25, 20'h0_0190), V2, 4'd5);
    idle(4);
    burst_seq[1] = st.seq + 32'd2;
    for (int i = 0; i < 3; i++) desc(steer_key(V3, 26, 27, 20'h0_0191), V3, 4'd6);
    idle(4);
    burst_seq[2] = st.seq;
    for (int i = 0; i < 4; i++) desc(steer_key(V4, 28, 29, 20'h0_0192), V4, 4'd7);
    settle(12);
    check(mirrors_of(V2) == 6 && count_of(V2) == 6 && sc.last_mirror(V2)[35:4] == burst_seq[0] - 32'd1,
          $sformatf("two back to back behind count 5: %0d mirrors, last count %0d", mirrors_of(V2), count_of(V2)));
    check(mirrors_of(V3) == 1 && count_of(V3) == 8 && sc.last_mirror(V3)[35:4] == burst_seq[1],
          $sformatf("three back to back behind count 5: %0d mirrors, last count %0d", mirrors_of(V3), count_of(V3)));
    check(mirrors_of(V4) == 9 && count_of(V4) == 9 && sc.last_mirror(V4)[35:4] == burst_seq[2] + 32'd3,
          $sformatf("four back to back behind count 5: %0d mirrors, last count %0d", mirrors_of(V4), count_of(V4)));

    // one flow back to back
    for (int i = 0; i < 20; i++) desc(steer_key(100, 10, 11, 20'h0_0100), 100, 4'd3);

    // one bucket pair at distances 2, 3 and 4, with gaps
    for (int k = 0; k < 6; k++)
      for (int i = 0; i < 2; i++) desc(steer_key(101 + i, 20, 21, 20'h0_0200 + 20'(i)), 101 + i, 4'd3);
    for (int k = 0; k < 4; k++)
      for (int i = 0; i < 3; i++) desc(steer_key(101 + i, 20, 21, 20'h0_0200 + 20'(i)), 101 + i, 4'd3);
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 4; i++) desc(steer_key(101 + i, 20, 21, 20'h0_0200 + 20'(i)), 101 + i, 4'd3);
      idle(k);
    end

    // two new flows into one bucket in consecutive cycles
    desc(steer_key(110, 30, 31, 20'h0_0300), 110, 4'd3);
    desc(steer_key(111, 30, 31, 20'h0_0301), 111, 4'd3);
    desc(steer_key(112, 32, 33, 20'h0_0302), 112, 4'd3);
    desc(steer_key(113, 32, 34, 20'h0_0303), 113, 4'd3);

    // filling one bucket pair back to back, one flow too many, then one with a free table 1 bucket
    for (int i = 0; i <= 2 * WAYS; i++) desc(steer_key(120 + i, 40, 41, 20'h0_0400 + 20'(i)), 120 + i, 4'd3);
    desc(steer_key(119, 40, 42, 20'h0_04FF), 119, 4'd3);
    for (int i = 0; i <= 2 * WAYS; i++) desc(steer_key(120 + i, 40, 41, 20'h0_0400 + 20'(i)), 120 + i, 4'd3);

    // equal hashes from different keys share one entry
    desc(steer_key(140, 50, 51, 20'h0_0500), 140, 4'd3);
    desc(steer_key(141, 50, 51, 20'h0_0500), 141, 4'd3);
    settle(12);

    check(count_of(100) == 20, "back-to-back counts");
    check(mirrors_of(100) == 20, $sformatf("back-to-back flow mirrored %0d times", mirrors_of(100)));
    expect_at(101, 0, 20, 0, 6 + 4 + 4, "distance patterns, first flow");
    expect_at(102, 1, 21, 0, 6 + 4 + 4, "distance patterns, second flow");
    expect_at(103, 0, 20, 1, 4 + 4, "distance patterns, third flow");
    expect_at(104, 1, 21, 1, 4, "distance patterns, fourth flow");
    expect_at(110, 0, 30, 0, 1, "first new flow in a bucket");
    expect_at(111, 1, 31, 0, 1, "second new flow in the same buckets");
    expect_at(112, 0, 32, 0, 1, "new flow sharing bucket 0");
    expect_at(113, 1, 34, 0, 1, "next flow with a free table 1 bucket");
    for (int i = 0; i < 2 * WAYS; i++) expect_at(120 + i, i % 2, (i % 2) ? 41 : 40, i / 2, 2, "filled bucket pair");
    check(mirrors_of(120 + 2 * WAYS) == 0, "flow with both buckets full was mirrored");
    expect_at(119, 1, 42, 0, 1, "flow with bucket 0 full");
    expect_at(141, 0, 50, 0, 2, "second key with the same hash");

    // a flow in every way of one bucket pair, counted past 1,024, so every macro stores count bits 0 to 10
    for (int k = 0; k < 1100; k++) begin
      for (int i = 0; i < 2 * WAYS; i++)
        desc(steer_key(160 + i, 44, 45, 20'h5_5000 ^ (20'h0_1111 * 20'(i))), 160 + i, 4'd3);
      throttle();
    end

    // random traffic over a few rows, more flows than ways
    for (int i = 0; i < 3000; i++) begin
      int f;
      int r;
      r = st.rand_below(100);
      if (r < 20 && seq_flows.size() > 0) f = seq_flows[seq_flows.size() - 1];
      else if (r < 30 && seq_flows.size() > 2) f = seq_flows[seq_flows.size() - 3];
      else f = st.rand_below(40);
      seq_flows.push_back(f);
      if (r >= 96) idle(st.rand_below(3) + 1);
      desc(steer_key(200 + f, 7'(60 + f % 3), 7'(61 + (f / 3) % 3), 20'h0_0600 + 20'(f)), 200 + f, 4'd3);
      throttle();
    end
    settle(12);
    for (int i = 0; i < 2 * WAYS; i++) expect_at(160 + i, i % 2, (i % 2) ? 45 : 44, i / 2, 1100, "flow in every way");
  endtask

  // packet count wrap

  task automatic test_wrap();
    int na;
    int nb;
    bit [7:0] t;
    bit [319:0] key_a;
    bit [319:0] key_b;
    bit [319:0] key_f;
    localparam int A = 10;
    localparam int B = 11;
    localparam int F = 12;
    watchdog_cycles = 180000;
    start();
    steer_secret();
    class_write(1, 1, 8);
    class_write(2, 2, 0, 6);
    void'(cfg(OP_COUNTER_READ, 8'(CNT_MIRRORS), 64'd0, 1'b1));
    key_a = steer_key(A, 90, 91, 20'h0_A000);
    key_b = steer_key(B, 100, 101, 20'h0_B000);
    key_f = steer_key(F, 110, 111, 20'h0_F000);

    // seven flows ahead of A alternate between the tables and leave A table 1 way 3, so the wrapped
    // bit also crosses a macro other than table 0 way 0
    for (int i = 0; i < 7; i++) desc(steer_key(20 + i, 90, 91, 20'h0_2000 + 20'(i)), 20 + i, 4'd0);

    // each flow returns at distances 1, 2, 3 and 4, so the wrapped bit is set and kept through every
    // forwarding path; the lone first B puts the two wraps at different distances
    na = 65545;
    nb = 65545 - 1;
    desc(key_b, B, 4'd2);
    while (na > 0 || nb > 0) begin
      for (int pos = 0; pos < 10; pos++) begin
        if ((pos == 0 || pos == 1 || pos == 3 || pos == 6) && na > 0) begin
          desc(key_a, A, 4'd1);
          na--;
        end else if ((pos == 2 || pos == 4 || pos == 5 || pos == 8) && nb > 0) begin
          desc(key_b, B, 4'd2);
          nb--;
        end else begin
          desc(key_f, F, 4'd0);
        end
      end
      throttle();
    end
    t = cfg(OP_COUNTER_READ, 8'(CNT_MIRRORS));
    settle(12);
    check(mirrors_of(A) == 8, $sformatf("first-8 flow mirrored %0d times, not 8", mirrors_of(A)));
    check(mirrors_of(B) == 1024, $sformatf("every-64 flow mirrored %0d times, not 1024", mirrors_of(B)));
    check(mirrors_of(F) == 0, "flow of class 0 mirrored");
    check(resp(t) == 1032, $sformatf("MIRRORS reads %0d, not 1032", resp(t)));
    check(sc.last_mirror(A)[80] == 0 && count_of(A) == 8, "last mirror of the first-8 flow");
    expect_at(A, 1, 91, 3, 8, "first-8 flow");
    check(sc.last_mirror(B)[80] == 1 && count_of(B) == 0, "last mirror of the every-64 flow is not at the wrap");
  endtask

  // aging, time wrap and scrubber

  // keeps the slots busy, so no scrub is issued until the bench wants one
  task automatic test_aging();
    bit [7:0] t[8];
    // every Gray bit above 16 is set here, and clear in the later phases
    localparam bit [47:0] GRAY_HIGH = 48'hAAAA_AAAA_0000;
    watchdog_cycles = 30000;
    busy_mode = 1'b1;
    start();
    steer_secret();
    class_write(3, 2, 0, 0);
    aging_write(100, 0);
    action(IT_TIME_COUNT, 0);
    time_load(GRAY_HIGH + 48'd1000);

    // aged entries reclaimed by a new flow, the owner inserts afresh
    for (int i = 0; i < 6; i++) desc(steer_key(800 + i, 10, 20, 20'h8_0000 + 20'(i)), 800 + i, 4'd3);
    t[0] = cfg(OP_COUNTER_READ, 8'(CNT_RECLAIMS), 64'd0, 1'b1);
    time_load(GRAY_HIGH + 48'd1200);
    desc(steer_key(806, 10, 20, 20'h8_0006), 806, 4'd3);
    desc(steer_key(801, 10, 20, 20'h8_0001), 801, 4'd3);
    t[1] = cfg(OP_COUNTER_READ, 8'(CNT_RECLAIMS), 64'd0, 1'b1);

    // the age limit is exceeded, not reached
    desc(steer_key(810, 30, 31, 20'h8_1000), 810, 4'd3);
    time_load(GRAY_HIGH + 48'd1300);
    desc(steer_key(810, 30, 31, 20'h8_1000), 810, 4'd3);
    time_load(GRAY_HIGH + 48'd1401);
    desc(steer_key(810, 30, 31, 20'h8_1000), 810, 4'd3);
    settle(12);
    check(resp(t[1]) == 5, $sformatf("a new flow reclaimed %0d aged entries, not 5", resp(t[1])));
    expect_at(806, 0, 10, 0, 1, "new flow over aged entries");
    expect_at(801, 1, 20, 0, 1, "owner of a reclaimed entry");
    expect_at(810, 0, 30, 0, 1, "flow one unit past the age limit");
    check(mirrors_of(810) == 3, "flow at the age limit");

    // returning flows reuse their aged entries in place
    for (int i = 0; i < 4; i++) desc(steer_key(820 + i, 40, 41, 20'h8_2000 + 20'(i)), 820 + i, 4'd3);
    time_load(GRAY_HIGH + 48'd1600);
    desc(steer_key(822, 40, 41, 20'h8_2002), 822, 4'd3);
    desc(steer_key(822, 40, 41, 20'h8_2002), 822, 4'd3);
    desc(steer_key(820, 40, 41, 20'h8_2000), 820, 4'd3);
    t[2] = cfg(OP_COUNTER_READ, 8'(CNT_RECLAIMS), 64'd0, 1'b1);
    settle(12);
    expect_at(822, 0, 40, 1, 2, "returning flow on its aged entry");
    expect_at(820, 1, 41, 0, 1, "owner of an entry reclaimed by a returning flow");
    check(resp(t[2]) == 3, $sformatf("returning flow reclaimed %0d entries, not 3", resp(t[2])));

    // running time across the 16-bit wrap, one unit per tb_clk
    action(IT_TIME_COUNT, 1);
    time_load(48'h0000_0001_FF00);
    for (int i = 0; i < 4; i++) desc(steer_key(830 + i, 7'(50 + i), 7'(50 + i), 20'h8_3000 + 20'(i)), 830 + i, 4'd3);
    fill(60);
    desc(steer_key(834, 54, 54, 20'h8_3004), 834, 4'd3);
    for (int k = 0; k < 12; k++) begin
      for (int i = 0; i < 4; i++) desc(steer_key(830 + i, 7'(50 + i), 7'(50 + i), 20'h8_3000 + 20'(i)), 830 + i, 4'd3);
      fill(96);
    end
    desc(steer_key(834, 54, 54, 20'h8_3004), 834, 4'd3);
    for (int i = 0; i < 4; i++) desc(steer_key(830 + i, 7'(50 + i), 7'(50 + i), 20'h8_3000 + 20'(i)), 830 + i, 4'd3);
    action(IT_TIME_COUNT, 0);
    fill(8);

    // a full turn of the time slice in steps of 4,096 units, at the widest age limit
    aging_write(32767, 0);
    time_load(48'h0000_0002_0100);
    for (int i = 0; i < 4; i++) desc(steer_key(840 + i, 7'(90 + i), 7'(90 + i), 20'h8_4000 + 20'(i)), 840 + i, 4'd3);
    // every load moves the time forward, because a load one unit back is a step of 65,535
    for (int k = 1; k <= 16; k++) begin
      if (k == 8) begin
        time_load(48'h0000_0002_0100 + 48'(32767));
        desc(steer_key(841, 91, 91, 20'h8_4001), 841, 4'd3);
      end
      time_load(48'h0000_0002_0100 + 48'(k * 4096));
      desc(steer_key(840, 90, 90, 20'h8_4000), 840, 4'd3);
      if (k == 8) desc(steer_key(842, 92, 92, 20'h8_4002), 842, 4'd3);
    end
    time_load(48'h0000_0002_0100 + 48'(65536 + 50));
    desc(steer_key(843, 93, 93, 20'h8_4003), 843, 4'd3);
    settle(12);
    for (int i = 0; i < 4; i++)
      check(count_of(830 + i) == 14, $sformatf("flow %0d across the wrap counts %0d, not 14", 830 + i,
                                                 count_of(830 + i)));
    expect_at(834, 0, 54, 0, 1, "flow idle across the wrap");
    check(count_of(840) == 17, $sformatf("flow refreshed every 4,096 units counts %0d", count_of(840)));
    expect_at(841, 0, 91, 0, 2, "age equal to the widest limit");
    expect_at(842, 0, 92, 0, 1, "age one above the widest limit");
    expect_at(843, 0, 93, 0, 1, "age 65,586 after a full turn of the time slice");

    // other time slices: shift 5, and a shift of 63 stored as 32
    aging_write(100, 5);
    time_load(48'h5555_0000_1000);
    desc(steer_key(860, 100, 100, 20'h8_6000), 860, 4'd3);
    time_load(48'h5555_0000_1000 + 48'(64 * 32 + 31));
    desc(steer_key(860, 100, 100, 20'h8_6000), 860, 4'd3);
    settle(12);
    check(count_of(860) == 2, $sformatf("age 64 at shift 5 gives count %0d, not 2", count_of(860)));
    time_load(48'h5555_0000_1000 + 48'((64 + 101) * 32));
    desc(steer_key(860, 100, 100, 20'h8_6000), 860, 4'd3);
    aging_write(100, 63);
    time_load(48'h0005_0000_0000);
    desc(steer_key(861, 101, 101, 20'h8_6001), 861, 4'd3);
    time_load(48'h0005_FFFF_FFFF);
    desc(steer_key(861, 101, 101, 20'h8_6001), 861, 4'd3);
    settle(12);
    check(count_of(861) == 2, $sformatf("same unit at shift 32 gives count %0d, not 2", count_of(861)));
    time_load(48'h006A_0000_0000);
    desc(steer_key(861, 101, 101, 20'h8_6001), 861, 4'd3);
    settle(12);
    expect_at(860, 0, 100, 0, 1, "age 101 at shift 5");
    expect_at(861, 0, 101, 0, 1, "age 101 at shift 32");

    // A time_shift write moves the core time for every slot behind it. At shift 12 the time is 2,048
    // and five flows are 5 packets old at 2,048; shift 11 makes the time 4,096, past the age limit of
    // 1,000, so the two flows ahead of the write hit and the three in slots 1 to 3 behind it restart.
    aging_write(1000, 12);
    time_load(48'h0000_0080_0000);
    for (int k = 0; k < 5; k++)
      for (int i = 0; i < 5; i++) desc(steer_key(870 + i, 7'(110 + i), 7'(110 + i), 20'h8_7000 + 20'(i)), 870 + i, 4'd3);
    fill(4);
    t[6] = cfg(OP_COUNTER_READ, 8'(CNT_INSERTS), 64'd0, 1'b1);
    desc(steer_key(871, 111, 111, 20'h8_7001), 871, 4'd3);
    desc(steer_key(870, 110, 110, 20'h8_7000), 870, 4'd3);
    aging_write(1000, 11);
    for (int i = 2; i < 5; i++) desc(steer_key(870 + i, 7'(110 + i), 7'(110 + i), 20'h8_7000 + 20'(i)), 870 + i, 4'd3);
    t[7] = cfg(OP_COUNTER_READ, 8'(CNT_INSERTS));
    settle(12);
    expect_at(870, 0, 110, 0, 6, "flow directly ahead of a time_shift write");
    expect_at(871, 0, 111, 0, 6, "flow two slots ahead of a time_shift write");
    for (int i = 2; i < 5; i++)
      expect_at(870 + i, 0, 110 + i, 0, 1, $sformatf("flow in slot %0d behind a time_shift write", i - 1));
    check(resp(t[7]) == 3, $sformatf("%0d inserts behind a time_shift write, not 3", resp(t[7])));

    // The entry written three slots ahead comes from the forwarding register, and a time_shift write
    // between the two packets ages it: X at shift 11 and time 2,048 (bit 12 clear), then a write of
    // shift 10 (time 4,096), another flow, and X again, which must restart.
    time_load(48'h0008_0040_0000);
    t[6] = cfg(OP_COUNTER_READ, 8'(CNT_INSERTS), 64'd0, 1'b1);
    desc(steer_key(875, 115, 115, 20'h8_7005), 875, 4'd3);
    aging_write(1000, 10);
    desc(steer_key(876, 116, 116, 20'h8_7006), 876, 4'd3);
    desc(steer_key(875, 115, 115, 20'h8_7005), 875, 4'd3);
    t[7] = cfg(OP_COUNTER_READ, 8'(CNT_INSERTS));
    settle(12);
    check(mirrors_of(875) == 2, $sformatf("flow X mirrored %0d times, not 2", mirrors_of(875)));
    expect_at(875, 0, 115, 0, 1, "flow three slots behind its own packet and behind a time_shift write");
    check(resp(t[7]) == 3, $sformatf("%0d inserts around a forwarded entry aged by a time_shift write, not 3", resp(t[7])));

    // The same with the age window wrapped through 0: at shift 12 the time is 33,768 (bit 12 clear),
    // and shift 11 makes it 2,000, a step past the widest age limit, with the window from 34,769 to 2,000.
    aging_write(32767, 12);
    time_load(48'h0000_083E_8000);
    t[6] = cfg(OP_COUNTER_READ, 8'(CNT_INSERTS), 64'd0, 1'b1);
    desc(steer_key(877, 117, 117, 20'h8_7007), 877, 4'd3);
    aging_write(32767, 11);
    desc(steer_key(878, 118, 118, 20'h8_7008), 878, 4'd3);
    desc(steer_key(877, 117, 117, 20'h8_7007), 877, 4'd3);
    t[7] = cfg(OP_COUNTER_READ, 8'(CNT_INSERTS));
    settle(12);
    check(mirrors_of(877) == 2, $sformatf("flow X mirrored %0d times in a wrapped window, not 2", mirrors_of(877)));
    expect_at(877, 0, 117, 0, 1, "flow three slots behind its own packet, aged in a wrapped window");
    check(resp(t[7]) == 3, $sformatf("%0d inserts around a forwarded entry aged in a wrapped window, not 3", resp(t[7])));

    // dead flows reclaimed by the scrubber
    aging_write(100, 0);
    time_load(48'd5000);
    for (int i = 0; i < 16; i++) begin
      desc(steer_key(850 + 2 * i, 7'(70 + i), 7'(70 + i), 20'h8_5000 + 20'(2 * i)), 850 + 2 * i, 4'd3);
      desc(steer_key(851 + 2 * i, 7'(70 + i), 7'(70 + i), 20'h8_5001 + 20'(2 * i)), 851 + 2 * i, 4'd3);
    end
    t[3] = cfg(OP_COUNTER_READ, 8'(CNT_RECLAIMS), 64'd0, 1'b1);
    time_load(48'd5300);
    action(IT_ALIGN_SCRUB);
    idle(128 * 64 + 400);
    fill(2);
    t[4] = cfg(OP_COUNTER_READ, 8'(CNT_RECLAIMS));
    for (int i = 0; i < 16; i++) desc(steer_key(851 + 2 * i, 7'(70 + i), 7'(70 + i), 20'h8_5001 + 20'(2 * i)), 851 + 2 * i, 4'd3);
    t[5] = cfg(OP_COUNTER_READ, 8'(CNT_RECLAIMS));
    settle(12);
    // every reclaim so far is counted, including those of the earlier phases
    check(resp(t[4]) >= 32, $sformatf("scrubber reclaimed %0d entries", resp(t[4])));
    check(resp(t[5]) == resp(t[4]), "returning flows found entries the scrubber should have cleared");
    for (int i = 0; i < 16; i++) expect_at(851 + 2 * i, 0, 70 + i, 0, 1, "flow returning after the scrubber");
  endtask

  // power-up with unknown state, the four-state run

  task automatic test_dr1();
    bit [7:0] t[8];
    bit [7:0] first;
    watchdog_cycles = 3000;
    idle(6);
    action(IT_TB_RST_RELEASE);
    idle(4);
    action(IT_RST_RELEASE);
    idle(152);
    for (int c = 0; c < 16; c++) desc(flow_key(3000 + c), 3000 + c, 4'(c));
    first = cfg(OP_COUNTER_READ, 8'(CNT_DESCRIPTORS));
    for (int c = 0; c < 16; c++) class_write(c, 2, 0, 0);
    for (int c = 0; c < 16; c++) desc(flow_key(3000 + c), 3000 + c, 4'(c));
    for (int i = 0; i < 8; i++) t[i] = cfg(OP_COUNTER_READ, 8'(i));
    settle(12);
    check(resp(first) == 16, "descriptor count after power-up");
    check(resp(t[CNT_DESCRIPTORS]) == 32, "descriptor count after power-up");
    check(resp(t[CNT_HITS]) == 16 && resp(t[CNT_INSERTS]) == 16, "hits and inserts after power-up");
    check(resp(t[CNT_MIRRORS]) == 16, "mirror count after power-up");
    for (int c = 0; c < 16; c++) check(count_of(3000 + c) == 2, "mirror count of a class");
  endtask

  // test mode with scan_en low: both resets act and release straight from their ports

  task automatic test_testmode();
    bit [7:0] t[12];
    localparam int Z = 1250;
    localparam bit [47:0] HELD = 48'h0000_0777_1000;
    watchdog_cycles = 8000;
    test_mode = 1'b1;

    // power-up: the first edge that samples rst_n high ends the reset
    idle(6);
    action(IT_TB_RST_RELEASE);
    idle(3);
    desc(flow_key(1201), 1201, 4'd3);
    action(IT_RST_RELEASE);
    desc(flow_key(1202), 1202, 4'd3);
    t[0] = cfg(OP_COUNTER_READ, 8'(CNT_DESCRIPTORS));
    t[1] = cfg(OP_COUNTER_READ, 8'(CNT_CONFIG));
    fill(130);

    // traffic as in functional mode, with idle gaps for the scrubber
    class_write(1, 1, 4);
    class_write(3, 2, 0, 0);
    class_write(5, 2, 0, 3);
    class_write(9, 1, 16);
    fill(4);
    for (int k = 0; k < 4; k++) begin
      mixed_traffic(400, 97, 1400, 200);
      idle(80);
    end

    // one-cycle core reset with mirror requests in flight
    for (int i = 0; i < 40; i++) desc(flow_key(1300 + i % 4), 1300 + i % 4, 4'd3);
    action(IT_RST);
    desc(flow_key(1300), 1300, 4'd3);
    action(IT_RST_RELEASE);

    // cycles r to r + 124 untracked, r + 125 tracked
    desc(flow_key(1310), 1310, 4'd3);
    class_write(3, 2, 0, 0);
    t[2] = cfg(OP_COUNTER_READ, 8'(CNT_DESCRIPTORS));
    for (int i = 0; i < 122; i++) desc(flow_key(1311), 1311, 4'd3);
    desc(flow_key(1312), 1312, 4'd3);
    desc(flow_key(1312), 1312, 4'd3);
    t[3] = cfg(OP_COUNTER_READ, 8'(CNT_UNTRACKED));
    t[4] = cfg(OP_COUNTER_READ, 8'(CNT_INSERTS));
    t[5] = cfg(OP_COUNTER_READ, 8'(CNT_CONFIG));
    settle(12);
    check(resp(t[0]) == 1, $sformatf("DESCRIPTORS after power-up reads %0d, not 1", resp(t[0])));
    check(resp(t[1]) == 1, $sformatf("CONFIG after power-up reads %0d, not 1", resp(t[1])));
    check(resp(t[2]) == 1, $sformatf("DESCRIPTORS after the pulse reads %0d, not 1", resp(t[2])));
    check(resp(t[3]) == 123, $sformatf("UNTRACKED after the sweep reads %0d, not 123", resp(t[3])));
    check(resp(t[4]) == 1, $sformatf("INSERTS after the sweep reads %0d, not 1", resp(t[4])));
    check(resp(t[5]) == 4, $sformatf("CONFIG after the pulse reads %0d, not 4", resp(t[5])));
    check(mirrors_of(1310) == 0 && mirrors_of(1311) == 0, "descriptor inside the reset sweep was mirrored");
    check(mirrors_of(1312) == 2 && count_of(1312) == 2,
          $sformatf("first tracked flow: %0d mirrors, last count %0d", mirrors_of(1312), count_of(1312)));

    // time-base reset with the slots busy and the time held, so nothing ages before a probe
    busy_mode = 1'b1;
    void'(cfg(OP_FLUSH));
    fill(132);
    steer_secret();
    class_write(3, 2, 0, 0);
    aging_write(100, 0);
    action(IT_TIME_COUNT, 0);
    time_load(HELD);
    t[6] = cfg(OP_COUNTER_READ, 8'(CNT_INSERTS));
    desc(steer_key(Z, 50, 50, 20'hABCDE), Z, 4'd3);
    fill(8);

    // a new time during the reset is not captured, so Z stays live
    action(IT_TB_RST);
    fill(12);
    time_load(HELD + 48'd1000);
    desc(steer_key(Z, 50, 50, 20'hABCDE), Z, 4'd3);
    fill(8);

    // captured at the first tb_clk edge after the release; Z is probed in S4 ten cycles after the clk edge
    // that follows it, where aging has resumed in test mode and not yet through the synchronizers
    action(IT_TB_RST_RELEASE);
    action(IT_WAIT_TB_UP);
    fill(6);
    desc(steer_key(Z, 50, 50, 20'hABCDE), Z, 4'd3);
    fill(6);
    desc(steer_key(Z, 50, 50, 20'hABCDE), Z, 4'd3);
    t[7] = cfg(OP_COUNTER_READ, 8'(CNT_INSERTS));
    settle(12);
    check(resp(t[7]) == resp(t[6]) + 2, $sformatf("%0d inserts of Z across the time-base reset, not 2",
                                                   resp(t[7]) - resp(t[6])));
    check(mirrors_of(Z) == 4, $sformatf("flow Z mirrored %0d times, not 4", mirrors_of(Z)));
    expect_at(Z, 0, 50, 0, 2, "Z after the time-base reset");
    test_reset_between_edges();
  endtask

  // line rate starves the scrubber while the time runs past a wrap

  task automatic test_starve();
    localparam int F = 900;
    localparam int G = 901;
    localparam int H = 902;
    localparam int H2 = 903;
    localparam int X = 904;
    localparam int Y = 905;
    localparam int N0 = 906;
    localparam int N1 = 907;
    localparam int L = 908;
    localparam int NK = 909;
    localparam int S0 = 920;
    localparam int S1 = 940;
    localparam int K = 960;
    localparam int E = 2000;
    localparam bit [47:0] BASE = 48'h0000_0005_0000;
    localparam bit [47:0] BASE2 = 48'h0000_0007_0000;
    bit [319:0] key_f;
    bit [319:0] key_g;
    bit [319:0] key_h;
    bit [319:0] key_h2;
    bit [319:0] key_x;
    bit [319:0] key_y;
    bit [7:0] t[8];
    int rows[$];
    watchdog_cycles = 12000;
    start();
    steer_secret();
    class_write(6, 1, 100);
    class_write(3, 2, 0, 0);
    aging_write(1000, 0);
    action(IT_TIME_COUNT, 0);
    time_load(BASE + 48'd500);
    key_f = steer_key(F, 100, 110, 20'h9_0F00);
    key_g = steer_key(G, 20, 21, 20'h9_0A00);
    key_h = steer_key(H, 70, 71, 20'h9_0B00);
    key_h2 = steer_key(H2, 80, 81, 20'h9_0C00);
    key_x = steer_key(X, 90, 91, 20'h9_0D00);
    key_y = steer_key(Y, 90, 92, 20'h9_0E00);

    // F counted past its first 100, and an entry in every row of both tables
    for (int i = 0; i < 300; i++) desc(key_f, F, 4'd6);
    for (int r = 0; r < ROWS; r++)
      if (r < 40 || r > 47) begin
        rows.push_back(r);
        for (int i = 0; i < 2; i++) desc(steer_key(E + 2 * r + i, 7'(r), 7'(r), 20'h3_0000 + 20'(2 * r + i)), E + 2 * r + i, 4'd3);
      end

    // both buckets of (40, 41) and of (44, 45) full
    for (int i = 0; i < 2 * WAYS; i++) begin
      desc(steer_key(S0 + i, 40, 41, 20'h4_0000 + 20'(i)), S0 + i, 4'd3);
      desc(steer_key(S1 + i, 44, 45, 20'h4_1000 + 20'(i)), S1 + i, 4'd3);
    end

    // G alone at line rate while the time runs 65,600 units; no slot is empty, so nothing is scrubbed
    for (int j = 1; j <= 5; j++) begin
      for (int i = 0; i < 200; i++) desc(key_g, G, 4'd0);
      time_load(BASE + 48'd500 + 48'(j * 13120));
    end
    for (int i = 0; i < 200; i++) desc(key_g, G, 4'd0);
    t[0] = cfg(OP_COUNTER_READ, 8'(CNT_INSERTS), 64'd0, 1'b1);
    desc(key_f, F, 4'd6);
    for (int i = 0; i < 6; i++) desc(key_g, G, 4'd0);
    desc(key_f, F, 4'd6);
    t[1] = cfg(OP_COUNTER_READ, 8'(CNT_INSERTS));

    // Entries whose row ages alone make them free: N0 finds 7 in table 0 against an empty table 1
    // bucket and takes way 0 there; N1 finds 7 in table 1 against 6 free ways beside a fresh entry
    // of L in table 0 and takes table 1. One way short in either table moves the flow.
    desc(steer_key(N0, 40, 42, 20'h4_2000), N0, 4'd3);
    desc(steer_key(L, 46, 47, 20'h4_2001), L, 4'd3);
    fill(4);
    desc(steer_key(N1, 46, 45, 20'h4_2002), N1, 4'd3);
    desc(steer_key(S0 + 1, 40, 41, 20'h4_0001), S0 + 1, 4'd3);
    desc(steer_key(S1, 44, 45, 20'h4_1000), S1, 4'd3);

    // every row's entries return, aged by their row ages alone
    foreach (rows[k])
      for (int i = 0; i < 2; i++)
        desc(steer_key(E + 2 * rows[k] + i, 7'(rows[k]), 7'(rows[k]), 20'h3_0000 + 20'(2 * rows[k] + i)), E + 2 * rows[k] + i,
             4'd3);
    settle(12);
    check(count_of(F) == 2 && mirrors_of(F) == 102,
          $sformatf("flow unseen for 65,600 units at an age limit of 1,000: %0d mirrors, last count %0d, not 102 and 2",
                    mirrors_of(F), count_of(F)));
    expect_at(F, 0, 100, 0, 2, "flow unseen for 65,600 units");
    check(resp(t[1]) == 1, $sformatf("%0d inserts behind the time run, not 1", resp(t[1])));
    expect_at(N0, 0, 40, 0, 1, "new flow over a table 0 bucket aged by its row age");
    expect_at(N1, 1, 45, 0, 1, "new flow over a table 1 bucket aged by its row age");
    expect_at(S0 + 1, 1, 41, 0, 1, "flow returning to a starved table 1 row");
    expect_at(S1, 0, 44, 0, 1, "flow returning to a starved table 0 row");
    foreach (rows[k])
      for (int i = 0; i < 2; i++)
        check(mirrors_of(E + 2 * rows[k] + i) == 2 && count_of(E + 2 * rows[k] + i) == 1,
              $sformatf("flow %0d of starved row %0d: %0d mirrors, last count %0d, not 2 and 1", E + 2 * rows[k] + i,
                        rows[k], mirrors_of(E + 2 * rows[k] + i), count_of(E + 2 * rows[k] + i)));

    // Row ages at the widest limit, times from BASE2: H returns every 12,500 units or less, H2 every
    // 25,000 or less (once with row age 2), X is left 31,800 units before Y visits its row and returns
    // 74,000 units after it was written, where the 16-bit distance alone reads 8,464. Both buckets of
    // (30, 31) hold live flows from 32,800 on, past the point where the age window stops wrapping,
    // so NK finds no free way.
    void'(cfg(OP_FLUSH));
    fill(130);
    aging_write(32767, 0);
    time_load(BASE2 + 48'd1000);
    desc(key_x, X, 4'd3);
    desc(key_h, H, 4'd3);
    desc(key_h2, H2, 4'd3);
    t[2] = cfg(OP_COUNTER_READ, 8'(CNT_INSERT_FAILS), 64'd0, 1'b1);
    begin
      int points[8] = '{13500, 26000, 32800, 45000, 57000, 69000, 75000, 87000};
      foreach (points[p]) begin
        for (int i = 0; i < 100; i++) desc(key_g, G, 4'd0);
        time_load(BASE2 + 48'(points[p]));
        desc(key_h, H, 4'd3);
        if (p % 2 == 1) desc(key_h2, H2, 4'd3);
        if (points[p] == 32800) begin
          desc(key_y, Y, 4'd3);
          for (int i = 0; i < 2 * WAYS; i++) desc(steer_key(K + i, 30, 31, 20'h5_0000 + 20'(i)), K + i, 4'd3);
        end
        if (points[p] == 45000 || points[p] == 57000) desc(steer_key(NK, 30, 31, 20'h5_0FFF), NK, 4'd3);
        if (points[p] == 75000) begin
          t[4] = cfg(OP_COUNTER_READ, 8'(CNT_HITS), 64'd0, 1'b1);
          desc(key_x, X, 4'd3);
          t[5] = cfg(OP_COUNTER_READ, 8'(CNT_HITS));
        end
      end
    end
    t[3] = cfg(OP_COUNTER_READ, 8'(CNT_INSERT_FAILS));
    for (int i = 0; i < 100; i++) desc(key_g, G, 4'd0);
    settle(12);
    expect_at(H, 0, 70, 0, 9, "flow refreshed every 12,500 units across 86,000");
    expect_at(H2, 0, 80, 0, 5, "flow refreshed every 25,000 units across 86,000");
    expect_at(X, 0, 90, 0, 1, "flow 74,000 units old whose row was visited 42,200 units before");
    check(mirrors_of(X) == 2, $sformatf("flow X mirrored %0d times, not 2", mirrors_of(X)));
    check(resp(t[5]) == 0, "the return of X counts as a hit");
    expect_at(Y, 1, 92, 0, 1, "flow visiting the row of X");
    check(resp(t[3]) == 2 && mirrors_of(NK) == 0,
          $sformatf("new flow against two buckets of live flows: %0d insert failures, %0d mirrors, not 2 and 0",
                    resp(t[3]), mirrors_of(NK)));
    for (int i = 0; i < 2 * WAYS; i++) expect_at(K + i, i % 2, 30 + i % 2, i / 2, 1, "live flow beside a failed insert");
  endtask
