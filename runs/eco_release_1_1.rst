Release 1.1: steps back of the time base as a functional ECO
=============================================================

Release 1.0 counted a step back of the time base as a step forward of its distance modulo 2 to the power 16 in the slice, so a step back of one unit aged every entry. A chip's time base steps back when it is corrected against the network's time, and a time-base reset can restart it lower. Release 1.1 counts such a step as no step. The rule is in the specification ("Steps back of the time base") and the interface ("Time base"), and its review is DR-20 to DR-26 of the design review. Release 1.0 was signed off, so the change went in as a functional ECO on its routed database (run 5), and the released sources still rebuild release 1.0.

Change
------

The correction sits in the ``tb_clk`` domain, ahead of the capture register, which now holds a corrected time. Everything behind the capture register, the crossing, the core and every ``clk`` flip-flop, is that of release 1.0. A form that corrected the synchronized time in the ``clk`` domain was read first and dropped, because its 145 new ``clk`` flip-flops do not fit the eleven ``clk`` chains of the frozen layout, which hold 396 or 397 flip-flops each against the limit of 400. The final form adds 98 flip-flops on ``tb_clk`` (``previous``, ``offset`` and the two stages of ``known_sync``), which chain 11 takes (51 to 149).

===================================  ==============================================================
Patch                                Change
===================================  ==============================================================
``eco/rtl.patch``                    ``rtl/fms_timebase.sv``: Gray to binary of ``tb_time`` and of the capture register, three 48-bit sums of log depth, the step rules, ``previous``, ``offset``, ``known_sync``; ``rtl/fms_match.sv``, ``rtl/fms.sv``: the time-known flag brought out to the time base; ``constraints/fms_common.sdc``: a maximum delay of one ``clk`` period on its crossing
``eco/bench.patch``                  ``model/fms_model.sv``: the corrected time per capture; ``tb/fms_tb_steps.svh``: five runs (``step_back``, ``step_ages``, ``step_shift``, ``step_reset``, ``step_far``)
===================================  ==============================================================

The first RTL of the final form wrote the adder of the corrected time as ``+`` and ``-``, and synthesis built it as ripple carries of full adders, because its layout estimate gave the ``tb_time`` path 14 ps of slack. Placed among the locked cells of the time-base corner, that path missed by 686 ps (``tb_time[40]`` to ``u_timebase.captured[47]``, 40 stages, full-adder outputs at 140 to 180 ps of slew). The sums are now written out with a carry look-ahead of log depth, and ``offset`` keeps the difference from the last capture in registers, so ``tb_time`` passes one sum on its way to each register. With that RTL the placed ECO read -436 ps before repair and +12 ps after it.

The release 1.0 ``aging`` run failed on the first RTL of the change, which took every step of a forward distance of 2 to the power 47 or more as a step back. Five of that run's loads of ``tb_time`` outside a reset are such steps, and three of its checks then read one unit less (DR-26)::

   BENCH ERROR cycle 2189: age 101 at shift 5: flow 860 expected table 0 bucket 100 way 0 count 1, seen mirror way 0 table 0 bucket 100 class 3 wrapped 0 count 3

The rule was narrowed: outside a time-base reset only a step of one code back is no step, a step back of several codes is a load that the corrected time takes as it is, and the first time after a reset below the last one captured is a step back at any distance. The ``aging`` run passes unchanged with that rule.

Tests on release 1.0
--------------------

``make eco-bench-1.0`` runs the five new runs, with the patched model, on the RTL and constraints of release 1.0. Each fails there, because release 1.0 ages the flows across the step back:

=================  ========================================================================================
Run                First failing line on the release 1.0 RTL
=================  ========================================================================================
``step_back``      ``BENCH ERROR cycle 578: output differs from the model`` (expected count 49, seen count 1)
``step_ages``      ``BENCH ERROR cycle 542: output differs from the model`` (expected count 11, seen count 1)
``step_shift``     ``BENCH ERROR cycle 258: output differs from the model`` (expected count 7, seen count 1)
``step_reset``     ``BENCH ERROR cycle 414: output differs from the model`` (expected count 27, seen count 1)
``step_far``       ``BENCH ERROR cycle 304: output differs from the model`` (expected count 3, seen count 1)
=================  ========================================================================================

