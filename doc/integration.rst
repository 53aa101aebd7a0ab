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

``make handoff`` writes the views from the routed layout into ``build/handoff`` in about a minute, and
``make views`` copies the text views into ``views/`` in the repository. The sign-off run holds every
committed view equal to the one just built (its check ``rebuilt``, Liberty figures within 1% or
0.5 ps), so a layout change renews them with ``make handoff`` and ``make views`` and no step by hand.
The figures in this section come from ``make handoff``, ``make check-lef`` and ``make check-model``
at commit 9e92b7b on the layout of run 4 (commit b726cbb).

=======================  =========  ===========================================================================
File                     Committed  Contents
=======================  =========  ===========================================================================
``fms.lef``              yes        abstract: pins, supply straps and obstructions, reserved tracks left free
``fms_slow.lib``         yes        timing model at SS
``fms_typical.lib``      yes        timing model at TT
``fms_fast.lib``         yes        timing model at FF
``fms_func.sdc``         yes        functional-mode constraints, resolved against the routed design
``fms_shift.sdc``        yes        shift-mode constraints, resolved against the routed design
``chains.txt``           yes        scan chains: clock, length, ``scan_in`` and ``scan_out`` port
``chain_order.txt``      no         flip-flops of each chain in shift order
``fms_CORNER.spef``      no         parasitics of the routed design, the extraction that sign-off reads
``fms.v``                no         routed netlist, scan inserted, without fill and tap cells
``fms.gds``              no         layout merged with the kit's cell layouts, macros as black boxes
``mfg_rules.py``         no         manufacturability-rule script (a copy of ``scripts/mfg_rules.py``)
=======================  =========  ===========================================================================

Abstract
~~~~~~~~

The LEF describes the block as a ``CLASS BLOCK`` macro ``fms`` of 195.48 x 97.74 um with its origin
at the lower left corner of the die. Each signal pin is a stub of the layer's width, 0.084 um long,
on the edge and layer of the floorplan: 483 pins on M4 at the west and east edges, 78 on M5 at the
north and south edges. ``VDD`` and ``VSS`` are pins on M9 only, and their shapes are the block's M9
mesh straps, 1.5 um wide and running north to south from y = 1.071 um to 96.75 um (``VDD``) and
96.67 um (``VSS``). ``VSS`` has 38 straps, centred at x = 3.44 + 5.12 k um, and ``VDD`` has 37,
centred at x = 6.00 + 5.12 k um. The chip's bumps land on these straps.

The block uses M1 to M9, and every one of those layers is obstructed over the whole die except where
the chip needs it free:

* an opening of the layer's minimum spacing around every pin shape (0.024 um on M4 and M5, 0.04 um
  on M9), so that a wire of the pin's width can land on the pin,
* on M6 and M7, a strip along every reserved track, of the wire width and the layer's spacing on
  each side, over the full extent of the die.

No cut layer is obstructed. The metal obstructions above and below keep vias away from the block,
apart from V6 where a reserved M6 track crosses a reserved M7 track.

The reserved tracks are counted on the block's own track grid, as the floorplan lays its routing
obstructions on them: every fifth track from index 2 (track 0 is the first of the grid).

=====  ==========  ======  ===========  ===================  =========  ==========
Layer  Direction   Pitch   Grid offset  Reserved tracks at   Count      Free strip
=====  ==========  ======  ===========  ===================  =========  ==========
M6     horizontal  64 nm   16 nm        y = 0.144 + 0.32 n   305        96 nm
M7     vertical    64 nm   16 nm        x = 0.144 + 0.32 n   611        96 nm
=====  ==========  ======  ===========  ===================  =========  ==========

A chip wire of the minimum width (32 nm) on a reserved track therefore keeps the spacing of 32 nm to
every obstruction, and the block's nearest metal on M6 and M7 lies on the neighbouring tracks, whose
edges meet the strip's edges.

