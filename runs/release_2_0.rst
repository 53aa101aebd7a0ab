Release 2.0: the 1.2 GHz grade (run 8)
=======================================

Release 2.0 is the release 1.1 function at a core clock of 833 ps, in a layout of its own in the release 1.0 outline. The first runs at 833 ps (``release_2_0_first_runs.rst``) showed that the release 1.1 RTL synthesized for the clock already closes after routing (run 7, +23.5 ps), and that the supply drop, not timing, needs a change. The RTL changes of the specification ("Release 2.0 at 1.2 GHz") were reviewed before they were written (DR-27 to DR-30 of the design review), and run 8 is the layout of the RTL of commit 262954b with the flow of commit 75c3124.

The tree
--------

The release 2.0 tree is the release 1.1 tree (the release 1.0 sources with the patches of ``eco/``) with the files under ``fms_1g2/`` laid over it. ``make grade-src`` builds it in ``build/1g2/src``, and the copy's own make builds every stage into ``build/1g2``. The scripts and sources of releases 1.0 and 1.1 are not touched, so ``make signoff`` rebuilds all three.

==================================  ===================================================================
File in ``fms_1g2/``                Change against release 1.1
==================================  ===================================================================
``rtl/fms_counter.sv``              new: the split counter (8 low bits, a carry flip-flop, 32 high bits)
``rtl/fms_decide.sv``               the eight counters as ``fms_counter``, each behind its own gate
``rtl/fms_sram_2p.sv``, ``fms.sv``  a gate on each macro's read clock and write clock
``rtl/fms_match.sv``                the S4 step count from the epoch bits and one compare
``constraints/fms_func.sdc``        ``clk`` at 833 ps
``constraints/fms_flow.sdc``        the test pins bounded by a fixed 1000 ps
``flow/spares.tcl``                 new stage: spare cell groups after the first global placement
``flow/layout.mk``, ``config.mk``   the spare stage, typical-corner timing, 2.4 mW a macro, chains of up to 420, ceiling 52%
``flow/corners.tcl``                typical corner, and every endpoint within 60 ps written out
``tb/fms_counter_tb.sv``            new: counter reads in every slot across the carries
``design.json``                     ``clk`` at 0.833 ns and the counter module
==================================  ===================================================================

The first synthesis of the split counter wrote the read as ``high + carry``. Synthesis built it as a ripple of 25 OR gates, and its estimate missed by 71.1 ps from the carry flip-flop to ``u_decide.out_data[69]``, as DR-28 had warned. The sum is now written with a look-ahead of log depth, and the counters left the list of the worst paths.

Results
-------

==================================================  ==============================================  ====================
Figure                                              Run 8                                           Limit
==================================================  ==============================================  ====================
setup, func, SS / TT / FF                           +38.2 / +158.8 / +200.2 ps                      0
setup, shift, SS / TT / FF                          +5.232 / +5.778 / +6.081 ns                     0
hold, SS / TT / FF                                  +40.7 / +26.9 / +13.2 ps                        0
static drop VDD / VSS                               1.775% / 1.980%                                 3%
power on the workload (TT)                          93.4 mW (macros 77.1 mW)                        none
standard-cell idle power against full load          9.68%                                           15%
SLVT share                                          7.43% of 43,450 standard cells                  25%
cells (synthesized)                                 36,748                                          72,000
starting utilization                                50.95%                                          52%
standard-cell area (sign-off)                       5,707.7 um2                                     none
spare cells                                         26 groups, 312 cells, 52 flip-flops             none
scan chains                                         11 of 401 or 402 on clk, 151 on tb_clk          420
global route overflow                               43 gcell edges, each with free tracks           none
detailed route                                      0 markers, 0 antenna violations                 none
clock trunk                                         30 nets on M6 and M7 outside pin access         every net
timing models against the flat block                largest 1.6 ps (reset ports listed)             2 ps
==================================================  ==============================================  ====================

The whole sign-off run of ``signoff/fms_1g2.toml`` passes every check that does not need the locked ``reset_interplay`` run. That run stops in the model at 833 ps on every RTL (``release_2_0_first_runs.rst``), so ``bench`` and two ``gatesim`` items fail under their pending rows, and ``mutants`` and ``coverage``, which need every run to pass, end in an error that is listed. Both are measured on the variant without that run (``make grade-mutants``, ``make grade-coverage``): 29 of 30 and 17 of 20 mutants caught, against bars of 26 and 14, and 100% of lines (493) and branches (124), of which the design's own bench alone covers 99.6% and 99.2%.

The macros' clock gates took the workload's power from 141.4 mW (the release 1.1 layout at 833 ps) to 93.4 mW, and the drop from 2.943% and 3.108% to 1.775% and 1.980% with the grid of release 1.0, so its M9 supply pins and the bump feed points stay.

