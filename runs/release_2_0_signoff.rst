Release 2.0 sign-off: the late time-base start at 833 ps
=========================================================

Release 2.0 (commit 47fbc77) met every target of the grade, but its whole sign-off run ended SIGNOFF OPEN because the testbench run ``reset_interplay`` stopped in the reference model at 833 ps on every RTL. This record covers the cause, the corrected run and the whole run that followed (run 9 in the run table). The design, constraints and layout scripts are those of 47fbc77, and the layout is that of run 8.

Cause
-----

The run starts ``tb_clk`` about 1,000 cycles after the core reset while a first-8 flow (F) and a flow mirrored on every packet (G) send in rounds of 20 slots. At 47fbc77 the start was fixed 13 slots into the 18-slot gap of round 42, so that the first time arrives in the gap behind round 43. That place was sized for a 1.0 ns clock. The first time may or may not have reached the core for about three ``tb_clk`` periods plus 6 cycles, in a window that can begin anywhere in one more ``tb_clk`` period, because the first ``tb_clk`` edge comes up to a period after the start. ``tb_clk`` stays at 3.2 ns in the grade:

=============================================  ============  ============
Window, in cycles after the start              1.0 ns        833 ps
=============================================  ============  ============
``tb_clk`` period                              3.2           3.84
opens (fourth ``tb_clk`` edge)                 9.6 to 12.8   11.5 to 15.4
closes                                         25.2 to 29.4  29.0 to 33.9
length, about 3T/p + 6                         15.6          17.5
=============================================  ============  ============

In the bench the first descriptor of round 42 is at slot 1004. With the old start at slot 1019 and the bench's clock of 834 ps, the first ``tb_clk`` edge came at 851.25 ns, 1.40 ns after the start, the window took S4 cycles 1033 to 1050, and the first descriptor of round 44 (slot 1044, S4 cycle 1048) fell inside it. The old run at 833 ps, on the release 2.0 RTL with the bench of 47fbc77, stopped there::

   BENCH ERROR cycle 1052: model: slot 1044: whether the core time is known in its S4 cycle is not known
   BENCH ERROR cycle 1053: model: slot 1045: whether the core time is known in its S4 cycle is not known
   BENCH ERROR cycle 1053: model: slot 1045: age of table 0 row 12 way 0 is not known (now 0 to 40000, seen 0 to 40000, limit 32767)
   BENCH FAIL

The model is right to stop, because the RTL may track or leave untracked a descriptor there. The fault is in the run's stimulus (DR-31 in the design review).

Fix
---

``test_reset_interplay`` now places the start and the gap behind round 43 from ``period_ns``, the ``tb_clk`` period and the synchronizer depth, by the derivation in the specification ("First time in the late-start run"): the start is the first slot at which the fourth ``tb_clk`` edge cannot precede the S4 cycle of the last descriptor ahead, and the gap is the shortest, but no shorter than a round's 18 slots, after which the latest window has closed. Nothing else in the run changed, and every check keeps its purpose. The run prints the first two rows of this table:

==========================================  ==============================  ====================
Run                                         1.0 ns (``fms``, ``fms_eco``)   833 ps (``fms_1g2``)
==========================================  ==============================  ====================
start, slots into the gap of round 42       13 (as before)                  11
gap behind round 43                         18 (as before)                  21
first ``tb_clk`` edge after the start       1.85 ns                         3.07 ns
window of the first time, S4 cycles         1031 to 1046                    1033 to 1050
last descriptor ahead, slot (S4 cycle)      1025 (1029)                     1025 (1029)
first descriptor behind, slot (S4 cycle)    1044 (1048)                     1047 (1051)
untracked descriptors                       88                              88
==========================================  ==============================  ====================

The edge times and window cycles in this table are worked out from the bench's clock edges, not read from a waveform. At 833 ps the first edge comes almost a whole ``tb_clk`` period after the start, the latest case that the derivation allows for, and the window closes exactly at the S4 cycle of the first descriptor behind, so a gap of 20 slots would not have done. Two side runs at 833 ps with the start moved by hand, not committed, agreed with the derivation. One slot earlier stops the model at the last descriptor ahead (``slot 1025: whether the core time is known in its S4 cycle is not known``). One slot later passes, since the first edge is then the same.

After the change, ``reset_interplay`` passes at both clocks on the release RTL::

   1.0 ns  STAT time base started 13 slots into the gap of round 42, first time in a gap of 18 slots
           STAT test reset_interplay: 2293 cycles, outputs compared in 2290 cycles, 188 mirror requests, 1898 responses
           BENCH PASS
   833 ps  STAT time base started 11 slots into the gap of round 42, first time in a gap of 21 slots
           STAT test reset_interplay: 2296 cycles, outputs compared in 2293 cycles, 188 mirror requests, 1901 responses
           BENCH PASS

