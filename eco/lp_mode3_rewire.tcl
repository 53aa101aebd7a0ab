# Release 1.3 on the routed release 1.2 layout: pins moved to other nets, no cell added or moved.
# In 1.2 the QN outputs of the mode registers carry the inverse of the mode bits. The first-N term
# starts at AND3 _41175_ (A a count term, B ~mode[1], C mode[0]) and the every-Nth term is AND5
# _41194_ (A to C the count and shift compare, D mode[1], E ~mode[0]). Tying B of the first and E
# of the second high leaves each term enabled by one mode bit, so mode 3 takes both and no gate
# level is added on the compare paths. B comes off its net by the trim list before the stage. The
# high level comes from the nearest spare inverter, whose input is tied low in its group.
set eco_rewire {
    {spare_02_05_inv0 Y mode3_tie_high}
    {_41194_ E mode3_tie_high}
    {_41175_ B mode3_tie_high}
}
