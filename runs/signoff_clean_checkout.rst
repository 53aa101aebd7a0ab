Sign-off from a clean checkout
==============================

``make signoff`` was run on a fresh clone of commit 06b7d37 with an empty home folder. It rebuilt synthesis, every layout stage, the hand-off views, the whole sign-off run and the own scripts in 21 minutes on 8 threads. The DEF came out identical to the one recorded in ``runs/signoff.csv``, so the record check passed. The lock check finds no locked copy of the limits beside a fresh clone, so it is not applicable there (its line is left out below). It passes in the working checkout. The verdict lines of that run follow.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 81 s
   PASS  design       14 of 14 items passed, 82 s
   PASS  structure    6 of 6 items passed, 101 s
   PASS  placement    4 of 4 items passed, 154 s
   PASS  equiv        6 of 6 items passed, 183 s
   PASS  parasitics   3 of 3 items passed, 208 s
   PASS  electrical   13 of 13 items passed, 210 s
   PASS  slack        48 of 48 items passed, 215 s
   PASS  corners      11 of 11 items passed, 219 s
   PASS  grid         7 of 7 items passed, 219 s
   PASS  crossings    8 of 8 items passed, 263 s
   PASS  lvs          7 of 7 items passed, 292 s
   PASS  macros       7 of 7 items passed, 310 s
   PASS  coverage     3 of 3 items passed, 558 s
   PASS  routing      6 of 6 items passed, 569 s
   PASS  bench        15 of 15 items passed, 569 s
   PASS  rtl          7 of 7 items passed, 578 s
   PASS  exceptions   3 of 3 items passed, 688 s
   PASS  constrained  19 of 19 items passed, 688 s
   PASS  clocks       16 of 16 items passed, 688 s
   PASS  sdc          21 of 21 items passed, 689 s
   PASS  gatesim      22 of 22 items passed, 716 s
   PASS  drc          3 of 3 items passed, 764 s
   PASS  power        4 of 4 items passed, 768 s
   PASS  mutants      2 of 2 items passed, 846 s
   PASS  ir           2 of 2 items passed, 859 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS fms: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   checks: netlist build/final/fms.v, DEF build/final/fms.def, commit 06b7d37
   check-scan         pass     9 s  scan_shift: PASS 12 of 12 chains shift their pattern through 414 cycles
   check-xprop        pass     3 s  xprop: PASS BENCH PASS and no unknown output after reset
   check-slvt         pass     4 s  slvt_share: PASS SLVT 4.39% of 34509 standard cells, limit 25%
   check-idle-power   pass   163 s  idle_power: PASS idle 9.71% of full load, limit 15%
   check-trunk        pass    10 s  trunk_layers: PASS 0 of 22 trunk nets without wires, 0 with shapes off M6-M7 outside pin access
   check-tracks       pass    29 s  reserved_tracks: PASS 0 shapes on reserved tracks
   checks: 6 passed, 0 failed
