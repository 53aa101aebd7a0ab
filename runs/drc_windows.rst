DRC window draws on the third routed layout
===========================================

The sign-off DRC of ASAP7 runs the flow's KLayout deck on 40 of the die's 200 windows of 10 um, drawn by a seed. To check more of the die, the ``drc`` check alone was run again on the layout of the passing whole run with further seeds, each into its own output folder. Every draw was clean.

======================  =====================  ==============================================
Seed                    Verdict                Markers in rules that stock blocks also break
======================  =====================  ==============================================
default (whole run)     PASS                   24,653
5                       PASS                   (recorded with the layout run)
9                       PASS                   (recorded with the layout run)
11                      PASS                   26,292
12                      PASS                   25,419
13                      PASS                   25,468
14                      PASS                   24,520
15                      PASS                   24,075
======================  =====================  ==============================================

That is eight draws of 40 windows. The draws can overlap and the run output does not name the windows it drew, so the number of distinct windows checked is not known. If the draws were independent, about four in five windows would have been checked at least once. No draw covers the whole die, and no full-die run was made.

Run 4 layout
------------

The same was done on the layout of run 4 (commit b726cbb), whose whole run made the default draw.
Every draw was clean.

======================  =====================  ==============================================
Seed                    Verdict                Markers in rules that stock blocks also break
======================  =====================  ==============================================
default (whole run)     PASS                   24,975
5                       PASS                   26,564
9                       PASS                   24,428
11                      PASS                   25,916
12                      PASS                   25,950
======================  =====================  ==============================================

That is five draws of 40 windows on this layout, with the same caveats: the draws can overlap, and no
full-die run was made.

Run 5 layout
------------

The same was done on the layout of run 5 (commit d3d450b), whose recorded whole run made the default
draw. Every draw was clean.

======================  =====================  ==============================================
Seed                    Verdict                Markers in rules that stock blocks also break
======================  =====================  ==============================================
default (whole run)     PASS                   24,895
5                       PASS                   26,611
9                       PASS                   24,437
11                      PASS                   25,754
12                      PASS                   26,145
======================  =====================  ==============================================

That is five draws of 40 windows on this layout, with the same limits as above: the windows may
overlap, and no full-die run was made.
