Release bars of releases 1.1 and 2.0
====================================

The release run (``signoff run CONFIG --release``) counts mutants by the runs of the design file alone, and a design file holds at most twelve runs. Releases 1.1 and 2.0 checked the step-back rule of release 1.1 only in five step tests that stood beside the twelve as an extra bench, so their release runs saw the mutants of the step-back logic as survivors. The release runs at commit 84bb8cd, the first of release 1.1:

==========  ==========================================  ==============  ==============  ===============
Level       Verdict                                     Mutants, all    Control         Lines, branches
==========  ==========================================  ==============  ==============  ===============
fms_eco     SIGNOFF FAIL, 30 passed, failed: mutants     25 of 30        18 of 20        99.6%, 99.2%
fms_1g2     SIGNOFF FAIL, 29 passed, failed: mutants     25 of 30        17 of 20        99.6%, 99.2%
==========  ==========================================  ==============  ==============  ===============

The bar is 85% of all mutants, and 25 of 30 is 83.3%. In both trees four of the five survivors of the "all" set lie in the step-back logic: bit 26 of ``first ^ second`` and the carry term stuck at 0 in ``u_timebase.advanced``, the carry term stuck at 1 in ``u_timebase.held_offset``, and ``u_timebase.u_known_sync.sync_out`` stuck at 0. The fifth is the hash bit ``u_hash.partial[26]``, which survives on release 1.0 as well and is proved invisible at the ports.

Change
------

``eco/runs.patch`` follows ``eco/bench.patch`` in both derived trees and leaves the locked files as they are. The ``+test=`` plusarg of the patched bench takes a list of tests. The first starts at time 0 as before, so every former run still runs alone under its old name. Before each later test both resets are pulled low, the bench waits for a falling ``clk`` edge on the 3.2 ns ``tb_clk`` grid, sets model, scoreboard, stimulus, cycle count and time base back to their state at time 0 (the error count carries over), and releases the resets as at power-up. Each test prints its part, its checks (calls of the bench's check function, entries checked against expected places, and cycles of compared outputs, with its own error count) and a digest of its inputs, time base and outputs. The five step tests join the runs whose start they share:

==============================  ==============================================================================
Run                             Why these two
==============================  ==============================================================================
``reset_core,step_reset``       both start with ``start()`` and the time running, reset in mid-traffic and read the counters right after each reset
``reset_time,step_back``        the same prologue (secret, class 3, age limit 200 at shift 0), time base restarted under traffic
``config,step_shift``           both hold and load the time and write the aging register between packets of one flow
``aging,step_far``              the same prologue (busy slots, class 3, limit 100, time stopped and loaded), far loads and shift 32
``starve,step_ages``            both stop and load the time and work at the widest age limit at shift 0
==============================  ==============================================================================

The release 1.0 test comes first in each run, so it keeps its conditions exactly, gate-level simulation's random start included, and a step test that fails on an older RTL cannot hide it. The step-run extra benches leave ``signoff/fms_eco.toml`` and ``signoff/fms_1g2.toml``; the counter and late-start benches of release 2.0 stay.

Checks of each former run
-------------------------

Counted from the runs' own ``STAT checks`` lines: calls of check + entries checked + cycles of compared outputs, every test with 0 errors. "Alone" is the former run under its old plusarg, "merged" its part of the new run, in the sign-off build of each tree.

========================  ==============  ======================  ======================  ======================  ======================
Run                       Former run      1.1 alone               1.1 merged              2.0 alone               2.0 merged
========================  ==============  ======================  ======================  ======================  ======================
reset_core,step_reset     reset_core      32 + 4 + 5,002          32 + 4 + 5,002          32 + 4 + 5,002          32 + 4 + 5,002
\                         step_reset      50 + 23 + 3,300         50 + 23 + 3,300         50 + 23 + 3,316         50 + 23 + 3,316
reset_time,step_back      reset_time      14 + 3 + 3,109          14 + 3 + 3,109          14 + 3 + 3,111          14 + 3 + 3,111
\                         step_back       40 + 14 + 5,640         40 + 14 + 5,640         40 + 14 + 5,646         40 + 14 + 5,646
config,step_shift         config          124 + 6 + 832           124 + 6 + 832           124 + 6 + 832           124 + 6 + 832
\                         step_shift      62 + 42 + 1,158         62 + 42 + 1,158         62 + 42 + 1,158         62 + 42 + 1,158
aging,step_far            aging           19 + 34 + 11,093        19 + 34 + 11,093        19 + 34 + 11,093        19 + 34 + 11,093
\                         step_far        18 + 10 + 965           18 + 10 + 965           18 + 10 + 978           18 + 10 + 978
starve,step_ages          starve          247 + 23 + 3,638        247 + 23 + 3,638        247 + 23 + 3,638        247 + 23 + 3,638
\                         step_ages       45 + 33 + 787           45 + 33 + 787           45 + 33 + 790           45 + 33 + 790
========================  ==============  ======================  ======================  ======================  ======================

The digests of inputs, time base and outputs are also equal alone and merged for each of the ten tests in both trees, so each test sees the same stimulus and gives the same outputs in its run. Run alone with the new bench, all 17 tests give the same ``STAT test``, counter, latency, time and figure lines as the bench before the patch. The seven runs that hold one test (``workload``, ``reset_interplay``, ``flush``, ``collide``, ``wrap``, ``dr1``, ``testmode``) are unchanged.

The twelve runs take 5.25 s of simulation together at 1.0 ns (4.57 s before) and 7.11 s at 833 ps (3.74 s before, on a loaded machine). The longest restart waits 1,600 cycles at 833 ps for the ``tb_clk`` grid, and ``rst_n`` is then low for up to 28.5% of ``config,step_shift``, under the sign-off limit of half a run. ``make eco-bench-1.0`` runs the five merged runs on the release 1.0 RTL and requires each step test to fail and the test ahead of it to pass:

::

   test=aging,step_far: step_far fails on the release 1.0 RTL, BENCH ERROR cycle 304: output differs from the model
   test=config,step_shift: step_shift fails on the release 1.0 RTL, BENCH ERROR cycle 258: output differs from the model
   test=reset_core,step_reset: step_reset fails on the release 1.0 RTL, BENCH ERROR cycle 414: output differs from the model
   test=reset_time,step_back: step_back fails on the release 1.0 RTL, BENCH ERROR cycle 578: output differs from the model
   test=starve,step_ages: step_ages fails on the release 1.0 RTL, BENCH ERROR cycle 542: output differs from the model
   eco-bench-1.0: 5 of 5 step tests fail on the release 1.0 RTL, 5 tests ahead of them pass and 0 fail

Fed the passing logs of release 1.1, the same check prints "0 of 5" and fails.

After
-----

With the design's own runs alone (mutants and coverage on the patched trees, sign-off's ``--only mutants,coverage``, the 2.0 configuration without its two extra benches):