Worst paths
-----------

The worst endpoints at SS in functional mode, grouped by ``scripts/endpoint_cones.py`` from the flow's routed timing, which equals sign-off's::

   start bus                                        end bus                                           ends  worst ps
   u_timebase.u_time_sync.sync_out[*]               u_match.row_age[*]                                  84      38.2
   g_table[*].g_way[*].u_sram.u_macro/rdata_out[*]  u_match.way_reclaim[*]                              10      39.6
   s3_op[*]                                         u_match.u_gate_age.u_icg/ENA                         1      41.2
   g_table[*].g_way[*].u_sram.u_macro/rdata_out[*]  u_match.way_free[*]                                 11      44.0
   g_table[*].g_way[*].u_sram.u_macro/rdata_out[*]  u_match.way_live[*]                                  7      45.2
   u_decide.rule[*]                                 u_decide.g_counter[*].u_counter.low[*]               1      47.7

The worst path runs from the synchronized time through the Gray to binary conversion (seven XOR gates, 253 ps from the clock pin's output), the slice at ``time_shift``, the step count and a buffer tree of 45 row-age loads to ``u_match.row_age[234]``, arriving at 911.8 ps against 950.1 ps. The row ages gained 9.9 ps over run 7.

Checks
------

Own scripts on the routed layout (``make grade-checks``, ``grade-check-lef``, ``grade-check-model``, ``grade-check-pins``): every chain shifts its pattern (12 of 12, 466 cycles), no control output is unknown after reset, SLVT 7.43%, idle power 9.68%, no trunk net off M6 and M7, no shape on a reserved track, the abstract free on every reserved track with each pin on its edge, the timing models within 1.6 ps, and the abstract's 563 pins equal to those of release 1.0. The moved-pin case fails as it must::

   pins_moved: failed as expected, compare_pins: FAIL pin desc_key[0]: 1 shapes differ from the reference's 1

The idle-power check counted the 234 unloaded outputs of the spare gates as unannotated pins (0.146% against its 0.1% allowance) and failed on the first try. No simulation can give a pin on no net an activity, and the power report takes it from the cell's tied inputs, so the check now counts pins on no net apart and still fails on unannotated pins that lie on nets.

The split counter is proved equal to a 40-bit sum by induction (``make grade-counter-proof``), and the same proof fails at step 19 on a counter whose read leaves out the waiting carry. ``fms_counter_tb`` passes on release 2.0 and fails on that counter::

   BENCH ERROR cycle 428: read tag 0 expected 256 at cycle 428, seen 0 tag 0 status 0

It passes on the release 1.1 RTL too, whose counters it reads the same way. The release 1.1 step runs pass on release 2.0 (``make grade-bench-extra``).

``fms_interplay_tb`` runs the case of the locked ``reset_interplay`` run at the grade's clock, without the model: two flows (first-8 and every packet) send a packet every 20 cycles while the time base starts long after the core reset, and the checks hold wherever the first time lands (exactly 8 mirrors of the first flow, counts that never restart, 2 inserts, no reclaim, and the untracked descriptors within the three rounds after the start). It does not replace the locked run, which stays a listed miss. On release 2.0 it passes with 88 descriptors untracked and 36 mirrors of the every-packet flow, and on an RTL that reads and tracks descriptors before the time is known it fails::

   BENCH ERROR cycle 1058: first-8 flow mirrored with count 1 class 8 after count 8

Clean checkout
--------------

``make signoff`` on a fresh clone of commit 47fbc77 beside the locked limits, with an empty home, rebuilt and judged the three releases in 56 minutes, with CI and the mutant proofs running beside it (a first clone, of 273a314 before the interplay test was added, gave the same verdicts and figures in 53 minutes):

=======  =============================================================================  =========================================================
Release  Whole sign-off run                                                             Own scripts and view checks
=======  =============================================================================  =========================================================
1.0      SIGNOFF PASS ``fms``, 31 passed (lock 3 of 3, record 21 of 21, faults 9 of 9)  checks 6 of 6, abstract, models (1.2 ps)
1.1      SIGNOFF PASS ``fms_eco``, 31 passed (frozen 9 of 9, goals 8 of 8, record 21)   checks 6 of 6, abstract, models (1.3 ps)
2.0      SIGNOFF OPEN ``fms_1g2-full``, 26 passed (rebuilt 8 of 8, record 21 of 21)     checks 6 of 6, abstract, models (1.6 ps), pins 563 of 563
=======  =============================================================================  =========================================================

Release 2.0 is open only on ``bench``, ``coverage``, ``mutants`` and ``gatesim``, each under its pending row for the locked ``reset_interplay`` run, and its figures equal those recorded from run 8. CI (``bash .ci/run`` on a fresh clone of the same commit, empty home) passed in 20 minutes.
