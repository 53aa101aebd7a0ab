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

Timing, clocks and floorplan
----------------------------

The whole sign-off run of run 11 closes every mode and corner with OCV and uncertainty. The worst ends in the functional mode:

========================================================================  =======  =========
End (start)                                                               Check    Slack
========================================================================  =======  =========
``u_update.g_port[0].u_port_gate.u_icg/ENA`` (``u_update.near_full[9]``)  SS set   +72.1 ps
``g_table[1].g_way[5]`` ``wmask_in[63]`` (``u_update.port_full[12]``)     SS set   +77.0 ps
``u_match.way_free[12]`` (``g_table[1].g_way[5]`` ``rdata_out[40]``)      SS set   +86.8 ps
``u_update.g_port[1].u_port_gate.u_icg/ENA``                              SS set   +99.8 ps
``u_match.g_age_table[1].g_age_group[15].u_gate_age.u_icg/ENA``           SS set   +115.5 ps
``g_table[1].g_way[6].u_sram.u_read_gate.u_icg/ENA``                      SS set   +295.2 ps
``s4_kind[1]`` (``s3_kind[1]``)                                           SS hold  +38.7 ps
``s6_word[45]`` (``s5_word[45]``)                                         FF hold  +12.5 ps
``g_table[1].g_way[6]`` ``wdata_in[55]`` (``u_update.port_data[111]``)    FF hold  +17.7 ps
``u_gate_s0_meta.u_icg/ENA`` (``desc_valid``)                             FF hold  +55.2 ps
``g_table[0].g_way[2].u_sram.u_write_gate.u_icg/ENA``                     FF hold  +81.1 ps
========================================================================  =======  =========

The gate enables are timed as clock-gating checks of the ICG cells at every corner. The worst end of the layout is the enable of a write-port gate, which takes the S5 write decision of its table and so ends the longest S5 path. Setup at TT and FF is +298.3 and +375.1 ps, and hold at TT +22.8 ps.

The clock tree balances the macro clock pins, which now sit behind their gates, against the registers that launch into the macros and capture their read data. The routed layout's timing in the flow (``make lp-final``, ``final/func/*/macro_clocks.rpt``) compares the late arrival at each macro clock pin with the late arrival at the register that launches the worst path into its read and its write pins, and the early arrival at the pin with that at the register that captures the worst path out of its read data. At SS the pins are within 14.7 ps of those registers (``g_table[0].g_way[2]``, whose read data is captured 14.7 ps after its pin), and within 10.2 ps at FF. The 28 macro gates stand with the other root-level gates in a box of 16 x 8 um at the die centre, which was widened from the 12 x 6 um of releases 1.0 to 2.0 because the first layout could not legalize 102 gates after the tree there (DPL-0036, 254 sites short). The clock nets up to the gates run on M6 and M7 (``make lp-checks``: 28 trunk nets, none off M6 and M7 outside pin access).

.. image:: fms_lp_gates.png

The picture shows the whole die of run 11 with the 28 macro gates in red on the edges of the box, and the gated clock of each gate through its tree buffer to the clock pin of its macro, read clocks in cyan and write clocks in yellow (``make build/lp/final/fms_gates.png`` on the routed DEF).

The netlist starts at 50.46% utilization in the release 1.0 outline (35,917 cells, 4,572 registers). The trial placement (the first ``place`` stage) left 76 gcell edges over the adjusted capacity, each with free tracks, and the routed layout has no router marker, so release 1.2 keeps release 2.0's ceiling of 52%. The chains hold 406 or 407 flip-flops on ``clk`` (52 spare flip-flops among them) and 151 on ``tb_clk``, so the chain length is at most 420 and a shift of 407 cycles loads every chain. The chain table is ``views/release_1_2/chains.txt``, and the scan shift script passes 12 of 12 chains.

Checks on the layout
--------------------

==========================================  ============================================
Check                                       Result on run 11
==========================================  ============================================
whole sign-off run (``make record-1.2``)    SIGNOFF PASS, 29 passed, ``power_mw`` 76.67
release run (``--release``)                 SIGNOFF PASS, 30 passed
mutants, design's own runs                  27 of 30, 19 of 20
coverage                                    100% lines, 100% branches
static drop                                 1.65%
SLVT share                                  7.47% of 41,929 cells
standard-cell idle power                    8.44% of full load
clock trunk, reserved tracks                pass, pass
scan shift, four-state run                  12 of 12 chains, no unknown output
abstract, timing model, pins against 1.0    pass, largest 1.6 ps, 563 of 563 pins
==========================================  ============================================

