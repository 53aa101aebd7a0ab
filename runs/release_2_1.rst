Release 2.1: mode 3 as a metal-only ECO (run 10)
================================================

Release 2.1 makes sampling mode 3 mirror a packet that the first-N or the every-Nth rule of its class entry selects. The RTL change is one ``always_comb`` block of the decide unit, and the layout change is made in metal on the routed release 2.0 database (run 8): no cell is added, removed, moved or resized, and every layer from M6 up is held.

The cone
--------

In the routed 2.0 netlist the mode bits are the QN outputs of ``u_decide.rule[20]`` (``mode[0]``) and ``u_decide.rule[21]`` (``mode[1]``), and they reach the mirror decision through two gates only:

=========  =========  ==========================================================================  ==================
Cell       Master     Function in 2.0                                                             Position (um)
=========  =========  ==========================================================================  ==================
_40159_    AND3x1     first-N term: A the wrapped bit and limit compare, B ~mode[1], C mode[0]    138.67, 49.41
_40122_    OA211x2    part of the every-Nth term: (A1 or A2) and B mode[1] and C ~mode[0]         139.59, 49.41
=========  =========  ==========================================================================  ==================

Tying ``_40159_/B`` and ``_40122_/C`` high leaves the first-N term enabled by ``mode[0]`` and the every-Nth term by ``mode[1]``, which is the 2.1 rule. The pins keep their gates, so no gate level is added on the compare paths. The plan's first choice moved the two pins onto the mode nets themselves, ``_05762_`` and ``_05725_``, without a spare. ``_05725_`` (``mode[1]``, from ``_40121_`` at 111.35, 36.18 um) runs on M6 for part of its length, so rerouting it would change a frozen layer, and a reroute was not needed for a high level. The high level comes from a spare inverter, whose input is tied low in its group.

Chosen spare
------------

The high net carries no transition, so no path runs through it, and the timing report of the cone gives no reason to prefer one spare group over another. The spare was therefore chosen for the shortest wire, and so the fewest masks: ``spare_02_06_inv0`` (INVx2, group 02_06 at 139.32, 58.59 um), 9.5 um from ``_40122_`` and 9.8 um from ``_40159_`` (Manhattan, between lower-left corners). The next inverter, ``spare_01_06_inv1`` at 139.81, 38.34 um, is 11.3 um away. The other 311 spare cells stay unused (``views/release_2_1/spares.txt`` marks the one in use and what it drives).

======================  ================================================  ===========================================
Net                     Release 2.0                                       Release 2.1
======================  ================================================  ===========================================
``mode3_tie_high``      absent                                            ``spare_02_06_inv0/Y`` to ``_40159_/B`` and ``_40122_/C``, 11.05 um (M2 0.59, M3 9.20, M4 1.26), 12 vias
``net264`` (~mode[0])   ``rebuffer264`` to 4 pins, 30.92 um, 31 vias       ``rebuffer264`` to 3 pins, 29.41 um, 12 vias
``net265`` (~mode[1])   ``rebuffer265/Y`` to ``_40159_/B``, 0.22 um       removed; ``rebuffer265`` stands unloaded, like a spare
======================  ================================================  ===========================================

The stage
---------

``make metal-stage`` checks the routed 2.0 DEF against the committed manifest of the released layout (318,952 instances, fill included), moves the three pins of ``eco/mode3_rewire.tcl``, turns the wiring of every other net (44,504 nets, 751,235 shapes) into special wiring that the router holds, and routes the two changed nets on M2 to M5 alone: 17 s, 0 router violations, 0 antenna faults. Their wiring is spliced into the 2.0 DEF, so every other line of it stays as it was. ``make metal-manifest-case`` runs the stage on a base with one filler moved by a site and stops at the manifest:

::

   manifest: FILLER_0_10 is FILLER_ASAP7_75t_R 2754 1080 N, the manifest has FILLER_ASAP7_75t_R 2700 1080 N
   manifest: MISMATCH, 0 missing, 0 added, 1 changed of 318952 instances
   metal-manifest-case: the stage stopped at the manifest, as it must

The manifest also matched the 2.0 layouts of two earlier clean-checkout builds. The first hand-off of the ECO listed the supply pins of the abstract first, because the database was read from a DEF that writes them first, and ``make metal-check-pins`` failed on the order alone. The stage now moves them last in that DEF, as in the 2.0 database, and the 2.1 abstract equals the 2.0 abstract byte for byte.

Timing through the changed nets
-------------------------------

``make metal-net-timing`` times every endpoint through each changed net and through the outputs of the two rewired gates, on the 2.0 and 2.1 layouts with their extracted parasitics, one corner a session. Setup and hold slack in ps, the worst endpoint first:

