Time crossing: the bound of one clk period in releases 1.3 and 2.1
===================================================================

Cause
-----

The constraints bounded every ``tb_clk`` to ``clk`` path, the 48 time bits and the time-valid flag
alike, by ``set_max_delay`` of one ``tb_clk`` period with clock latency ignored. That bound keeps the
bits of a one-code step together, but the first capture after a time-base reset changes many bits at
once, and the flag changes one ``tb_clk`` period on either side of it. It rises one period after that
capture, and after a ``tb_rst_n`` pulse shorter than one period it is set for one cycle and falls one
period before it. Sign-off accepted a layout in which a time bit reaches its first synchronizer stage
up to 3.15 ns after its ``tb_clk`` edge and the flag one clock-to-output delay after the next edge.
The clock skew, the jitter and the setup and hold window that the check ignores could then let one
``clk`` edge take the flag's change with only part of that capture, and the core would take a mix of
old and new bits as a time step of up to 65,535 units. No zero-delay simulation can show this, so the
evidence below is timing.

Fix
---

``eco/crossing.patch`` bounds every path of the crossing by one ``clk`` period (1.0 ns in release
1.3, 833 ps in release 2.1) in the copies of the two current products, with the reason in the
constraint's comment, the crossing entries of the sign-off configurations and the integration notes.
Every bit of a capture then settles at its first stage at least 3.2 - 1.0 = 2.2 ns (2.37 ns at
833 ps) away from a change of the flag, which covers the first stage's setup and hold window and the
skew and jitter of both clocks, so the synchronized flag is never high while the synchronized time
shows part of a capture.

The bound was first put into the shared constraints file, which every tree takes. Synthesis then
gave other netlists for releases 1.2 and 2.0 (35,931 to 36,269 cells and 36,762 to 35,801), so their
released layouts, which are the bases of releases 1.3 and 2.1, would not have been rebuilt. That
trial was stopped, and the bound is a patch of the 1.3 and 2.1 copies alone. Releases 1.0 to 2.0 keep
the bound of one ``tb_clk`` period, listed as open in their release notes.

Routed timing
-------------

``make lpeco-crossing`` and ``make metal-crossing`` (``flow/crossing_timing.tcl``) time the final DEF
and SPEF of each layout one corner a session, against the tree's bound and against the bound of one
``tb_clk`` period put back in its place. The layouts are the released ones: the ECO stages and their
inputs did not change, and the final DEFs are equal byte for byte to the DEFs built before the patch.
The arrivals before and after the change are therefore the same, and only the bound differs. Delays
count from the launching flip-flop's clock pin, as the bound does.

=======  ======  ==========  ============  ===========  ============  ===============
Release  Corner  Latest bit  Flag, late    Worst slack  Worst slack   Clock skew at
                 (bit), ps   and early ps  one clk      one tb_clk    launch / capture
=======  ======  ==========  ============  ===========  ============  ===============
1.3      SS      204.7 (41)  119.5, 95.0   +745.6       +2945.6       3.9 / 7.2 ps
1.3      TT      132.1 (41)  77.4, 64.5    +836.4       +3036.4       3.8 / 4.9 ps
1.3      FF      92.3 (41)   54.1, 46.4    +885.0       +3085.0       3.9 / 3.5 ps
2.1      SS      213.5 (36)  116.9, 92.5   +567.4       +2934.4       2.1 / 2.3 ps
2.1      TT      140.8 (28)  75.3, 62.6    +657.7       +3024.7       2.1 / 1.6 ps
2.1      FF      102.0 (28)  52.3, 45.1    +706.9       +3073.9       2.3 / 1.5 ps
=======  ======  ==========  ============  ===========  ============  ===============

The slack is that of the setup check against each bound (the bound less the first stage's setup
time, less the delay). The skew is the spread of the ``tb_clk`` arrival over the launching
flip-flops and of the ``clk`` arrival over the first stages.

Every one of the 49 endpoints meets the new bound at every corner, and no path of either layout lies
between the two bounds: the latest bit reaches its first stage 214 ps after its edge, against 784 ps
that the 2.1 bound allows after setup. The two bounds accept the same layouts here, and the
difference is in what sign-off would accept. The delay of every bit at every corner is in
`the table of the routed crossing <time_crossing_arrivals.rst>`_ (``make crossing-table``).

