First routed layout
===================

The placed design (+54 ps at SS with ideal clocks) was taken through the clock tree, global route,
detailed route and final views, and the whole sign-off was run on it. Stage figures are the flow's own,
on the flow constraints (``scan_en`` and ``test_mode`` free): setup at SS, hold at SS and FF.

Clock tree
----------

The plan took the macro clock pins off the tree and hung them on the register tree afterwards. Here
the tree builder itself balanced the macros with the registers, and the hand-made hook-up made them
later, because the ungated leaves of ``clk`` lie 15 to 62 um from the macro columns.

==============================================  ===============================  ==============
Macro clock pins                                Latency at SS, macros            Registers, mean
==============================================  ===============================  ==============
on the nearest ungated leaf after the tree      up to 452 ps                     about 170 ps
own leaf buffer on the net above that leaf      up to 275 ps                     about 170 ps
left on the tree                                154 to 195 ps                    170 ps
==============================================  ===============================  ==============

The macros therefore stay on the tree.

Results
-------

===========  ===========  ======  ==========  ==========  ==========================
Stage        Setup (ps)   TNS     Hold SS     Hold FF     Other
===========  ===========  ======  ==========  ==========  ==========================
cts          -63.5        -1089   +15.7       +5.1
grt          -41.2        -599    +19.4       +5.2        7 gcell edges over
route                                                     1,259 markers, 0 antenna
final        +64.0        0       +0.5        -11.1       flow extraction
sign-off     -21.8        -107    +4.6                    10 endpoints
===========  ===========  ======  ==========  ==========  ==========================

The worst setup path of every stage runs from ``rst_n`` to ``u_match.window_start``: the reset
assertion through the synchronizer's clear and the bypass gate into the synchronous reset logic, bound
by ``set_max_delay`` of one period with 500 ps of input delay counted from the mean register arrival.
Sign-off extracts about twice the load on those nets that the flow's extraction reads (7.1 fF against
1.7 fF on the first buffer), so the flow's +64 ps was -22 ps at sign-off.

The global route overflow is counted against the capacity cut for the reserved tracks, and the router
reported free tracks on all seven edges (GRT-9010). They sit at the west pin edges of the macro columns.

Faults found by sign-off
------------------------

- ``gatesim``, ``power`` and ``ir``: the testbench stops at cycle 2 on ``scan_out`` 0xfff in
  functional mode, since the stitched chains drive the ports. The scan outputs now reach their ports
  through an AND with ``test_mode``.
- ``electrical``: 30 input ports (``desc_valid``, ``tb_rst_n``, ``tb_time``) met logic with no
  buffer, after repair had removed the synthesized ones. Bare ports are buffered again after the tree.
- ``crossings``: none was listed. The drafts gave the entries now in the sign-off configuration.
- ``routing``, ``drc`` and ``lvs``: 1,259 router markers, almost all M4 shorts and spacing to the
  macros' M4 supply stripes at the west pin edges of ways 1 and 3 in both tables (x = 85.2 and
  111.9 um). The router joins pins of one net with wrong-way M4 in the 0.1 um strip that the macro's
  M4 obstruction leaves at its edge, where the supply stripes begin. The same macros at ways 5 and 6
  route clean. M4 obstructions over that strip raised the count to 5,426 and then 2,860, so they were
  taken out again; the cause of the difference between the columns is not found.