===========================  =======  ==================  ==================  ==================
Through                      Side     SS 2.0 / 2.1        TT 2.0 / 2.1        FF 2.0 / 2.1
===========================  =======  ==================  ==================  ==================
``net264``                   setup    +154.6 / +182.0     +358.9 / +381.1     +470.3 / +488.8
\                            hold     +205.9 / +207.7     +135.2 / +136.2     +93.4 / +93.9
``_05763_`` (first-N term)   setup    +183.1 / +182.0     +378.0 / +381.1     +485.3 / +488.8
\                            hold     +172.3 / +173.6     +113.0 / +114.0     +78.7 / +79.4
``_05726_`` (every-Nth)      setup    +109.7 / +108.6     +335.2 / +334.3     +456.1 / +455.5
\                            hold     +226.2 / +227.6     +149.0 / +149.9     +105.0 / +105.8
class rule register          setup    +47.7 / +46.4       +282.9 / +281.9     +396.4 / +395.7
\                            hold     +63.5 / +63.5       +35.8 / +35.8       +18.2 / +18.2
``mode3_tie_high``           both     - / no path         - / no path         - / no path
``net265``                   setup    +183.1 / -          +378.0 / -          +485.3 / -
\                            hold     +287.4 / -          +184.4 / -          +127.3 / -
===========================  =======  ==================  ==================  ==================

A dash marks a net that the layout does not have: ``net265`` is removed by the ECO, and the high net is new. Each of the changed nets and term outputs reaches the same 107 endpoints: the mirror output registers (``out_valid`` and the 96 ``out_data`` bits), the low bits and carry of the ``MIRRORS`` counter and the enable of its clock gate ``u_decide.g_counter[5].u_gate.u_icg`` near the die centre (+276.0 ps of setup at SS through the first-N term on 2.1). The worst setup endpoint is ``u_decide.g_counter[5].u_counter.low[7]`` at every corner, and the hold of ``net264`` ends at ``out_data[56]``, the ``CLASS_READ`` bit of ``mode[0]``. The class rule path into the low counter bits, which had +47.7 ps at SS in release 2.0, has +46.4 ps. The 1.3 ps come from the rerouted ``net264``, which now runs beside the mirror net. In 2.1 ``net264`` reaches ``_40158_`` on M4 at y = 49.788 um from x = 121.07 to 138.36 um, the track next to the M4 segment of ``_05764_`` (``remap5347/Y`` to ``remap8269/B``, y = 49.836 um from x = 134.22 to 138.68 um), and the two nets run side by side for 4.1 um. The 2.1 extraction gives ``_05764_`` 0.435 fF of coupling to ``net264``. Its coupling to ``_06909_`` two tracks down (0.118 fF), which ``net264`` now shields, and 0.099 fF of other coupling and ground capacitance go, and its wire capacitance rises from 0.823 to 1.041 fF. The timing counts coupling as grounded capacitance. The AO22 that drives the mirror net therefore sees 2.03 fF in place of 1.81 fF, and its slower edge also slows the NAND2 after it. The high net plays no part. It has no coupling to ``_05764_``, and the path passes neither ``_40159_`` nor ``_40122_``, whose pins held high change none of its arcs.

``scripts/path_compare.tcl`` times one layout at SS in an OpenROAD session, as ``make metal-net-timing`` does (the kit's SS NLDM libraries with the copies of the sequential libraries in ``build/1g2/rules/kit/timing``, which equal those of ``build/1g2eco``, the tree's ``constraints/fms_func.sdc`` and propagated clocks). It reads the layout's ``final/fms.def`` and ``final/fms.spef`` and reports the worst setup path to ``u_decide.g_counter[5].u_counter.low[7]$_SDFF_PP0_/D`` with both clock paths and the fields ``slew cap input_pins`` at two digits, followed by ``report_net`` of the named nets and the arrival windows of the named pins. It was run once on ``build/1g2`` and once on ``build/1g2eco`` with its inputs in the environment (``STAGE_CORNER=slow``, ``_05764_``, ``net264`` and ``clknet_0_clk`` in ``COMPARE_NETS``, ``rebuffer264/Y`` and ``remap5347/Y`` in ``COMPARE_PINS``). On both layouts the path starts at ``u_decide.rule[0]`` and passes the same cells and pins, with the slacks of the net timing (+47.70 and +46.40 ps). The points that differ, in ps:

=================================================================  =======  =======  ======
Point                                                              2.0      2.1      Change
=================================================================  =======  =======  ======
``remap5347`` A1 to Y (AO22x1, rise), load 1.81 / 2.03 fF          29.72    30.78    +1.06
wire of ``_05764_`` to ``remap8269/B``                             0.30     0.33     +0.03
``remap8269`` B to Y (NAND2x1, fall), input slew 25.71 / 27.81 ps  13.57    13.77    +0.20
launch clock at ``u_decide.rule[0]``                               200.20   200.18   -0.02
data arrival time                                                  905.08   906.35   +1.27
data required time                                                 952.78   952.75   -0.03
slack                                                              47.70    46.40    -1.30
=================================================================  =======  =======  ======

Every other arc of the path differs by 0.01 ps or less. The clock root net ``clknet_0_clk`` has 0.03 fF less extracted capacitance on 2.1, and both clock edges arrive 0.02 ps earlier, which cancels on this path. The flow does not analyse crosstalk. ``net264`` is launched by ``u_decide.rule[20]`` on the same edge and has settled by 397.7 ps at SS (the latest edge at ``rebuffer264/Y`` on 2.1), against 628.0 ps for the late edge of the mirror net on this path. The differences at TT and FF (1.0 and 0.7 ps) were not traced.

