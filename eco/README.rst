Release 1.1 change
==================

Release 1.1 is a functional ECO on the routed database of release 1.0. The sources of the tree stay
those of release 1.0, so that ``make`` rebuilds and signs off release 1.0 as it was released. The
change of release 1.1 is kept here as two patches, which ``make eco-src`` applies to a copy of the
tree in ``build/eco/src``:

===============  =======================================================================================
Patch            Contents
===============  =======================================================================================
``rtl.patch``    the time base's step-back logic (``rtl/fms_timebase.sv``), the time-known flag brought out
                 of the match stage (``rtl/fms_match.sv``, ``rtl/fms.sv``), and the bound on its crossing
                 into ``tb_clk`` (``constraints/fms_common.sdc``)
``bench.patch``  the reference model's rule for steps back (``model/fms_model.sv``) and five testbench tests on
                 steps back (``tb/fms_tb_steps.svh``, hooked into ``tb/fms_tb.sv``); the twelve runs of
                 release 1.0 are unchanged
``runs.patch``   runs that hold a list of tests, each started from power-up (``tb/fms_tb.sv``), and the five
                 step tests merged into five of the twelve runs of the design file (``design.json``), so that
                 the design's own runs carry the step-back rule
===============  =======================================================================================

The specification ("Khunjerab-FMS specification", section "Steps back of the time base") and the
interface ("Khunjerab-FMS interface", section "Time base") describe release 1.1. The ECO stage, its sign-off
configuration (``signoff/fms_eco.toml``) and the make targets are described in the README.

Release 2.0 takes the same three patches and lays the files of ``fms_1g2/`` over the copy.

Release 2.1 change
==================

Release 2.1 is a metal-only ECO on the routed layout of release 2.0. Its tree is the grade's tree with
two more patches, and its layout change is a list of pin moves. The bound on the time crossing is a
patch of these copies alone, because the constraints are inputs of the synthesis of releases 1.2 and
2.0, whose layouts a tighter bound would change:

====================  ===================================================================================
File                  Contents
====================  ===================================================================================
``mode3.patch``       sampling mode 3 as first-N or every-Nth in the decide unit (``rtl/fms_decide.sv``) and the
                      reference model, the mode 3 test (``tb/fms_tb_mode3.svh``) and its place in the wrap run
``mode3_rewire.tcl``  the pins that the ECO stage moves on the routed 2.0 layout, and the net each moves to
``crossing.patch``    the bound of one ``clk`` period on the time crossing (``constraints/fms_common.sdc``),
                      applied to the copies of releases 2.1 and 1.3 only
====================  ===================================================================================

The specification ("Release 2.1: sampling mode 3") and the interface (class entry) describe release 2.1.

Release 1.3 change
==================

Release 1.3 is a metal-only ECO on the routed layout of release 1.2. Its tree is the release 1.2 tree with
the two patches of release 2.1, applied unchanged, and its layout change is a trim list and a list of pin moves:

=========================  ===================================================================================
File                       Contents
=========================  ===================================================================================
``mode3.patch``            the patch of release 2.1, applied to a copy of the release 1.2 tree in ``build/lpeco/src``
``lp_mode3_trim.txt``      the pin and the via that the ECO stage takes off the ~mode[1] net of the 1.2 layout, whose
                           other wiring it keeps because the net has a jog on M6
``lp_mode3_rewire.tcl``    the pins that the ECO stage moves on the routed 1.2 layout, and the net each moves to
``crossing.patch``         the bound of one ``clk`` period on the time crossing, as in release 2.1
=========================  ===================================================================================

The specification ("Release 1.3: sampling mode 3 at 1.0 GHz") and the interface (class entry) describe release 1.3.
