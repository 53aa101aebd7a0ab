# one filler of the released 1.2 layout moved by one site to the east
# expect: manifest: MISMATCH
s/^\(    - FILLER_0_10 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( \)2700 1080\( ) N ;\)$/\12754 1080\2/
