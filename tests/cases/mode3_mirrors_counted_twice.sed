# MIRRORS adds the first-N and the every-Nth part, so a mode 3 packet that both select counts twice
# expect: BENCH ERROR cycle 881: output differs from the model
s/^    increment\[CNT_MIRRORS\]\[0\] = mirror;$/    increment[CNT_MIRRORS] = 4'(tracked \& rule.mode[0] \& ~op_wrapped \& (op_count <= rule.limit)) + 4'(tracked \& rule.mode[1] \& ((op_count \& count_mask) == '0));/
