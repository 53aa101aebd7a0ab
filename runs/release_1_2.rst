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

Each step, measured
-------------------

Each step was built through the clock tree in a copy of its own (``make lp-step-cts LP_STEP=N``), with the files of the later steps taken back, and its power estimated there (``make lp-step-power LP_STEP=N``). The estimate is ``flow/stage_power.tcl`` in OpenROAD at TT with placement parasitics and the workload activity of the netlist after the tree, which the sign-off run's power check simulates before it stops at extraction, because that check needs routed nets. The macros' flat 28.0 mW is added as sign-off adds it. Step 0 is the release 1.1 RTL in this flow with the spare cells, and it reads 119.28 mW against 118.25 mW for the routed release 1.1, so the estimate runs about 1 mW high there and 0.26 mW high on the release (76.93 against 76.67 mW routed).

====  ===================================  ========  ========  ========  ==============  ===========  ============
Step  Change                               Power     Gain      Expected  Clock network   Setup at SS  Cell area
====  ===================================  ========  ========  ========  ==============  ===========  ============
0     release 1.1 RTL in this flow         119.28                        3.41 mW         +17.6 ps     5,531 um2
1     macro clock gates                    78.20     -41.08    -40.6     2.83 mW         +28.1 ps     5,548 um2
2     row-age groups                       78.57     +0.37     -0.5      3.55 mW         +7.9 ps      5,639 um2
3     write ports held per table           77.48     -1.09     -0.3      2.91 mW         +17.5 ps     5,571 um2
4     clock gates out of the DC family     76.97     -0.51     -0.2      2.41 mW         +14.4 ps     5,523 um2
5     drive strength after the tree        76.93     -0.04     to -0.3   2.41 mW         +8.7 ps      5,518 um2
====  ===================================  ========  ========  ========  ==============  ===========  ============

Power and gains are in mW after the clock tree, setup is the flow's estimate at SS after the tree's repair, and the area is that of the movable cells there. Step 1 gives what the breakdown predicts: the macros' clock energy falls from 75.3 to 34.7 mW. Step 2 takes the row ages from 0.58 to 0.11 mW, but the tree builder answered the 32 new gates with 471 leaf buffers in place of 256 and 45 ps more latency, and the clock network rose by 0.72 mW. Step 3 adds two gates and 57 clock sinks, and with it the builder went back to 281 leaf buffers, so its gain holds the part of step 2 that the tree had hidden: the row ages stay at 0.10 mW and the macro inputs fall from 0.62 to 0.36 mW. The two steps together give 1.09 mW against 0.8 mW expected. Step 4 leaves every gate at ICGx3 to ICGx5 and takes 0.5 mW from the clock network. Step 5 gives 0.04 mW, far under its expectation, and the cause was not traced: the power by instance of steps 4 and 5 differs by under 0.01 mW in every unit but the registers and the logic. It costs 5.7 ps of setup after the tree and is kept, because the routed layout closes with +72.1 ps.

Result
------

The routed release 1.2 layout (run 11) gives 76.67 mW in the whole sign-off run of ``signoff/fms_lp.toml`` (``make record-1.2``), 0.33 mW under the goal:

====================================  ==================  ==================
Class (mW)                            1.1 at 1.0 ns       1.2 at 1.0 ns
====================================  ==================  ==================
``power_mw``                          118.25              76.67
macro                                 105.20              64.61
 flat supply (2.0 mW a macro)         28.00               28.00
 leakage                              1.80                1.80
 clock energy and pins                75.39               34.81
clock network                         2.60                2.27
sequential                            4.35                3.93
combinational                         6.09                5.86
internal                              82.54               41.35
switching                             5.88                5.46
leakage                               1.83                1.86
====================================  ==================  ==================

====================  ======  ======  ========
Unit (mW)             1.1     1.2     Change
====================  ======  ======  ========
macros                77.20   36.61   -40.59
hash                  4.90    4.87    -0.03
clock network         2.60    2.27    -0.33
pipeline registers    1.83    1.86    +0.03
match                 0.95    0.96    +0.01
update                0.54    0.53    -0.01
decide                0.40    0.43    +0.03
macro inputs          0.65    0.38    -0.28
config                0.32    0.31    -0.01
time base             0.26    0.25    -0.01
row ages              0.58    0.11    -0.47
spare cells           -       0.06    +0.06
====================  ======  ======  ========

The macros now take 48% of the total, and 28 mW of their 36.6 mW is the flat supply figure, which no change in the block can reduce. The next largest part is the hash, 4.9 mW of switching in its parity trees at full load, which only a different hash could reduce. The standard cells draw 12.0 mW at full load and 1.0 mW in idle (``make lp-checks``: idle 8.44% of full load, limit 15%).
