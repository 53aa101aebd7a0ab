Khunjerab-FMS release notes
===========================

Khunjerab-FMS has been issued in five releases on two core clocks. Release 1.0 is the block as first signed off at 1.0 GHz, and release 1.1 changes its handling of the time base by an ECO on the routed 1.0 database. Release 2.0 is the 1.2 GHz speed grade in a layout of its own, and release 2.1 adds sampling mode 3 to the grade in metal. Release 1.2 is the 1.0 GHz product with its power recovered, again in a layout of its own. Every release keeps the outline, pins, port budgets and reserved tracks of release 1.0, and ``make signoff`` judges each one by its release run (`Release runs of 1.1 and 2.0`_).

Targets and release 1.0 figures
-------------------------------

The table gives the targets with the figures of release 1.0. Each later release has a section of its own, with its figures beside those of the release it starts from: `Release 1.1`_, `Release 2.0`_ (the 1.2 GHz grade), `Release 2.1`_ (sampling mode 3 added to the grade in metal) and `Release 1.2`_ (the 1.0 GHz product with its power recovered). Since the release bars were closed (`Release runs of 1.1 and 2.0`_), ``make signoff`` judges each release by its release run. The whole sign-off run on the routed release 1.0 layout gives SIGNOFF PASS, with nothing on the pending list, and the project's own sign-off scripts pass on the same layout. The figures below come from the recorded whole run of run 5 (``make record``, layout of commit d3d450b, figures in `runs/signoff.csv <../runs/signoff.csv>`__) and from ``make checks``, ``make check-lef`` and ``make check-model`` on that layout. Its records are `runs/review_fixes_2.rst <../runs/review_fixes_2.rst>`__, `runs/correlation.rst <../runs/correlation.rst>`__ and `runs/worst_paths.rst <../runs/worst_paths.rst>`__.

===============================================  =======================================================  ====================================================  ==============================
Target                                           Limit                                                    Measured                                              Source
===============================================  =======================================================  ====================================================  ==============================
Throughput                                       1 descriptor per cycle                                   1.000                                                 sign-off, testbench ``workload``
Descriptor to mirror decision                    at most 10 cycles                                        9                                                     sign-off, testbench ``workload``
Setup at SS, 5% OCV, 30 ps uncertainty           WNS >= 0                                                 +32.9 ps (func), +6.62 ns (shift)                     sign-off ``slack``
Hold at SS, TT and FF                            WNS >= 0                                                 +43.9 ps at SS, +28.7 ps at TT, +13.0 ps at FF        sign-off ``slack``
SLVT share of cells                              at most 25%                                              2.34% of 39,547 standard cells                        ``make check-slvt``
Standard-cell idle power against full load       at most 15%                                              9.61% (TT, routed parasitics)                         ``make check-idle-power``
Static IR drop per rail                          at most 3%                                               2.46% VDD, 2.60% VSS                                  sign-off ``ir``
Clock trunk on M6 and M7                         every trunk net                                          21 of 21 nets, lower layers only at pins              ``make check-trunk``
Shapes on reserved M6 and M7 tracks              none                                                     none                                                  ``make check-tracks``
Reserved tracks free in the abstract             every one                                                916 of 916, every pin on its planned edge and layer   ``make check-lef``
Timing model against the routed block            within 2 ps                                              largest 1.2 ps at SS, TT and FF (reset ports listed)  ``make check-model``
Scan chains                                      every chain shifts                                       12 of 12                                              ``make check-scan``
No unknown control output after reset            none                                                     none (four-state run)                                 ``make check-xprop``
DRC, LVS, router markers                         none                                                     none                                                  sign-off ``drc``, ``lvs``, ``routing``
Die area                                         the outline of the RTL freeze, 19,106.0 to 19,106.5 um2  19,106.2 um2                                          sign-off ``goals``
Starting utilization                             46% at RTL freeze, at most 50% since                     48.98% in the frozen outline                          ``make layout-check``
Cells (planned size about 33,500 at seven ways)  bound 67,000                                             33,823                                                sign-off ``size``
Line and branch coverage                         90%                                                      100%, 100%                                            sign-off ``coverage``
Mutants caught                                   26 of 30, 14 of 20                                       29 of 30, 18 of 20 (release run at 60e6986)           sign-off ``mutants``
===============================================  =======================================================  ====================================================  ==============================

Figures that involve the macros rest on their typical-only Liberty and on 2 mW per macro, so they are estimates. The DRC deck runs on 40 of the die's 200 windows per draw, and the draws may overlap, so some windows of the current layout may never have been checked (five draws on the run 5 layout were clean, `runs/drc_windows.rst <../runs/drc_windows.rst>`__). The flow's routed timing is made as sign-off makes it, from the same extraction, and reads the same worst slack at every corner and mode (`runs/correlation.rst <../runs/correlation.rst>`__).

RTL freeze
----------

The RTL was frozen at commit 027de18, with the outline (die 195.48 x 97.74 um, core 191.16 x 95.58 um). A second review of the plan then found two faults (`doc/design_review.rst <design_review.rst>`__, DR-13 and DR-15): flows whose buckets no operation reads at line rate were never aged, and the resets reached synchronous resets and clock-gate enables asynchronously. The RTL was changed for both (row ages, retiming flip-flops and a kit mux for the test-mode bypass, c600c9d, an assertion guard in 7121567). A third review of that change found two more (DR-16 and DR-17): entries stamped with time 0 after a core reset that found no valid time were aged at once by the first real time, and a ``time_shift`` write reached the core time two slots late. The RTL was changed for both (a time-known flip-flop and the time slice taken with the next ``time_shift``, last functional change 5595e11). The outline stayed, and the starting utilization rose from 46.04% to 48.98%. A later RTL change needs a reason from a report, a review or a failing test.

Release 1.0
-----------

Release 1.0 is commit 60e6986, where it was judged, and the commits after it up to c7c3eee change only records and documents. Its figures are those of run 5 in the table above: the layout was built from the RTL of 5595e11 and the flow of the correlation work (commit d3d450b), and the commits up to c7c3eee changed no RTL, constraint or layout script, so the layout is the same. At 60e6986 the release run (``signoff run signoff/fms.toml --release``) gave SIGNOFF PASS with the record check and every planted fault of the own checks. ``make signoff`` on a fresh clone of c7c3eee beside the locked limits, with an empty home, gave SIGNOFF PASS with 31 checks passed, the lock compared (2 of 2), the record matched (21 of 21) and 9 of 9 planted faults caught, and passed every own script, in 18 minutes (`runs/release_1_0.rst <../runs/release_1_0.rst>`__).

Closed in this release: the function of the specification with its three design reviews (DR-1 to DR-19), the block's layout at every sign-off target, the flow's routed timing in agreement with sign-off, and the hand-off views with their checks and the integration notes.

Open, and written down where they are measured:

