# mode 3 mirrors by the every-Nth rule alone: the first-N term is gated by a decode of mode 1
# expect: BENCH ERROR cycle 182: output differs from the model
s/^    if (rule\.mode\[0\]) begin$/    if (rule.mode == MODE_FIRST_N) begin/