``make check-lef`` (``scripts/check_lef.py``) reads the LEF back and holds it to the routed DEF. It
counts the reserved tracks on the DEF's track grid and fails if an obstruction covers any part of a
strip, if any part of a layer in use is free other than the strips and the pin openings, if a pin is
not on its planned edge and layer or differs from the DEF's pin, if a supply shape is not on the
block's own M9 straps, or if any shape of the block lies in a strip or in another net's pin opening.
On the current layout it passes, with all 305 and 611 tracks free and none of 351,567 shapes of the
block on M4 to M7 and M9 in a free area. On a LEF with one more obstruction over the first reserved
M6 track (``tests/cases/lef_reserved_track_covered.sed``) it fails with
``check_lef: FAIL M6 reserved track at y = 0.144 um under an obstruction``.

Timing models
~~~~~~~~~~~~~

``fms_slow.lib``, ``fms_typical.lib`` and ``fms_fast.lib`` each hold one cell ``fms`` in a library
of their corner's name, in ps and fF. Each is written in a session that has only its own corner
loaded, on the routed design with that corner's SPEF read in, from the functional constraints with
``set_driving_cell`` taken out, since a driver in the model would add its delay to every arc from a
port and the chip's top supplies the real one. A model holds a setup and a hold arc on every input
against its clock, a clock-to-output arc on every output with a late table and an early one (the
early one in the timing group with an ``sdf_cond``), the shortest and longest path of the clock tree
on each clock pin, and the pin capacitances. The models cover functional mode only, with ``scan_en``
and ``test_mode`` at 0.

The setup and hold arcs already carry the block's derates. The clock-to-output arcs are nominal and
take the top's derate on cell delays, 5% late and early, as any cell does.

The port budgets count from the mean clock arrival at the block's registers. In a top built around
the model, a budget is moved to the block's clock pin by the clock arrival of the register that the
SDC names: added to an input delay and taken from an output delay, the late arrival for setup and
the early one for hold.

===========  ===========================================  =============  ==============
Corner       ``clk`` budgets count from                   Late arrival   Early arrival
===========  ===========================================  =============  ==============
SS           ``s6_op[15]$_DFF_P_/CLK``                    220.3 ps       183.9 ps
TT           ``s5_word[23]$_DFF_P_/CLK``                  162.9 ps       136.5 ps
FF           ``g_table[0].g_way[6].u_sram.u_macro/rclk``  130.6 ps       113.3 ps
===========  ===========================================  =============  ==============

The ``tb_clk`` budgets count from ``u_timebase.captured[27]$_DFFE_PP_/CLK`` at every corner, at
58.7 and 48.8 ps (SS), 42.8 and 35.9 ps (TT) and 34.3 and 29.0 ps (FF).

``make check-model`` (``scripts/check_model.py``) puts each model into a top that holds ``fms`` as
one instance, times it under the functional constraints with the budgets moved as above, and
compares the setup and hold slack of every port with a flat timing run of the routed netlist on the
same corner's SPEF. Both runs use OpenSTA. Every clocked port agrees within the tolerance of 2 ps.

======  =====================  =============  ==============  =============  ==========
Corner  Setup, inputs          Hold, inputs   Setup, outputs  Hold, outputs  Largest
                                                                             difference
======  =====================  =============  ==============  =============  ==========
SS      227.7 / 228.2          51.4 / 50.9    287.1 / 285.7   121.7 / 122.3  1.4 ps
TT      310.1 / 310.9          30.8 / 30.4    349.8 / 348.6   78.7 / 79.5    1.2 ps
FF      358.2 / 358.8          18.8 / 18.5    383.0 / 381.8   52.0 / 52.7    1.2 ps
======  =====================  =============  ==============  =============  ==========

The table gives the worst slack in ps over the ports of each kind, flat and in the model. The worst
input setup slack is that of ``scan_in`` at every corner, and the worst input hold slack that of
``tb_time`` (``scan_in`` at SS in the flat run).

