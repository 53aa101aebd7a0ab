  // A core reset in test mode that spans a falling edge of clk and no rising edge. The port acts only at
  // a rising edge, so no register may change: a gate that opened on the falling edge would clear its
  // registers here.

  task automatic test_reset_between_edges();
    bit [7:0] earlier[19];
    bit [7:0] later[19];
    bit [63:0] rules[16];
    if (test_mode !== 1'b1) begin
      check(1'b0, "reset between edges needs test mode");
      return;
    end

    // every class entry, the aging register and a secret word hold values other than their reset values
    for (int c = 0; c < 16; c++) begin
      rules[c] = {38'd0, 2'(1 + c % 2), 4'd0, 4'(c), 16'h0100 + 16'(c)};
      class_write(c, 1 + c % 2, 16'h0100 + c, c);
    end
    aging_write(777, 9);
    void'(cfg(OP_SECRET_WRITE, 8'd2, 64'h0123_4567_89AB_CDEF));
    fill(4);
    for (int c = 0; c < 16; c++) earlier[c] = cfg(OP_CLASS_READ, 8'(c));
    earlier[16] = cfg(OP_AGING_READ);
    earlier[17] = cfg(OP_SECRET_READ, 8'd2);
    earlier[18] = cfg(OP_SECRET_READ, 8'd8);
    settle(12);

    // rst_n low from 0.2 to 0.7 of a period after a rising edge
    #(0.7 * period_ns);
    rst_n = 1'b0;
    #(0.5 * period_ns);
    rst_n = 1'b1;

    for (int c = 0; c < 16; c++) later[c] = cfg(OP_CLASS_READ, 8'(c));
    later[16] = cfg(OP_AGING_READ);
    later[17] = cfg(OP_SECRET_READ, 8'd2);
    later[18] = cfg(OP_SECRET_READ, 8'd8);
    settle(12);

    for (int c = 0; c < 16; c++)
      check(resp(earlier[c]) == rules[c] && resp(later[c]) == rules[c],
            $sformatf("class entry %0d reads %h before and %h after a reset between edges, not %h", c,
                      resp(earlier[c]), resp(later[c]), rules[c]));
    check(resp(earlier[16]) == 64'h0009_0309 && resp(later[16]) == 64'h0009_0309,
          $sformatf("aging register reads %h before and %h after a reset between edges", resp(earlier[16]),
                    resp(later[16])));
    check(resp(earlier[17]) == 64'h0123_4567_89AB_CDEF && resp(later[17]) == resp(earlier[17]),
          "shadow secret word 2 changed by a reset between edges");
    check(resp(later[18]) == resp(earlier[18]), "active secret word 0 changed by a reset between edges");
  endtask
