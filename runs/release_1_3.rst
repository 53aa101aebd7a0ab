Release 1.3: mode 3 at 1.0 GHz as a metal-only ECO (run 12)
============================================================

Release 1.3 gives the 1.0 GHz product the mode 3 rule of release 2.1: a packet of a mode 3 class is mirrored when the first-N or the every-Nth rule of its class entry selects it. The RTL and test change is the release 2.1 patch (``eco/mode3.patch``), applied unchanged to a copy of the release 1.2 tree in ``build/lpeco/src``. The layout change is made in metal on the routed release 1.2 database (run 11, rebuilt by ``make lp-final``): no cell is added, removed, moved or resized, and every layer from M6 up is held.

Base checks
-----------

No routed database or GDS is committed, so the stage starts from the rebuilt 1.2 layout and holds it to two committed records of the released build, both written by ``make lpeco-base-records`` (``scripts/layout_manifest.py`` and ``scripts/gds_digest.py``, pinned thread counts of the flow):

===============================================  ==========================================================
Record                                           Contents
===============================================  ==========================================================
``views/release_1_2/layout_manifest.txt.xz``     322,308 instances with master, place and orientation, fill included
``views/release_1_2/layer_digest.txt``           37 GDS layers, each with its count of merged polygons and a SHA-256 of the sorted polygons
===============================================  ==========================================================

A second build of release 1.2 from a fresh clone gave the same DEF byte for byte, and its DEF and GDS matched both records (2 min 14 s for the digest). The stage checks the manifest on its base DEF, streams that DEF to GDS as the flow streams the final layout, and checks the digest on the result before anything else runs:

::

   manifest: 322308 instances match views/release_1_2/layout_manifest.txt.xz
   digest: 37 layers match views/release_1_2/layer_digest.txt

``make lpeco-base-cases`` runs the stage on two bad bases in folders of their own. Each must stop at its check, and the router must not run:

::

   manifest: FILLER_0_10 is FILLER_ASAP7_75t_R 2754 1080 N, the manifest has FILLER_ASAP7_75t_R 2700 1080 N
   manifest: MISMATCH, 0 missing, 0 added, 1 changed of 322308 instances
   lp_base_filler_moved: the stage stopped at 'manifest: MISMATCH', as it must
   manifest: 322308 instances match views/release_1_2/layout_manifest.txt.xz
   digest: layer 70 0 M7 15441 polygons in the digest, 15443 in build/lpeco/cases/lp_base_wire_moved/stage/base.gds
   digest: MISMATCH, 1 of 37 layers differ from views/release_1_2/layer_digest.txt
   lp_base_wire_moved: the stage stopped at 'digest: MISMATCH', as it must

The wire case moves one M7 segment of the signal net ``_00103_`` to the next track (x from 116.368 to 116.432 um), with every instance in place, which the manifest alone passes.

The cone
--------

``make lpeco-decode`` (``scripts/mode_decode.py``) starts at the class rule registers ``u_decide.rule[20]`` and ``rule[21]`` of the routed 1.2 netlist, follows their outputs through buffers and inverters, and lists every gate that reads a mode bit with its output for each mode. Two gates select by mode, and the others pass a mode bit to ``CLASS_READ``. The scan flip-flops have QN alone, so a register's QN carries its bit or the inverse, as synthesis chose. The gate whose other inputs reach the shift field (``rule[16]`` to ``rule[19]``) is the every-Nth term, which only mode 2 may select, and that settles the polarity: in release 1.2 the QN outputs of both mode registers carry the inverse.

=======  =========  =======================================================================================  =============
Cell     Master     Function in 1.2                                                                          Position (um)
=======  =========  =======================================================================================  =============
_41175_  AND3x1     first-N term: A a count term, B ~mode[1] (``_00301_``), C mode[0]                        118.26, 50.76
_41194_  AND5x1 SL  every-Nth term: A to C the count and shift compare, D mode[1], E ~mode[0] (``net4544``)  119.18, 50.76
=======  =========  =======================================================================================  =============

