Own sign-off checks
===================

Six targets of the block are not measured by the sign-off command, so the project checks them with
scripts of its own. Each check is a make target (``make check-scan`` and so on, ``make checks`` for all
six), takes its inputs from make variables and prints one verdict line with its figure. A missing input,
a line that cannot be read or a tool that stops with an error fails the check. The inputs default to
the latest stage that exists: ``build/final`` if it holds a DEF, else ``build/place``, with the chain
list of the stitch stage (``build/stitch/chains.txt``).

The figures below come from two runs at commit 0db7095 (efec390 for the routed stage, which changed
nothing in these checks):

* the placed design, ``build/place`` written at 00:04 on 20 December, which already has the AND gates
  of 57ca4fd between the chain ends and ``scan_out``,
* the routed design, ``build/final`` written at 00:06 on the same day, which has no SPEF yet.

=====================  ======================================  ======  ======================================
Check                  Placed design                           Time    Routed design
=====================  ======================================  ======  ======================================
scan shift             12 of 12 chains pass                    6 s     12 of 12 chains pass
four-state power-up    289 cycles, 0 unknown, BENCH PASS       3 s     289 cycles, 0 unknown, BENCH PASS
SLVT share             3.70% of 32,531 cells                   3 s     7.66% of 34,851 cells
idle power             2.76% of full load                      143 s   not run, no typical-corner SPEF
clock trunk layers     fails, no wires yet                     2 s     17 nets, 0 faults
reserved tracks        0 shapes on 916 reserved tracks         7 s     0 shapes on 916 reserved tracks
=====================  ======================================  ======  ======================================

On the third routed layout, the one that passes the whole sign-off run, ``make checks`` was run at
commit 06b7d37 with the typical-corner parasitics of the hand-off (``CHECK_SPEF`` set to
``build/handoff/fms_typical.spef``). All six pass.

=====================  =========================================================  ======
Check                  Third routed layout                                        Time
=====================  =========================================================  ======
scan shift             12 of 12 chains shift their pattern through 414 cycles     7 s
four-state power-up    BENCH PASS and no unknown output after reset                3 s
SLVT share             4.39% of 34,509 standard cells                              4 s
idle power             9.71% of full load, TT, routed parasitics                   196 s
clock trunk layers     22 trunk nets, none without wires, none off M6 and M7       12 s
reserved tracks        0 shapes on the reserved tracks                             39 s
=====================  =========================================================  ======

On the layout of run 4 (row ages and retimed resets, commit b726cbb), ``make checks`` was run the
same way. All six pass.

=====================  =========================================================  ======
Check                  Run 4 layout                                               Time
=====================  =========================================================  ======
scan shift             12 of 12 chains shift their pattern through 462 cycles     8 s
four-state power-up    BENCH PASS and no unknown output after reset                3 s
SLVT share             7.23% of 39,295 standard cells                              5 s
idle power             10.72% of full load, TT, routed parasitics                  207 s
clock trunk layers     39 trunk nets, none without wires, none off M6 and M7       9 s
reserved tracks        0 shapes on the reserved tracks                             22 s
=====================  =========================================================  ======

``make checks-selftest`` builds a faulty input for every check from a good file of the build and
expects the check to fail on it with a given message. The seven failing cases fail with their
messages, and a clean trunk route, the one case that must pass, passes (4.5 minutes in all).

Scan shift
----------

``scripts/scan_shift.py`` first walks each chain in the netlist, from ``scan_out[i]`` back to
``scan_in[i]`` through the QN and SI pins of the scan flip-flops, buffers, inverters and the AND gate
with ``test_mode`` that holds ``scan_out`` low in functional mode. The order found must equal the list
of the stitch stage. The walk also counts the inversions on the chain: one for every flip-flop, since
the SDFH cells have only QN, and one for every inverter.

