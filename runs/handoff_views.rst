Hand-off views
==============

The views for chip integration were rebuilt from the layout of run 4 (commit b726cbb), as built for
main at efe3648, with the flow of commits 2343eed to 0a46228. The layout itself did not change.
``make handoff`` took 35 s on three cores from an empty ``build/handoff``, ``make check-lef`` 17 s,
``make check-model`` 45 s for the three corners side by side and ``make handoff-cases`` 51 s.

Timing models
-------------

The models of main were written in a session whose timer had seen no wires: the flow extracted and
wrote the SPEF, but an extraction reaches the timer of the layout tool only once its SPEF is read
back. ``flow/handoff.tcl`` now reads the SPEF it has just written before ``write_timing_model``. The
new model check (``make check-model``) times each model in a small top under the functional
constraints and compares every port's setup and hold slack with the flat routed block on the same
SPEF. On main's typical model it fails by up to 91 ps:

.. code-block:: text

   group        ports  setup flat    model  apart   hold flat    model  apart
   desc_key       320       420.1    377.4   50.6        33.4     85.7   55.3
   mir_data        96       349.8    438.6   91.2        78.7     13.0   80.3
   scan_in         12       310.1    279.8   50.3        34.9     10.9   57.5

With the SPEF read back, every clocked port agrees within 1.4 ps at the three corners:

.. code-block:: text

   typical: budgets count from s5_word[23]$_DFF_P_/CLK, clock at 162.9 ps late, 136.5 ps early
   group        ports  setup flat    model  apart   hold flat    model  apart
   desc_key       320       420.1    420.7    0.7        33.4     32.6    0.9
   mir_data        96       349.8    348.6    1.2        78.7     79.5    0.8
   scan_in         12       310.1    310.9    0.8        34.9     34.7    0.9
   check_model: PASS slow, typical, fast, every port slack within 2 ps of the flat run (largest 1.4 ps), but the listed rst_n tb_rst_n

The top's constraints are the flat run's, with each port budget moved from the register it counts
from to the block's clock pin by that register's clock arrival. The outputs agree only when the top
derates the model's clock-to-output arcs like any cell: without that derate they read up to 11.9 ps
(setup) and 13.1 ps (hold) apart at TT, while the setup and hold arcs of the inputs, which already
carry the derates, do not move.

Abstract
--------

The abstract of main obstructed each of M1 to M9, and the six threshold-voltage implant layers,
with one rectangle over the whole die, so it took away the reserved M6 and M7 tracks that the chip
routes on and covered every pin. ``scripts/abstract_lef.py`` keeps the pins of the written abstract
and obstructs every layer in use except a strip along every reserved track (wire width and the
layer's spacing on each side, 96 nm) and an opening of the layer's spacing around every pin. The
reserved tracks come from the floorplan's own rule on the block's track grid. ``make check-lef``
reads the LEF back and holds it to the routed DEF:

.. code-block:: text

   M6: 305 reserved tracks, y = 0.144 um on, every 0.320 um (one track in 5), strips 0.096 um wide, 305 free of obstructions over the die
   M7: 611 reserved tracks, x = 0.144 um on, every 0.320 um (one track in 5), strips 0.096 um wide, 611 free of obstructions over the die
   pins: 561 signal pins on their planned edge and layer and as laid out, VDD 37 straps, VSS 38 straps on M9
   block shapes on M4 M5 M6 M7 M9: 351567 examined, 0 in a free strip or in another net's pin opening
   check_lef: PASS no faults

On main's abstract the same check gives 1,552 faults: all 916 reserved tracks and all 636 pin
shapes lie under obstructions.

Other views
-----------

Both mode SDCs are now written from the constraints as sign-off reads them, with the typical SPEF
read first, so the register that the budgets count from is chosen with the wires in. Main wrote both
from the copies without ``set_driving_cell``, and the functional one before any wires were read. The netlist of main held 287,874 fill and
tap cells, which have no function or timing, and they are left out (16.0 MB down to 4.5 MB). The
chain list of the stitch stage is copied as ``chain_order.txt``, and ``chains.txt`` is now a table of
the twelve chains. The tool's stamp line is replaced by the project's in every committed view.

==============================  =============================  ==============================
View                            Main (efe3648)                 This branch (0a46228)
==============================  =============================  ==============================
typical model, port slacks      up to 91.2 ps from flat        within 1.2 ps, resets listed
slow and fast models            not checked                    within 1.4 and 1.2 ps
LEF, reserved tracks free       0 of 916                       916 of 916
LEF, pins clear of obstruction  0 of 636 shapes                636 of 636
SDC, drivers                    left out in both modes         as in the constraints
netlist instances               327,183                        39,309
committed text views            none                           7, held by the check rebuilt
==============================  =============================  ==============================

Committed views
---------------

``make views`` copies the LEF, the three models, both SDCs and the chain table into ``views/``, and
four ``[[rebuilt]]`` entries hold them to the build. After an empty ``build/handoff`` was rebuilt,
``make views`` left the committed files unchanged, and
``signoff run signoff/fms.toml --only rebuilt -j 3 --out build/signoff/rebuilt`` gave
``PASS rebuilt 7 of 7 items passed`` (the verdict is PARTIAL, since the other checks were left out).
With one obstruction of ``views/fms.lef`` widened and one value of ``views/fms_typical.lib`` raised
by 5%, by hand and not committed, it failed:

.. code-block:: text

   FAIL  rebuilt      5 of 7 items passed, 2 s
           fail views/fms.lef: differs from build/handoff/fms.lef
           fail views/fms_typical.lib: 1 entries differ from build/handoff/fms_typical.lib: fms/mir_valid/timing/cell_rise/values (236.82 against 225.54)

Failing cases
-------------

``make handoff-cases`` makes a faulty view from a good one for each check and expects the check to
fail on it with the case's message:

.. code-block:: text

   lef_reserved_track_covered: failed as expected, check_lef: FAIL M6 reserved track at y = 0.144 um under an obstruction
   model_arc_delay: failed as expected, check_model: FAIL typical mir_valid setup slack 360.3 ps flat, 349.0 ps in the model, 11.4 ps apart

Missed and unchecked
--------------------

* The model turns the maximum delay that bounds ``rst_n`` and ``tb_rst_n``, which leaves out the
  clock latency, into a setup arc against the clock pin. A top reads ``rst_n`` 251, 178 and 138 ps
  and ``tb_rst_n`` 135, 91 and 67 ps looser than the block at SS, TT and FF. The check lists the two
  ports and prints their figures, and fails if either comes within the tolerance.
* No cut layer is obstructed. A V6 where a reserved M6 track crosses a reserved M7 track was not
  checked against the block's own V6 cuts.
* The model check uses OpenSTA and the flow's extraction, not sign-off's. In a plain OpenSTA
  session the constraint helper counts macro clock pins among the registers, so at FF the budgets
  count from a macro clock pin, where sign-off would name a flip-flop.
* The models cover functional mode only. Shift mode is given by its SDC alone.
* The macros have a typical view only, so the models' clock-tree range at SS and FF, and the FF
  budgets that count from a macro clock pin, are estimates.
* The three SPEFs hold the same resistances and capacitances, since ASAP7 has one set of
  extraction rules.
* The whole sign-off run was not repeated, since the layout did not change. The GDS of the hand-off
  is the file that sign-off's DRC and LVS read.