- Figures that rest on the macros' typical-only Liberty view and on 2 mW per macro are estimates: macro timing at SS and FF, power, IR drop and the timing models' clock-tree range. The IR figure also depends on the bump plan that `doc/integration.rst <integration.rst>`__ assumes, and is static only. Idle power leaves out glitch power.
- DRC is sampled, 40 of 200 windows per draw, five draws on this layout, with no full-die run.
- The timing models read the reset ports ``rst_n`` and ``tb_rst_n`` looser than the block (238.0 ps for ``rst_n`` and 83.1 ps for ``tb_rst_n`` at SS in the clean-checkout run of c7c3eee); the chip must hold those pins to the SDC's budget. The models carry no derate on their clock-to-output arcs and cover functional mode only. The abstract obstructs no cut layer.
- Capture in test mode is not timed, and there are no test patterns. The scan chains are shifted by the own check only.
- A ``tb_time`` load of several codes outside a time-base reset can age entries early, and a backward step ages every entry. The interface forbids both, and the RTL does not guard against them. Release 1.1 drops the steps back that a time base makes (one code back, and a restart below the held time after a time-base reset). The time-valid flag's asynchronous clear is a crossing listed as "other" and is not verified by the crossing check.
- Three mutants survive the testbench: an inverted bit inside the hash (``u_hash.partial[26]``), the sweep term of the row-age clock-gate enable, and the reset term of the S2 clock-gate enable. ``make mutant-proofs`` proves each invisible at the ports on the release RTL (m108 in 567 s, m94 in 559 s, m7 in 492 s), and ``make mutant-proofs-selftest`` makes each harness fail on a change that is not (`runs/mutant_survivors.rst <../runs/mutant_survivors.rst>`__).
- The global-route estimate of hold at FF can read up to 12 ps better than the routed layout at single endpoints, so the flow keeps a hold margin of 20 ps.
- The cell count is 33,823 against the corrected planned size of about 33,500. Nothing was added to reach a size.
- The time crossing is bounded by one ``tb_clk`` period, which keeps the bits of a one-code step together but does not keep the time-valid flag apart from the first capture after a time-base reset. Releases 1.1, 2.0 and 1.2 keep that bound, because their constraints are inputs of their synthesis; releases 1.3 and 2.1 bound the crossing by one ``clk`` period (`Time crossing of releases 1.3 and 2.1`_).

Release 1.1
-----------

Release 1.1 makes a step back of the time base count as no step, so a chip whose time base is corrected against the network's time, or restarts lower after a time-base reset, keeps its flow table. A step of one code back outside a time-base reset, and a first time after a time-base reset that lies below the last one captured or 2 to the power 47 codes or more ahead of it, leave the corrected time where it was, and the steps after them count from the new value. A step back of several codes outside a reset is a load of ``tb_time``, which the interface places inside a reset, and is counted as release 1.0 counted it. No port, command, register field or latency changed. The rule is in the specification ("Steps back of the time base") and the interface ("Time base"), and its review is DR-20 to DR-26 of `doc/design_review.rst <design_review.rst>`__.

Release 1.0 was signed off, so release 1.1 is a functional ECO on its routed database. The released RTL, constraints and layout scripts are unchanged and ``make`` still rebuilds and signs off release 1.0. The RTL and constraint change is `eco/rtl.patch <../eco/rtl.patch>`__ and the testbench change `eco/bench.patch <../eco/bench.patch>`__, which ``make eco`` applies to a copy of the tree, synthesizes and brings into the routed 1.0 database with `flow/eco.tcl <../flow/eco.tcl>`__: the changed cones (1,899 cells, 98 of them scan flip-flops on ``tb_clk``) placed with every start cell locked, clocked from leaf nets of the ``tb_clk`` tree and stitched into chain 11, the 103 cells of the old capture logic removed, 2,258 touched nets routed again, the new paths repaired, and the fill put back. The 1.0 layout carries no spare cells, so the change could not be metal-only (`runs/eco_release_1_1.rst <../runs/eco_release_1_1.rst>`__ says what a block of this kind would carry for the next change). Its sign-off configuration is `signoff/fms_eco.toml <../signoff/fms_eco.toml>`__, with the same locked limits, a ``[frozen]`` table on the routed 1.0 DEF (ports, pins, pin order, outline, placement and clock tree, M8 and M9) that lists the removed cells and the added flip-flops, and goals on the frozen figures set from the size of the patch. The views of release 1.1 are in `views/release_1_1 <../views/release_1_1>`__.

.. image:: ../runs/fms_eco_added.png
   :alt: Cells added by the ECO

The picture shows the cells that the ECO added, alone beside the macros: they stand in the north-east corner beside the ``tb_time`` pins and the capture register.

The figures below come from the whole sign-off run of ``signoff/fms_eco.toml`` (``make record-1.1``, tree of commit 405bd13, figures in `runs/signoff.csv <../runs/signoff.csv>`__) and from ``make eco-checks``, ``make eco-check-lef`` and ``make eco-check-model`` on that layout, beside the clean-checkout run of release 1.0 (c7c3eee).

==========================================  ===============================  ==========================  ==========================
Figure                                      Limit                            Release 1.0                 Release 1.1
==========================================  ===============================  ==========================  ==========================
Sign-off verdict                            SIGNOFF PASS                     PASS, 31 passed             PASS, 30 passed
Setup func at SS / TT / FF                  WNS >= 0                         +32.9 / +271.9 / +358.4 ps  +35.5 / +271.9 / +354.3 ps
Setup shift at SS / TT / FF                 WNS >= 0                         +6.62 / +6.72 / +6.77 ns    +5.23 / +5.79 / +6.06 ns
Hold at SS / TT / FF                        WNS >= 0                         +43.9 / +28.7 / +13.0 ps    +43.9 / +28.9 / +14.4 ps
Static IR drop VDD / VSS                    at most 3%                       2.46% / 2.60%               2.46% / 2.60%
Standard-cell idle power against full load  at most 15%                      9.61%                       10.32%
SLVT share of cells                         at most 25%                      2.34% of 39,547             3.09% of 41,445
Cells of the synthesized netlist            bound 67,000                     33,823                      35,702
Scan chains                                 every chain shifts, at most 400  12 of 12, chain 11: 51      12 of 12, chain 11: 149
Clock trunk, reserved tracks, abstract      no fault                         pass                        pass, same abstract
Timing model against the block              within 2 ps                      1.2 ps                      1.3 ps
Line and branch coverage                    90%                              100%, 100%                  100%, 100%
Mutants caught                              26 of 30, 14 of 20               29 of 30, 18 of 20          29 of 30, 18 of 20
Cells added / removed / moved / resized     goals from the patch                                         2,001 / 103 / 0 / 0
Nets rerouted                               goal from the patch                                          2,334
==========================================  ===============================  ==========================  ==========================

The shift-mode setup fell by 1.4 ns at SS because the new logic lies on the ``tb_time`` paths, which shift mode times with a port budget of 3 ns. The worst functional path ends at the same counter bit as in release 1.0. The ECO's synthesized netlist would start a placement at 50.14% of the core, over the flow's ceiling of 50%, but release 1.1 is not placed from it.

``make signoff`` on a fresh clone of 0c8741d beside the locked limits, with an empty home, rebuilt and signed off both releases in 36 minutes: SIGNOFF PASS for ``fms`` (31 passed, lock 2 of 2, record 21 of 21, faults 9 of 9) and for ``fms_eco`` (31 passed, lock 1 of 1, frozen 9 of 9, goals 8 of 8, record 21 of 21), with the same figures as above and every own script and both view checks passing on both layouts (`runs/eco_release_1_1.rst <../runs/eco_release_1_1.rst>`__). Release 1.1 is commit 0c8741d; the commits after it change only documents and the summary line of the own scripts.

Closed in this release: the step-back rule with its review, the reference model and five new testbench runs, each of which fails on the release 1.0 RTL (`runs/eco_release_1_1.rst <../runs/eco_release_1_1.rst>`__ gives the lines) and passes on release 1.1 with the twelve runs of release 1.0 unchanged, the ECO stage and its sign-off, the own scripts and both view checks on the ECO layout, and the views of release 1.1.

Open, beside what stays open from release 1.0:

- A step back of several codes outside a time-base reset is taken as in release 1.0, and a forward load of several codes outside a reset can still be seen half changed, so loads of ``tb_time`` belong inside a time-base reset.
- After a step back the corrected time runs ahead of ``tb_time`` by an offset until the next load or a first time that the core takes as it is, so its units and the step of a ``time_shift`` change follow the corrected time.
- After power-up both resets must be low together before ``tb_rst_n`` first rises, or a four-state simulation keeps the time unknown (DR-21). A core reset within three ``tb_clk`` cycles of the first capture after a time-base reset makes that capture a step and not a load (DR-22), and no run places one there.
- The three mutants that survive are those of release 1.0, and every mutant drawn in the new logic was caught. ``make eco-mutant-proofs`` proves m7 (550 s) and m94 (541 s) on the release 1.1 RTL, but m108 (the reset term of the S2 gate, on a line that the change does not touch) stopped undecided after 3,600 s, so it has no proof on release 1.1. Its proof on the release 1.0 RTL passed.

