Flow and sign-off timing
========================

On the layout of commit efe3648 the flow's final stage read setup +66.4 ps at SS and hold -4.4 ps at
SS and -12.2 ps at FF, where sign-off's ``slack`` check on the same layout read +109.4, +45.3 and
+14.9 ps. The routed layout is now timed as sign-off times it, with the same extraction, timer,
libraries, constraints and one corner a session. On that layout the flow's routed figures equal
sign-off's at every corner and side, on the same worst endpoints. Both margins of the back end were
then judged again on the correlated figures, and the new layout of commit 7df3a1f passes sign-off's
``slack`` and ``electrical`` checks with the flow and sign-off again in agreement.

Causes
------

Each cause was found by timing the efe3648 layout with one difference at a time between the flow's
session and sign-off's.

======================================================  =========  =======  =======
Session, func constraints unless stated                 Setup SS   Hold SS  Hold FF
======================================================  =========  =======  =======
final stage as it was (flow constraints, no wires)      +66.4      -4.4     -12.2
router's extraction read back, flow constraints         +14.4      +46.1    +15.1
router's extraction read back                           +99.3      +46.1    +15.1
sign-off's SPEF, both corners in one session            +108.8     +45.2    +14.9
OpenROAD, one corner a session (the flow now)           +109.4     +45.3    +14.9
sign-off, ``--only slack``                              +109.4     +45.3    +14.9
======================================================  =========  =======  =======

No wires in the final report
    The final stage ran the router's extraction, whose result reaches that timer only when it is
    written as SPEF and read back. The figures therefore counted pin loads alone, which made the clock
    arrivals 30 to 40 ps early and every data wire free. The 85 ps by which the reset paths
    once read better than sign-off (1.7 fF against 7.1 fF on the first buffer) had the same cause.

Extractor
    Sign-off extracts in OpenROAD with the kit's rules file and with the kit's via resistances put
    on the cut layers (17.2 ohm for V1 to V3, 11.8 for V4 and V5, 8.2 for V6 and V7). The router's
    extractor, with the same rules, gave a median of 15% more capacitance a net. The flow now
    extracts the final DEF in OpenROAD with the via resistances that the kit's estimate settings
    give, and its SPEF equals sign-off's apart from the date line. The kit has one set of rules, so
    sign-off and the flow read that one SPEF at every corner.

Modes
    The flow's constraints leave ``scan_en`` and ``test_mode`` free and bound their paths into
    ``tb_clk``, so that repair covers shift paths. Their worst setup path (``test_mode`` to
    ``u_timebase.captured[19]``, +14.4 ps) is one that sign-off never times, since both of its modes
    hold ``test_mode``. The routed timing now reads each sign-off mode's own constraints. Repair
    still reads the flow's.

Port budgets
    The constraints count the port delays from the register nearest the mean clock arrival, which
    the sign-off command's SDC helper (``at_mean_arrival``) chooses in the session. With both
    corners loaded it chooses the register nearest at both, and in the router's timer it also counts
    the macros' read clocks into the mean. Registers within 0.02 ps of the mean differ by up to 17
    ps in the early arrival and common path that an output check uses, so output ports read up to 28
    ps off sign-off on the layout of commit 7f7f8af. The routed layout is now timed in OpenROAD, one
    mode and corner a session, so the helper chooses the register that sign-off chooses.

Joined gate inputs
    The router's timer times the inputs of a gate that carry one signal as switching together, and
    sign-off's timer one at a time. On the worst read path of the 7f7f8af layout it was 6 ps more on
    each of two OA331 gates (setup 47.5 ps against 59.7). The global-route timing, which must run in
    the router, has that turned off.

Clock gates
    In OpenSTA a clock gate whose test enable is held at 1 passes no rising edge while its clock arc
    keeps the kit's condition. In shift mode that left 7,130 endpoints unconstrained, which the
    flow's constraint check reported, and the run stopped. The timing reads copies of the kit's
    sequential libraries without that condition on the gates' clock arcs, which equal sign-off's
    copies. The copy fails if it finds no such condition (seen on the macro's Liberty).

Library list
    The fast list named the SIMPLE RVT FF library twice, releases 211120 and 250407, whose contents
    are equal. It had no effect on slack and now names one release, as sign-off reads.

The rest was found equal in both: the SDC's derates (0.95 and 1.05 on cells and nets, 0.90 and 1.10
on the macros, whose read delay reads 196.2 and 239.8 ps at both corners in both), the macro's pin
capacitance (5 fF) and hold (50 ps), both from its typical-only view at both corners, clock
uncertainty and reconvergence pessimism.

