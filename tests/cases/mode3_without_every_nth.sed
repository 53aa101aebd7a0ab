# mode 3 mirrors by the first-N rule alone: the every-Nth term is gated by a decode of mode 2
# expect: BENCH ERROR cycle 302: output differs from the model
s/^    if (rule\.mode\[1\]) begin$/    if (rule.mode == MODE_EVERY_NTH) begin/