Release 2.0
-----------

Release 2.0 is the 1.2 GHz speed grade (level ``fms_1g2``): the release 1.1 function, cycle for cycle at the ports, at a core clock of 833 ps, which keeps an 800 Gb/s pipeline at line rate for frames of 64 bytes and up. It is a new layout in the release 1.0 outline, with the same pins, layers, reserved tracks, supply straps and port budgets, so it drops into the same chip floorplan. The change is described in the specification ("Release 2.0 at 1.2 GHz"), its review is DR-27 to DR-31 of `doc/design_review.rst <design_review.rst>`__, and its limits are `signoff/fms_1g2.limits.toml <../signoff/fms_1g2.limits.toml>`__. Release 2.0 is signed off at commit 60b6731.

The grade is held beside releases 1.0 and 1.1 as the files of `fms_1g2/ <../fms_1g2>`__ that differ from the release 1.1 tree: ``make grade-src`` copies the tree, applies the patches of `eco/ <../eco>`__ and lays ``fms_1g2/`` over it in ``build/1g2/src``, whose own make builds every stage into ``build/1g2``. The released scripts and sources stay as they are, so ``make signoff`` rebuilds and signs off all three releases. The RTL changes are the split statistics counters (8 low bits and a carry flip-flop, so S7 finishes an 8-bit carry), a clock gate on each macro's read and write clock, which takes the workload's power from 141.4 mW (the release 1.1 layout at 833 ps) to 93.4 mW, and the S4 step count from the epoch bits and one compare. The layout carries 312 spare cells in 26 groups (a list by name in `views/release_2_0/spares.txt <../views/release_2_0/spares.txt>`__), and its chains may hold 420 flip-flops. The views are in `views/release_2_0 <../views/release_2_0>`__.

.. image:: ../runs/fms_1g2_routed.png
   :alt: Release 2.0, routed

The picture shows the routed release 2.0 layout, with the floorplan of release 1.0. `runs/fms_1g2_spares.png <../runs/fms_1g2_spares.png>`__ shows the spare cells alone beside the macros.

The figures come from the whole sign-off run of ``signoff/fms_1g2.toml`` on the layout of run 8 (RTL of commit 262954b, flow of commit 75c3124), recorded as run 9 with the testbench of commit 60b6731 (``make record-2.0``, figures in `runs/signoff.csv <../runs/signoff.csv>`__), and from ``make grade-checks``, ``grade-check-lef``, ``grade-check-model`` and ``grade-check-pins`` on that layout. The release 1.1 column is its clean-checkout run at 1.0 ns. The records are `runs/release_2_0_first_runs.rst <../runs/release_2_0_first_runs.rst>`__, `runs/release_2_0.rst <../runs/release_2_0.rst>`__ and `runs/release_2_0_signoff.rst <../runs/release_2_0_signoff.rst>`__.

==========================================  ===================================  ==========================  ==============================
Figure                                      Limit                                Release 1.1 (1.0 ns)        Release 2.0 (833 ps)
==========================================  ===================================  ==========================  ==============================
Sign-off verdict                            SIGNOFF PASS                         PASS                        PASS, 29 passed (run 9)
Setup func at SS / TT / FF                  WNS >= 0                             +35.5 / +271.9 / +354.3 ps  +38.2 / +158.8 / +200.2 ps
Setup shift at SS / TT / FF                 WNS >= 0                             +5.23 / +5.79 / +6.06 ns    +5.23 / +5.78 / +6.08 ns
Hold at SS / TT / FF                        WNS >= 0                             +43.9 / +28.9 / +14.4 ps    +40.7 / +26.9 / +13.2 ps
Static IR drop VDD / VSS                    at most 3% (2.0 and 2.4 mW a macro)  2.46% / 2.60%               1.78% / 1.98%
Power on the workload (TT)                  none                                 118.2 mW                    93.4 mW
Standard-cell idle power against full load  at most 15%                          10.32%                      9.68%
SLVT share of cells                         at most 25%                          3.09% of 41,445             7.43% of 43,450
Cells of the synthesized netlist            bound 67,000 / 72,000                35,702                      36,748
Starting utilization                        at most 50% / 52%                    (ECO, not placed)           50.95%
Scan chains                                 every chain shifts; 400 / 420        12 of 12, longest 397       12 of 12, longest 402
Spare cells                                                                      none                        312 in 26 groups, 52 flip-flops
Abstract pins                               those of release 1.0                 same file                   563 of 563 equal
Timing model against the block              within 2 ps                          1.3 ps                      1.6 ps
Line and branch coverage                    90%                                  100%, 100%                  100%, 100%
Mutants caught                              26 of 30, 14 of 20                   29 of 30, 18 of 20          29 of 30, 17 of 20
==========================================  ===================================  ==========================  ==============================

Worst paths at SS: the synchronized time into the row ages (+38.2 ps, through the Gray to binary conversion and the step count), the macro read data into the S4 way compares (+39.6 ps), the S3 operation into the row-age gate (+41.2 ps) and the class rule into the low counter bits (+47.7 ps). The counters, which missed by 131.5 ps in the release 1.1 layout at 833 ps, are no longer among them.

The locked testbench run ``reset_interplay`` started the time base in a gap sized for a 1.0 ns clock, and at 833 ps the first time reached the core in the S4 cycle of a descriptor, where the reference model stopped on every RTL (DR-31). The run now places the start and the gap in which the time arrives from the two clock periods, as the specification derives it ("First time in the late-start run"). At 1.0 ns that gives the stimulus of releases 1.0 and 1.1 unchanged, and at 833 ps it starts the time base two slots earlier and widens one gap from 18 slots to 21. The run passes at both clocks, and fails at both on an RTL that tracks descriptors before the first time (``make interplay-cases``). The design, constraints and layout scripts of release 2.0 are those of 47fbc77, and nothing else changed (`runs/release_2_0_signoff.rst <../runs/release_2_0_signoff.rst>`__).

``make signoff`` on a fresh clone of 60b6731 beside the locked limits, with an empty home, rebuilt and judged all three releases in 65 minutes, with CI running beside it: SIGNOFF PASS for ``fms`` (31 passed) and ``fms_eco`` (31 passed), with their records matched, and SIGNOFF PASS for ``fms_1g2-full`` (30 passed, record 21 of 21, rebuilt 8 of 8), with the own checks 6 of 6, the abstract and model checks on all three layouts, the pins 563 of 563, and both cases of ``make interplay-cases`` failing as they must. CI (``bash .ci/run`` on a fresh clone of 60b6731, empty home) passed in 22 minutes. The commits after 60b6731 change only documents and records. Release 2.0 was first issued as commit 47fbc77, which ended SIGNOFF OPEN on that run alone.

Closed in this release: the grade's function, with the 12 runs of the testbench and the 5 step runs of release 1.1 passing at 833 ps, a new counter test and a run of the late time-base start checked at the ports (``make grade-bench-extra``), the split counter proved by induction (``make grade-counter-proof``), the layout at every timing, drop, power, SLVT, trunk, track, DRC, LVS and routing target, the own scripts and view checks, the pin-for-pin abstract check, and the views.

Open:

