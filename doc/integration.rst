Khunjerab-FMS integration notes
===============================

Khunjerab-FMS is delivered as one flat hard block of 195.48 x 97.74 um in ASAP7, with routing on M1 to
M7 and its supply on M8 and M9. The chip places sixteen instances, one for each pipeline. These notes
give the chip integrator what the views carry and what they assume.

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
``fms_CORNER.spef``      no         parasitics of the routed design, one file for each corner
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
three files hold the same resistances and capacitances. They are the flow's extraction, which reads
the hold at FF on the macro write-mask pins and scan inputs about 27 ps lower than sign-off's own.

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

=========================================  =====  =====  ==========================================
Pins                                       Edge   Layer  Place
=========================================  =====  =====  ==========================================
``desc_key``, ``desc_valid``               west   M4     y from 1.2 to 80.7 um
``desc_meta``                              west   M4     y from 80.9 to 96.5 um
``mir_data``, ``mir_type``, ``mir_valid``  east   M4     y from 1.5 to 96.2 um
``clk``, ``rst_n``                         north  M5     x 97.3 and 98.2 um
``tb_clk``, ``tb_rst_n``, ``tb_time``      north  M5     x from 168.4 to 191.1 um
``scan_en``, ``test_mode``                 south  M5     x 97.3 and 98.2 um
``scan_in``, ``scan_out``                  south  M5     x from 9.9 to 185.6 um
``VDD``, ``VSS``                           top    M9     the mesh straps, 1.5 um wide every 5.12 um
=========================================  =====  =====  ==========================================

Every input port meets a buffer, a register's data input or a clock gate's enable first. The scan
inputs and the reset ports reach their scan and clear pins through a buffer.

Supply
------

The block's grid is M1 rails, M5 straps every 2.56 um, M8 straps 0.25 um wide every 1.28 um and an
M9 mesh. The M9 straps run north to south, 1.5 um wide, VSS at x = 3.44 um and VDD at x = 6.00 um,
each net repeating every 5.12 um. The chip's bumps over the block feed the mesh directly.

The drop analysis assumes 16 um bump pads on a 40 um pitch, VDD and VSS in a checkerboard, with
columns at x = 17.74 + 40 k um and rows at y = 8.87, 48.87 and 88.87 um. The pad at column k and row
j is VDD when k + j is even. Each pad feeds the M9 straps of its net that lie wholly under it, two or
three straps a pad, at its centre and 6 um to either side of it. A chip whose bumps lie elsewhere must
repeat the drop analysis, since M9 is thin and the specification allows 3% per rail. Each macro is
taken at 2 mW.

The bump plan is the one the first layouts were judged against. Only the grid under it changed: with
M8 straps 0.2 um wide every 2.56 um and M9 straps every 10.24 um, the drop reached 5.6% on VDD and
6.5% on VSS at the macros between bump columns. Most of it was in carrying current east and west on
the thin M8 straps from the one or two M9 straps under each pad. The M8 straps cannot be wider than
the gap between two reserved M6 tracks, since their via stacks to M5 pass M6 and M7, so they were
made denser instead, and the M9 straps were doubled, which puts two or three of them under every pad.
The drop is now 2.45% on VDD and 2.59% on VSS.

Clocks and latency
------------------

``clk`` and ``tb_clk`` each have their own tree, built from the port through a root buffer. The
root-level clock gates of ``clk`` sit in a box at the die centre and the S0 gates at the west input
strip. The trunk from the root to the gates is routed on M6 and M7, and the leaves below the gates
on the lower layers. The fakeregfile clock pins are balanced with the registers.

The port budgets of the SDC count from the mean clock arrival at the registers, so a chip that
balances its clock to the block's mean latency sees the budgets of the specification. The two clocks
are asynchronous, and each has its own reset synchronizer.

Constraints
-----------

The resets are asynchronous and may change at any time. In functional mode each reaches only the
clears of its synchronizer, and two retiming flip-flops carry both edges to the logic, so the core
enters reset at the third ``clk`` edge after ``rst_n`` falls and leaves it at the fourth after it rises.
The functional SDC sets 500 ps of input delay on ``rst_n`` and ``tb_rst_n`` and bounds each by
``set_max_delay`` of one period of its clock, with no hold check, which keeps the pin's wire short
and times the test-mode bypass. ``tb_time`` must stay a valid count through the second ``tb_clk``
edge after ``tb_rst_n`` falls. The time base crosses into ``clk`` bit by bit, bounded
by one ``tb_clk`` period. In shift mode both clocks run at 10 ns and every port has a 3 ns budget.

Scan
----

The block has twelve chains, chains 0 to 10 on ``clk`` and chain 11 on ``tb_clk``, of at most 400
flip-flops each. The flip-flops are ASAP7 scan flip-flops with only a QN output, so each chain inverts
at every stage, and ``chains.txt`` gives the order. Each chain reaches its ``scan_out`` port through an
AND with ``test_mode``, so the outputs stay low in functional mode. ``scan_en`` is buffered as a tree.
The cleared stages of the reset synchronizers and the time-valid flag keep their asynchronous clear and are on no chain. The retiming flip-flops behind the synchronizers are scanned.