The reset ports are the exception, and they are listed in the check rather than held to the
tolerance. The block bounds ``rst_n`` and ``tb_rst_n`` by a maximum delay that leaves out the clock
latency, and the model turns that bound into a setup arc against the clock pin, so a top reads
these two ports looser than the block does: ``rst_n`` by 251, 178 and 138 ps and ``tb_rst_n`` by
135, 91 and 67 ps at SS, TT and FF. A chip must hold these two pins to the budget of the SDC (an
input delay of at most 500 ps) and not to the model's arc. A listed port that comes within the
tolerance fails the check, so the list cannot outlive the fault. On a typical model whose late
clock-to-output arc of ``mir_valid`` is 10 ps slower (``tests/cases/model_arc_delay.py``) the check
fails with ``check_model: FAIL typical mir_valid setup slack 360.3 ps flat, 349.0 ps in the model,
11.4 ps apart``.

The register-file macros have a typical view only, which serves SS and FF under twice the cells'
derate. No port arc of the models passes through a macro, but the macro clock pins load the clock
tree and are among the registers whose arrivals set the tree's range and, at FF, the register the
budgets count from. Those figures at SS and FF are therefore estimates.

Constraints and parasitics
~~~~~~~~~~~~~~~~~~~~~~~~~~

``fms_func.sdc`` and ``fms_shift.sdc`` are the mode constraints as sign-off reads them, with clocks,
uncertainty, derates, drivers, loads, case analysis, exceptions and the port budgets, written out
with every value explicit and every port delay on a port of its own. They are resolved against the
routed design with the typical SPEF read in, so each budget names the register nearest the mean
clock arrival with its ``-reference_pin``. That register is inside the block, so the files serve the
block's netlist with its SPEF. A top built around a model takes the budgets as moved above.

``fms_slow.spef``, ``fms_typical.spef`` and ``fms_fast.spef`` are the parasitics that the
timing models were written with, named as in ``fms.v``. ASAP7 has one set of extraction rules, so the
three files hold the same resistances and capacitances. Each is a copy of the final stage's
extraction of the routed DEF, made in OpenROAD with the kit's rules and via resistances as sign-off
makes its own, so the routed timing of the flow and of sign-off agree.

Netlist, chains and layout
~~~~~~~~~~~~~~~~~~~~~~~~~~

``fms.v`` is the routed netlist as one flat module, scan inserted, with 39,309 instances: 39,295
standard cells, among them 4,427 scan flip-flops, 5 plain flip-flops with an asynchronous clear and
43 clock gates, and the 14 ``fakeregfile_128x64`` macros. The fill and tap cells have neither
function nor timing and are left out.

``chains.txt`` lists the twelve chains:

=====  ========  ======  ===============  ================
Chain  Clock     Length  Input            Output
=====  ========  ======  ===============  ================
0      clk       397     ``scan_in[0]``   ``scan_out[0]``
1-4    clk       398     ``scan_in[k]``   ``scan_out[k]``
5      clk       397     ``scan_in[5]``   ``scan_out[5]``
6-10   clk       398     ``scan_in[k]``   ``scan_out[k]``
11     tb_clk    51      ``scan_in[11]``  ``scan_out[11]``
=====  ========  ======  ===============  ================

``chain_order.txt`` gives the flip-flops of each chain from ``scan_in`` to ``scan_out``.

``fms.gds`` is the routed DEF streamed with the kit's layer map, merged with the kit's cell layouts
of the RVT, LVT and SLVT libraries, with top cell ``fms``. The kit has no layout for the register
file, so ``fakeregfile_128x64`` is an empty cell, placed fourteen times. The chip's GDS merge must
supply a layout under that name, or keep the macros as black boxes in the same way. The routing
obstructions on the reserved tracks are no metal and are not streamed.

Manufacturability rules
~~~~~~~~~~~~~~~~~~~~~~~

``scripts/mfg_rules.py`` derives the block's three manufacturability rules from the installed kit,
and the chip can apply the same rules with it. It reads the technology LEF, the platform's track
script and ``config.mk`` and the cell LEFs, and writes a Tcl file:

.. code-block:: sh

   python3 scripts/mfg_rules.py --platform $FLOW_HOME/platforms/asap7 \
       --tech-lef $FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef \
       --cell-lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
       --cell-lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
       --cell-lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
       --output mfg_rules.tcl