The netlist then runs in the four-state simulator with the kit's cell models and no timing. The
models are the kit's RVT Verilog, copied into the build folder under the LVT and SLVT names as
well. The shift test (``tests/scan``) holds ``test_mode`` and ``scan_en`` high and both resets
released, runs ``clk`` and ``tb_clk`` together at 10 ns, and shifts a random 12-bit pattern of
414 cycles (the longest chain plus 64) into all chains at once. The pattern changes while the clocks
are low and ``scan_out`` is sampled 4 ns after each rising edge. Since every flip-flop starts unknown,
a chain of length L must give unknown outputs for its first L - 1 samples and then the input of L
edges before, inverted when the walk counted an odd number of inversions. The shortest delay that
explains the output is reported beside the listed length.

The kit's model of ICGx2 (a latch open while CLK is low, and GCLK = CLK and the latch) behaved as
specified in this simulator, so no model of our own was needed.

=======  =======  ======  =======  =======  ========
Chain    Clock    Listed  Traced   Shifted  Inverted
=======  =======  ======  =======  =======  ========
0 to 2   clk      349     349      349      yes
3        clk      350     350      350      no
4 to 6   clk      349     349      349      yes
7        clk      350     350      350      no
8, 9     clk      349     349      349      yes
10       clk      350     350      350      no
11       tb_clk   49      49       49       yes
=======  =======  ======  =======  =======  ========

Every chain passes on both stages. The failing case ``scan_shift_enable_cut`` ties the scan enable
of the middle flip-flop of chain 5 low. The walk still finds the chain, and the simulation rejects it:
"11 of 12 chains shift their pattern".

Four-state power-up
-------------------

The check runs the testbench's DR-1 run (``+test=dr1``: both resets, 150 idle cycles, one descriptor
per class, class writes, a second descriptor per class and the counter reads) on the netlist, in four
states from all unknown, with the same cell models and the project's macro model. The testbench is
unchanged. It is instantiated by a monitor (``tests/xprop``) that samples the outputs on the falling
edge of ``clk``, with the testbench's own check, from the cycle in which the testbench starts to check,
and counts the cycles in which ``mir_valid`` or ``mir_type`` is unknown, or ``mir_data`` while
``mir_valid`` is not low. The run passes with BENCH PASS and no such cycle.

Both stages pass: 289 cycles checked after reset, 49 of them with ``mir_valid`` high, none unknown.
The testbench also requires ``scan_out`` to be low in functional mode. An earlier routed netlist,
stitched before 57ca4fd, drove the chain ends onto ``scan_out`` and failed the testbench there.

The failing case ``xprop_output_register_open`` leaves the data input of the ``mir_valid`` register
open: "50 cycles with an unknown mir_valid, mir_type or valid mir_data", after which the testbench
stops on its error limit.

SLVT share
----------

``scripts/slvt_share.py`` counts the standard cells of the netlist by flavour, from the suffix of the
master (``_R``, ``_L``, ``_SL``). A standard cell is an instance whose LEF class is CORE and which has a
signal pin, tie cells included. Tap, filler and decap cells (LEF classes CORE WELLTAP and CORE SPACER)
and the macros are not counted. The limit is the specification's 25%.

==============  ===========  ===========
Flavour         Placed       Routed
==============  ===========  ===========
RVT             29,098       29,932
LVT             2,229        2,250
SLVT            1,204        2,669
SLVT share      3.70%        7.66%
not counted     4,030 taps   308,837 taps and fillers
==============  ===========  ===========

The routed design has more than twice the SLVT cells of the placed one. The failing case
``slvt_share_flavour_swap`` turns every RVT OR2x2 and FAx1 into SLVT: 39.6%.

Idle power
----------

Activity comes from the workload run of the testbench on the netlist, without timing. A first run
gives the verdict and the two windows that the testbench prints (full load 170.0 to 20,172.0 ns,
idle 20,212.0 to 23,212.0 ns, no descriptors with the time base running). The workload then runs once
for each window, with the simulator's activity dump starting at the window's start. A small top
(``tests/power``) wraps the testbench, checks that the window starts where the first run said, and
ends the run exactly at the window's end. The dump names nets only, so ``scripts/idle_power.py``
writes each net's activity onto every pin of the net.

