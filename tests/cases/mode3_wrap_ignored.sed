# the first-N part of mode 3 ignores the wrapped bit, so a flow past the count wrap is mirrored again at counts 1 to limit
# expect: BENCH ERROR cycle 66488: output differs from the model
s/^      mirror = ~op_wrapped & (op_count <= rule\.limit);$/      mirror = (~op_wrapped | rule.mode[1]) \& (op_count <= rule.limit);/
