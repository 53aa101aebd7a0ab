# expect: M7 track at 0.144 um: signal wire
0,/ + USE SIGNAL ;$/s/ + USE SIGNAL ;$/ + USE SIGNAL + ROUTED M7 ( 144 1000 ) ( 144 5000 ) ;/
