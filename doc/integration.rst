Khunjerab-FMS integration notes
===============================

Khunjerab-FMS is delivered as one flat hard block of 195.48 x 97.74 um in ASAP7. Its signals are
routed on M1 to M7 and its supply grid takes M8 and M9. The chip places sixteen instances, one for
each pipeline, and feeds each from the bumps above it. The block's function, ports and registers are
given in the documents "Khunjerab-FMS specification" and "Khunjerab-FMS interface". These notes give
what the chip must provide and what it may assume at the block's boundary.

The figures below are taken from the run 4 layout (commit b726cbb, rebuilt identically at efe3648):
its routed DEF and chain list, the recorded whole sign-off run of that layout, and the release run of
the sign-off command on the same layout at commit 5ec2d8f. The release run gave the recorded figures
again and ran the project's own checks, whose figures are quoted from it.

Views
-----

``make handoff`` writes the block's views from the final layout into ``build/handoff``.

Pins
----

The block has 561 signal pins and the two supply nets. Every signal pin is a rectangle 0.084 um
deep and 0.024 um wide at the die edge, on M4 on the west and east edges and on M5 on the north and
south edges. The supply pins are the M9 straps of the grid (see "Supply").

======  =====  ======  =======
Edge    Layer  Inputs  Outputs
======  =====  ======  =======
west    M4     385     0
east    M4     0       98
north   M5     52      0
south   M5     14      12
======  =====  ======  =======

The pins of a bus follow their bit order, bit 0 first, from south to north on the west and east
edges and from west to east on the north and south edges. Positions are pin centres, as the distance
along the edge from the die's south-west corner.

=================  =====  =====  =====  ====================  ==========================
Pins               Edge   Layer  Count  Position (um)         Spacing (um)
=================  =====  =====  =====  ====================  ==========================
``desc_key``       west   M4     320    y 1.212 to 80.412     0.240 or 0.288
``desc_valid``     west   M4     1      y 80.652
``desc_meta``      west   M4     64     y 80.892 to 96.540    0.240 or 0.288
``mir_data``       east   M4     96     y 1.548 to 94.236     0.960 or 1.008
``mir_type``       east   M4     1      y 95.196
``mir_valid``      east   M4     1      y 96.156
``rst_n``          north  M5     1      x 97.260
``clk``            north  M5     1      x 98.220
``tb_rst_n``       north  M5     1      x 168.444
``tb_clk``         north  M5     1      x 168.876
``tb_time``        north  M5     48     x 169.356 to 191.100  0.432 or 0.480
``scan_en``        south  M5     1      x 97.260
``test_mode``      south  M5     1      x 98.220
``scan_in``        south  M5     12     x 9.852 to 185.100    15.936 (15.888 once)
``scan_out``       south  M5     12     x 10.380 to 185.628   0.528 east of its scan_in
=================  =====  =====  =====  ====================  ==========================

Each input pin drives one buffer inside the block: the root buffer of its tree on a clock, a hold
buffer on the descriptor pins and on some scan and time pins, and a ``BUFx4_ASAP7_75t_R`` on the
others. Each output pin is driven by one buffer. The pin net of ``mir_valid`` also feeds one gate
inside the block, so the load on that pin also slows an internal path. The constraints assume that
each input is driven by a ``BUFx4_ASAP7_75t_R`` and that each output drives 5 fF.

Clocks and constraints
----------------------

The block has two clocks, which are asynchronous to each other. Each has its own tree from its pin
through a root buffer. The root-level clock gates of ``clk`` sit in a box at the centre of the die
and the gates of the input stage beside the west pins. The trunk from the root to the gates is routed
on M6 and M7, and the leaves below the gates on the lower layers. The macros' clock pins are balanced
with the registers.

=========  ==========  =============  =============  =============================
Clock      Pin         Functional     Scan shift     Domain
=========  ==========  =============  =============  =============================
core       ``clk``     1.000 ns       10.0 ns        everything but the time base
time base  ``tb_clk``  3.200 ns       10.0 ns        time capture, time-valid flag
=========  ==========  =============  =============  =============================

The port delays of the constraints count from the mean arrival of the port's clock at the block's
registers on port paths, so a chip that balances its clock to that arrival sees the budgets below.
In the release run every such register lay within 6 ps of the mean.

==========  ========  ========  ========
Clock       SS        TT        FF
==========  ========  ========  ========
``clk``     201.4 ps  149.1 ps  121.0 ps
``tb_clk``  53.5 ps   39.3 ps   31.7 ps
==========  ========  ========  ========

The block was closed against the following constraints, in both modes unless a mode is named.

