Layout runs
===========

One row per layout that reached sign-off or decided something. Setup is at SS, hold at SS and FF, in
ps. Stage rows are the flow's own figures on the flow constraints, sign-off rows those of the whole
sign-off run. Area is the standard-cell area without fill, taps and macros.

=====  ==========  =========  =====  ========  ========  ==============  ============  ==========
Run    Reached     Setup      TNS    Hold SS   Hold FF   Overflow        DRC markers   Area (um2)
=====  ==========  =========  =====  ========  ========  ==============  ============  ==========
1      grt         -41.2      -599   +19.4     +5.2      7 edges, free   n/a           n/a
1      sign-off    -21.8      -107   +4.6      +4.6      7 edges, free   1,259         4,644
2      grt         -47.2      -1285  +27.6     +6.4      7 edges, free   n/a           n/a
2      sign-off    -28.5      -103   +7.3      +7.3      7 edges, free   1,258         4,690
3      grt         +57.6      0      +30.0     +9.9      23 edges, free  n/a           n/a
3      sign-off    +75.7      0      +4.9      +4.9      23 edges, free  0             4,658
4      grt         +8.3       0      +47.3     +19.2     31 edges, free  n/a           n/a
4      sign-off    +109.4     0      +45.3     +14.9     31 edges, free  0             5,323
5      grt         +19.7      0      +49.0     +16.5     33 edges, free  n/a           n/a
5      sign-off    +32.9      0      +43.9     +13.0     33 edges, free  0             5,276
6      eco stage   +12.1      0      +47.8     +20.0     9 edges, free   0             n/a
6      sign-off    +35.5      0      +43.9     +14.4     9 edges, free   0             5,503
7      grt         -2.7       -5     +38.1     +19.5     49 edges, free  n/a           n/a
7      final       +23.5      0      +37.9     +16.4     49 edges, free  0             5,605
8      grt         -5.9       -11    +48.0     +19.3     43 edges, free  n/a           n/a
8      sign-off    +38.2      0      +40.7     +13.2     43 edges, free  0             5,708
9      sign-off    +38.2      0      +40.7     +13.2     43 edges, free  0             5,708
10     eco stage   n/a        n/a    n/a       n/a       2 nets, free    0             n/a
10     sign-off    +38.2      0      +40.7     +13.2     2 nets, free    0             5,708
11     grt         +41.8      0      +41.9     +17.1     39 edges, free  n/a           n/a
11     sign-off    +72.1      0      +38.7     +12.5     39 edges, free  0             5,565
12     eco stage   n/a        n/a    n/a       n/a       1 net, free     0             n/a
12     sign-off    +72.1      0      +38.4     +12.5     39 edges, free  0             5,565
13     sign-off    +72.1      0      +38.4     +12.5     39 edges, free  0             5,565
14     sign-off    +38.2      0      +40.7     +13.2     43 edges, free  0             5,708
=====  ==========  =========  =====  ========  ========  ==============  ============  ==========

The sign-off rows of runs 1 to 3 give one hold figure, the least over every corner; runs 4 and 5 give each corner's figure from the run's report. The records: ``backend_first_route.rst``
(run 1), ``backend_second_route.rst`` (run 2), ``backend_third_route.rst`` (run 3, the first to pass
the whole sign-off run), ``review_fixes.rst`` (run 4, the row ages and retimed resets) and ``review_fixes_2.rst`` with
``correlation.rst`` (run 5, the time-known flag, the earlier take-up of ``time_shift`` and the
flow timed as sign-off times it). From run 5 on, the grt row is the global-route estimate timed in
the sign-off modes, and the flow's routed figures equal the sign-off row. Run 5's worst paths are in
``worst_paths.rst``, the hand-off views in ``handoff_views.rst`` and the release bars in
``release_bars.rst``.

Run 6 is release 1.1, the functional ECO on the routed database of run 5: its stage row is the ECO stage's own estimate after the repair of the new paths, on the global routes of the touched nets, and its overflow is that of the incremental global route. Its record is ``eco_release_1_1.rst``.

Runs 7 and 8 are timed at the 833 ps clock of release 2.0. Run 7 is the trial layout of the release 1.1 RTL synthesized for 833 ps with the spare cells, timed by the flow after routing (its "final" row) and not signed off; its record is ``release_2_0_first_runs.rst``, which also holds the routed release 1.1 layout timed at 833 ps. Run 8 is release 2.0, with the split counters, the gated macro clocks and the rewritten S4 step; its record is ``release_2_0.rst``.

Run 9 is the whole sign-off run on the release 2.0 layout of run 8 (the design, constraints and layout scripts of 47fbc77), with the ``reset_interplay`` run placed from the clock periods (DR-31). It is the first whole run of the grade to give SIGNOFF PASS, and its layout figures equal run 8's. Its record is ``release_2_0_signoff.rst``.

Run 10 is release 2.1, the metal-only ECO on the routed database of run 8: the stage row is the router's own result on the two changed nets, which it routes with every other net held, so it has no timing of its own. Its record is ``release_2_1.rst``, and the release runs of releases 1.1 and 2.0 after their step tests joined the twelve runs are in ``release_bars_derived.rst``.

Run 11 is release 1.2, the 1.0 GHz product with its power recovered, a new layout of level ``fms_lp`` in the release 1.0 outline: 76.67 mW on the sign-off workload against 118.25 mW for release 1.1. Its record is ``release_1_2.rst``, with the power of releases 1.1 and 2.0 by class and unit, each recovery step measured after the tree, and the timing of the gate enables and the macro clock pins.

Run 12 is release 1.3, the metal-only ECO on the routed database of run 11 that gives the 1.0 GHz product sampling mode 3: the stage row is the router's own result on the one net that it routes, with every other net held, and the sign-off row keeps run 11's overflow, since every other wire is that of run 11. Its record is ``release_1_3.rst``, and the cause of the small gain of run 11's last recovery step is in ``release_1_2_step5.rst``.

Runs 13 and 14 are the whole sign-off runs of releases 1.3 (``make record-1.3``) and 2.1 (``make record-2.1``) on the layouts of runs 12 and 10, unchanged, with the time crossing bounded by one ``clk`` period in place of one ``tb_clk`` period. Both give SIGNOFF PASS with 30 checks passed and the figures of runs 12 and 10; only the resynthesized netlist against which equivalence is proved changed (36,255 and 36,111 cells, against 36,599 and 36,275). Their record is ``time_crossing.rst``.