==========  ==============  ==============  ===============
Level       Mutants, all    Control         Lines, branches
==========  ==============  ==============  ===============
fms_eco     29 of 30        18 of 20        100%, 100%
fms_1g2     29 of 30        17 of 20        100%, 100%
==========  ==============  ==============  ===============

The step tests catch the four step-back mutants: the two in ``u_timebase.advanced`` in ``step_far``, the ``held_offset`` carry in ``step_shift`` and the synchronizer output in ``step_ages``. The survivors are those of release 1.0 and 2.0 (the hash bit, the sweep term of the row-age gate, the reset term of the S2 gate, and in 2.0 the reset term of the S0 key gate). The release runs after the change, on the trees of commit 14e7655:

==========  ==================================  ==============  ==============  ===============
Level       Verdict                             Mutants, all    Control         Lines, branches
==========  ==================================  ==============  ==============  ===============
fms_eco     SIGNOFF PASS, 31 passed              29 of 30        18 of 20        100%, 100%
fms_1g2     SIGNOFF PASS, 30 passed              29 of 30        17 of 20        100%, 100%
==========  ==================================  ==============  ==============  ===============

``make signoff`` on a fresh clone of 444cfd8 judges every level by its release run, and gave SIGNOFF PASS for ``fms_eco`` (31 passed) and ``fms_1g2-full`` (30 passed) with the same mutant and coverage figures.

No RTL, constraint or layout script of release 1.1 or 2.0 changed: ``git diff --stat 84bb8cd`` over ``rtl``, ``constraints``, ``fms_1g2/rtl``, ``fms_1g2/constraints``, ``fms_1g2/flow``, ``eco/rtl.patch`` and ``eco/bench.patch`` is empty, and over ``flow/*.tcl`` it lists only the new scripts of release 2.1 (``metal_eco.tcl``, ``def_to_db.tcl``, ``net_timing.tcl``). Not changed either: the release 1.0 testbench, model, design file and sign-off configuration.

Not measured: the step tests no longer start from a random power-up in gate-level simulation and the mutant runs, because as the second test of a run they start after a full reset from the state that the first test left; they had not been in gate-level simulation before.
