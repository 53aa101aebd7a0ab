CI timing
=========

CI runs ``bash .ci/run`` on a clean checkout with an empty home, and that calls ``make ci``. The copies of the tree that the lanes read (``make eco-src``, ``grade-src``, ``metal-src``, ``lp-src`` and ``lpeco-src``) are made first, one after another, because each copy is deleted and made again whenever its input signature changes. The steps then run in three lanes side by side, each lane in order. Every step is run with the copy markers given to make as old files (``-o``), so a file written into the tree during the run cannot make a lane copy the tree again under another lane.

A lane stops at its first failing step. Its output goes to ``build/ci/lanes/N.log``, which is printed when the lane ends. CI fails if any lane fails, and the last 40 lines of each failing lane are printed again at the end, after one summary line per lane.

The sign-off runs of CI take ``SIGNOFF_THREADS`` of 15 / 3 = 5 each, given on the command line of every step. The layout stages keep ``THREADS`` (6) and ``BACKEND_THREADS`` (8) of each tree's ``flow/config.mk``, and synthesis and the equivalence check keep their 4 threads. The machine had at most 29 GB of its 47 GB in use during the runs below, the other work on it included.

Lanes
-----

Each lane pairs a release that CI places with one that it does not place, and each copy of the tree is read by one lane alone.

====  ========  ==========================================================================================
Lane  Releases  Steps, in order
====  ========  ==========================================================================================
1     1.0, 1.3  bench, coverage, mutants, place, layout-check, early, equiv, lpeco-bench,
                lpeco-bench-extra, lpeco-mutants, lpeco-coverage, lpeco-early-synth
2     2.0, 1.1  grade-bench, grade-bench-extra, grade-counter-proof, grade-mutants, grade-coverage,
                grade-place, grade-layout-check, grade-early, grade-equiv, eco-bench, eco-mutants,
                eco-coverage, eco-early-synth
3     1.2, 2.1  lp-bench, lp-bench-extra, lp-mutants, lp-coverage, lp-place, lp-layout-check, lp-early,
                lp-equiv, metal-bench, metal-mutants, metal-coverage, metal-early-synth
====  ========  ==========================================================================================

The ECO levels (1.1, 2.1 and 1.3) are never placed, so their early sign-off reads the netlist of their own synthesis (``make eco-early-synth``, ``metal-early-synth`` and ``lpeco-early-synth``). Coverage now runs for every level, where it ran for release 1.0 alone before.

Runs
----

Each run was made on a fresh clone with its build folder in ``/var/cache``, ``HOME`` set to an empty folder and ``FLOW_HOME`` and ``PDK_ROOT`` set as in CI. Run A ran the steps of the old ``make ci`` one after another with the tree's 8 sign-off threads. Runs B1 and B2 were ``bash .ci/run``. The machine was shared with another release's sign-off runs and with mutant proofs during all three runs. The load is the one-minute load average sampled every 30 s, and it includes the run's own processes. The host also took CPU time as steal, which was sampled only near the end of run B2 and averaged 21% (at most 37%).

=====  =======  ==========================================  ======  ========================  ===========================
Run    Commit   Plan                                        Wall    Lanes                     Load (min, mean, max)
=====  =======  ==========================================  ======  ========================  ===========================
A      4a7de24  old ``make ci``, serial                     2318 s  one                       4.8, 10.0, 19.4
B1     41b00c2  four lanes by family, 3 sign-off threads    2312 s  1803, 2296, 1226, 895 s   8.2, 14.2, 19.8
B2     f7a3f6f  three paired lanes, 5 sign-off threads      2364 s  2112, 2344, 2334 s        8.8, 22.2, 39.8
=====  =======  ==========================================  ======  ========================  ===========================

Run B1 kept 1.0 with 1.1 and 2.0 with 2.1, so the two lanes with two mutant runs each ended 900 to 1400 s after the 1.3 lane, whose three threads then stood idle. Run B2 pairs the releases so that the lanes end within 232 s of each other. Its wall time is no shorter because the mean load rose from 14 to 22 during the run. Both lane runs also carry checks that run A did not have, namely five more coverage runs, three early runs on synthesized netlists and the five steps of release 1.3, which took 1872 of the 6790 s of lane time in run B2.

Step times
----------

Run A timed the steps that it had. The steps that are new in CI were timed on the same clone after it, four at a time with 5 sign-off threads at a load of 15 to 28, and took 197 s (``eco-coverage``), 229 s (``grade-coverage``), 215 s (``metal-coverage``), 218 s (``lp-coverage``), 147 s (``eco-early-synth``) and 145 s (``metal-early-synth``), synthesis included. The release 1.3 targets were not yet in the tree at 4a7de24.

