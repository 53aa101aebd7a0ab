# expect: slvt_share: FAIL
s/^\( *\)\(OR2x2\|FAx1\)_ASAP7_75t_R /\1\2_ASAP7_75t_SL /