The whole layout's worst slack is that of release 2.0 (run 8):

====================  ===============================  ===============================
Figure                Release 2.0 (run 9)              Release 2.1 (run 10)
====================  ===============================  ===============================
Setup SS / TT / FF    +38.2 / +158.8 / +200.2 ps       +38.2 / +159.6 / +200.4 ps
Hold SS / TT / FF     +40.7 / +26.9 / +13.2 ps         +40.7 / +26.9 / +13.2 ps
====================  ===============================  ===============================

Frozen figures and masks
------------------------

The sign-off configuration ``signoff/fms_1g2_eco.toml`` starts from the routed 2.0 DEF and keeps base layers (the same cells in the same places, fill too), clock tree, pins, pin order, outline, and the wires, vias and fill on M6, V6, M7, V7, M8, V8, M9, V9 and Pad. Its goals were set from the rewire list before the route: no cell added, removed, moved or resized, and at most 3 nets rerouted (the new high net, ``net265``, and ``net264``). The run gives frozen 14 of 14 and cells added, removed, moved and resized 0, nets rerouted 3.

``make metal-masks`` compares the 2.0 and 2.1 GDS layer by layer, flat. Eight masks change, all below M6:

=======  ==============  ================  ==================
Layer    Polygons added  Polygons removed  Area changed (um2)
=======  ==============  ================  ==================
M2       7               9                 0.2602
V1       3               3                 0.0019
V2       9               14                0.0075
M3       7               10                0.3880
V3       6               6                 0.0052
M4       4               6                 0.6874
V4       2               6                 0.0046
M5       1               3                 0.0263
=======  ==============  ================  ==================

M1, V0, the cell layers, and every layer from V5 up are unchanged. The comparison of the 2.0 GDS with itself gives no changed layer. A first version of the script compared hierarchical regions of the two layouts and reported no change for the ECO as well, because booleans between regions of two layouts do not work that way. It now compares flat regions, in 6 minutes.

.. image:: fms_1g2_eco_nets.png

The picture shows the window around the changed nets (113.1 to 142.0 um by 41.5 to 60.9 um) with the cells in the background and no other signal wire: ``net264`` from ``rebuffer264`` in the west to ``_40158_`` and ``rebuffer265`` at the rewired gates, and the high net from ``spare_02_06_inv0`` in the north-east down to ``_40159_`` and ``_40122_``.

Function and sign-off
---------------------

The mode 3 test of the 2.1 bench fails on the release 2.0 RTL (``make metal-bench-2.0``) and on each faulty 2.1 RTL of ``tests/cases`` (``make mode3-cases``), with the wrap test ahead of it passing each time:

======================================  =====================================================
RTL                                     First failing line of the mode 3 test
======================================  =====================================================
release 2.0                             BENCH ERROR cycle 182: output differs from the model
without the first-N part                BENCH ERROR cycle 182: output differs from the model
without the every-Nth part              BENCH ERROR cycle 302: output differs from the model
wrapped bit ignored in mode 3           BENCH ERROR cycle 66488: output differs from the model
``MIRRORS`` counting both parts         BENCH ERROR cycle 881: output differs from the model
======================================  =====================================================

On the release 2.0 RTL with the 2.0 model, the test's own checks fail as well ("limit 10, every 256: flow 1 mirrored 0 times", "MIRRORS reads 3 with 3 requests seen, not 194"). The workload run writes class 7 as mode 3 (``limit`` 5, ``shift`` 2), so it gives 5,600 mirror requests on 2.1 against 5,156 on 2.0 (DR-37), and the power on the workload is 93.39 mW against 93.38 mW.

The release run of ``signoff/fms_1g2_eco.toml`` passed every check before the level had a record (30 passed, failed: record): equivalence with the resynthesized 2.1 netlist (36,275 cells), every corner and mode, IR 1.98%, DRC, LVS, routing, frozen and goals, mutants 29 of 30 and 17 of 20 and coverage 100% and 100% by the design's own runs. ``make record-2.1`` then wrote its figures to ``signoff.csv``. The own scripts on the 2.1 layout pass (scan 12 of 12 chains, four-state run, SLVT 7.43% of 43,450, idle power 9.67% of full load, trunks, reserved tracks), and so do the abstract check, the timing model check and the pin comparison with release 1.0 (563 of 563).

``make signoff`` on a fresh clone of 444cfd8, with an empty home, repeated every figure of this record: the release run of ``fms_1g2_eco`` gave SIGNOFF PASS with 31 passed (record 21 of 21), and the own checks, view checks, manifest case, mask comparison, net timing and the four cases gave the results above. ``make metal-bench-2.0`` in the same clone gave the failing line above.

The change was reviewed as a pin move onto the mode nets (DR-36, DR-37). The tie to the spare inverter that replaced it was checked by the equivalence check of the sign-off run and the testbench, and later read in a review of its own (DR-38), which found no fault: the tied pins leave the compare and the mode bits in each gate, the constant starts no path and removes only the arcs of the tied pins, and the faults that become undetectable hold a pin at the value it carries.
