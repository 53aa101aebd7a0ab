# expect: M6 reserved track at y = 0.144 um under an obstruction
/^    LAYER M6 ;$/a\
      RECT 0 0.1 195.48 0.19 ;
