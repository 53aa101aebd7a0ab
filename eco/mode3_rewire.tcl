# Release 2.1 on the routed release 2.0 layout: pins moved to other nets, no cell added or moved.
# In 2.0 the first-N term is AND3 _40159_ (A the compare, B ~mode[1], C mode[0]) and the every-Nth
# term OA211 _40122_ ((A1 | A2) & B & C, B mode[1], C ~mode[0]). Tying B of the first and C of the
# second high leaves each term enabled by one mode bit, so mode 3 takes both and no gate level is
# added on the compare paths. The high level comes from the nearest spare inverter, whose input is
# tied low in its group.
set eco_rewire {
    {spare_02_06_inv0 Y mode3_tie_high}
    {_40159_ B mode3_tie_high}
    {_40122_ C mode3_tie_high}
}
