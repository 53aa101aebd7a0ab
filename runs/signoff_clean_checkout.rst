Sign-off from a clean checkout
==============================

``make signoff`` was run on a fresh clone of commit 6f7ea80 (the layout of run 4) with an empty home folder. It rebuilt synthesis, every layout stage, the hand-off views, the whole sign-off run and the own scripts in 23 minutes on 8 threads. The figures came out within the bounds of ``runs/signoff.csv``, so the record check passed. The lock check finds no locked copy of the limits beside a fresh clone, so it is not applicable there (its line is left out below). It passes in the working checkout. The verdict lines of that run follow.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 67 s
   PASS  structure    6 of 6 items passed, 74 s
   PASS  design       14 of 14 items passed, 81 s
   PASS  grid         7 of 7 items passed, 91 s
   PASS  placement    4 of 4 items passed, 152 s
   PASS  equiv        6 of 6 items passed, 202 s
   PASS  parasitics   3 of 3 items passed, 208 s
   PASS  electrical   13 of 13 items passed, 210 s
   PASS  slack        48 of 48 items passed, 217 s
   PASS  crossings    7 of 7 items passed, 227 s
   PASS  corners      11 of 11 items passed, 228 s
   PASS  lvs          7 of 7 items passed, 287 s
   PASS  routing      6 of 6 items passed, 403 s
   PASS  bench        16 of 16 items passed, 480 s
   PASS  rtl          6 of 6 items passed, 529 s
   PASS  coverage     3 of 3 items passed, 545 s
   PASS  macros       7 of 7 items passed, 691 s
   PASS  exceptions   3 of 3 items passed, 797 s
   PASS  constrained  19 of 19 items passed, 797 s
   PASS  clocks       16 of 16 items passed, 797 s
   PASS  sdc          21 of 21 items passed, 798 s
   PASS  drc          3 of 3 items passed, 812 s
   PASS  gatesim      24 of 24 items passed, 814 s
   PASS  power        4 of 4 items passed, 896 s
   PASS  mutants      2 of 2 items passed, 929 s
   PASS  ir           2 of 2 items passed, 976 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS fms: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   checks: netlist build/final/fms.v, DEF build/final/fms.def, commit 6f7ea80
   check-scan         pass     8 s  scan_shift: PASS 12 of 12 chains shift their pattern through 462 cycles
   check-xprop        pass     4 s  xprop: PASS BENCH PASS and no unknown output after reset
   check-slvt         pass     5 s  slvt_share: PASS SLVT 7.23% of 39295 standard cells, limit 25%
   check-idle-power   pass   194 s  idle_power: PASS idle 10.72% of full load, limit 15%
   check-trunk        pass     7 s  trunk_layers: PASS 0 of 39 trunk nets without wires, 0 with shapes off M6-M7 outside pin access
   check-tracks       pass    24 s  reserved_tracks: PASS 0 shapes on reserved tracks
   checks: 6 passed, 0 failed

Release 1.0
-----------

The same was done on a fresh clone of commit 60e6986 (the layout of run 5), in 23 minutes, with SIGNOFF PASS, the record check passing and every own script and both view checks passing. Its lines are in ``release_1_0.rst``.
