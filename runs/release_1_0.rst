Release 1.0
===========

Release 1.0 was judged at commit 60e6986, on the layout of run 5. Two runs were made there side by side on 8 threads each:
the release run of the sign-off command in the working checkout, and ``make signoff`` on a fresh clone with an empty home folder, which rebuilt synthesis, every layout stage, the hand-off views, the whole sign-off run and the own scripts in 23 minutes. Both gave SIGNOFF PASS with the record check passing, so the clone rebuilt the recorded figures. The lock check finds no locked copy of the limits beside a fresh clone, so it is not applicable there, and it passes in the working checkout.

Release run
-----------

``signoff run signoff/fms.toml --release -j 8`` took 20 minutes. The release adds the idle-power fault, which takes about 5 minutes of work, to the nine faults of every whole run.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 42 s
   PASS  structure    6 of 6 items passed, 54 s
   PASS  design       14 of 14 items passed, 54 s
   PASS  grid         7 of 7 items passed, 71 s
   PASS  equiv        6 of 6 items passed, 124 s
   PASS  placement    4 of 4 items passed, 130 s
   PASS  parasitics   3 of 3 items passed, 162 s
   PASS  electrical   13 of 13 items passed, 164 s
   PASS  crossings    7 of 7 items passed, 166 s
   PASS  slack        48 of 48 items passed, 169 s
   PASS  corners      11 of 11 items passed, 172 s
   PASS  macros       7 of 7 items passed, 187 s
   PASS  lvs          7 of 7 items passed, 208 s
   PASS  routing      6 of 6 items passed, 338 s
   PASS  bench        16 of 16 items passed, 338 s
   PASS  coverage     3 of 3 items passed, 404 s
   PASS  rtl          7 of 7 items passed, 540 s
   PASS  exceptions   3 of 3 items passed, 550 s
   PASS  clocks       16 of 16 items passed, 550 s
   PASS  constrained  19 of 19 items passed, 550 s
   PASS  sdc          21 of 21 items passed, 551 s
   PASS  gatesim      24 of 24 items passed, 596 s
   PASS  drc          3 of 3 items passed, 619 s
   PASS  power        4 of 4 items passed, 650 s
   PASS  ir           2 of 2 items passed, 730 s
   PASS  mutants      2 of 2 items passed, 733 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       10 of 10 items passed, 365 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS fms: 31 passed; not applicable: frozen, antenna, levels

Each planted fault made its check fail with the check's own message:

==============================  ====================================================================================
Fault                           Message of the failing check
==============================  ====================================================================================
xprop_output_register_open      cycles with an unknown mir_valid
slvt_share_flavour_swap         slvt_share: FAIL SLVT
scan_shift_enable_cut           scan_shift: FAIL 11 of 12 chains
trunk_layers_low_wire           clk: wire on M3
reserved_tracks_signal_wire     M7 track at 0.144 um: signal wire
reserved_tracks_supply_strap    M6 track at 0.144 um: supply wire VDD
lef_reserved_track_covered      check_lef: FAIL M6 reserved track at y = 0.144 um under an obstruction
layout_halo_missing             check_layout: 1 faults
model_arc_delay                 check_model: FAIL typical mir_valid setup slack
idle_power_gates_open           idle_power: FAIL idle
==============================  ====================================================================================

Clean checkout
--------------

``make signoff`` on a fresh clone of 60e6986. The lines below are the verdicts and the own scripts' summaries from its log.

.. code-block:: text

   N/A   lock         there is no ../shared/lock, so nothing was compared
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      7 of 7 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 52 s
   PASS  design       14 of 14 items passed, 56 s
   PASS  structure    6 of 6 items passed, 61 s
   PASS  placement    4 of 4 items passed, 160 s
   PASS  parasitics   3 of 3 items passed, 172 s
   PASS  electrical   13 of 13 items passed, 174 s
   PASS  slack        48 of 48 items passed, 176 s
   PASS  corners      11 of 11 items passed, 176 s
   PASS  equiv        6 of 6 items passed, 182 s
   PASS  grid         7 of 7 items passed, 198 s
   PASS  lvs          7 of 7 items passed, 208 s
   PASS  crossings    7 of 7 items passed, 216 s
   PASS  macros       7 of 7 items passed, 288 s
   PASS  routing      6 of 6 items passed, 404 s
   PASS  bench        16 of 16 items passed, 429 s
   PASS  rtl          7 of 7 items passed, 478 s
   PASS  coverage     3 of 3 items passed, 504 s
   PASS  power        4 of 4 items passed, 558 s
   PASS  gatesim      24 of 24 items passed, 593 s
   PASS  exceptions   3 of 3 items passed, 598 s
   PASS  clocks       16 of 16 items passed, 598 s
   PASS  constrained  19 of 19 items passed, 598 s
   PASS  sdc          21 of 21 items passed, 599 s
   PASS  drc          3 of 3 items passed, 642 s
   PASS  ir           2 of 2 items passed, 652 s
   PASS  mutants      2 of 2 items passed, 727 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       9 of 9 items passed, 145 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS fms: 30 passed; not applicable: lock, frozen, antenna, levels
   checks: netlist build/final/fms.v, DEF build/final/fms.def, commit 60e6986
   check-scan         pass     6 s  scan_shift: PASS 12 of 12 chains shift their pattern through 461 cycles
   check-xprop        pass     2 s  xprop: PASS BENCH PASS and no unknown output after reset
   check-slvt         pass     3 s  slvt_share: PASS SLVT 2.34% of 39547 standard cells, limit 25%
   check-idle-power   pass   166 s  idle_power: PASS idle 9.61% of full load, limit 15%
   check-trunk        pass     7 s  trunk_layers: PASS 0 of 21 trunk nets without wires, 0 with shapes off M6-M7 outside pin access
   check-tracks       pass    18 s  reserved_tracks: PASS 0 shapes on reserved tracks
   checks: 6 passed, 0 failed
   make --no-print-directory check-lef
   check_lef: PASS no faults
   make --no-print-directory check-model
   check_model: PASS slow, typical, fast, every port slack within 2 ps of the flat run (largest 1.2 ps), but the listed rst_n tb_rst_n

Unchecked
---------

The DRC deck ran on 40 of the 200 windows in each run (the same default draw in both). The macros are black boxes in the GDS and have a typical-only timing view, so every figure that rests on them is an estimate. The model check lists the two reset ports, whose model arcs read looser than the block.