- Closed after the release: the release run (``signoff run signoff/fms_1g2.toml --release``) counted mutants by the design's own testbench alone and failed there at 60b6731, with 25 of 30 (83.3%, bar 85%), because the four mutants of the step-back logic were caught only by the step runs, which stood beside the testbench as an extra bench. The step tests now run inside the twelve runs, and the release run passes (see `Release runs of 1.1 and 2.0`_).
- Mutants: the four that survive are the three of release 1.0 (the hash bit ``u_hash.partial[26]``, the sweep term of the row-age gate and the reset term of the S2 gate) and the reset term of the S0 key gate, whose registers have no reset. ``make grade-mutant-proofs`` proves the first two on the release 2.0 RTL (625 s and 849 s); the proofs of the S2 and S0 key gate terms stopped undecided after 3,600 s, so those two have no proof on release 2.0 (`runs/mutant_survivors.rst <../runs/mutant_survivors.rst>`__). Every bad input of the four harnesses fails.
- Figures that rest on the macros' typical-only view and on 2.4 mW a macro are estimates, as in release 1.0, and DRC is sampled (the deck ran on 40 of the die's 200 windows in each run).
- The time crossing keeps release 1.0's bound of one ``tb_clk`` period, which does not keep the time-valid flag apart from the first capture after a time-base reset (`Time crossing of releases 1.3 and 2.1`_).

Release runs of 1.1 and 2.0
---------------------------

The release run (``signoff run CONFIG --release``) counts mutants by the runs of the design file alone, which hold at most twelve runs. Releases 1.1 and 2.0 checked the step-back rule of release 1.1 only in five step runs beside the twelve, so their release runs failed on mutants at commit 84bb8cd, each with every other check passing: ``fms_eco`` 30 passed, 25 of 30 mutants, and ``fms_1g2`` 29 passed, 25 of 30, against a bar of 85%. `eco/runs.patch <../eco/runs.patch>`__, applied after the locked bench patch in both trees, lets one run hold a list of tests, each started from power-up, and puts each step test into the run of like setup: ``reset_core,step_reset``, ``reset_time,step_back``, ``config,step_shift``, ``aging,step_far`` and ``starve,step_ages``. Each test makes the same checks and sees the same stimulus alone and in its run, counted from the runs' own output (`runs/release_bars_derived.rst <../runs/release_bars_derived.rst>`__), and ``make eco-bench-1.0`` still shows every step test failing on the release 1.0 RTL. The locked files and release 1.0's testbench and release result are unchanged, and so is every RTL, constraint and layout script of releases 1.1 and 2.0.

After the change (commit 14e7655, run on the trees of that commit) the release runs give SIGNOFF PASS: ``fms_eco`` with 31 passed, mutants 29 of 30 and 18 of 20, coverage 100% and 100%, and ``fms_1g2`` with 30 passed, mutants 29 of 30 and 17 of 20, coverage 100% and 100%. The twelve runs take 5.0 s of simulation together at 1.0 ns and 5.2 s at 833 ps, against a limit of 40 s. ``make signoff`` now judges every release by its release run: on a fresh clone of 444cfd8 beside the locked limits, with an empty home, it gave SIGNOFF PASS at release for ``fms`` (31 passed, record 21 of 21), ``fms_eco`` (31 passed) and ``fms_1g2-full`` (30 passed), each with the same figures as before, every own script and view check passing, ``make eco-bench-1.0`` 5 of 5 and both interplay cases failing as they must, and then for release 2.1 below, in 96 minutes. Releases 1.1 and 2.0 keep their signed-off commits (0c8741d and 60b6731) for their design; their release runs pass from 444cfd8 on.

Release 2.1
-----------

