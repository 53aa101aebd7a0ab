Khunjerab-FMS design review
===========================

The plan was reviewed against the requirements before any design work, by working concrete cases through it: area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards. Each fault below has a failing case that the plan as first written did not survive. The plan was changed as stated, and the specification carries the changed plan. The last column names the testbench run (``+test=NAME``) or the flow run that covers the fault.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 33 20

   * - Fault
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - ``rst_n`` held low for 16 idle cycles leaves the gated class, secret and counter registers unknown, because their gates open only on writes, and the sweep after reset writes nothing. An all-zero secret would send every flow to bucket 0.
     - serious
     - Every gate enable includes the synchronized reset, the update group's gate also opens for the sweep and the scrubber, and the active secret resets to a fixed non-zero value.
     - ``dr1`` (also run four-state on the netlist), the mid-traffic reset in ``reset_core``
   * - DR-2
     - ``tb_rst_n`` pulsed for 20 ``tb_clk`` cycles in full traffic sends the core time to 0. Live flows look aged and are overwritten, and refreshed entries are stamped 0.
     - serious
     - The capture register has no reset and holds. A time-valid flag crosses on its own synchronizer, and while it is low the core holds its last time and aging pauses.
     - ``reset_time`` (time-base reset in full traffic), ``reset_interplay`` (``tb_clk`` starts 1,000 cycles after the core reset)
   * - DR-3
     - A first-8 flow of 65,545 packets is mirrored 8 more times after its count wraps. A saturating count mirrors an every-5th flow on every packet, and a general remainder takes about 5.6 ns at SS.
     - serious
     - The count wraps and sets a sticky wrapped bit. First-N mirrors only while the bit is clear. Every-Nth takes N as a power of two and tests the low bits of the count.
     - ``wrap``
   * - DR-4
     - With an age limit of 20,000 units a dead entry reads an age of 500 after the time wraps and blocks inserts. A returning flow whose aged entry did not match is inserted again, and one wrap later both entries match.
     - serious
     - A fingerprint match on an aged way is the flow's own way and is reused in place. Idle write ports and a scrubber clear aged ways. The age limit is at most 32,767.
     - ``aging``
   * - DR-5
     - A flush at cycle 100 whose sweep starts at edge 107 lets a descriptor from cycle 104 write a cleared row back, and one from cycle 101 share a write port with the sweep.
     - minor
     - The sweep starts at the flush packet's write edge, and the 130 slots behind the packet are untracked.
     - ``flush``
   * - DR-6
     - A first-1 flow sending 128 packets during a sweep is mirrored on every packet, and so is a flow whose insert keeps failing.
     - minor
     - Untracked descriptors (failed insert, sweep) are never mirrored and are counted.
     - ``flush``, ``collide``
   * - DR-7
     - A row of three mirrored pairs is 80.2 um long against a middle third of 63.3 um, which leaves the hash at 53% utilization.
     - serious
     - Regions are sized from their contents: about 64 um for the hash, 84 um for the macro rows and 42 um for decide, configuration and outputs. With seven ways the rows take 98.5 um and the east region 28 um.
     - floorplan check in CI, placed layout
   * - DR-8
     - The S5 same-flow loop with compare, way priority, count select and increment takes about 1,270 ps at SS.
     - serious
     - S4 does the compares and forms count plus one for every way. S5 keeps the adjustment for the operation directly ahead, the selection and the write, with the forwarded count incremented from its register in parallel.
     - S3 to S6 trial synthesis at SS, back-to-back packets of one flow in ``collide``
   * - DR-9
     - An S0 clock gate in the centre band makes ``desc_valid`` arrive at its enable about 1 ps before it is required, which fails after OCV.
     - serious
     - The S0 gates sit beside the input registers at the west edge.
     - placed timing of the S0 gate enables at SS, early sign-off on the placed design
   * - DR-10
     - The cells bound of the limits is twice the estimate, and sign-off allows 1.5 times the bound, so a netlist three times the estimate passes.
     - minor
     - None. Synthesis settings alone move the count by half, so the bound stays. The count against the estimate of about 50,000 is kept in the README and moved by ``WAYS``.
     - cell count in the README