One path in both reports
------------------------

On the efe3648 layout no write-mask pin failed in the flow (``wmask_in[2]`` of
``g_table[1].g_way[0]`` read +9.9 ps at FF against +27.2 at sign-off). The failing macro pins were
write-data pins, and the table takes the worst of them, ``u_update.port_data[3]`` to
``g_table[1].g_way[0].u_sram.u_macro/wdata_in[4]``, hold at FF. Times are in ps. The sign-off column
comes from sign-off's inputs loaded in OpenROAD, and its slack equals the endpoint's figure in the
run's report (0.031969 ns).

==============================================  ================  ================  ================
Element                                         Flow before       Sign-off          Flow after
==============================================  ================  ================  ================
parasitics                                      none read         OpenROAD SPEF     the same SPEF
libraries                                       SS and FF         FF alone          FF alone
clock at ``port_data[3]/CLK``                   73.8              111.3             111.3
clock to output and two buffers                 63.0              71.1              71.1
load on the write-data net                      16.1 fF           34.1 fF           34.1 fF
wire to the macro pin                           0.0               29.0              29.0
slew at the macro pin                           12.8              74.1              74.1
data arrival                                    136.8             211.5             211.5
clock at the macro's ``wclk``                   98.5              129.2             129.2
uncertainty, reconvergence pessimism            +8.0, -7.8        +8.0, -7.7        +8.0, -7.7
macro hold (typical view)                       50.0              50.0              50.0
slack                                           -11.9             +32.0             +32.0
==============================================  ================  ================  ================

Other paths of the same layout, flow before, sign-off and flow after:

=================================================================  ======  ========  ======
Path                                                               Before  Sign-off  After
=================================================================  ======  ========  ======
``s6_valid`` to ``u_decide.g_counter[2].value[39]/D``, setup SS    +187.9  +109.4    +109.4
``scan_in[7]`` to ``u_match.op_fingerprint[1]/SI``, hold SS        -4.4    +62.7     +62.7
``scan_in[7]`` to ``u_match.op_fingerprint[1]/SI``, hold FF        -12.2   +21.0     +21.0
``u_match.row_age[437]`` to ``u_match.s3_row[8]/SI``, hold SS      +41.7   +45.3     +45.3
=================================================================  ======  ========  ======

Worst slack by corner
---------------------

The efe3648 layout, worst slack of each corner and side in ps. The fast setup of the old stage comes
from the same session, since its line gave setup at SS only.

======================  ========  ========  =======  =======
Source                  Setup SS  Setup FF  Hold SS  Hold FF
======================  ========  ========  =======  =======
final stage before      +66.4     +243.6    -4.4     -12.2
flow after, func        +109.4    +357.9    +45.3    +14.9
sign-off, func          +109.4    +357.9    +45.3    +14.9
flow after, shift       +6672.3   +6799.7   +45.3    +14.9
sign-off, shift         +6672.3   +6799.7   +45.3    +14.9
======================  ========  ========  =======  =======

After the change the worst endpoints are sign-off's: ``u_decide.g_counter[2].value[39]/D`` (setup
SS), ``u_match.way_class[37]/SI`` (setup FF), ``u_match.s3_row[8]/SI`` (hold SS) and
``u_decide.g_counter[7].value[28]/SI`` (hold FF). Before, they were ``u_match.window_start[15]/D``
from ``test_mode`` and ``u_match.op_fingerprint[1]/SI`` from ``scan_in[7]``.

Margins
-------

The global-route estimate was compared with the routed figures endpoint by endpoint, func mode, on
both layouts (efe3648 in the router's timer with both corners loaded and sign-off's SPEF, 7df3a1f as
the flow now times). A negative change means the routed layout reads worse than the estimate.

=========================================================  ==============  ==============
Routed minus estimate                                      efe3648         7df3a1f
=========================================================  ==============  ==============
hold FF, ends under 40 ps: least, 5th percentile, median   -10.0, -4.1,    -12.4, -4.3,
                                                           -1.1            -1.0
hold FF, macro pins under 40 ps: least                     -10.0           -10.5
setup SS, ends under 150 ps: least, median                 -6.0, +15.2     +2.8, +33.9
=========================================================  ==============  ==============

