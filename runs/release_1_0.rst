Release 1.0
===========

Release 1.0 was judged at commit 60e6986, on the layout of run 5, and its records end at commit c7c3eee, which changed no RTL, constraint or layout script. The release run of the sign-off command was made at 60e6986 in the working checkout, and ``make signoff`` on a fresh clone of c7c3eee beside the locked limits. Both gave SIGNOFF PASS with the lock and record checks passing, so the clone rebuilt the recorded figures.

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

``make signoff`` on a fresh clone of c7c3eee, the last commit of the release 1.0 records, placed beside the project's locked limits as a new user has it, with an empty home folder and 8 threads. It rebuilt synthesis, every layout stage, the hand-off views, the whole sign-off run and the own scripts in 18 minutes. The lock check compared both locked files, the record check read the committed figures, and every own script passed. The lines below are the verdicts and the own scripts' summaries from its log.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      7 of 7 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 34 s
   PASS  structure    6 of 6 items passed, 42 s
   PASS  design       14 of 14 items passed, 57 s
   PASS  placement    4 of 4 items passed, 78 s
   PASS  equiv        6 of 6 items passed, 87 s
   PASS  parasitics   3 of 3 items passed, 124 s
   PASS  crossings    7 of 7 items passed, 124 s
   PASS  electrical   13 of 13 items passed, 125 s
   PASS  slack        48 of 48 items passed, 127 s
   PASS  corners      11 of 11 items passed, 134 s
   PASS  lvs          7 of 7 items passed, 156 s
   PASS  grid         7 of 7 items passed, 163 s
   PASS  routing      6 of 6 items passed, 220 s
   PASS  coverage     3 of 3 items passed, 302 s
   PASS  macros       7 of 7 items passed, 303 s
   PASS  bench        16 of 16 items passed, 327 s
   PASS  exceptions   3 of 3 items passed, 380 s
   PASS  clocks       16 of 16 items passed, 380 s
   PASS  constrained  19 of 19 items passed, 380 s
   PASS  sdc          21 of 21 items passed, 381 s
   PASS  gatesim      24 of 24 items passed, 437 s
   PASS  drc          3 of 3 items passed, 452 s
   PASS  rtl          7 of 7 items passed, 477 s
   PASS  power        4 of 4 items passed, 519 s
   PASS  mutants      2 of 2 items passed, 543 s
   PASS  ir           2 of 2 items passed, 572 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       9 of 9 items passed, 117 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS fms: 31 passed; not applicable: frozen, antenna, levels
   checks: netlist build/final/fms.v, DEF build/final/fms.def, commit c7c3eee
   check-scan         pass     5 s  scan_shift: PASS 12 of 12 chains shift their pattern through 461 cycles
   check-xprop        pass     2 s  xprop: PASS BENCH PASS and no unknown output after reset
   check-slvt         pass     3 s  slvt_share: PASS SLVT 2.34% of 39547 standard cells, limit 25%
   check-idle-power   pass   130 s  idle_power: PASS idle 9.61% of full load, limit 15%
   check-trunk        pass     5 s  trunk_layers: PASS 0 of 21 trunk nets without wires, 0 with shapes off M6-M7 outside pin access
   check-tracks       pass    15 s  reserved_tracks: PASS 0 shapes on reserved tracks
   checks: 6 passed, 0 failed
   check_lef: PASS no faults
   check_model: LISTED slow rst_n setup slack 688.9 ps flat, 926.9 ps in the model, 238.0 ps apart
   check_model: LISTED slow tb_rst_n setup slack 3016.5 ps flat, 3099.6 ps in the model, 83.1 ps apart
   check_model: PASS slow, typical, fast, every port slack within 2 ps of the flat run (largest 1.2 ps), but the listed rst_n tb_rst_n

The model check reads ``rst_n`` 238.0 ps looser in the SS model than in the flat block, and ``tb_rst_n`` 83.1 ps, both listed. An earlier fresh clone of 60e6986 gave the same verdicts without a locked copy of the limits beside it, so its lock check was not applicable and it is not quoted here.

Unchecked
---------

The DRC deck ran on 40 of the 200 windows in each run (the same default draw in both). The macros are black boxes in the GDS and have a typical-only timing view, so every figure that rests on them is an estimate. The model check lists the two reset ports, whose model arcs read looser than the block.