The file sets the padded masters, the reserved tracks and the clock trunk layers, and gives four
procedures that a flow calls after sourcing it: ``mfg_apply_padding`` before every legalization,
``mfg_reserve_tracks`` once the tracks are made, ``mfg_routing_adjustment`` before global routing and
``mfg_routing_layers`` from clock tree synthesis on. The script stops with a message when the kit does
not fit the rules: a reserved layer that is no routing layer, a track pitch that differs from the
LEF's, a site that the technology LEF lacks, or trunk layers outside the kit's signal layers. The
flow runs it as ``make rules``, and a run at commit 9e92b7b wrote a file equal to the build's.

The rules only tighten the kit. The script writes no kit file, and each rule takes freedom away: one
site of padding beside cells with five or more signal pins, obstructions on one track in five of M6
and M7, and clock trunks held to M6 and M7, which lie within the kit's signal layers M2 to M7. The
block built under them is judged by sign-off against the kit's own technology LEF and DRC deck,
unchanged, and the whole sign-off run found no router marker and no LVS fault, and no DRC fault in
the windows that its deck checked.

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
others. Each output pin is driven by one buffer, and no gate inside the block reads a pin net (all
110 output nets of the run 5 netlist have one connection besides the pin). The constraints assume that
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

Three exceptions apply in functional mode. The time crosses from ``tb_clk`` into ``clk`` one
Gray-coded bit at a time, and the time-valid flag beside it, each through a two-flop synchronizer, so
these paths have no hold check. Releases 1.3 and 2.1 bound every ``tb_clk`` to ``clk`` path by
``set_max_delay`` of one ``clk`` period (1.0 ns, and 833 ps in release 2.1, clock latency ignored).
The first capture after a time-base reset changes several bits at once, one ``tb_clk`` period after
the flag falls and before it rises, and the bound keeps every bit of that capture at least 2.2 ns
(2.37 ns in release 2.1) apart from the flag at the synchronizers, which covers the skew and jitter
of both clocks. Releases 1.0 to 2.0 bound these paths by one ``tb_clk`` period (3.2 ns), which does
not keep the flag apart from that capture. ``rst_n`` reaches only the clears of its synchronizer in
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
its capture, plus the crossing, and aging resumes within 6 ``clk`` cycles, plus the crossing, after the
``tb_clk`` edge that follows the first capture after the reset.

While the core is in reset, ``desc_valid`` is ignored and ``mir_valid`` is low, and the transfers in
flight are lost without output. The counters, the class table, the aging register and both secrets
return to their reset values, and the flow tables are swept clean after the reset. The descriptors of
the first 125 cycles after a core reset are accepted and counted as untracked, and configuration
packets in those cycles execute normally. While the core is in reset and the time-valid flag as the
core sees it is low, the core time is set to 0 and the core has no time. Until the flag rises and
reaches the core, every data descriptor is then untracked: it reads and writes no table row, is
counted in ``UNTRACKED`` and is never mirrored.

The resets may be released in either order. Releasing ``tb_rst_n`` first, with ``tb_clk`` running
and ``tb_time`` counting, gives the core a valid time before it tracks its first descriptor. After a
core reset without a running time base, the descriptors stay untracked until the first valid time
arrives, so no entry is stamped with time 0 and the first time ages nothing (testbench run
``reset_interplay``).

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

Release 1.1
-----------

Release 1.1 changes only how the block counts a step back of the time base, and it is an ECO on the
routed layout of release 1.0. Its views are in ``views/release_1_1``. The abstract is the same file as
that of release 1.0, so the footprint, pins, supply straps, keep-outs and reserved tracks are those
above. The timing models carry the new logic ahead of the time capture register, and the chain table
gives chain 11 (``tb_clk``) 149 flip-flops in place of 51. The figures of this section come from the
whole sign-off run of the ECO layout and the view checks on it (commit 405bd13 and after).