Hold repair aims 20 ps above the estimate at FF. The routed layout reads up to 12 ps less near the
margin, and 5 ps more are kept for the macros, whose 50 ps hold is a typical-only figure that serves
both corners unchanged (10% of it, as the constraints derate the macros' delays). The margin stays
at 20 ps.

Setup repair after the tree aimed 40 ps high to cover the 85 ps by which the final report once read
the reset paths better than sign-off. That gap came from the report without wires. The estimate
reads at most 6 ps better than the routed layout, so the aim is now 10 ps.

The first layout with the 10 ps aim (commit 7f7f8af) read setup +59.7 ps and hold +44.0 and +15.4 ps
at sign-off, but failed its electrical check:

::

    fail slew/func/SS: 1 pins over; worst hold7855/Y 0.3457 ns (at most 0.32)

The last hold repair at global route had put a weak hold buffer on three write-mask pins of
``g_table[0].g_way[4]``, and no slew repair followed it. A slew repair after it took hold at FF to
9.6 ps on those pins, so hold is repaired once more after the slew repair. The global-route stage
had shown the slew miss in its own report.

Final layout
------------

The layout of commit 7df3a1f, sign-off's ``--only slack,electrical``:

::

    PASS  electrical   13 of 13 items passed, 241 s
    PASS  slack        48 of 48 items passed, 241 s
    figures: period_ns=1 setup_slack_ns=0.063121 hold_slack_ns=0.013484

and the flow's lines:

::

    timing: grt func setup 44.7 ps slow (tns 0.0), hold 47.7 ps slow
    timing: grt func setup 361.4 ps fast (tns 0.0), hold 19.6 ps fast
    timing: final func setup 63.1 ps slow (tns 0.0), hold 44.6 ps slow
    timing: final func setup 370.4 ps fast (tns 0.0), hold 13.5 ps fast
    timing: final shift setup 6678.5 ps slow (tns 0.0), hold 44.6 ps slow
    timing: final shift setup 6806.9 ps fast (tns 0.0), hold 13.5 ps fast

Sign-off read the same figures for every mode, corner and side (+63.1, +370.4, +44.6 and +13.5 ps in
func, +6678.5 and +6806.9 ps of setup in shift).

===========================================  ===============  ===============
Figure                                       efe3648          7df3a1f
===========================================  ===============  ===============
setup, func at SS                            +109.4 ps        +63.1 ps
hold at SS and FF                            +45.3, +14.9 ps  +44.6, +13.5 ps
standard cells                               39,295           39,259
timing repair buffers                        4,435            4,387
standard-cell area, no fill, taps, macros    5,322.9 um2      5,300.2 um2
router markers, antenna violations           0, 0             0, 0
===========================================  ===============  ===============

Hand-off views
--------------

The hand-off session extracted in the router too, so its timing models had no wires. On the 7f7f8af
layout, clock to ``mir_data[2]`` at SS read 227.7 ps in the old model and 329.5 ps with the wires.
The models are now written on the final SPEF, and each corner's SPEF is a copy of it.

New checks
----------

Each check that the change added was seen to fail once on a bad input:

- the extraction stops when the kit's estimate settings give no via resistance (a copy without
  those lines),
- the copy of a sequential library stops when it finds no condition on a clock gate's arc (the
  macro's Liberty),
- a stage line stops when a corner has no path to read (a session without constraints),
- the constraint check stopped the shift-mode timing while the kit's own sequential libraries left
  7,130 endpoints unconstrained.

Unchecked and open
------------------

- The whole sign-off run and the project's own checks were not run on the 7df3a1f layout. Its DRC,
  LVS, routing, antenna, power, drop, gate-level and equivalence results are unchecked, and the
  figures of the whole run still belong to the efe3648 layout.
- The global-route figures remain estimates. Their hold at FF reads up to 12 ps better than the
  routed layout at single endpoints (6.1 ps on the worst slack), and in the router's timer the
  port budgets still count from a register chosen with the macros' read clocks in the mean.
- Repair at the tree and at global route still reads the flow's constraints with both corners in
  one session and the router's joined-input timing, so those stage lines are not sign-off figures.
- The macros' hold at FF rests on a typical-only view, so every figure at a macro pin is an estimate.
- The choice of the reference register is sensitive. On the 7f7f8af layout, two registers within
  0.02 ps of the mean arrival at FF gave ``mir_data[2]`` an output setup of 362.6 and 380.1 ps. The
  flow agrees with sign-off only because it now makes the same choice.
- Routed timing takes about a minute for its four runs side by side.
