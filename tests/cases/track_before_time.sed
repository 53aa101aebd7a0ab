# expect: BENCH ERROR cycle 173: output differs from the model
# descriptors read and tracked while the core has no time, so the first-8 flow is mirrored from its first packet
s/^  assign known_next = time_valid | (time_known & rst_n);$/  assign known_next = 1'b1;/
