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
``bench.patch``  the reference model's rule for steps back (``model/fms_model.sv``) and five testbench runs on
                 steps back (``tb/fms_tb_steps.svh``, hooked into ``tb/fms_tb.sv``); the twelve runs of
                 release 1.0 are unchanged
===============  =======================================================================================

The specification ("Khunjerab-FMS specification", section "Steps back of the time base") and the
interface ("Khunjerab-FMS interface", section "Time base") describe release 1.1. The ECO stage, its sign-off
configuration (``signoff/fms_eco.toml``) and the make targets are described in the README.