=======================================  ============================================================
Constraint                               Value
=======================================  ============================================================
clock uncertainty                        30 ps setup, 8 ps hold
derate on cells and nets                 5% early and late
derate on the macros                     10% early and late (they have a typical view only)
``desc_*`` input, functional             at most 400 ps after ``clk``
``mir_*`` output, functional             at most 500 ps after ``clk``
``tb_time`` input, functional            at most 1,300 ps after ``tb_clk``
``rst_n``, ``scan_en``, ``test_mode``    at most 500 ps after ``clk``, functional
``tb_rst_n``                             at most 500 ps after ``tb_clk``, functional
``scan_in``, ``scan_out``, functional    at most 500 ps after their chain's clock
every port, scan shift                   at most 3,000 ps after its clock
hold on every port                       measured from a delay of 0
=======================================  ============================================================

Three exceptions apply in functional mode. The time crosses from ``tb_clk`` into ``clk`` one Gray-coded bit at a time through two-flop synchronizers, so every
``tb_clk`` to ``clk`` path is bounded by ``set_max_delay`` of one ``tb_clk`` period (3.2 ns, clock
latency ignored) and has no hold check. ``rst_n`` reaches only the clears of its synchronizer in
functional mode, so it is bounded by ``set_max_delay`` of one ``clk`` period plus its 500 ps input
delay (1.5 ns) and has no hold check. ``tb_rst_n`` is bounded the same way against ``tb_clk``
(3.7 ns). ``scan_en`` and ``test_mode`` are held at 0 by case analysis in functional mode and at 1
in scan shift.

Resets
------

The core reset ``rst_n`` and the time-base reset ``tb_rst_n`` are active low and independent. Each
may fall and rise at any time, with no relation to either clock, and each passes a two-stage
synchronizer and two retiming flip-flops in its own domain. The logic enters and leaves reset at edges
of its own clock, so that clock must run for a reset to act. Only the time-valid flag clears without
``tb_clk``.

========================  ============================================================================
Event                     Effect
========================  ============================================================================
``rst_n`` falls           the core enters reset at the third rising edge of ``clk``, and transfers sampled at the two edges before it are lost
``rst_n`` rises           the core leaves reset at the fourth rising edge of ``clk``, and the next cycle is the first after the reset
``tb_rst_n`` falls        ``tb_time`` is still captured at the first two rising edges of ``tb_clk``, and the time base enters reset at the third
``tb_rst_n`` rises        the time base leaves reset at the fourth rising edge of ``tb_clk`` and captures ``tb_time`` again from the fifth
========================  ============================================================================

``tb_time`` must therefore stay a valid count through the second rising edge of ``tb_clk`` after
``tb_rst_n`` falls. While the time base is in reset the core keeps the last time that reached it,
aging pauses, and descriptors are still tracked. The time reaches the core within 5 ``clk`` cycles of
its capture, and aging resumes within 6 ``clk`` cycles after the first capture after the reset.

While the core is in reset, ``desc_valid`` is ignored and ``mir_valid`` is low, and the transfers in
flight are lost without output. The counters, the class table, the aging register and both secrets
return to their reset values, and the flow tables are swept clean after the reset. The descriptors of
the first 125 cycles after a core reset are accepted and counted as untracked, and configuration
packets in those cycles execute normally. While the core is in reset and the time-valid flag as the
core sees it is low, the core time is set to 0.

The resets may be released in either order. Releasing ``tb_rst_n`` first, with ``tb_clk`` running
and ``tb_time`` counting, gives the core a valid time before it tracks its first descriptor. Flows
that the core inserts before its first valid time carry a last-seen time of 0, and the step to the
first valid time ages them. After a core reset without a running time base, software should
therefore flush the tables once the time is valid, as the testbench run ``reset_interplay`` does.

The time must only move forward. A load of ``tb_time`` by more than one code step must be made while
the time base is in reset.

Scan and test
-------------

The block has full scan in twelve chains of one clock domain each. Only the cleared stages of the two
reset synchronizers and the time-valid flag are on no chain. The scan flip-flops have only a QN
output, so each stage inverts, and a chain of odd length inverts the pattern from ``scan_in`` to
``scan_out``. ``build/handoff/chains.txt`` lists the flip-flops of each chain in shift order from
``scan_in`` to ``scan_out``.

=======  ========  ======  ==============================
Chain    Clock     Length  Output against input
=======  ========  ======  ==============================
0        clk       397     inverted
1 to 4   clk       398     same
5        clk       397     inverted
6 to 10  clk       398     same
11       tb_clk    51      inverted
=======  ========  ======  ==============================

Chain *i* runs from ``scan_in[i]`` to ``scan_out[i]``. Each ``scan_out`` pin is driven through an AND
gate with ``test_mode``, so the scan outputs are low in functional mode.

===========  ===========  =============  ========================================
Mode         ``scan_en``  ``test_mode``  Clocks
===========  ===========  =============  ========================================
functional   0            0              ``clk`` 1.0 ns, ``tb_clk`` 3.2 ns
scan shift   1            1              both 10.0 ns, every port with a 3 ns budget
===========  ===========  =============  ========================================