On the patched RTL all seventeen runs pass, the twelve of release 1.0 unchanged among them. The new runs also passed from random starting states (two seeds) and from all ones, outside sign-off.

ECO stage
---------

``make eco`` synthesizes the patched copy with the release 1.0 script and settings. ``scripts/eco_cones.py`` simulates both netlists at random over the same ports, registers and macro outputs, finds the compare points whose function changed, and copies each changed or new register's fan-in cone from the new netlist, stopping wherever the routed netlist already carries the same function (an input keeps its port buffer). Cells whose outputs then drive nothing are dead::

   eco_cones: 6725 compare points, 48 changed, 98 added, 0 gone
   eco_cones: 1899 cells to add (98 registers), 48 pins to reconnect, 103 cells to remove, 2005 nets of the new netlist realized

The 48 changed registers are the capture register, whose multiplexers, hold buffers and input inverters (103 cells) the ECO removes. ``flow/eco.tcl`` then takes the fill out, makes the edits, places the new cells by global placement with every start cell locked and legalizes them, clocks each new flip-flop from the leaf net of the nearest register of its clock (five ``tb_clk`` leaf nets take 8 to 32 each), stitches it into the ``tb_clk`` chain ahead of the nearest flip-flop of that chain, routes the touched nets incrementally, repairs the new paths with the start cells locked and untouched, routes in detail and puts the fill back::

   eco: 1899 cells added (98 flip-flops), 103 removed, 48 pins reconnected
   eco: legalized, 0 start cells moved, 0 resized
   eco: chain 11 clock tb_clk 149 flip-flops
   timing: placed setup -436.2 ps slow, -139.3 ps fast (tns -38566.2), hold 43.1 ps slow, 15.5 ps fast
   eco: legalized after repair, 0 start cells moved, 0 resized
   eco: 2258 nets routed again
   timing: eco setup 12.1 ps slow, 189.6 ps fast (tns 0.0), hold 47.8 ps slow, 20.0 ps fast
   eco: 276977 fill cells back in place, 8583 gave way to new cells
   route: 0 router markers, 0 wiring faults, 0 antenna violations

The new cells stand in the north-east corner, east of the last table 0 macro and in the channel beside it, near the ``tb_time`` pins and the capture register (``fms_eco_added.png``, the added cells alone beside the macros). The stage takes 21 seconds, and its final views, timing and hand-off two more minutes.

Sign-off
--------

``make record-1.1`` ran the whole sign-off of ``signoff/fms_eco.toml`` on the ECO layout (the tree of commit 405bd13) in 12 minutes with 8 threads, and wrote its figures to ``runs/signoff.csv``:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 65 s
   PASS  size         2 of 2 items passed, 67 s
   PASS  structure    6 of 6 items passed, 82 s
   PASS  grid         7 of 7 items passed, 84 s
   PASS  design       14 of 14 items passed, 116 s
   PASS  macros       7 of 7 items passed, 152 s
   PASS  parasitics   3 of 3 items passed, 155 s
   PASS  electrical   13 of 13 items passed, 156 s
   PASS  slack        48 of 48 items passed, 158 s
   PASS  corners      11 of 11 items passed, 163 s
   PASS  frozen       9 of 9 items passed, 164 s
   PASS  crossings    8 of 8 items passed, 209 s
   PASS  equiv        6 of 6 items passed, 213 s
   PASS  lvs          7 of 7 items passed, 250 s
   PASS  routing      6 of 6 items passed, 273 s
   PASS  coverage     3 of 3 items passed, 312 s
   PASS  power        4 of 4 items passed, 409 s
   PASS  rtl          7 of 7 items passed, 478 s
   PASS  ir           2 of 2 items passed, 488 s
   PASS  clocks       16 of 16 items passed, 512 s
   PASS  constrained  19 of 19 items passed, 512 s
   PASS  exceptions   3 of 3 items passed, 512 s
   PASS  sdc          21 of 21 items passed, 512 s
   PASS  bench        16 of 16 items passed, 524 s
   PASS  drc          3 of 3 items passed, 576 s
   PASS  gatesim      24 of 24 items passed, 581 s
   PASS  mutants      2 of 2 items passed, 677 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fms_eco: 30 passed; not applicable: antenna, levels, faults, record

