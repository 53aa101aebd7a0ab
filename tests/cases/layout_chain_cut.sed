# expect: every scan flip-flop on a chain
0,/ SI ) /s/( [^()]* SI ) //
