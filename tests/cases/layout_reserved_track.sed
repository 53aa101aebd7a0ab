# expect: one M6 track in 5 reserved, evenly spread
0,/- LAYER M6 RECT/{/- LAYER M6 RECT/d}
