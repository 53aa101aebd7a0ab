Row ages and retimed resets
===========================

Run 4 is the layout after the second reading of the plan (the design review, DR-11 to DR-15). Two of
its cases failed on the design as it stood, and both were fixed in the RTL. The layout keeps the
outline of the RTL freeze and passes the whole sign-off run (``SIGNOFF PASS``, 28 checks passed, the
record renewed in ``runs/signoff.csv``).

Ages at line rate
-----------------

The ``starve`` run sends one flow at line rate while the time moves 65,600 units in jumps, and brings
back a flow whose buckets no descriptor and no scrub read in the meantime. On the RTL of the freeze
(027de18) the 16-bit distance read 64 units, so the returning flow was a hit and was not mirrored:

::

    BENCH ERROR cycle 1791: output differs from the model
    BENCH ERROR cycle 1804: flow unseen for 65,600 units at an age limit of 1,000: 100 mirrors, last count 100, not 102 and 2

Each row of each table now has a two-bit row age beside the match stage, reset by a visit and
advanced at every multiple of 16,384 units that the time passes. With the row age the 16-bit distance
gives the exact age for any limit up to 32,767, so the age limit keeps its range. The 2 x 128 row
ages are 512 flip-flops behind a clock gate of their own, opened by a visit, a step past a multiple
of 16,384 and a sweep. The same run passes on the new RTL, and flows refreshed every 12,500 and
25,000 units stay hits across 86,000 units.

Reset assertion
---------------

The reset synchronizers cleared at once when their pins fell, and their outputs drove every
synchronous reset and clock-gate enable. With the resets listed only as reset crossings, the crossing
check on the layout of commit 5fe698d (rebuilt for this purpose) found the raw pins reaching the logic
through the synchronizers' clears:

::

    FAIL  crossings    5 of 6 items passed, 86 s
          fail unlisted/func: 1846 crossings with no [[crossing]] entry: rst_n (asynchronous) to
          u_update.write_enable[9] (clk), tb_rst_n (asynchronous) to u_timebase.captured_valid (tb_clk).

Two retiming flip-flops without a clear now follow each synchronizer, and every synchronous reset and
gate enable takes the second. The first layout with them still showed 775 unlisted crossings.
Synthesis had folded the test-mode bypass mux into the reset logic behind it (an OA222 taking the
inverted pin on two inputs), so holding ``test_mode`` at 0 no longer blocked the pin's path. The
bypass is now a kit AO22 with an inverter, which synthesis keeps. The crossing check then passes, with
the time-valid flag's asynchronous clear as the one entry listed with a reason and not verified.

Outline and hold
----------------

The outline stays at the freeze's 354 rows (die 195.48 x 97.74 um). The added flip-flops raise the
starting utilization from 46.04% to 48.82%, which the layout check now holds to at most 50%. Global
routing overflowed on 31 gcell edges, all within the router's free capacity, and detailed routing was
clean.

The first routed layout of the new RTL passed sign-off with only +0.6 ps of hold at FF, on the
write-mask pins of the macros. The hold repair at global route had met its 10 ps margin, but the slew
repair that follows it resized the hold buffers on those wide nets. A second hold repair after the
slew repair, with a margin of 20 ps, gave +14.9 ps at sign-off and left setup at +109.4 ps.

Before and after
----------------

=========================================  =====================  =====================
Figure                                     Run 3                  Run 4
=========================================  =====================  =====================
cells (sign-off ``size``)                  30,114                 33,373
flip-flops in synthesis                    3,896                  4,432
starting utilization                       46.04%                 48.82%
setup, func at SS                          +75.7 ps               +109.4 ps
hold, least over corners (FF)              +4.9 ps                +14.9 ps
hold at SS                                 +28.7 ps               +45.3 ps
IR drop, VDD / VSS                         2.45% / 2.59%          2.47% / 2.60%
idle power against full load               9.71%                  10.72%
SLVT share                                 4.39% of 34,509        7.23% of 39,295
unlisted crossings, reset entries alone    1,846                  0
mutants, general / control                 27 of 30 / 19 of 20    27 of 30 / 18 of 20
=========================================  =====================  =====================

The run 4 figures come from the recorded whole run on the layout of commit b726cbb (the RTL of
7121567 differs only in an assertion, and its netlist is the same) and from ``make checks`` on that
layout with the typical-corner parasitics of the hand-off. The flow's own extraction still reads
-12.2 ps of hold at FF after detailed routing, on scan inputs and macro pins that sign-off times at
+14.9 ps, so the two extractions still disagree. DRC ran on the whole run's draw of 40 windows and on
four more draws, all clean (``drc_windows.rst``); no full-die run was made.
