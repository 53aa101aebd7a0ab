Release 1.2: power recovery of the 1.0 GHz product (run 11)
============================================================

Release 1.2 is the release 1.1 function at 1.0 GHz in a new layout of level ``fms_lp``, with the outline, pins, port budgets, reserved tracks, rules and bump plan of release 1.0, and a power goal of 77.0 mW on the sign-off workload at TT, against 118.2 mW for release 1.1.

Where the power goes
--------------------

The breakdown below was taken from the release runs of releases 1.1 and 2.0 before any RTL of release 1.2 was written: release 1.1 (``fms_eco``, the routed ECO layout at 1.0 ns) and release 2.0 (``fms_1g2``, its own layout at 833 ps), each from its whole sign-off run at release after the release bars (``release_bars_derived.rst``), on the layouts that 444cfd8 signs off. The classes are those of the sign-off report. The unit split is ``scripts/power_breakdown.py`` on the run's power table (``power/instances.tsv``) and the routed netlist of the same layout: a register belongs to the unit that its name starts with, a cell on the way back from a clock pin to the clock network, and any other cell to the unit of the nearest register or macro that it drives (``macro inputs`` for the address, data and mask buffers of the macros).

====================================  ==================  ==================
Class (mW)                            1.1 at 1.0 ns       2.0 at 833 ps
====================================  ==================  ==================
``power_mw``                          118.25              93.38
macro                                 105.20              77.11
 flat supply (2.0 or 2.4 mW a macro)  28.00               33.60
 leakage                              1.80                1.80
 clock energy and pins                75.39               41.70
clock network                         2.60                3.25
sequential                            4.35                5.33
combinational                         6.09                7.69
internal                              82.54               50.71
switching                             5.88                7.21
leakage                               1.83                1.86
====================================  ==================  ==================

====================  ======  =========  =========  ======  =========  =========
Unit (mW)             1.1     cells      share      2.0     cells      share
====================  ======  =========  =========  ======  =========  =========
macros                77.20   14         65.3%      43.51   14         46.6%
hash                  4.90    19,852     4.1%       6.06    20,962     6.5%
clock network         2.60    329        2.2%       3.25    342        3.5%
pipeline registers    1.83    3,389      1.6%       2.28    3,651      2.4%
match                 0.95    4,728      0.8%       1.20    4,863      1.3%
macro inputs          0.65    939        0.6%       0.79    1,027      0.8%
row ages              0.58    3,098      0.5%       0.70    2,972      0.7%
update                0.54    1,320      0.5%       0.67    1,328      0.7%
decide                0.40    2,654      0.3%       0.52    2,789      0.6%
config                0.32    2,504      0.3%       0.41    2,622      0.4%
time base             0.26    2,344      0.2%       0.31    2,222      0.3%
spare cells           -       -          -          0.08    126        0.1%
====================  ======  =========  =========  ======  =========  =========

The shares are of ``power_mw``, and the flat macro supply makes up the rest. Each ungated macro draws 5.38 mW of clock energy at 1.0 ns whether it is used or not. The row ages draw 0.58 mW for 512 flip-flops, almost all of it on their clock pins, because the one gate of the bank opens for every visit. The macro inputs draw 0.58 mW of switching, most of it on the write address, data and mask nets, which reach seven macros each and change with every operation in S5 whether or not a way is written.

The plan of recovery
--------------------

Each step acts on a class of the table, and each gain is expected from the figures above:

===  ==============================================================  ==============================================
No.  Step                                                            Expected gain at 1.0 ns
===  ==============================================================  ==============================================
1    read and write clock gates on every macro (release 2.0's)       about 40.6 mW (75.4 to 34.8 mW of clock energy, less 0.2 mW for the 28 gates)
2    the row-age bank gated by groups of eight rows                  about 0.5 mW (two groups of 16 flip-flops clocked on a visit, in place of 512)
3    the write address, data and mask of the table not written held  about 0.3 mW (half the write bus switching)
4    the clock tree: gates sized to their load                       about 0.2 mW (see below)
5    drive strength recovered after the tree where slack allows      up to 0.3 mW of the logic's 6.1 mW
===  ==============================================================  ==============================================

Step 1 alone leaves about 77.7 mW, so steps 2 to 5 must give up about 1 mW together. The key, stage and counter gates of release 1.0 are already open in every loaded cycle and standard-cell leakage is 0.02 mW at TT, so no step aims at them. Step 4 was first aimed at the tree's buffers. The first layout with steps 1 to 3 showed where its share lies: all 104 clock gates were ICGx8DC, sized up by repair after the tree, whose clock pin is 6.4 fF against 2.35 fF for the gates outside the DC family. They drew 0.46 mW and their clock pins load the trunk in every cycle, so step 4 keeps repair to the gates outside the DC family.
