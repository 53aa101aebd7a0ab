Release bars for the own checks
===============================

The project's own checks (scan shift, four-state run, SLVT share, idle power, trunk layers, reserved
tracks and the layout check) each had failing cases, but only ``make checks-selftest`` and
``make layout-check`` ran them. The sign-off run planted none of them, and its faults check stood
as not applicable ("no [[fault]] is listed for this run"). The sign-off configuration now has one
fault for each own check, two for the reserved tracks, each planted from its case in ``tests/cases``.

How the faults are planted
--------------------------

The sign-off command copies the project and its build for each fault, runs the fault's build command
in the copy, and expects the check's command to pass on a clean copy and to fail on the planted one
with the check's own message. Every build command damages a built file of the copy in place, under
a path relative to the project, so the real build is never touched. The commands name
``CHECK_STAGE=build/final``, so that a missing routed stage fails the clean run instead of falling
back to the placed design. Each fault lists the large files it reads under ``needs``, which keeps
them in the copy once the build passes 3 GB.

The idle-power check simulated its activity afresh on every call, so a damaged activity file could
not survive into the check. The activity is now kept while the hash of the netlist, testbench, cell
models, check scripts and simulator is unchanged, as a flow stage is. The fault's build step
simulates the activity, then replaces the idle window's with the case's, and the check goes straight
to the power analysis.

That case gave only the clock gates' output nets their full-load activity. On the routed design the
gates drive buffers before their registers, so the idle figure rose from 10.72% to 11.56% and the
check passed the faulty input. The case now follows the tree below each gate through buffers and
inverters (308 nets below 43 gates) and gives 46.39%. On the placed design, which has no tree, it
still gives 33.22%.

The layout check runs its own failing cases as part of ``make layout-check`` and prints their
messages on a clean run too, so its fault is known by the check's own count, "check_layout: 1
faults". Its command adds ``-o build/place/fms.def``, so that make never remakes the placed design in
the copy.

Runs
----

Both runs are on the run 4 layout (b726cbb, rebuilt identically at efe3648), at commit 5ec2d8f, with
``-j 2`` and one simulator thread a check (``CHECK_THREADS=1``). ``make handoff`` was run first for
the typical-corner SPEF that the idle-power check reads.

``signoff run signoff/fms.toml --only faults`` took 2 minutes:

::

    PASS  faults       7 of 7 items passed, 120 s
            pass xprop_output_register_open: the command exited with 2 and printed 'cycles with an unknown mir_valid'
            pass scan_shift_enable_cut: the command exited with 2 and printed 'scan_shift: FAIL 11 of 12 chains'
            ...
            note: 1 faults are planted only at a release

``signoff run signoff/fms.toml --release`` took 38 minutes and passed:

::

    PASS  faults       8 of 8 items passed, 341 s
            pass idle_power_gates_open: the command exited with 2 and printed 'idle_power: FAIL idle'
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS fms: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every recorded figure came out as recorded. The times below are from the release run. The clean run
of a command is made once and shared by the faults that use it.

==============================  ============================  =====  =====  =======  =======
Fault                           Planted in                    Clean  Build  Faulted  Release
==============================  ============================  =====  =====  =======  =======
scan_shift_enable_cut           ``build/final/fms.v``         6 s    3 s    6 s      no
xprop_output_register_open      ``build/final/fms.v``         3 s    1 s    3 s      no
slvt_share_flavour_swap         ``build/final/fms.v``         4 s    0 s    4 s      no
idle_power_gates_open           ``build/checks/power``        150 s  57 s   113 s    yes
trunk_layers_low_wire           ``build/final/fms.def``       7 s    7 s    7 s      no
reserved_tracks_supply_strap    ``build/final/fms.def``       18 s   0 s    15 s     no
reserved_tracks_signal_wire     ``build/final/fms.def``       18 s   0 s    17 s     no
layout_halo_missing             ``build/place/fms.def``       58 s   0 s    9 s      no
==============================  ============================  =====  =====  =======  =======

In the release run the faults check started after all other checks had finished, so its time adds
to the whole run's. The seven faults outside a release took 120 s, most of it in the layout check's
clean run and in the copies of about 1.1 GB each. Idle power needs about five minutes of work in its
two copies and runs only at a release. ``make checks-selftest`` passes with the
new idle-power case (8 passed, 0 failed, 2.5 minutes).

=======================================  ======================  ============================
Figure                                   Before                  After
=======================================  ======================  ============================
faults check                             N/A, no fault listed    8 of 8 (7 outside a release)
idle-power case on the routed design     11.56%, passes          46.39%, fails
idle-power rerun on the same netlist     about 170 s             about 90 s (analysis only)
=======================================  ======================  ============================

Not checked and open
--------------------

* ``make signoff`` was not run with its ``-j 8``, which is beyond this run's share of the machine.
  The seven faults outside a release should add about two minutes to its 23 minutes, so it should stay
  near 25.
* The final stage's input hash includes the absolute path of the extraction rules (``KIT_RCX``), so
  the stage reran when the checkout moved ("build/final: inputs changed") and rewrote its DEF and
  netlist, both equal to those of the earlier build at efe3648. A command that needs the final stage in
  a sign-off copy, such as ``make handoff``, would remake it there.
* A hand-edited activity file in ``build/checks/power`` is used by the idle-power check until an
  input changes. The fault relies on this.
* The layout check's fault is recognised by its count of faults, not by the fault's own message.
* A LEF check and a timing-model check of the hand-off views are not yet among the faults.