=====================  ======  ======  ======
Step                   A       B1      B2
=====================  ======  ======  ======
bench                  44      88      100
coverage               41      70      93
mutants                178     348     428
place                  47      80      70
layout-check           63      107     122
early                  91      295     248
equiv                  9       17      24
eco-bench              59      81      117
eco-mutants            214     390     509
eco-coverage           .       109     117
eco-early-synth        .       218     207
grade-bench            42      97      120
grade-bench-extra      37      74      92
grade-counter-proof    3       5       6
grade-mutants          191     457     484
grade-coverage         .       108     95
grade-place            56      65      113
grade-layout-check     91      123     146
grade-early            123     354     309
grade-equiv            14      20      29
metal-bench            59      80      101
metal-mutants          232     495     572
metal-coverage         .       163     134
metal-early-synth      .       255     208
lp-bench               63      107     121
lp-bench-extra         35      51      69
lp-mutants             253     439     490
lp-coverage            .       97      85
lp-place               70      73      93
lp-layout-check        118     111     150
lp-early               164     321     275
lp-equiv               21      27      36
lpeco-bench            .       110     100
lpeco-bench-extra      .       50      48
lpeco-mutants          .       452     492
lpeco-coverage         .       97      186
lpeco-early-synth      .       186     200
=====================  ======  ======  ======

Times are in seconds, and a dot marks a step that the run did not have. In run A each copy of the tree is part of the first step that reads it. In the lane runs the copies and the tool checks of ``.ci/run`` took the 16 s and 20 s between the wall time and the longest lane.

What CI runs
------------

CI runs, for every level, the testbench (``--only lock,design,bench``), the mutants and coverage. For releases 1.0, 2.0 and 1.2 it runs the flow through detailed placement, the layout check on the placed design, early sign-off on the placed DEF and the equivalence check of the placed netlist against the RTL. For releases 1.1, 2.1 and 1.3 it runs early sign-off on the synthesized netlist. It also runs the extra benches of release 2.0 (counter and interplay) and of releases 1.2 and 1.3 (row-age groups), and the proof of the release 2.0 counter.

Only ``make signoff`` runs routing, the ECO stages and their base checks, the hand-off views, the whole sign-off run of each level at release, the project's own sign-off scripts, the abstract, model and pin checks, the runs that must fail on faulty or older RTL (``eco-bench-1.0``, ``interplay-cases``, ``metal-bench-2.0``, ``mode3-cases``, ``lp-age-case``, ``lpeco-bench-1.2``, ``lpeco-mode3-cases``), the gate proofs of release 1.2 and the power breakdown.

Open
----

Neither lane run came near 20 minutes. The wall time on an idle machine was measured only later, for the pool of steps (run C4 below). Under the load above, the lanes without the added coverage runs, early runs and release 1.3 would still have taken about 1900 s in run B2. The added checks are kept because the requirements ask for coverage and early sign-off on every level.

Pool of steps
-------------

The lane runs left cores idle: the layout steps of a lane run one thread most of the time, and the load stayed under 15 on the 15 cores in the quiet parts of the runs. ``make ci`` now runs its steps as a pool, six at a time with three sign-off threads each, the longest first. The placement, layout check, early sign-off and equivalence of one layout form one step (names joined by ``+``), so they keep their order and start at once. A first version left them as separate steps, and make started a layout's next stage only when a slot came free behind the later steps, so the three layouts ended last. A later version had also lost the targets of the ECO levels' early and coverage runs, and stopped at ``eco-early-synth`` with no rule; that run is not counted.

===  =======  ===========================================  ======  =========================================================
Run  Commit   Plan                                         Wall    Load during the run
===  =======  ===========================================  ======  =========================================================
C1   7c81978  pool of 37 steps, the layouts' stages apart  2612 s  24 to 42 (``make signoff`` of all six releases beside it)
C2   6c3e28b  pool of 28 steps, each layout one step       1252 s  9 to 19 (the last lane of ``make signoff`` beside it)
C3   f07a800  pool of 28 steps, each layout one step       781 s   11 to 30 (the first lanes of ``make signoff`` beside it)
C4   c22a65a  pool of 28 steps, each layout one step       532 s   up to 10 (nothing beside it)
===  =======  ===========================================  ======  =========================================================

Run C2 passed every step in 1241 s after the copies, and the whole ``bash .ci/run`` took 1252 s (20.9 minutes) on a fresh clone with an empty home. Its longest steps, in seconds:

=================================================================  =============
Step                                                               C2
=================================================================  =============
``grade-place+grade-layout-check+grade-early+grade-equiv``         682
``lp-place+lp-layout-check+lp-early+lp-equiv``                     661
``place+layout-check+early+equiv``                                 628
``grade-mutants``                                                  533
``eco-mutants``                                                    486
``lpeco-mutants``                                                  478
``lp-mutants``                                                     474
``metal-mutants``                                                  460
``mutants``                                                        415
``lpeco-early-synth``, ``metal-early-synth``, ``eco-early-synth``  244, 239, 230
coverage, six levels                                               94 to 164
bench, six levels                                                  92 to 115
extra benches and the counter proof                                5 to 121
=================================================================  =============

The early sign-off of each placed layout takes about half of its step (the last ``early`` stage, 330 s and more at this load), so the three layout steps bound the run. A run on an idle machine was not made.