The chip's time base may step back by one code at any time, which the block drops, and may restart
lower after ``tb_rst_n``, which the block also drops. A step back of several codes outside a
time-base reset is a load of ``tb_time`` and is counted as release 1.0 counted it, so a time base that
jumps back must do it through ``tb_rst_n``. After power-up both reset pins must be low together, with
both clocks running, for at least 10 ns before ``tb_rst_n`` first rises. The block's first capture of
``tb_time`` then loads it as it is, and a four-state simulation of the chip sees a known time.

Inside the block the core's time-known flag crosses into ``tb_clk`` through its own synchronizer,
bounded by a maximum delay of one ``clk`` period in the block's constraints. No port, budget or clock
of the block changed. With the ``tb_time`` budget of 1.3 ns the new logic has 126 ps of setup slack at
SS in functional mode (``tb_time[46]`` to ``u_timebase.offset[41]``), and 5.23 ns in shift mode with
that mode's budget of 3 ns, which makes it the worst path of shift mode.

Release 2.0
-----------

Release 2.0 is the 1.2 GHz grade of the block, a layout of its own that takes the place of release 1.0
or 1.1 in the same chip floorplan. Its views are in ``views/release_2_0``. The abstract has the
outline, the signal pins, the M9 supply straps, the keep-outs and the reserved tracks of release 1.0,
pin for pin (``make grade-check-pins`` compares the two), so the bump plan, the feed points under
"Supply" and the chip's routes over the block stay. What changes for the chip is the clock, the
timing models and the scan chains. The figures of this section come from the whole sign-off run of
the release 2.0 layout (run 8) and the view checks on it.

The ``clk`` period is 833 ps in functional mode, and every other constraint of the table under "Clocks
and constraints" stands in absolute time: 400 ps into ``desc_*``, 500 ps out of ``mir_*``, 1.3 ns into
``tb_time``, 500 ps on ``rst_n``, ``tb_clk`` at 3.2 ns and scan shift at 10 ns. ``rst_n`` is bounded by
one ``clk`` period plus its input delay (1.333 ns). The mean ``clk`` arrival at the port registers is
182.5 ps at SS, 135.1 ps at TT and 110.0 ps at FF, and that of ``tb_clk`` 69.6, 50.8 and 40.8 ps.

The chains keep their ports and clocks and hold up to 420 flip-flops:

=======  ========  ======  ==============================
Chain    Clock     Length  Output against input
=======  ========  ======  ==============================
0        clk       401     inverted
1, 2     clk       402     same
3        clk       401     inverted
4 to 6   clk       402     same
7        clk       401     inverted
8 to 10  clk       402     same
11       tb_clk    151     inverted
=======  ========  ======  ==============================

A shift of 402 cycles loads or unloads every chain, against 398 for releases 1.0 and 1.1. The chains
include 52 spare flip-flops, whose ``D`` inputs are tied low, so a capture loads 0 into each. The
spare cells (``views/release_2_0/spares.txt``) are part of the block's netlist and GDS and draw
power like other cells, and their inputs are tied inside the block.

The block's power on the sign-off workload is 93.4 mW at TT with 2.4 mW a macro, and its static drop
is 1.78% on ``VDD`` and 1.98% on ``VSS`` with the bump plan above. The macros' read and write clocks
are gated inside the block, so a macro draws clock power only in the cycles in which it is read or
written.

Release 2.1
-----------

Release 2.1 is release 2.0 with sampling mode 3 as a combined rule: a packet of a mode 3 class is
mirrored when the first-N or the every-Nth rule of its class entry selects it. The change was made
in metal on the release 2.0 layout, so the abstract, the pins, the chains and the timing models are
those of release 2.0, and its views are in ``views/release_2_1``. Its constraints are those of
release 2.0 but for the bound on the time crossing, one ``clk`` period (see "Clocks and constraints").