The frozen check compared the ECO layout with the routed DEF of release 1.0: ports, pins, pin order, outline, placement and the clock tree are unchanged, apart from the 103 removed cells and the 98 added flip-flops that ``[frozen] except`` lists, and M8 and M9 are untouched. The goals, set from the size of the patch before the run, held: 2,001 cells added (at most 2,530), 0 moved, 103 removed (at most 103), 0 resized, 2,334 nets rerouted (at most 2,600). Equivalence was proved against the patched RTL (``rtl``) and its synthesis (``equiv``).

Clean checkout
--------------

``make signoff`` on a fresh clone of 0c8741d, placed beside the locked limits with an empty home folder and 8 threads, rebuilt release 1.0 from its sources and signed it off, then built the patched copy, its synthesis, the ECO stage on the rebuilt 1.0 database and the final views of release 1.1, and signed those off, in 36 minutes. Both runs gave SIGNOFF PASS with the lock compared and the record matched, so the fresh build reproduced the recorded figures of both releases, and every own script and both view checks passed on both layouts. The commits after 0c8741d change only documents and the summary line of the own scripts. The verdicts and the own scripts' summaries of its log, release 1.0 first:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 44 s
   PASS  design       14 of 14 items passed, 45 s
   PASS  structure    6 of 6 items passed, 48 s
   PASS  placement    4 of 4 items passed, 66 s
   PASS  equiv        6 of 6 items passed, 150 s
   PASS  parasitics   3 of 3 items passed, 154 s
   PASS  electrical   13 of 13 items passed, 155 s
   PASS  slack        48 of 48 items passed, 158 s
   PASS  corners      11 of 11 items passed, 158 s
   PASS  grid         7 of 7 items passed, 165 s
   PASS  lvs          7 of 7 items passed, 176 s
   PASS  bench        16 of 16 items passed, 246 s
   PASS  crossings    7 of 7 items passed, 278 s
   PASS  routing      6 of 6 items passed, 329 s
   PASS  macros       7 of 7 items passed, 333 s
   PASS  rtl          7 of 7 items passed, 419 s
   PASS  power        4 of 4 items passed, 466 s
   PASS  coverage     3 of 3 items passed, 472 s
   PASS  gatesim      24 of 24 items passed, 513 s
   PASS  drc          3 of 3 items passed, 538 s
   PASS  ir           2 of 2 items passed, 554 s
   PASS  clocks       16 of 16 items passed, 618 s
   PASS  exceptions   3 of 3 items passed, 618 s
   PASS  constrained  19 of 19 items passed, 618 s
   PASS  sdc          21 of 21 items passed, 619 s
   PASS  mutants      2 of 2 items passed, 634 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       9 of 9 items passed, 103 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS fms: 31 passed; not applicable: frozen, antenna, levels
   checks: netlist build/final/fms.v, DEF build/final/fms.def, commit 0c8741d
   check-scan         pass     5 s  scan_shift: PASS 12 of 12 chains shift their pattern through 461 cycles
   check-xprop        pass     2 s  xprop: PASS BENCH PASS and no unknown output after reset
   check-slvt         pass     3 s  slvt_share: PASS SLVT 2.34% of 39547 standard cells, limit 25%
   check-idle-power   pass   141 s  idle_power: PASS idle 9.61% of full load, limit 15%
   check-trunk        pass     5 s  trunk_layers: PASS 0 of 21 trunk nets without wires, 0 with shapes off M6-M7 outside pin access
   check-tracks       pass    17 s  reserved_tracks: PASS 0 shapes on reserved tracks
   checks: 6 passed, 0 failed
   check_lef: PASS no faults
   check_model: LISTED slow rst_n setup slack 688.9 ps flat, 926.9 ps in the model, 238.0 ps apart
   check_model: LISTED slow tb_rst_n setup slack 3016.5 ps flat, 3099.6 ps in the model, 83.1 ps apart
   check_model: LISTED typical rst_n setup slack 795.3 ps flat, 964.2 ps in the model, 168.9 ps apart
   check_model: LISTED typical tb_rst_n setup slack 3074.5 ps flat, 3131.2 ps in the model, 56.7 ps apart
   check_model: LISTED fast rst_n setup slack 828.0 ps flat, 957.9 ps in the model, 129.9 ps apart
   check_model: LISTED fast tb_rst_n setup slack 3106.3 ps flat, 3148.7 ps in the model, 42.4 ps apart
   check_model: PASS slow, typical, fast, every port slack within 2 ps of the flat run (largest 1.2 ps), but the listed rst_n tb_rst_n
   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 60 s
   PASS  structure    6 of 6 items passed, 71 s
   PASS  grid         7 of 7 items passed, 75 s
   PASS  placement    4 of 4 items passed, 111 s
   PASS  design       14 of 14 items passed, 131 s
   PASS  macros       7 of 7 items passed, 145 s
   PASS  equiv        6 of 6 items passed, 156 s
   PASS  crossings    8 of 8 items passed, 156 s
   PASS  parasitics   3 of 3 items passed, 157 s
   PASS  electrical   13 of 13 items passed, 158 s
   PASS  slack        48 of 48 items passed, 161 s
   PASS  frozen       9 of 9 items passed, 170 s
   PASS  corners      11 of 11 items passed, 172 s
   PASS  lvs          7 of 7 items passed, 241 s
   PASS  routing      6 of 6 items passed, 286 s
   PASS  bench        16 of 16 items passed, 350 s
   PASS  coverage     3 of 3 items passed, 414 s
   PASS  rtl          7 of 7 items passed, 425 s
   PASS  power        4 of 4 items passed, 495 s
   PASS  gatesim      24 of 24 items passed, 529 s
   PASS  drc          3 of 3 items passed, 541 s
   PASS  ir           2 of 2 items passed, 568 s
   PASS  constrained  19 of 19 items passed, 622 s
   PASS  clocks       16 of 16 items passed, 622 s
   PASS  exceptions   3 of 3 items passed, 622 s
   PASS  sdc          21 of 21 items passed, 623 s
   PASS  mutants      2 of 2 items passed, 638 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS fms_eco: 31 passed; not applicable: antenna, levels, faults
   checks: netlist /work/clean12/build/eco/final/fms.v, DEF /work/clean12/build/eco/final/fms.def, commit 
   check-scan         pass     5 s  scan_shift: PASS 12 of 12 chains shift their pattern through 461 cycles
   check-xprop        pass     2 s  xprop: PASS BENCH PASS and no unknown output after reset
   check-slvt         pass     3 s  slvt_share: PASS SLVT 3.09% of 41445 standard cells, limit 25%
   check-idle-power   pass   119 s  idle_power: PASS idle 10.32% of full load, limit 15%
   check-trunk        pass     4 s  trunk_layers: PASS 0 of 21 trunk nets without wires, 0 with shapes off M6-M7 outside pin access
   check-tracks       pass    13 s  reserved_tracks: PASS 0 shapes on reserved tracks
   checks: 6 passed, 0 failed
   check_lef: PASS no faults
   check_model: LISTED slow rst_n setup slack 688.5 ps flat, 926.5 ps in the model, 238.0 ps apart
   check_model: LISTED slow tb_rst_n setup slack 3003.9 ps flat, 3105.6 ps in the model, 101.6 ps apart
   check_model: LISTED typical rst_n setup slack 795.3 ps flat, 964.2 ps in the model, 168.9 ps apart
   check_model: LISTED typical tb_rst_n setup slack 3065.8 ps flat, 3134.2 ps in the model, 68.5 ps apart
   check_model: LISTED fast rst_n setup slack 827.7 ps flat, 957.7 ps in the model, 129.9 ps apart
   check_model: LISTED fast tb_rst_n setup slack 3099.8 ps flat, 3151.1 ps in the model, 51.3 ps apart
   check_model: PASS slow, typical, fast, every port slack within 2 ps of the flat run (largest 1.3 ps), but the listed rst_n tb_rst_n
   make signoff exit 0 in 36 min