``scripts/idle_power.tcl`` then reads the DEF into OpenROAD with the typical-corner Liberty of all
three flavours and the functional constraints, estimates parasitics from placement with the
platform's layer RC (after routing it reads the typical-corner SPEF instead), reads the activity of
one window and reports power by group. Both windows use the same design and parasitics. The figure is
standard cells only: the clock, sequential and combinational groups. The macros are left out.

===============  ===========  ===========
mW               Full load    Idle
===============  ===========  ===========
clock network    0.545        0.021
registers        4.398        0.274
combinational    6.974        0.010
leakage          0.021        0.024
total            11.938       0.329
===============  ===========  ===========

Idle takes 2.76% of full-load power on the placed design. The placed design has no clock tree, and
the root nets are driven by the ports, so the clock figure here is the clock gates alone. For an
early view of the tree, the routed netlist and DEF were run through the same steps with parasitics
estimated from placement. That gave 9.35% (1.280 of 13.697 mW, of which the clock network is 0.946
and 1.991 mW), and it is no result of the check, because the routed stage needs its SPEF. The
simulation has no delays, so no glitch power is counted. Glitches would add mainly to full load, so
the ratio is on the safe side.

The failing case ``idle_power_gates_open`` gives every gated clock its full-load activity in the idle
window, as if no clock gate closed: 30.0%.

Clock trunk layers
------------------

``scripts/trunk_layers.py`` finds the trunk in the DEF's connectivity. From the nets of the ``clk``
and ``tb_clk`` ports it follows buffers and inverters (cells with one input and one output), and
through clock gates to further gates. A net belongs to the trunk when the clock input of a gate can
be reached from it, so the nets below the last gates, and tree nets that reach only registers, are
left out. ``tb_clk`` has no clock gate, so its trunk is its port net alone.

The rule is that every wire and via of a trunk net lies on M6 or M7, or lies below M6 wholly inside
a pin of the net (a cell pin from the LEF, or the port's pin) grown by 1.0 um on each side. Nothing of a
trunk net may lie on M8 or above. A trunk net without wires fails.

On the placed design the check fails, as it must, because no net has wires yet ("2 of 2 trunk nets
without wires"). On the routed design it passes: 17 nets (``clk``, ``clknet_0_clk``, 14
``clknet_leaf`` nets and ``tb_clk``) to the clock inputs of 42 gates, with no fault. The
widest pin access reaches 0.173 um beyond its pin.

``tests/cases/trunk_layers_routed.py`` routes the two port nets of the placed design on M6 and M7,
with a via stack at every pin. That route passes, and the same route with a 2 um M3 wire far from any
pin fails ("clk: wire on M3").

Reserved tracks
---------------

``scripts/reserved_tracks.py`` takes the reserved layers, the period of five and the phase of two
from the manufacturability rules (``scripts/mfg_rules.py``), and counts tracks on the DEF's own track
grid in the preferred direction, as the floorplan does. Each reserved track is the box of a
minimum-width wire on it, across the die. Every shape on M6 and M7 is held against these boxes:
signal wires and vias, supply wires and vias, rectangles of special nets, port pins, cell pins and
obstructions from the LEF, and fill. The obstructions in the BLOCKAGES section are the reservation
itself and are not read.

Both stages pass. M6 has 305 reserved tracks (y = 0.144 um and every 0.320 um after it) and M7 has
611 (x from 0.144 um). The placed design has 16,875 supply shapes on each of the two layers and no
signal wires, and the routed one adds 19,258 signal shapes on M6 and 6,223 on M7. None touches a
reserved track.

The failing cases add a 20 um supply strap on the first reserved M6 track
(``reserved_tracks_supply_strap``) and a 4 um signal wire on the first reserved M7 track
(``reserved_tracks_signal_wire``).

Open points
-----------

* The idle power check has not run on the routed design, for want of the typical-corner SPEF.
* The scan and four-state runs have no timing. Hold in shift mode is left to static timing.
* The macro model is RTL, whose ``if`` on an unknown enable holds its old value, so an unknown enable
  of a macro port is not seen by the four-state check.
* The trunk check judges layers only, not where the gates are placed.
* The reserved track check looks for overlap with a track's wire. It does not check the spacing of
  shapes that lie beside a reserved track.