A driver written for releases 1.0 to 2.0 may park a class at mode 3 to turn it off. On release 2.1
such a class is mirrored: with ``limit`` and ``shift`` left at 0 every tracked packet of its flows
gives a mirror request, up to one a cycle, which the replication engine must then take. Drivers must
turn a class off with mode 0, which keeps ``limit`` and ``shift`` as written and behaves the same in
every release. The block has no revision register, and its ports and commands are the same in 2.0
and 2.1, so the driver tells the releases apart by the chip's own revision code, which the chip
must assign to the block's release. The sign-off workload writes one class as mode 3 (class 7,
``limit`` 5, ``shift`` 2), so it gives more mirror requests on release 2.1 than on 2.0, and the
power figure of release 2.1 is measured on that workload.

Release 1.2
-----------

Release 1.2 is the 1.0 GHz block with its power recovered, a layout of its own that takes the place of
release 1.0 or 1.1 in the same chip floorplan, with the same function, clock and port budgets as release
1.1. Its views are in ``views/release_1_2``. The abstract has the outline, the signal pins, the M9
supply straps, the keep-outs and the reserved tracks of release 1.0, pin for pin (``make lp-check-pins``
compares the two), so the bump plan, the feed points under "Supply" and the chip's routes over the
block stay. What changes for the chip is the power, the timing models and the scan chains. The figures
of this section come from the whole sign-off run of the release 1.2 layout (run 11) and the view checks
on it.

Every constraint of the table under "Clocks and constraints" stands as in release 1.0. The mean
``clk`` arrival at the port registers is 190.0 ps at SS, 139.5 ps at TT and 112.3 ps at FF, and that of
``tb_clk`` 66.6, 48.6 and 39.1 ps.

The chains keep their ports and clocks and hold up to 420 flip-flops: chains 5 and 10 have 407, the
other ``clk`` chains 406, and chain 11 on ``tb_clk`` 151 (``views/release_1_2/chains.txt``). A shift
of 407 cycles loads or unloads every chain. The chains include 52 spare flip-flops, whose ``D`` inputs
are tied low, so a capture loads 0 into each. The spare list (``views/release_1_2/spares.txt``) says
of every spare whether it is in use; a spare flip-flop that only drives its scan chain is not.

The block's power on the sign-off workload is 76.7 mW at TT with 2.0 mW a macro, against 118.2 mW for
release 1.1, and its static drop is 1.48% on ``VDD`` and 1.65% on ``VSS`` with the bump plan above. A
macro draws clock power only in the cycles in which it is read or written, and the row ages and the
write ports of each table are clocked only when they change.

Release 1.3
-----------

Release 1.3 is release 1.2 with sampling mode 3 as the combined rule of release 2.1, so that the 1.0
GHz product and the 1.2 GHz grade take one meaning of the class field. The change was made in metal
on the release 1.2 layout, so the abstract, the pins, the chains and the spare positions are those
of release 1.2, and its views are in ``views/release_1_3``. Its constraints are those of release 1.2
but for the bound on the time crossing, one ``clk`` period (see "Clocks and constraints"). The timing models
differ from release 1.2's in a few table entries by 0.01 ps.

======================  ==============================  ===============================
Product                 Mode 3 as "never"               Mode 3 as first-N or every-Nth
======================  ==============================  ===============================
1.0 GHz                 releases 1.0, 1.1 and 1.2       release 1.3
1.2 GHz grade           release 2.0                     release 2.1
======================  ==============================  ===============================

A driver that parks a class at mode 3 to turn it off works on releases 1.0 to 1.2 and 2.0 only. On
releases 1.3 and 2.1 such a class is mirrored, and with ``limit`` and ``shift`` left at 0 every
tracked packet of its flows gives a mirror request. Drivers must turn a class off with mode 0 on
every release, and tell the releases apart by the chip's own revision code, as under "Release 2.1".

The sign-off workload writes class 7 as mode 3 (``limit`` 5, ``shift`` 2), so it gives 5,600 mirror
requests on release 1.3 against 5,156 on release 1.2. The block's power on that workload is 76.7 mW at
TT, 0.014 mW more than release 1.2, and its static drop is 1.48% on ``VDD`` and 1.65% on ``VSS``. One spare inverter of the spare list
is now in use, and ``views/release_1_3/spares.txt`` says what it drives.