No multiplexer selects between the two terms, so no spare gate has to join them. Tying ``_41175_/B`` and ``_41194_/E`` high leaves the first-N term enabled by ``mode[0]`` and the every-Nth term by ``mode[1]``, and no gate level is added on the compare paths. The decode simulates the rewire over the 271 gates after the two terms, with 4,096 random vectors on their 328 free inputs, and compares all 138 ends with the 1.3 rule: modes 0 to 2 unchanged, and mode 3 the union of modes 1 and 2.

::

   polarity: QN of the mode registers carries the inverse of the mode bit
   every-Nth term: _41194_, first-N term: _41175_
   simulation: PASS, modes 0 to 2 unchanged and mode 3 the union of modes 1 and 2 at every end

First attempt
-------------

The first rewire took QN as the mode bit, as in release 2.0, and tied ``_41194_/D`` and ``_41175_/C``. The stage routed it without a fault, but the whole sign-off run failed on function:

::

   fail registers: 137 of 4639 registers' next states differ from the synthesised netlist: u_decide.g_counter[5].value[0], ...
   fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: BENCH ERROR cycle 183: output differs from the model

With the inverse polarity that rewire enables both terms in mode 0. The first version of the decode had assumed the polarity, so its simulation agreed with the wrong rewire. The polarity is now settled by the shift field as above, and the same simulation fails on the first rewire (125 ends change modes 0 to 2) and on either of the correct ties alone.

The trim
--------

``_00301_`` (~mode[1]) runs on M6 for a 0.14 um jog at 110.7 um, 32.72 um, on its way from the register in the south to the decode. Routing it again would change a frozen layer. The stage therefore does not route it. A trim list (``eco/lp_mode3_trim.txt``, ``scripts/trim_net.py``) takes ``_41175_/B`` off the net and removes the one via that joins the net's M2 wire to the pin, and the rest of the net, the M2 wire over the pin included, is held like every other net. ``net4544`` (~mode[0] from ``rebuffer5362``) has ``_41194_/E`` as its only load, so the stage removes it, and ``rebuffer5362`` stands unloaded. The trim fails on a line that is not in the net and on a pin that is not on the net (both seen once).

Chosen spare
------------

The high net carries no transition and starts no path, so the spare was chosen for the shortest wire: ``spare_02_05_inv0`` (INVx2, group 02_05 at 119.06, 58.86 um), 8.2 um from ``_41194_`` and 8.9 um from ``_41175_`` (Manhattan, between lower-left corners). Its input is tied low in its group. The other inverter of the group is at the same distance, and the next group's inverters (``spare_01_05``) are 12.3 um away. The other 311 spares stay unused (``views/release_1_3/spares.txt``).

======================  ============================================  =============================================================================================
Net                     Release 1.2                                   Release 1.3
======================  ============================================  =============================================================================================
``mode3_tie_high``      absent                                        ``spare_02_05_inv0/Y`` to ``_41194_/E`` and ``_41175_/B``, 8.93 um (M2 0.90, M3 8.03), 6 vias
``_00301_`` (~mode[1])  5 pins, 43.16 um, 26 vias                     4 pins, the same wire, 25 vias
``net4544`` (~mode[0])  ``rebuffer5362/Y`` to ``_41194_/E``, 1.08 um  removed, ``rebuffer5362`` unloaded
======================  ============================================  =============================================================================================

The stage
---------

``make lpeco-stage`` checks the base, trims, moves the three pins of ``eco/lp_mode3_rewire.tcl``, holds 43,051 nets (726,088 shapes) as special wiring, and routes the high net on M2 to M5 alone, with 0 router violations and 0 antenna faults:

::

   eco: _41194_/E to mode3_tie_high, from net4544
   eco: _41175_/B to mode3_tie_high, from no net
   eco: rebuffer5362/Y left without a load
   eco: 1 nets to route (mode3_tie_high), 1 removed (net4544)
   splice: 0 nets replaced, 1 added, 1 removed, 46502 nets in build/lpeco/stage/fms.def