``test_mode`` bypasses the reset synchronizers and the retiming flip-flops, so in test the resets act
at the next clock edge. ``scan_en`` is buffered as a tree inside the block. Scan shift through all
twelve chains was simulated on the routed netlist of the run 4 layout (462 cycles, every chain with
its listed length and polarity). Capture with ``test_mode`` high and ``scan_en`` low is not
constrained or timed, and no test patterns have been generated.

Reserved tracks and keep-outs
-----------------------------

One track in five of M6 and of M7 is kept free over the whole block for the chip's own routes. The
block's tracks on both layers have a pitch of 0.064 um from an offset of 0.016 um, and the reserved
ones are every fifth track from the third. The block's DEF carries a routing obstruction of the
track's minimum-width wire on each of them, and no shape of the block lies on them.

=====  ==========  =====================  ========  =====  ========
Layer  Direction   Reserved centres       Spacing   Count  Width
=====  ==========  =====================  ========  =====  ========
M6     horizontal  y 0.144 to 97.424 um   0.320 um  305    0.032 um
M7     vertical    x 0.144 to 195.344 um  0.320 um  611    0.032 um
=====  ==========  =====================  ========  =====  ========

The chip may route minimum-width wires on these tracks across the block. Apart from them and from
its bump connections to the M9 straps, the chip must place nothing within the outline, neither cells
nor shapes on any layer from M1 to M9. The block's own cells lie in its core, 2.16 um inside the west
and east edges, 1.35 um inside the south edge and 0.81 um inside the north edge, and the margin
holds only the pins and their wires.

Supply
------

The block's grid has M1 rails, M5 straps every 2.56 um, M8 straps 0.25 um wide every 1.28 um and M9
straps 1.5 um wide every 5.12 um. The M9 straps are the supply pins. They run north to south from
y = 1.07 um to about 96.7 um, VSS centred at x = 3.44 + 5.12 *k* um (38 straps) and VDD at
x = 6.00 + 5.12 *k* um (37 straps). The chip's bumps over the block feed them directly.

The drop analysis of the block assumes the following bump plan. The pads are 16 um wide on a 40 um
pitch, in columns at x = 17.74 + 40 *k* um (*k* from 0 to 4) and rows at y = 8.87, 48.87 and
88.87 um, so 15 pads lie over each block. The pad in column *k* and row *j* is VDD when *k* + *j* is
even and VSS when it is odd, which gives 8 VDD and 7 VSS pads. Each pad feeds the M9 straps of its net
that lie wholly under it, two or three straps a pad, at three points on each: the pad's centre row and
6 um to either side of it. The feed points are listed under ``[power]`` in the sign-off configuration
(66 on VDD and 60 on VSS).

=================  ==================  ==================  ==================
Pad row y (um)     Column x = 17.74    57.74               97.74
=================  ==================  ==================  ==================
88.87              VDD                 VSS                 VDD
48.87              VSS                 VDD                 VSS
8.87               VDD                 VSS                 VDD
=================  ==================  ==================  ==================

Columns 137.74 and 177.74 repeat the pattern of columns 57.74 and 97.74.

The specification allows each rail a static drop of 3% of the 0.7 V supply, from the feed points on
M9 to the cells. At the workload's power of 119.0 mW (typical corner, 13.8 mW of it in the standard
cells and 105.2 mW in the macros), the drop is 2.47% (17.3 mV) on VDD and 2.60% (18.2 mV) on VSS,
both worst at a macro. That is the block's part of the chip's budget, and the drop from the chip's
supply to the feed points comes on top of it. A chip whose bumps lie elsewhere over the block must
repeat the drop analysis with its own feed points, because most of the drop builds up in the M8
straps and in M9 between the feed points and the cells.

Estimates
---------

Some figures rest on models that are not exact, and the chip should carry the margin for them.

* The register file macros have a typical Liberty view only. Their timing at the slow and fast
  corners is the typical view with a derate of 10% instead of the cells' 5%.
* The macros count 105.2 mW in the release run, which is what their Liberty view gives under the
  workload with the specification's 2 mW a macro added. The Liberty part (77.1 mW for the fourteen
  in the idle-power check) is the same in idle as under load, so it follows no
  activity. The block's power and the drop therefore rest on no characterization of the macro and
  must be repeated when one exists.
* Idle power, 10.72% of full load for the standard cells alone in the same check, comes from a
  simulation without delays, so no glitch power is counted. Glitches add mainly to full load, so the
  ratio is on the safe side, but the full-load power is low by their share. The same holds for the
  block's power above.
* The drop is static, with ideal supplies at the feed points. No dynamic drop or electromigration
  analysis was made.

Two properties were not checked at all. The DRC deck ran on a draw of 40 of the die's 200 windows in
each run, and five draws were clean, but windows that no draw took were never checked. The block's
shapes were checked for overlap with the wire on each reserved track, but not for spacing to it.
