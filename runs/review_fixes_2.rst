Third design review
===================

The third reading of the row ages and the retimed resets (the design review, DR-16 to DR-19) gave
four cases. Each got a directed test, an assertion or a count that was run first on the design of
commit efe3648, and all four failed there. DR-16 and DR-17 were fixed in the RTL, DR-18 and DR-19 in
the specification. The testbench statistics and one mutant survivor were taken up in the same work.
The bench lines below are from the runs of the bench as it now stands, on the RTL and model of
efe3648 (before) and of commit 5595e11 (after), unless a line says otherwise.

First time after a core reset (DR-16)
-------------------------------------

The ``reset_interplay`` run now starts the time base about 1,000 cycles after the core reset, with a
first time of 40,000 units, while a first-8 flow and a flow mirrored on every packet send every 20
cycles in one bucket pair. The time base is started between two rounds so that no descriptor meets
the cycles in which the model cannot tell whether the time has arrived. On efe3648 both flows were
stamped with time 0, found themselves 40,000 units old at the first real time, and restarted:

::

    BENCH ERROR cycle 1785: first-8 flow across the first time: 16 mirrors, last count 8, not 8 and 8
    BENCH ERROR cycle 1785: flow mirrored on every packet across the first time: 80 mirrors, last count 36
    BENCH ERROR cycle 1785: flows that never pause: 4 inserts, 1 reclaims, not 2 and 0
    BENCH ERROR cycle 1785: 0 descriptors untracked before the first time, not 88
    BENCH FAIL

A time-known flip-flop beside the S4 time is now cleared by a core reset that finds the time-valid
flag low and set by the flag. While it is clear, descriptors read and visit no row and are counted as
untracked, so no entry carries time 0. The model marks such descriptors untracked, and reports an
error for a descriptor whose S4 cycle falls where the flag may or may not have reached the core. The
run passes (``STAT counters: descriptors 144 hits 108 inserts 36``, ``BENCH PASS``).

Time shift behind an aging write (DR-17)
----------------------------------------

The ``aging`` run sets core time 2,048 at ``time_shift`` 12, counts five flows to 5, and writes
``time_shift`` 11 (time 4,096, past the age limit of 1,000) with two of them just ahead and three in
slots 1 to 3 behind. On efe3648 the slots 1 and 2 still saw 2,048, and the old model's tolerance could
not decide them:

::

    BENCH ERROR cycle 2251: model: slot 2243: age of table 0 row 112 way 0 is not known (now 395264 to 397312, seen 395264 to 395264, limit 1000)
    BENCH ERROR cycle 2260: flow in slot 1 behind a time_shift write: flow 872 expected table 0 bucket 112 way 0 count 1, seen mirror way 0 table 0 bucket 112 class 3 wrapped 0 count 6 meta 0000368000000853
    BENCH ERROR cycle 2260: flow in slot 2 behind a time_shift write: flow 873 expected table 0 bucket 113 way 0 count 1, seen mirror way 0 table 0 bucket 113 class 3 wrapped 0 count 6 meta 0000369000000863
    BENCH ERROR cycle 2260: 1 inserts behind a time_shift write, not 3
    BENCH FAIL

The slice of the synchronized time now takes the ``time_shift`` of the next S4 cycle and is
registered straight into the S4 time, beside the age window that already took the next age limit.
The model takes the change exactly at the slot behind the packet, and keeps a tolerance only where a
capture that may or may not have arrived carries another time. The run passes.

A first form of the fix (commit e86cabf) held the whole 48-bit binary time in the time base. Its 33
added flip-flops put a clock chain at 401, over the limit of 400, and the stitch stage stopped
(``stitch: chain 1 holds 401 flops, over 400``). With the time held in the S4 register instead, the
reset first reached the slice and the row ages through the hold mux and the reset value of
``time_shift``, from the ``test_mode`` and ``rst_n`` ports, and placement gave -208.9 ps and then
-217.0 ps. The reset now stays out of the slice and the windows, which matter only after the sweep,
and only the S4 time register takes it. Placement then gives +57.1 ps.

Scrub bound (DR-18)
-------------------

An assertion of the specification's bound (no second scrub in the cycle after one) was added to the
match stage, and the ``workload`` run keeps a scrub request pending with busy slots until interval 62
and then leaves two slots empty. On efe3648:

::

    [23375000] %Error: fms_match.sv:130: Assertion failed in fms_tb.dut.u_match: 'assert' failed.

The design was left alone. The specification now says one row per request, one row in 64 cycles on
average, and at most *W*/64 (rounded up) plus one scrubs in any *W* cycles. The assertion now allows
a second scrub in the next cycle only at interval 63, where the next request is made, and the run
passes. On a copy of the RTL whose pending flag was cleared only by an issue at interval 63, the
assertion failed at 20,177 ns of the same run, so it can fail.