Release 2.1 gives sampling mode 3 the rule that flow monitors most often ask for: a packet of a mode 3 class is mirrored when the first-N or the every-Nth rule of its class entry selects it, once, so a new flow is seen at once and a long one keeps being sampled. It is release 2.0 (level ``fms_1g2_eco``, 833 ps, the grade's locked limits) with this one change, which is described in the specification ("Release 2.1: sampling mode 3"), the interface (class entry) and the integration notes. From release 2.1 on, mode 0 is the only mode that never mirrors, and a driver that parks a class at mode 3 sees it mirrored (`doc/integration.rst <integration.rst>`__, "Release 2.1"). Its reviews are DR-32 to DR-37 of `doc/design_review.rst <design_review.rst>`__.

The change is made in metal on the routed release 2.0 layout. `eco/mode3.patch <../eco/mode3.patch>`__ on the grade's tree changes the decide unit, the model and the testbench, and its synthesis serves only the equivalence check. The ECO stage (`flow/metal_eco.tcl <../flow/metal_eco.tcl>`__, ``make metal-stage``) first compares the rebuilt 2.0 DEF with the committed manifest of the released layout (`views/release_2_0/layout_manifest.txt.xz <../views/release_2_0/layout_manifest.txt.xz>`__) and stops on a difference. It then ties B of the first-N AND3 and C of the every-Nth OA211 high from the spare inverter ``spare_02_06_inv0``, so each term is enabled by one mode bit and no gate level is added, and routes the changed nets on M2 to M5 with every other net held. No cell is added, removed, moved or resized, three nets change, and the masks M2 to M5 and V1 to V4 change. The views are in `views/release_2_1 <../views/release_2_1>`__, with the timing models and a spare list that marks the one spare in use; the abstract equals that of release 2.0, and the constraints differ from release 2.0's only in the bound on the time crossing (`Time crossing of releases 1.3 and 2.1`_).

.. image:: ../runs/fms_1g2_eco_nets.png
   :alt: Release 2.1, the changed nets

The picture shows the window around the changed nets, with the cells in the background and no other signal wire: the buffered ``mode[0]`` net from the west and the new high net from the spare inverter in the north-east.

The figures come from the whole sign-off run of ``signoff/fms_1g2_eco.toml`` (``make record-2.1``, run 10, figures in `runs/signoff.csv <../runs/signoff.csv>`__) and from ``make metal-checks``, ``metal-check-lef``, ``metal-check-model``, ``metal-check-pins``, ``metal-net-timing`` and ``metal-masks`` on that layout (`runs/release_2_1.rst <../runs/release_2_1.rst>`__).

====================================================================  ====================================  ===============================  ==============================
Figure                                                                Limit                                 Release 2.0 (run 9)              Release 2.1 (run 10)
====================================================================  ====================================  ===============================  ==============================
Sign-off verdict                                                      SIGNOFF PASS                          PASS                             PASS, 30 passed (run 10)
Setup func at SS / TT / FF                                            WNS >= 0                              +38.2 / +158.8 / +200.2 ps       +38.2 / +159.6 / +200.4 ps
Hold at SS / TT / FF                                                  WNS >= 0                              +40.7 / +26.9 / +13.2 ps         +40.7 / +26.9 / +13.2 ps
Class rule into the low counter bits, setup SS / TT / FF              WNS >= 0                              +47.7 / +282.9 / +396.4 ps       +46.4 / +281.9 / +395.7 ps
Static IR drop VDD / VSS                                              at most 3%                            1.78% / 1.98%                    1.78% / 1.98%
Power on the workload (TT)                                            none                                  93.4 mW (5,156 mirror requests)  93.4 mW (5,600 mirror requests)
Standard-cell idle power against full load                            at most 15%                           9.68%                            9.67%
SLVT share of cells                                                   at most 25%                           7.43% of 43,450                  7.43% of 43,450
Cells added, removed, moved, resized                                  goal 0 each                                                            0, 0, 0, 0
Nets rerouted                                                         goal at most 3, from the rewire list                                   3
Frozen: base layers, clock tree, pins, pin order, outline, M6 to Pad  unchanged                                                              14 of 14
Spare cells in use                                                                                          none of 312                      1 of 312 (``spare_02_06_inv0``)
Scan chains                                                           every chain shifts                    12 of 12                         12 of 12
Abstract pins                                                         those of release 1.0                  563 of 563 equal                 563 of 563 equal (the 2.0 file)
Line and branch coverage, design's own runs                           90%                                   100%, 100%                       100%, 100%
Mutants caught, design's own runs                                     85%, 70%                              29 of 30, 17 of 20               29 of 30, 17 of 20
====================================================================  ====================================  ===============================  ==============================

The 2.1 testbench holds its mode 3 test in the wrap run: the first-N and every-Nth parts, counts that both select, ``limit`` 0, ``shift`` 0 at the reset values, ``shift`` 15 and a flow past the count wrap, classes rewritten from modes 1 and 2 with packets in flight, and ``MIRRORS`` against the requests. The test fails on the release 2.0 RTL (``make metal-bench-2.0``, "BENCH ERROR cycle 182: output differs from the model") and on four faulty 2.1 RTLs (``make mode3-cases``). Every endpoint through the changed nets (the mirror output registers, the low bits and carry of ``MIRRORS`` and the enable of its clock gate) keeps over +100 ps at SS, and the class rule into the counters lost 1.3 ps.

The whole run of ``signoff/fms_1g2_eco.toml`` gave SIGNOFF PASS with 30 checks passed, equivalence with the resynthesized 2.1 netlist (36,275 cells, 4,592 registers) among them, and ``make record-2.1`` wrote its figures to `runs/signoff.csv <../runs/signoff.csv>`__. Release 2.1 is signed off at commit 444cfd8: ``make signoff`` on a fresh clone of it, with an empty home, gave SIGNOFF PASS for ``fms_1g2_eco`` at release (31 passed, frozen 14 of 14, record 21 of 21, rebuilt 8 of 8) with the same figures, the own checks 6 of 6, the abstract, model and pin checks (563 of 563), the manifest case stopping, the same eight changed masks and the same net timing, and the four faulty RTLs of ``make mode3-cases`` failing; ``make metal-bench-2.0``, run after it in the same clone, failed the mode 3 test at cycle 182 on the release 2.0 RTL as it must, and ``make signoff`` runs it from the next commit on. CI (``bash .ci/run`` on a fresh clone of 444cfd8, empty home) passed in 20 minutes. The commits after 444cfd8 change only documents, records and that line of the Makefile.

Closed in this release: mode 3 with its reviews and its test, the metal-only ECO from a manifest-checked base with every layer from M6 up held, equivalence with the resynthesized 2.1 netlist, every corner, drop, DRC, LVS and routing target, the own scripts, the view checks and the views of release 2.1.

Open:

- The first attempt was a pin move onto the mode nets themselves, which the review read (DR-36, DR-37). The ECO ties the two pins high from a spare instead, because the ``mode[1]`` net has wiring on M6; the function is the same and the equivalence check proves the layout. The tie was read afterwards in a review of its own (DR-38), which found no fault.
- Release 2.1 keeps the open items of release 2.0: the survivors of the mutant check (the same four, whose proofs were not run on the 2.1 RTL), the estimates that rest on the macros' typical-only view, and sampled DRC.
- The spare list reads a spare gate as in use when its output drives a net. Spare flip-flops drive the scan chains from release 2.0 on, so a later ECO that uses one must mark it another way.

Release 1.2
-----------

Release 1.2 is the 1.0 GHz product with its power recovered (level ``fms_lp``): the release 1.1 function, cycle for cycle at the ports, in a new layout in the release 1.0 outline, with its pins, port budgets, reserved tracks, rules and bump plan, and a goal of at most 77.0 mW on the sign-off workload at TT, against 118.2 mW for release 1.1. The change is described in the specification ("Release 1.2: power recovery at 1.0 GHz"), the review of its plan is DR-39 to DR-41 of `doc/design_review.rst <design_review.rst>`__, and its limits are `signoff/fms_lp.limits.toml <../signoff/fms_lp.limits.toml>`__. The testbench, model and test patches are those of release 1.1, byte for byte, and the design file differs from release 1.1's in nothing.

The release is held as the files of `fms_lp/ <../fms_lp>`__ that differ from the release 1.1 tree, laid over it after the spare, corner and layout scripts of release 2.0: ``make lp-src`` builds the copy in ``build/lp/src``, whose own make builds every stage into ``build/lp``. The RTL gates the read and write clocks of every macro (release 2.0's gates), the row-age bank by groups of eight rows (32 gates in place of one), and the write address, data and mask registers of each table, which now load only for a write to that table. The flow keeps repair off the DC family of clock gates, whose clock pin is 2.7 times as large, and recovers drive strength after the tree. The layout carries the 312 spare cells of release 2.0, and its chains hold up to 420 flip-flops. The views are in `views/release_1_2 <../views/release_1_2>`__, with a spare list that says of each spare whether it is in use.

.. image:: ../runs/fms_lp_routed.png
   :alt: Release 1.2, routed

The picture shows the routed release 1.2 layout. `runs/fms_lp_gates.png <../runs/fms_lp_gates.png>`__ shows the macros with their 28 clock gates, which stand with the other root-level gates in the box at the die centre.

The figures come from the whole sign-off run of ``signoff/fms_lp.toml`` on the layout of run 11 (``make record-1.2``, figures in `runs/signoff.csv <../runs/signoff.csv>`__), its release run, and ``make lp-checks``, ``lp-check-lef``, ``lp-check-model`` and ``lp-check-pins`` on that layout. The record is `runs/release_1_2.rst <../runs/release_1_2.rst>`__.

=========================================================  ===============================  ==========================  ==============================
Figure                                                     Limit                            Release 1.1 (run 6)         Release 1.2 (run 11)
=========================================================  ===============================  ==========================  ==============================
Sign-off verdict                                           SIGNOFF PASS                     PASS                        PASS, 29 passed; at release 30 passed
Power on the workload (TT)                                 at most 77.0 mW                  118.2 mW                    76.7 mW
Macro clock energy, clock network, row ages, macro inputs  none                             75.4, 2.6, 0.58, 0.65 mW    34.8, 2.3, 0.11, 0.38 mW
Setup func at SS / TT / FF                                 WNS >= 0                         +35.5 / +271.9 / +354.3 ps  +72.1 / +298.3 / +375.1 ps
Setup shift at SS / TT / FF                                WNS >= 0                         +5.23 / +5.79 / +6.06 ns    +5.37 / +5.87 / +6.14 ns
Hold at SS / TT / FF                                       WNS >= 0                         +43.9 / +28.9 / +14.4 ps    +38.7 / +22.8 / +12.5 ps
Macro clock pins against their registers                   balanced                                                     within 14.7 ps at SS, 10.2 ps at FF
Static IR drop VDD / VSS                                   at most 3%                       2.46% / 2.60%               1.48% / 1.65%
Standard-cell idle power against full load                 at most 15%                      10.32%                      8.44%
SLVT share of cells                                        at most 25%                      3.09% of 41,445             7.47% of 41,929
Cells of the synthesized netlist                           bound 72,000                     35,702                      35,917
Starting utilization                                       at most 52%                      (ECO, not placed)           50.46%
Scan chains                                                every chain shifts; at most 420  12 of 12, longest 397       12 of 12, longest 407
Spare cells                                                                                 none                        312 in 26 groups, none in use
Abstract pins                                              those of release 1.0             same file                   563 of 563 equal
Timing model against the block                             within 2 ps                      1.3 ps                      1.6 ps
Line and branch coverage, design's own runs                90%                              100%, 100%                  100%, 100%
Mutants caught, design's own runs                          85%, 70%                         29 of 30, 18 of 20          27 of 30, 19 of 20
=========================================================  ===============================  ==========================  ==============================

Each recovery step was built through the clock tree in a copy of its own and its power estimated there before the next was added (``make lp-step-cts``, ``make lp-step-power``): the macro gates gave 41.1 mW against 40.6 expected, the row-age groups and the held write ports 1.1 mW together against 0.8 (after the row-age groups alone the tree builder placed 215 more leaf buffers, which it did not place once the write ports were held too), the gates kept out of the DC family 0.5 mW against 0.2, and drive strength recovered after the tree 0.04 mW against up to 0.3.

Release 1.2 is signed off at commit e612d2b. ``make signoff`` on a fresh clone of a875883 beside the locked limits, with an empty home, gave SIGNOFF PASS at release for ``fms`` (31 passed), ``fms_eco`` (31), ``fms_1g2-full`` (30), ``fms_1g2_eco`` (31) and ``fms_lp`` (30), each with its own scripts, view checks and cases as before, and for release 1.2 the own checks 6 of 6, the abstract, model and pin checks (563 of 563), the row-age test passing and failing on its faulty RTL, and 76.67 mW, in 127 minutes beside CI. The commits up to e612d2b add the gate proofs, the survivor proofs and the chain table's shift length; ``make signoff-1.2`` in the same clone at e612d2b then gave SIGNOFF PASS at release (30 passed) with the same figures, every own script and view check passing again, the gate proof passing (183 s) and its four bad gates failing as expected. CI (``bash .ci/run`` on a fresh clone of e612d2b, empty home) passed in 30 minutes. The commits after e612d2b change only documents.

Closed in this release: the power goal with 0.33 mW to spare, the breakdown before and after, every step measured, the function of release 1.1 under its locked testbench, timing at every corner with the gate enables as clock-gating checks, the macro clock pins balanced, every drop, DRC, LVS and routing target, the own scripts, the view checks and the views.

Open:

- The power goal is met with 0.33 mW to spare. Of the 76.7 mW, 28 mW is the flat 2.0 mW a macro that the specification assumes for the supply, and the power figures rest on the macros' typical-only view, so they are estimates, as in every release. The step figures after the tree are estimates of a script of the project's own (placement parasitics, the sign-off run's activity), because sign-off's power check needs a routed layout.
- Drive strength recovered after the tree gave 0.04 mW against up to 0.3 mW expected. The cause was traced after the release, from the cells that the step resized (`runs/release_1_2_step5.rst <../runs/release_1_2_step5.rst>`__, ``make lp-step5-resized``): the step reaches only registers and logic with slack above its margin, 3,589 cells that drew 0.69 mW of the 10.0 mW outside the macros and the clock network, and takes about 5% of their power (36.8 uW), for 5.7 ps of setup after the tree. A later layout should leave it out where setup after the tree is tight.
- Mutants: four of the design's own mutants survive. ``make lp-mutant-proofs`` proves that two change no port on the 1.2 RTL: the hash bit ``u_hash.partial[26]`` (639 s) and the reset term of one row-age group gate (237 s). The reset term of the S2 gate has no proof on the 1.2 RTL, as in releases 1.1 and 2.0, and is proved on the release 1.3 RTL, whose ``fms.sv`` is the same (`runs/mutant_survivors.rst <../runs/mutant_survivors.rst>`__). The row-age test beside the locked bench catches the fourth (row 43's compare), but the release run counts the design's own runs alone and stays at 27 of 30.
- The gate proof cuts the time base and the reset synchronizers, holds scan and test mode low, takes a free parity for the hash's first stage and stores only the valid bit of a macro word; its bad RTLs are checked from one state after the reset sweep. DRC is sampled, as in the other releases.
- The time crossing keeps release 1.0's bound of one ``tb_clk`` period, which does not keep the time-valid flag apart from the first capture after a time-base reset (`Time crossing of releases 1.3 and 2.1`_).

Release 1.3
-----------

Release 1.3 gives the 1.0 GHz product the mode 3 rule of release 2.1, so that both products take one meaning of the class field: a packet of a mode 3 class is mirrored when the first-N or the every-Nth rule of its class entry selects it. It is release 1.2 (level ``fms_lp_eco``, 1.0 ns, the locked limits of release 1.2) with this one change, which is described in the specification ("Release 1.3: sampling mode 3 at 1.0 GHz"), the interface (class entry) and the integration notes ("Release 1.3"). Releases 1.0 to 1.2 and 2.0 read mode 3 as "never", and releases 1.3 and 2.1 take it. The review of its plan is DR-42 and DR-43 of `doc/design_review.rst <design_review.rst>`__.

The change is made in metal on the routed release 1.2 layout. `eco/mode3.patch <../eco/mode3.patch>`__, unchanged from release 2.1, is applied to a copy of the release 1.2 tree, and its synthesis serves only the equivalence check. The ECO stage (``make lpeco-stage``) first holds the rebuilt 1.2 DEF to the committed manifest of the released layout and its streamed GDS to the committed digest of each layer (`views/release_1_2 <../views/release_1_2>`__), and stops on a difference. It then takes one pin and one via off the ~mode[1] net (`eco/lp_mode3_trim.txt <../eco/lp_mode3_trim.txt>`__), whose M6 jog the frozen layers hold, ties B of the first-N AND3 and E of the every-Nth AND5 high from the spare inverter ``spare_02_05_inv0`` (`eco/lp_mode3_rewire.tcl <../eco/lp_mode3_rewire.tcl>`__), so each term is enabled by one mode bit and no gate level is added, and routes the new net on M2 to M5 with every other net held. The decode was found in the routed 1.2 netlist by function (``make lpeco-decode``), which also settles that the QN outputs of the 1.2 mode registers carry the inverse of the mode bits; a first rewire that took them as the bits failed the sign-off run's equivalence and gate-level checks and was replaced. No cell is added, removed, moved or resized, three nets change, the 1.3 layout equals the 1.2 manifest, and the masks M2, V1, V2 and M3 change. The views are in `views/release_1_3 <../views/release_1_3>`__, with a spare list that marks the spare in use; the abstract and the chain table equal those of release 1.2, and the constraints differ from release 1.2's only in the bound on the time crossing (`Time crossing of releases 1.3 and 2.1`_).

.. image:: ../runs/fms_lp_eco_nets.png
   :alt: Release 1.3, the changed net

The picture shows the window around the new net, from the spare group's row down to the two rewired gates.

The figures come from the whole sign-off run of ``signoff/fms_lp_eco.toml`` (``make record-1.3``, run 12, figures in `runs/signoff.csv <../runs/signoff.csv>`__) and from the own scripts, view checks, net timing and mask comparison on that layout (`runs/release_1_3.rst <../runs/release_1_3.rst>`__).

================================================================  ====================================  ================================  ================================
Figure                                                            Limit                                 Release 1.2 (run 11)              Release 1.3 (run 12)
================================================================  ====================================  ================================  ================================
Sign-off verdict                                                  SIGNOFF PASS                          PASS                              PASS, 30 passed
Setup func at SS / TT / FF                                        WNS >= 0                              +72.1 / +298.3 / +375.1 ps        +72.1 / +298.3 / +375.1 ps
Hold at SS / TT / FF                                              WNS >= 0                              +38.7 / +22.8 / +12.5 ps          +38.4 / +22.8 / +12.5 ps
Through the changed nets, setup at SS / TT / FF                   WNS >= 0                              +101.9 / +364.8 / +507.2 ps       +102.0 / +364.8 / +507.2 ps
Static IR drop VDD / VSS                                          at most 3%                            1.48% / 1.65%                     1.48% / 1.65%
Power on the workload (TT)                                        at most 77.0 mW                       76.67 mW (5,156 mirror requests)  76.69 mW (5,600 mirror requests)
Cells added, removed, moved, resized                              goal 0 each                                                             0, 0, 0, 0
Nets rerouted                                                     goal at most 3, from the rewire list                                    3
Frozen: base layers, clock tree, pins, pin order, outline, M6 up  unchanged                                                               14 of 14
Instances against the 1.2 manifest                                all equal                                                               322,308 of 322,308
Masks changed against the 1.2 digests                             below M6                                                                M2, V1, V2, M3
Spare cells in use                                                                                      none of 312                       1 of 312 (``spare_02_05_inv0``)
Line and branch coverage, design's own runs                       90%                                   100%, 100%                        100%, 100%
Mutants caught, design's own runs                                 85%, 70%                              27 of 30, 19 of 20                27 of 30, 19 of 20
================================================================  ====================================  ================================  ================================

The 1.3 testbench is release 2.1's at 1.0 ns. Its mode 3 test fails on the release 1.2 RTL (``make lpeco-bench-1.2``, "BENCH ERROR cycle 182: output differs from the model") and on four faulty 1.3 RTLs (``make lpeco-mode3-cases``), and the row-age group test of release 1.2 runs on the 1.3 RTL (``make lpeco-bench-extra``). The hold at SS moves by 0.33 ps because the port budgets' reference register, the one closest to the mean clock arrival, is another register on the 1.3 layout; no path through the changed nets is near it. ``make lpeco-m108-proof`` proves the survivor m108 on the 1.3 RTL for the first time since release 1.0.

The whole run of ``signoff/fms_lp_eco.toml`` gave SIGNOFF PASS with 30 checks passed (``make record-1.3``, run 12), equivalence with the resynthesized 1.3 netlist (36,599 cells) among them. Release 1.3 is signed off at commit a9e3cca: ``make signoff`` on a fresh clone of it beside the locked limits, with an empty home, gave SIGNOFF PASS for ``fms_lp_eco`` at release (31 passed, record included) with the figures of run 12, the own checks 6 of 6 (SLVT 7.47% of 41,929 cells, idle power 8.43% of full load, 28 trunk nets, 12 of 12 chains, no unknown output, no shape on a reserved track), the abstract and model checks (1.6 ps), the pins (563 of 563), both bad bases stopping, the manifest after the stage, the same four changed masks, the decode and its simulation, and the same net timing. The same run gave SIGNOFF PASS at release for the five other releases with their own scripts, view checks and cases, the 1.2 gate proof (392 s) and its four bad gates among them, and ended with exit code 0 after 174 minutes, with two CI runs beside it. The commits after a9e3cca change only CI and documents.

Closed in this release: mode 3 on the 1.0 GHz product with the 2.1 patch unchanged and its test, the base held to a manifest and a layer digest of the released 1.2 build with both bad bases stopping, the metal-only ECO with every cell of release 1.2 in place and every layer from M6 up held, equivalence with the resynthesized 1.3 netlist, every corner, drop, power, DRC, LVS and routing target, the own scripts, the view checks and the views of release 1.3, the proof of m108, the cause of the small gain of release 1.2's last power step, and the picture of the macro gates.

Open:

- Release 1.3 keeps the open items of release 1.2: the estimates that rest on the macros' typical-only view and the flat power a macro, sampled DRC, and the row-age test, which stands beside the locked bench and is not counted at release (27 of 30).
- The decode's polarity and the rewire's simulation are not proofs. The equivalence check of the sign-off run proves the layout, and the first rewire, which took the polarity of release 2.0, was caught there.
- The trim keeps the M2 wire of the ~mode[1] net over the pin that it leaves, one track from the new via. The router's, routing, DRC and LVS checks pass on it.

Time crossing of releases 1.3 and 2.1
-------------------------------------

The first capture after a time-base reset changes many bits of the time at once, one ``tb_clk`` period after the time-valid flag falls (after a short ``tb_rst_n`` pulse) and before it rises. The constraints of releases 1.0 to 2.1 bounded every ``tb_clk`` to ``clk`` path by one ``tb_clk`` period with clock latency ignored, which lets sign-off accept a layout in which the flag and part of that capture reach their synchronizers within about 0.1 ns of each other, close enough for the ignored clock skew and jitter to put them at one ``clk`` edge. The core would then take a mix of old and new bits as a step of up to 65,535 units and age every entry. `eco/crossing.patch <../eco/crossing.patch>`__ bounds every path of the crossing by one ``clk`` period in the trees of the two current products, releases 1.3 and 2.1, so every bit of that capture settles at least 2.2 ns (2.37 ns at 833 ps) apart from a change of the flag. The reason is in the constraint's comment, the crossing entries of the sign-off configurations, the specification ("Clocks, resets and crossings") and the integration notes ("Clocks and constraints").

The bound could not go into the shared constraints of every tree: a trial there changed the synthesis of releases 1.2 and 2.0, whose released layouts are the bases of releases 1.3 and 2.1. Releases 1.0 to 2.0 keep their bound, listed as open above. The routed layouts of releases 1.3 and 2.1 are unchanged (their final DEFs are equal byte for byte to those built before the patch) and meet the new bound at every corner, so no ECO or new routing was needed. ``make lpeco-crossing`` and ``make metal-crossing`` time the 48 time bits and the flag at their first stages against both bounds: the latest bit arrives 204.7 ps (1.3) and 213.5 ps (2.1) after its ``tb_clk`` edge at SS, with a worst slack of +745.6 and +567.4 ps against the new bound, and no path of either layout lies between the two bounds (`runs/time_crossing.rst <../runs/time_crossing.rst>`__, with every bit at every corner in `runs/time_crossing_arrivals.rst <../runs/time_crossing_arrivals.rst>`__). ``make lpeco-crossing-case`` and ``make metal-crossing-case`` set the flag's last wire to 1.5 ns, which the old bound passes and the new one fails (-729.3 and -895.4 ps). The hand-off SDC of both releases carries the new bound.

Releases 1.3 and 2.1 are signed off again at commit 27d75fc, on the layouts of a9e3cca and 444cfd8. ``make record-1.3`` (run 13) and ``make record-2.1`` (run 14) at ad5efb5 gave SIGNOFF PASS with 30 passed and the figures of runs 12 and 10; only the netlists that sign-off resynthesizes for equivalence changed (36,255 and 36,111 cells). ``make signoff`` on a fresh clone of 27d75fc, which adds the records of those runs, with an empty home, gave SIGNOFF PASS at release for all six levels, passed every own script, view check, case and proof of the releases with the crossing runs and cases of releases 1.3 and 2.1, and exited 0 after 76 minutes. A first run on ad5efb5, before the records, failed the record check of both levels on the changed sum of ``max_delay`` bounds and was stopped.

Commands
--------

The project needs the installed sign-off command ``signoff``, whose SIGNOFF PASS alone is the project's sign-off, the ASAP7 platform in ``$FLOW_HOME``, OpenROAD, KLayout, Verilator and the design tools listed with their versions in the `tools README <../tools/README.rst>`__, which also says which tool runs each step. The table gives the targets of every release, and ``make help`` lists them all.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Command
     - What it does
   * - ``bash .ci/run``
     - the test command: for every release its testbench, mutants, coverage and early sign-off, the extra benches of releases 2.0, 1.2 and 1.3 and the counter proof of release 2.0, and for releases 1.0, 2.0 and 1.2 the layout through detailed placement with its layout check and equivalence; the early sign-off of the ECO releases 1.1, 2.1 and 1.3 reads their synthesized netlists
   * - ``make signoff``
     - all six releases, each with its layout or ECO stage, views, release run, own scripts, view checks and cases, in four lanes side by side after the copies of the tree are made
   * - ``make signoff-1.0``, ``make signoff-1.1``, ``make signoff-2.0``, ``make signoff-2.1``, ``make signoff-1.2``, ``make signoff-1.3``
     - one release each
   * - ``make lpeco-stage``, ``make lpeco-final``, ``make lpeco-handoff``
     - release 1.3: its tree in ``build/lpeco/src``, the ECO stage on the routed 1.2 DEF after the manifest and digest checks, final views and hand-off in ``build/lpeco``
   * - ``make lpeco-bench``, ``make lpeco-bench-extra``, ``make lpeco-mutants``, ``make lpeco-coverage``, ``make lpeco-early-synth``
     - sign-off's testbench, mutant, coverage and early checks of release 1.3, and the row-age group test on its RTL
   * - ``make lpeco-bench-1.2``, ``make lpeco-mode3-cases``
     - the run that holds the mode 3 test on the release 1.2 RTL and on four faulty 1.3 RTLs, where the test must fail
   * - ``make lpeco-base-cases``, ``make lpeco-base-records``
     - the ECO stage on a 1.2 base with one filler moved and on one with one wire moved, where it must stop; the manifest and layer digests of the released 1.2 layout, written again by hand only
   * - ``make lpeco-decode``, ``make lpeco-net-timing``
     - the mode decode of the routed 1.2 netlist found by function with the rewire simulated, and the changed nets timed at SS, TT and FF on both layouts
   * - ``make lpeco-crossing``, ``make lpeco-crossing-case``, ``make crossing-table``
     - the time crossing of the 1.3 layout at SS, TT and FF against one ``clk`` and one ``tb_clk`` period, the flag's wire set to 1.5 ns, which the ``clk`` bound must fail, and the table of both products' crossing in ``runs/``
   * - ``make lpeco-checks``, ``make lpeco-check-lef``, ``make lpeco-check-model``, ``make lpeco-check-pins``
     - the own scripts and view checks on the release 1.3 layout
   * - ``make lpeco-manifest-after``, ``make lpeco-masks``, ``make lpeco-pictures``
     - the 1.3 layout against the 1.2 manifest, the masks that differ from the 1.2 digests, and the picture of the changed net
   * - ``make lpeco-m108-proof``, ``make lpeco-m108-proof-selftest``
     - the S2 gate survivor proved on the release 1.3 RTL with the registers that it leaves equal shared by both copies, and its bad inputs
   * - ``make lpeco-views``, ``make record-1.3``
     - the release 1.3 views copied into ``views/release_1_3``, and its whole run with the figures recorded
   * - ``make lp-step5-resized``
     - the cells that the power recovery after the tree resized in release 1.2, with their power
   * - ``make lp-final``, ``make lp-handoff``
     - release 1.2: its copy of the tree in ``build/lp/src``, every stage of its layout and its views in ``build/lp``
   * - ``make lp-bench``, ``make lp-mutants``, ``make lp-coverage``
     - sign-off's testbench, mutant and coverage checks of release 1.2
   * - ``make lp-checks``, ``make lp-check-lef``, ``make lp-check-model``, ``make lp-check-pins``
     - the own scripts and view checks on the release 1.2 layout, and its pins against release 1.0's
   * - ``make lp-bench-extra``, ``make lp-age-case``
     - the row-age group test beside the locked bench, and the same test on an RTL whose row 43 takes its age from a visit to row 41, where it must fail
   * - ``make lp-gate-proofs``, ``make lp-gate-proofs-selftest``
     - the release 1.2 RTL proved equal to release 1.1 at its ports and macro operations, and four bad gates closed a cycle early that must fail
   * - ``make lp-mutant-proofs``, ``make lp-mutant-proofs-selftest``
     - the proofs of the surviving mutants on the release 1.2 RTL, and their bad inputs
   * - ``make lp-power``
     - the workload power of a sign-off run by class and by unit
   * - ``make lp-step-cts LP_STEP=N``, ``make lp-step-power LP_STEP=N``
     - one recovery step (0 to 5) built through the clock tree, and its power estimated there
   * - ``make lp-views``, ``make lp-pictures``, ``make record-1.2``
     - the release 1.2 views copied into ``views/release_1_2``, the picture of the macro gates, and its whole run with the figures recorded
   * - ``make metal-stage``, ``make metal-final``, ``make metal-handoff``
     - release 2.1: its tree in ``build/1g2eco/src``, the ECO stage on the routed 2.0 DEF after the manifest check, final views and hand-off in ``build/1g2eco``
   * - ``make metal-bench``, ``make metal-mutants``, ``make metal-coverage``
     - sign-off's testbench, mutant and coverage checks of release 2.1
   * - ``make metal-bench-2.0``, ``make mode3-cases``
     - the run that holds the mode 3 test on the release 2.0 RTL and on four faulty 2.1 RTLs, where the test must fail
   * - ``make metal-manifest-case``
     - the ECO stage on a 2.0 base with one filler moved, where it must stop
   * - ``make metal-checks``, ``make metal-check-lef``, ``make metal-check-model``, ``make metal-check-pins``
     - the own scripts and view checks on the release 2.1 layout
   * - ``make metal-net-timing``, ``make metal-masks``, ``make metal-pictures``
     - the changed nets timed at SS, TT and FF on both layouts, the masks that differ between the 2.0 and 2.1 GDS, and the picture of the changed nets
   * - ``make metal-crossing``, ``make metal-crossing-case``
     - the time crossing of the 2.1 layout at SS, TT and FF against one ``clk`` and one ``tb_clk`` period, and the flag's wire set to 1.5 ns, which the ``clk`` bound must fail
   * - ``make metal-views``, ``make record-2.1``
     - the release 2.1 views copied into ``views/release_2_1``, and its whole run with the figures recorded
   * - ``make grade-final``, ``make grade-handoff``
     - release 2.0: its copy of the tree in ``build/1g2/src``, synthesis at 833 ps, every stage of its layout and its views in ``build/1g2``
   * - ``make grade-bench``, ``make grade-bench-extra``, ``make grade-counter-proof``, ``make grade-mutants``, ``make grade-coverage``
     - release 2.0's testbench, the counter test and the late-start test, the counter proof, and mutants and coverage
   * - ``make grade-checks``, ``make grade-check-lef``, ``make grade-check-model``, ``make grade-check-pins``
     - the own scripts and view checks on the release 2.0 layout, and its pins against release 1.0's
   * - ``make interplay-cases``
     - ``reset_interplay`` on an RTL that tracks descriptors before the first time, at 1.0 ns and at 833 ps, where it must fail
   * - ``make grade-time-1.1``
     - the routed release 1.1 layout timed with the 833 ps constraints
   * - ``make grade-mutant-proofs``, ``make grade-mutant-proofs-selftest``
     - the proofs of the surviving mutants on the release 2.0 RTL, and the bad inputs that each harness must reject
   * - ``make eco``
     - release 1.1: the patched copy in ``build/eco/src``, its synthesis, the ECO stage on the routed 1.0 database, final views and hand-off in ``build/eco``
   * - ``make eco-bench``, ``make eco-mutants``
     - sign-off's testbench and mutant checks of release 1.1 (both in CI)
   * - ``make eco-bench-1.0``
     - the five runs that hold a step test, on the release 1.0 RTL, where each step test must fail and the test ahead of it pass
   * - ``make eco-checks``, ``make eco-check-lef``, ``make eco-check-model``
     - the own scripts and view checks on the ECO layout
   * - ``make eco-mutant-proofs``, ``make eco-mutant-proofs-selftest``
     - the proofs of the surviving mutants on the release 1.1 RTL
   * - ``make eco-views``, ``make record-1.1``
     - the release 1.1 views copied into ``views/release_1_1``, and its whole run with the figures recorded
   * - ``make handoff``
     - GDS, LEF, Liberty and SPEF per corner, SDC per mode, scan-inserted netlist and chain table in ``build/handoff/``
   * - ``make views``
     - the committed text views in ``views/`` renewed from ``build/handoff/``
   * - ``make checks``, ``make check-lef``, ``make check-model``
     - the project's own sign-off scripts on the routed layout and its views
   * - ``make checks-selftest``, ``make handoff-cases``
     - each own check run on a faulty input, which it must reject
   * - ``signoff run signoff/fms.toml --release``
     - the release bars: the whole run with every planted fault (about 40 minutes)
   * - ``make synth``
     - synthesis into ``build/synth/fms.v``
   * - ``make place``
     - floorplan, power grid, scan, placement and stitching into ``build/place/``
   * - ``make help``
     - every target

``build/`` may be a link to a folder elsewhere. A stage is rebuilt when the content of its inputs changes.
