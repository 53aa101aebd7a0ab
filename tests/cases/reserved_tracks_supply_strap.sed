# expect: M6 track at 0.144 um: supply wire VDD
/^ *- VDD /a\
      + ROUTED M6 32 + SHAPE STRIPE ( 20000 144 ) ( 40000 144 )