Always-clocked flip-flops (DR-19)
---------------------------------

The flip-flops whose clock pin reaches a clock port through buffers and inverters alone were counted
in the synthesized netlist. On efe3648 there were 199 on ``clk``, 84 more than the 115 of the groups
that the specification named, and 54 on ``tb_clk``. On 5595e11 there are 184 on ``clk`` and 54 on
``tb_clk``, and the specification lists them by group. The count was made once by a script outside
the repository. It is not a standing check.

Testbench statistics
--------------------

The printed latency minimum was 7 in the ``aging`` run and 1 in ``testmode``. Fill packets take
their tags from 16 values, and packets queued early can meet packets made at the port with the same
tag, so a response was timed from the later packet. Responses are now timed from a queue per tag,
emptied by a core reset, and every run checks the latency. With the old measurement the new check
failed:

::

    BENCH ERROR cycle 10951: latency 7 to 9 cycles, not 9        (aging)
    BENCH ERROR cycle 2557: latency 1 to 9 cycles, not 9         (testmode)

Now every run prints ``STAT latency 9 to 9 cycles``. The right minimum is 9 in every run, because
every transfer keeps a fixed slot and its request or response leaves in cycle *n* + 9, with no queue.
The scrub figure is the model's count of completed scrubs. Its main reading of the scrubber made its
request one cycle after interval 63, and in the ``config`` run it counted 8 scrubs where the design
issued 7. The request is now made at interval 63, and a probe of the design's scrub issue (in a copy
of the bench, since the bench may not reach inside the design) gave the same scrub slots in every
run. In the ``wrap`` run the design issued one more scrub in its last cycle, which had not completed.

Mutant 24
---------

``make mutants`` on efe3648 left mutant 24 alive: bit 12 of the forwarded last-seen time of the third
operation ahead held at 1 in ``seen >= start`` (``rtl/fms_match.sv``, the logic of ``far_aged``). A
first directed test sent a flow again three slots behind itself across a ``time_shift`` write that
ages its forwarded entry (time 2,048 to 4,096 at an age limit of 1,000). It caught the same change
made by hand in the unwrapped compare, but the mutant survived (run at commit 7a25fcd), because the
drawn ``$ge`` is the one of the wrapped age window. A second sequence writes ``time_shift`` 11 at
time 33,768 and the widest limit, so the time becomes 2,000 and the window runs from 34,769 through 0.
The mutant is now caught (repeated with ``mutants/runs/24.log.cmd``):

::

    BENCH ERROR cycle 2339: flow three slots behind its own packet, aged in a wrapped window: flow 877 expected table 0 bucket 117 way 0 count 1, seen mirror way 0 table 0 bucket 117 class 3 wrapped 0 count 2 meta 000036d0000008d3
    BENCH ERROR cycle 2339: 2 inserts around a forwarded entry aged in a wrapped window, not 3
    BENCH FAIL

Before and after
----------------

=======================================  ======================  ======================
Figure                                   efe3648                 5595e11
=======================================  ======================  ======================
bench runs passing                       9 of 12                 12 of 12
bench run time, all runs                 2.9 s                   3.0 s
coverage, lines / branches               100% / 100%             100% / 100% (458, 119)
mutants, general / control               27 of 30 / 18 of 20     28 of 30 / 18 of 20
cells in synthesis                       33,387                  33,823
flip-flops in synthesis                  4,432                   4,417
flip-flops on ungated clk / tb_clk       199 / 54                184 / 54
longest scan chain                       398                     397
starting utilization                     48.82%                  48.98%
setup after placement, slow corner       +55.5 ps                +57.1 ps
equivalence, placed netlist              not run here            equivalent
early sign-off on the placed DEF         not run here            partial, all passed
=======================================  ======================  ======================

The efe3648 column takes the bench line from the bench as it now stands, the layout figures from
the build of that commit, and the mutants from the run on its own bench. The equivalence checker
proved the placed netlist of 5595e11 equal to its RTL (``Verdict: EQUIVALENT``). The early sign-off
run on its placed DEF passed lock, placement, constrained, exceptions and sdc. With the placed layout
given as the layout (``-D layout=build/place``), the crossing and structure checks and the gate-level
runs of the bench on the synthesized and the placed netlist (``gatesim``, 24 of 24) pass.

Not checked
-----------

No layout was routed with this RTL, so the routed timing, hold, IR drop, DRC and LVS, the idle power
against full load and the whole sign-off run are not renewed, and the README figures still name run
4. The S4 time now takes its slice straight from the synchronized time, so the time path from the
synchronizer through the slice, the subtraction and the row ages is the longest of its kind. It meets
the placed timing, but the routed figure is not known. The model's handling of a ``time_shift``
write while the time base is in reset is not exercised by any run.
