Khunjerab-FMS integration notes
===============================

Khunjerab-FMS is delivered as one flat hard block of 195.48 x 97.74 um in ASAP7, with routing on M1 to
M7 and its supply on M8 and M9. The chip places sixteen instances, one for each pipeline. These notes
give the chip integrator what the views carry and what they assume.

Views
-----

``make handoff`` writes the views from the final layout into ``build/handoff``. Each timing view comes
from a session of its own corner, so that no corner's delays leak into another's.

==========================  ============================================================================
File                        Contents
==========================  ============================================================================
``fms.gds``                 layout, kit cell layouts as instances, the fakeregfile macros as black boxes
``fms.lef``                 abstract: pins, and obstructions over every layer in use
``fms_slow.lib``            timing model at SS
``fms_typical.lib``         timing model at TT
``fms_fast.lib``            timing model at FF
``fms_CORNER.spef``         parasitics, one extraction as at sign-off, the same file at every corner
``fms.v``                   final netlist, scan inserted, without filler cells
``fms_func.sdc``            functional mode as read on the final layout
``fms_shift.sdc``           scan shift mode
``chains.txt``              scan chains, flip-flops in shift order from scan_in to scan_out
==========================  ============================================================================

The macros have no layout in the kit, so the GDS leaves them as their LEF views. The chip's GDS merge
must supply their layouts, or keep them as black boxes in the same way.

The timing models are written on those parasitics from the mode SDC with ``set_driving_cell``
removed. A driver in the model would add its delay to every arc from a port, and the chip's top
supplies the real one. The kit has one set of extraction rules, so the corners differ only in their
cell libraries.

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