The router reached ``_41175_/B`` on the M2 track at y = 50.877 um, which ``net4544`` had used, one track above the held M2 wire of ``_00301_``.

Timing through the changed nets
-------------------------------

Before the rewire was chosen, ``make lpeco-net-timing-1.2`` timed the routed 1.2 layout through the nets and term outputs of the cone, one corner a session with its extracted parasitics. ``make lpeco-net-timing`` times the same nets on the ECO layout. The class rule feeds 138 ends: the mirror output registers (``out_valid`` and the 96 ``out_data`` bits), the 40 bits of the ``MIRRORS`` counter ``u_decide.g_counter[5]`` and the enable of its clock gate near the die centre. Slack in ps, the worst endpoint first:

=============================  =======  ==================  ==================  ==================
Through                        Side     SS 1.2 / 1.3        TT 1.2 / 1.3        FF 1.2 / 1.3
=============================  =======  ==================  ==================  ==================
``_06442_`` (every-Nth term)   setup    +101.9 / +102.0     +364.8 / +364.8     +507.2 / +507.2
\                              hold     +246.3 / +246.4     +167.2 / +167.2     +124.6 / +124.6
``_06423_`` (first-N term)     setup    +175.6 / +175.9     +418.5 / +418.6     +549.0 / +549.1
\                              hold     +255.7 / +255.3     +170.4 / +170.2     +121.2 / +121.1
``_00301_`` (~mode[1])         setup    +192.8 / +225.2     +430.3 / +449.3     +558.0 / +571.3
\                              hold     +115.9 / +113.9     +73.5 / +71.8       +46.9 / +45.9
``net4544`` (~mode[0])         setup    +218.9 / -          +444.5 / -          +567.7 / -
\                              hold     +281.6 / -          +191.0 / -          +141.1 / -
``mode3_tie_high``             both     - / no path         - / no path         - / no path
class rule registers           setup    +101.9 / +102.0     +364.8 / +364.8     +507.2 / +507.2
\                              hold     +60.0 / +60.0       +38.8 / +38.8       +24.5 / +24.5
=============================  =======  ==================  ==================  ==================

A dash marks a net that the layout does not have. Every term output and changed net reaches the same 138 ends, and ``_00301_`` also the scan input of ``u_decide.rule[11]``, where its hold ends. The worst setup end is ``u_decide.g_counter[5].value[39]`` at every corner, through the every-Nth term, whose AND5 loses the arc from E and keeps its other arcs. ``_00301_`` gains setup because its slowest path went through B of the AND3, and it loses up to 2.0 ps of hold to its scan end. The worst hold of the class rule registers is a scan path into ``u_update.port_data[83]``, outside the cone, and is unchanged.

The whole layout's figures from the record runs of release 1.2 (run 11) and release 1.3 (run 12, ``make record-1.3``):

=======================  ===============================  ===============================
Figure                   Release 1.2 (run 11)             Release 1.3 (run 12)
=======================  ===============================  ===============================
Setup SS / TT / FF       +72.1 / +298.3 / +375.1 ps       +72.1 / +298.3 / +375.1 ps
Hold SS / TT / FF        +38.7 / +22.8 / +12.5 ps         +38.4 / +22.8 / +12.5 ps
Power on the workload    76.673 mW                        76.687 mW
Static drop VDD / VSS    1.48% / 1.65%                    1.48% / 1.65%
Mirror requests          5,156                            5,600
=======================  ===============================  ===============================

The hold at SS moves by 0.33 ps on a path that the ECO does not touch. The port budgets count from the register whose clock arrives closest to the mean arrival of ``clk`` (``at_mean_arrival``), and the sign-off run picks it again on each layout. On release 1.2 it is ``u_decide.out_data[72]``, whose early clock arrives at 174.9 ps at SS, and on release 1.3 ``s0_key[136]``, at 173.0 ps, because the extracted clock nets differ by a fraction of a picosecond after the new wire. The hold of ``desc_valid`` into ``s0_valid``, which counts from that pin, falls from +40.2 to +38.4 ps and becomes the worst of the layout, ahead of ``s3_kind[1]`` into ``s4_kind[1]`` (+38.7 ps on both). ``signoff run signoff/fms_lp.toml --only slack`` on the rebuilt 1.2 layout of this machine gave +38.7 ps again, so the 1.2 figure is not a difference between machines.