In these layouts a bit of the capture settles at most 214 ps after its edge and the flag changes at
least 92 ps after the next edge (release 2.1 at SS), so the two are 3.08 ns apart against clock skews
of a few ps. The old bound allowed a layout with the two about 0.1 ns apart, and the new one keeps
them at least 2.2 ns apart in any layout that sign-off passes.

The case that the bound must fail
---------------------------------

``make lpeco-crossing-case`` and ``make metal-crossing-case`` set the wire into the flag's first
stage to 1.5 ns at SS. The bound of one ``tb_clk`` period passes it and the tree's bound fails it:

::

   1.3  tb_clk bound  latest 1694.4 ps at u_timebase.u_valid_sync.stage1$_DFF_P_/D, slack 1470.7 ps, 0 over the bound
   1.3  clk bound     latest 1694.4 ps at u_timebase.u_valid_sync.stage1$_DFF_P_/D, slack -729.3 ps, 1 over the bound
   2.1  tb_clk bound  latest 1691.8 ps at u_timebase.u_valid_sync.stage1$_DFF_P_/D, slack 1471.6 ps, 0 over the bound
   2.1  clk bound     latest 1691.8 ps at u_timebase.u_valid_sync.stage1$_DFF_P_/D, slack -895.4 ps, 1 over the bound

Sign-off
--------

``make record-1.3`` (run 13) and ``make record-2.1`` (run 14) at ad5efb5 gave SIGNOFF PASS with 30
checks passed each and the figures of the released runs 12 and 10. Only the netlists that sign-off
resynthesizes for equivalence changed, because synthesis reads the constraints, and equivalence holds
against both. The ``max_delays_ns`` figure that sign-off records, the sum of the bounds, fell by
2.2 ns and 2.367 ns.

::

   run 13  fms_lp_eco   setup +72.1 / +298.3 / +375.1 ps, hold +38.4 / +22.8 / +12.5 ps, 76.69 mW
                        synth_cells 36599 -> 36255, max_delays_ns 32.4 -> 29.2
                        SIGNOFF PASS fms_lp_eco: 30 passed
   run 14  fms_1g2_eco  setup +38.2 / +159.6 / +200.4 ps, hold +40.7 / +26.9 / +13.2 ps, 93.39 mW
                        synth_cells 36275 -> 36111, max_delays_ns 32.066 -> 28.866
                        SIGNOFF PASS fms_1g2_eco: 30 passed

``make signoff`` on a fresh clone of 27d75fc, which adds the records of runs 13 and 14, with an
empty home, gave SIGNOFF PASS at release for all six levels (``fms_lp_eco`` and ``fms_1g2_eco`` with
31 passed each), ran both crossing timings and both cases with the figures above, passed every own
script, view check, case and proof of the six releases, and exited 0 after 4569 s (76 minutes).

::

   SIGNOFF PASS fms_lp_eco: 31 passed; not applicable: antenna, levels, faults
   crossing case: the bound of one clk period fails the slowed flag, as it must
   SIGNOFF PASS fms_1g2_eco: 31 passed; not applicable: antenna, levels, faults
   crossing case: the bound of one clk period fails the slowed flag, as it must

A first ``make signoff`` on a clone of ad5efb5 ran before those records were committed. Its release
runs of both levels failed the record check alone and were stopped there:

::

   FAIL  record       20 of 21 items passed, 0 s
           fail max_delays_ns: 29.2, recorded as 32.4 (within 0.648)
   SIGNOFF FAIL fms_lp_eco (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults

Not checked
-----------

The margin for skew and jitter is derived, not simulated. The chip's ``tb_clk`` jitter is not
specified, and the 2.2 ns margin is taken to cover it. Releases 1.0 to 2.0 keep the old bound. The summary line of ``flow/crossing_timing.tcl`` gives the slack of the latest endpoint, which is not always the worst slack (2.1 at SS: +570.6 ps at bit 36 against +567.4 ps at bit 28); the count of endpoints over the bound, which decides the exit code, and the table read every endpoint.