An earlier fresh clone, of 78bd0d1, signed off release 1.0 and then stopped in the final stage of release 1.1: that stage reads the manufacturability rules of the ECO folder, which only the accidental full flow of an early trial had made in the working build. 0c8741d makes them first.

Release 1.0 against release 1.1
-------------------------------

The release 1.0 column is the clean-checkout run of c7c3eee, the release 1.1 column the run above and ``make eco-checks``, ``eco-check-lef`` and ``eco-check-model`` on the same layout.

===========================================  =======================  =======================
Figure                                       Release 1.0              Release 1.1
===========================================  =======================  =======================
setup func SS / TT / FF (ps)                 +32.9 / +271.9 / +358.4  +35.5 / +271.9 / +354.3
setup shift SS / TT / FF (ns)                +6.62 / +6.72 / +6.77    +5.23 / +5.79 / +6.06
hold SS / TT / FF (ps)                       +43.9 / +28.7 / +13.0    +43.9 / +28.9 / +14.4
static IR drop VDD / VSS                     2.46% / 2.60%            2.46% / 2.60%
power (TT, workload, macros estimated)       118.1 mW                 118.2 mW
standard-cell idle power against full load   9.61%                    10.32%
SLVT share                                   2.34% of 39,547          3.09% of 41,445
cells of the synthesized netlist             33,823                   35,702
standard-cell area without fill and taps     5,276 um2                5,503 um2
scan chains (make check-scan)                12 of 12, chain 11: 51   12 of 12, chain 11: 149
coverage, lines and branches                 100%, 100%               100%, 100%
mutants caught, general and control          29 of 30, 18 of 20       29 of 30, 18 of 20
timing model against the block               within 1.2 ps            within 1.3 ps
abstract                                     check-lef pass           check-lef pass, same file
===========================================  =======================  =======================