The workload writes class 7 as mode 3 (``limit`` 5, ``shift`` 2), as release 2.1 found (DR-37), so release 1.3 gives 5,600 mirror requests where release 1.2 reads the class as "never". The plan had taken the workload's mirror requests as unchanged. The bench of release 1.2 on the rebuilt 1.2 tree (``signoff run signoff/fms_lp.toml --only bench``) gives 5,156. The power rises by 0.014 mW with the extra requests and the new wire, and stays 0.31 mW under the goal of 77.0 mW.

Frozen figures, manifest and masks
----------------------------------

The sign-off configuration ``signoff/fms_lp_eco.toml`` includes the limits of release 1.2 and starts from the routed 1.2 DEF. Its frozen table keeps the base layers (the same cells in the same places, fill and spares included), the whole clock tree (the nets from the root-level box to the 28 macro gates and on to the macros, with the row-group and write-port gate nets), the pins, the pin order, the outline, and the wires, vias and fill on M6, V6, M7, V7, M8, V8, M9, V9 and Pad. Its goals were set from the rewire list before the route: no cell added, removed, moved or resized, and at most 3 nets rerouted (the high net, the trimmed ``_00301_`` and the removed ``net4544``). The record run gives frozen 14 of 14, cells added, removed, moved and resized 0, and nets rerouted 3. The stage changes no master, place or orientation and runs no sizing or repair. ``make lpeco-manifest-after`` holds the routed 1.3 DEF to the 1.2 manifest:

::

   manifest: 322308 instances match views/release_1_2/layout_manifest.txt.xz

``make lpeco-masks`` takes the digest of each layer of the 1.3 GDS and compares it with the committed digests of the released 1.2 layout, and compares the 1.3 GDS with the rebuilt 1.2 GDS layer by layer for the polygon counts. Four masks change, all below M6:

=======  =======================  ==============  ================  ==================
Layer    Merged polygons 1.2/1.3  Polygons added  Polygons removed  Area changed (um2)
=======  =======================  ==============  ================  ==================
M2       181,642 / 181,644        2               2                 0.0081
V1       295,054 / 295,054        3               3                 0.0019
V2       207,817 / 207,820        3               0                 0.0010
M3       101,584 / 101,585        1               0                 0.1450
=======  =======================  ==============  ================  ==================

V1 loses the via to ``_41175_/B`` and the two vias of ``net4544`` and gains the three vias of the high net to its pins. M1, V0, the cell layers and every layer from M4 up are unchanged.

.. image:: fms_lp_eco_nets.png

The picture shows the window around the high net with the cells in the background and no other signal wire: from ``spare_02_05_inv0`` in the spare group's row at the top, down M3 to the two rewired gates at y = 50.9 um.

Function and sign-off
---------------------

The testbench is that of release 2.1 at 1.0 ns: the locked files and the bench, runs and mode 3 patches. The mode 3 test runs in the run ``wrap,mode3``. It fails on the release 1.2 RTL (``make lpeco-bench-1.2``) and on each faulty 1.3 RTL of ``tests/cases`` (``make lpeco-mode3-cases``), with the wrap test ahead of it passing each time, at the same cycles as on the grade:

======================================  =====================================================
RTL                                     First failing line of the mode 3 test
======================================  =====================================================
release 1.2                             BENCH ERROR cycle 182: output differs from the model
without the first-N part                BENCH ERROR cycle 182: output differs from the model
without the every-Nth part              BENCH ERROR cycle 302: output differs from the model
wrapped bit ignored in mode 3           BENCH ERROR cycle 66488: output differs from the model
``MIRRORS`` counting both parts         BENCH ERROR cycle 881: output differs from the model
======================================  =====================================================