Cases that must fail
--------------------

``make interplay-cases`` applies ``tests/cases/track_before_time.sed`` to ``fms_match.sv`` (the time-known term set to 1, so descriptors are read and tracked before the first time) and runs ``reset_interplay`` alone, in the release 1.1 tree at 1.0 ns and in the grade's tree at 833 ps. Both fail at the first packet of F, long before the time base starts::

   track_before_time release_1_1: failed as expected, time base started 13 slots into the gap of round 42, first time in a gap of 18 slots
   BENCH ERROR cycle 173: output differs from the model
       expected none
       seen     mirror way 0 table 0 bucket 12 class 8 wrapped 0 count 1 meta 000028a000000018
   track_before_time release_2_0: failed as expected, time base started 11 slots into the gap of round 42, first time in a gap of 21 slots
   BENCH ERROR cycle 173: output differs from the model
       expected none
       seen     mirror way 0 table 0 bucket 12 class 8 wrapped 0 count 1 meta 000028a000000018

The port-level test ``fms_interplay_tb`` fails on the same kind of RTL with ``first-8 flow mirrored with count 1 class 8 after count 8`` (``release_2_0.rst``).

Sign-off
--------

The whole run of ``signoff/fms_1g2.toml`` with the design file of all twelve runs (``make record-2.0``) gave ``SIGNOFF PASS fms_1g2-full: 29 passed``, with ``bench`` 16 of 16, ``gatesim`` 24 of 24, ``mutants`` and ``coverage`` passing, and the 19 recorded figures unchanged in ``signoff.csv``. The grade's pending rows were dropped. Mutants and coverage, now over every run, against the figures of 47fbc77, which were measured without ``reset_interplay``:

=================================  ===========================  ===========================
Figure                             47fbc77, without the run     run 9, all twelve runs
=================================  ===========================  ===========================
mutants, all drawn                 29 of 30                     29 of 30 (96.7%, bar 85%)
mutants, control                   17 of 20                     17 of 20 (85%, bar 70%)
lines                              100% (493 of 493)            100% (493 of 493)
branches                           100% (124 of 124)            100% (124 of 124)
=================================  ===========================  ===========================

The survivors are the same four (10, 92, 105 and 110, ``mutant_survivors.rst``). In this run ``reset_interplay`` is the run that catches mutants 1, 27 and 100. Without it the counts were the same, so other runs caught them at 47fbc77. The release run (``signoff run signoff/fms_1g2.toml --release``, on the same layout) counts the design's own bench alone, and fails on that check, with every other check passing and the record matched::

   FAIL  mutants      1 of 2 items passed, 1382 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   SIGNOFF FAIL fms_1g2-full (not signed off): 29 passed; failed: mutants

The four mutants that only the extra benches catch are in the step-back logic of release 1.1 (the carry chains of ``u_timebase.advanced`` and ``held_offset`` in ``fms_timebase.sv``, three of them, and ``u_timebase.u_known_sync.sync_out`` stuck at 0). They are caught by the release 1.1 step runs, which stand beside the locked bench as extra benches because the design's bench takes at most twelve runs. The locked bench gains no run for them here, so the release bar stays unmet and is listed.

The layout figures are those of run 8: setup +38.2, +158.8 and +200.2 ps at SS, TT and FF, hold +40.7, +26.9 and +13.2 ps, drop 1.78% and 1.98%, 93.4 mW.

Clean checkout
--------------

``make signoff`` on a fresh clone of commit 60b6731 beside the locked limits, with an empty home, rebuilt and judged the three releases in 65 minutes, with CI and the release run above beside it:

=========  =====================================================================  ==========================================================
Release    Whole sign-off run                                                     Own scripts and view checks
=========  =====================================================================  ==========================================================
1.0        SIGNOFF PASS ``fms``, 31 passed (record 21 of 21, faults 9 of 9)        checks 6 of 6, abstract, models (1.2 ps)
1.1        SIGNOFF PASS ``fms_eco``, 31 passed (frozen 9 of 9, record 21 of 21)    checks 6 of 6, abstract, models (1.3 ps)
2.0        SIGNOFF PASS ``fms_1g2-full``, 30 passed (record 21 of 21)              checks 6 of 6, abstract, models (1.6 ps), pins 563 of 563, both interplay cases fail
=========  =====================================================================  ==========================================================

The figures of all three equal their records. CI (``bash .ci/run`` on a fresh clone of 60b6731, empty home) passed in 22 minutes.