The shift-mode setup fell by 1.4 ns at SS because the new logic sits on ``tb_clk`` paths that shift mode times at 10 ns with a 3 ns port budget. The three surviving mutants are those of release 1.0 (``u_hash.partial[26]``, the sweep term of the row-age gate, the reset term of the S2 gate); every mutant drawn in the new logic was caught.

Spare cells
-----------

The release 1.0 layout carries no spare cells, so no change of function can be made in metal alone. This one needed 1,899 new cells with their own sites, fill taken out for them, and 2,258 nets routed again. A block of this kind would carry for its next change a few hundred spare gates spread over each region (NAND2, NOR2, inverters, AO and OA of two levels, multiplexers, with tied inputs and dont_touch), a few scan flip-flops of each clock domain, chains shorter than their limit so that new flip-flops have room (the ``clk`` chains of release 1.0 had room for 39), and setup margin on the S4 time paths, which have 18 to 29 ps and could take no logic.

Not checked
-----------

A core reset that clears the time-known flip-flop within three ``tb_clk`` cycles of the first capture after a time-base reset has no run of its own (DR-22). No run shows a load half changed in the core, since all bits cross together in simulation. The DRC deck ran on 40 of the 200 windows of the ECO layout. Figures that involve the macros rest on their typical-only view and are estimates.