``make record-1.3`` gave SIGNOFF PASS for ``fms_lp_eco`` with 30 checks passed: equivalence with the resynthesized 1.3 netlist (36,599 cells), the RTL check, gate-level runs, every corner and mode, power, IR, DRC, LVS, routing, the rebuilt views, frozen 14 of 14, and goals 10 of 10 (cells added, removed, moved and resized 0, nets rerouted 3 against a goal of 3). Its release run, before the record row existed, passed every check but the record (30 passed), with mutants 27 of 30 and 19 of 20 and coverage 100% of lines and branches by the design's own runs. The survivors are those of release 1.2: the reset term of a row-age group gate, the hash bit ``u_hash.partial[26]``, the row 43 compare, which the row-age test catches, and the reset term of the S2 gate (m108). ``make lpeco-m108-proof`` proves m108 on the 1.3 RTL with the registers that it leaves equal shared by both copies, in 1419 s (1548 s in the first run of the script), and its bad inputs fail (``runs/mutant_survivors.rst``, "Release 1.3 RTL"). It is the first proof of m108 since release 1.0; the harness of releases 1.1 and 2.0 had stopped undecided.

Clean checkout
--------------

``make signoff`` on a fresh clone of a9e3cca beside the locked limits, with an empty home, rebuilt every release in its four lanes. Release 1.3 gave SIGNOFF PASS at release (``signoff run signoff/fms_lp_eco.toml --release``, 31 passed, record included) with the figures of run 12, on a 1.2 base that matched the manifest and the layer digests again:

::

   SIGNOFF PASS fms_lp_eco: 31 passed; not applicable: antenna, levels, faults
   checks: 6 passed, 0 failed
   check_model: PASS slow, typical, fast, every port slack within 2 ps of the flat run (largest 1.6 ps), but the listed rst_n tb_rst_n
   compare_pins: 563 pins compared (2 supply), 0 faults
   lp_base_filler_moved: the stage stopped at 'manifest: MISMATCH', as it must
   lp_base_wire_moved: the stage stopped at 'digest: MISMATCH', as it must
   manifest: 322308 instances match views/release_1_2/layout_manifest.txt.xz
   changed masks: M2, V1, V2, M3
   simulation: PASS, modes 0 to 2 unchanged and mode 3 the union of modes 1 and 2 at every end
   lpeco-bench-1.2: 1 of 1 tests fail as they must, 1 others pass and 0 fail

The own checks on the 1.3 layout give SLVT 7.47% of 41,929 cells, idle power 8.43% of full load, 28 trunk nets on M6 and M7, 12 of 12 chains and no unknown output after reset. The row-age test passed on the 1.3 RTL (``make lpeco-bench-extra``), the four faulty RTLs failed the mode 3 test at the cycles above, and the net timing repeated the table above.

Not checked or open
-------------------

- The power and drop figures rest on the macros' typical-only view and on the flat 2.0 mW a macro, so they are estimates, and DRC is sampled on 40 of the die's 200 windows per run, as in release 1.2.
- The row-age test stands beside the locked bench, so the release run counts 27 of 30 without it, as in release 1.2.
- The polarity of the mode registers is settled by which term reads the shift field, and the simulation of the rewire samples 4,096 random vectors. Neither is a proof; the equivalence check of the sign-off run proves the layout against the resynthesized 1.3 netlist, and the gate-level runs of the bench pass.
- The trim keeps the M2 wire of ``_00301_`` over ``_41175_/B``, one track from the new via to the pin. The router's check, sign-off's routing, DRC and LVS checks pass on it, with DRC sampled as above.
- The timing models of release 1.3 differ from those of release 1.2 in a few table entries by 0.01 ps, which ``make lpeco-check-model`` holds to the routed block. Their cause was not traced.
- One metal-only attempt met timing after the first rewire was replaced for its function, so the all-layer fallback was not needed.