Function
--------

The release 1.2 tree is the release 1.1 tree with ``fms_lp/`` laid over it, and its testbench is that of release 1.1 byte for byte: the locked files and the bench and runs patches. Its design file equals release 1.1's, file list included, because the changed RTL stays in the same files. The twelve runs pass on the RTL, the synthesized netlist and the routed netlist in the sign-off run.

The gates are proved not to change what the block does (``make lp-gate-proofs``, ``tests/gates``). Two copies of the design, the release 1.1 RTL and the release 1.2 RTL, take the same inputs, and each copy's macros are modelled from its own pins and clocks: a port acts at an edge only where that copy's gate is open (always in release 1.1) and its port enable is set. The proof asserts in every cycle the same reads, read rows, writes, write rows, masks and masked data at every macro, equal read data, every register of the two copies equal but the write ports, which must be equal whenever their table is written, and equal outputs. The row ages are thus equal in every row, so a gated group is read only when it holds the ungated value. ABC's PDR proves it in 155 s after register matching (174 s with the model's build). A gate that closes a cycle early fails it, one bad RTL for each kind of gate (``make lp-gate-proofs-selftest``, bounded checks from the end of the reset sweep):

========================  ========================================================  ====================================
Bad RTL                   Gate enable                                               Failing assertion
========================  ========================================================  ====================================
``read_gate_ahead``       macro read gate on ``s1_valid``                           ``macro_reads_equal``, step 130
``write_gate_ahead``      macro write gate on ``write_next``                        ``macro_writes_equal``, step 129
``port_gate_ahead``       write-port gate on ``sweep_next | s3_valid``              ``macro_write_words_equal``, step 134
``age_gate_ahead``        row-age group on ``read_enable`` and ``read_row``         ``macro_writes_equal``, step 136
========================  ========================================================  ====================================

The proof leaves out what the mutant proofs leave out: the time base and the reset synchronizers are cut, ``scan_en`` and ``test_mode`` are held low, the hash's first parity stage is a free input shared by both copies, only the valid bit of each macro word is stored, a macro edge with its enable low is taken to do nothing, and the clock gate is ideal. The bad RTLs are checked from one state after the sweep.

The whole sign-off run's mutant check left four of the design's own mutants alive: the hash bit ``u_hash.partial[26]`` and the reset term of the S2 gate, as in releases 1.0 to 2.0, the reset term of the gate of table 1's row group 4, and the row compare of table 1's row 43, which a visit to row 41 then matched. The last one changes the block: an aged row next to a visited one looks young again. A test beside the locked bench now catches it (``fms_lp/tb/fms_age_groups_tb.sv``, ``make lp-bench-extra``): each table gets a flow in every row, the time base is stepped so that only the row ages age the flows, and the rows of each group are then visited with each row's neighbour first, so the flow of a row whose age moved to the wrong row counts 1 2 3 in place of 1 1 2. On an RTL with that mutant's compare (``make lp-age-case``) it fails with "table 1 row 43 of group 5: counts 1 2 3 after its row aged, not 1 1 2", and it passes on the release 1.1 RTL. With it the mutant check catches 28 of 30 and 19 of 20; the release run counts the design's own runs alone and stays at 27 of 30.

Clean checkout
--------------

``make signoff`` on a fresh clone of a875883 beside the locked limits, with an empty home, rebuilt and judged all five releases in 127 minutes while CI ran beside it, each by its release run: SIGNOFF PASS for ``fms`` (31 passed), ``fms_eco`` (31), ``fms_1g2-full`` (30), ``fms_1g2_eco`` (31) and ``fms_lp`` (30). On the release 1.2 layout it gave the figures of run 11 (76.67 mW, +72.1 ps at SS, +12.5 ps at FF), the own checks 6 of 6, the abstract, model and pin checks, and the row-age test passing on the RTL and failing on ``make lp-age-case``. The commits up to e612d2b added the gate proofs, the survivor proofs and the shift length of the chain table, and ``make signoff-1.2`` in the same clone at e612d2b gave SIGNOFF PASS at release again with the same figures, the gate proof passing in 183 s and its four bad gates failing on their expected assertions. CI on a fresh clone of e612d2b passed in 30 minutes.
