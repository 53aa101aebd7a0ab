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
     - None. Synthesis settings alone move the count by half, so the bound stays. The count against the planned size is kept in the README and moved by ``WAYS``. The planned size was later corrected to about 33,500 cells at seven ways, with a bound of 67,000.
     - cell count in the README

Second review
-------------

A second reading of the plan against the requirements, after the first full pass, gave five more cases. Each was given a directed test or a check and run on the design as it then stood (RTL of commit 027de18). Two failed there and were fixed at their cause; the other three were already handled and the design was left alone.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - Fault
     - Failing case
     - On the design
     - Fix
     - Covered by
   * - DR-11
     - Two new flows presented back to back probe the same bucket, where the same way is the lowest free one. If the only bypass from the operation directly ahead needs a fingerprint match, the second flow also picks that way and overwrites the first, whose next packet is inserted and mirrored again.
     - already handled
     - None. S5 applies the write and clears of the operation directly ahead by table, bucket and way before it counts the free ways, so the second flow takes the next free way.
     - ``collide`` (back-to-back inserts into one bucket with ways 0 to 2 taken)
   * - DR-12
     - Two packets of a flow with count 5 arrive back to back. A loop of way select, forward select and register, with every increment in S4, writes 6 for both.
     - already handled
     - None. The forwarded count plus one is formed from the S5 register in parallel with the selection (DR-8), and it meets timing.
     - ``collide`` (runs of two to four packets of one flow after a stored count)
   * - DR-13
     - At line rate every slot holds a descriptor, so the scrubber never runs. A flow whose buckets no descriptor reads returns after 65,600 units with an apparent age of 64, keeps its count and is not mirrored. In idle, a scrubber that took every free slot would keep match and update running and break the idle-power target.
     - failed (line rate); idle already handled
     - Each row of each table has a two-bit row age, reset by a visit and advanced at every multiple of 16,384 units, which resolves the time wrap exactly for an age limit up to 32,767. The scrubber keeps its interval of 64 cycles, so idle power is unchanged in kind.
     - ``starve``, idle power of the own checks
   * - DR-14
     - The descriptors right behind a flush, or right after a core reset, read rows 126 and 127 before the sweep has cleared them, hit old entries with count 500 and write them back, so first-N does not mirror them.
     - already handled
     - None. The 130 slots behind a ``FLUSH`` and the first 125 cycles after a core reset are untracked (DR-5), so the first tracked read follows the last sweep write.
     - ``flush`` and ``reset_core`` (flows in rows 126 and 127 at the window edges)
   * - DR-15
     - The reset synchronizer's output falls as soon as the pin does and drives every synchronous reset and clock-gate enable, so a register or gate can see it change inside its setup window, and a gate can pass a short pulse. A zero-delay simulation shows a clean reset.
     - failed
     - Two retiming flip-flops follow each synchronizer, and every synchronous reset and gate enable takes the second. The test-mode bypass is a kit mux that synthesis keeps. The crossing check now verifies both resets as reset crossings, with only the time-valid flag's asynchronous clear listed with a reason.
     - sign-off crossing check, reset runs with pin edges off the clock edge

Third review
------------

A reading of the row ages and the retimed resets against the requirements, the specification and the interface gave four more cases. Each was given a directed test, an assertion or a count and run on the design as it then stood (RTL of commit efe3648). All four failed there. Two were fixed in the RTL and two in the specification, which had stated more than the design does.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - Fault
     - Failing case
     - On the design
     - Fix
     - Covered by
   * - DR-16
     - The core leaves reset while the time base is still in reset, so its time is 0. A first-8 flow sends a packet every 16 cycles from cycle r + 125 and reaches count 54 with last-seen 0. The time base starts at about r + 1,000 with a time of 40,000 units (``tb_time`` bits 27:12), and the core takes it as one step: every row age becomes at least 2 and every entry is 40,000 units old, past the age limit of 32,767. The flow restarts at count 1 and is mirrored 8 more times, and its live neighbours are reclaimed. The model steps from 0 the same way.
     - failed (serious)
     - Fixed. A time-known flip-flop beside the S4 time is cleared by a core reset that finds the time-valid flag low and set by the flag. While it is clear, data descriptors read and visit no row, write nothing and are counted as ``UNTRACKED``, so no entry carries a time that the first real time ages. The model and the interface say so.
     - ``reset_interplay`` (two flows every 20 cycles in one bucket pair across a first time of 40,000 units)
   * - DR-17
     - ``time_shift`` 12, age limit 1,000, core time 2,048, a flow at count 5 last seen at 2,048. An ``AGING_WRITE`` sets ``time_shift`` 11 (core time 4,096), so the flow in the slot behind it is aged and restarts at count 1. The time base registers the slice with the shift of the cycle before and the S4 time follows an edge later, so slots 1 and 2 behind the write still see 2,048 and hit with count 6. The model's tolerance of four cycles around a change of ``time_shift`` hid it.
     - failed (moderate)
     - Fixed. The S4 time is registered straight from the slice of the synchronized binary time with the ``time_shift`` that the next S4 cycle sees, as the age window takes the next age limit, and the time base's own time register is gone. The model takes the change at the slot behind the packet, with no tolerance.
     - ``aging`` (flows in slots 1 to 3 behind a ``time_shift`` write, and a flow three slots behind its own packet across one)
   * - DR-18
     - The specification says that the scrubber reads at most one row in 64 cycles. A scrub request left pending by busy slots is issued at interval 62, and the next request, made at interval 63, in the cycle after it.
     - failed (minor)
     - Fixed in the specification. The scrubber reads at most one row per request, one row in 64 cycles on average and at most *W*/64 (rounded up) plus one in any *W* cycles. The design was left alone. An assertion in the match stage allows a second scrub in the next cycle only for the request made there.
     - ``workload`` (a pending request issued at interval 62 and the next at 63), the assertion
   * - DR-19
     - The clock-gating section names the valid chain, the scrub interval counter and the synchronizers as the only flip-flops clocked in every cycle. 84 more are on the ungated ``clk``: the time base's core time, the S4 time and age window registers, the scrub pending and visit flags and the 14 write enables.
     - failed (minor)
     - Fixed in the specification, which now lists every flip-flop on an ungated clock by group and count, from the synthesized netlist.
     - count of the flip-flops on the ungated clocks in the synthesized netlist

Review of release 1.1
---------------------

Release 1.1 makes a step back of the time base count as no step. Before the RTL change was written, the change to the specification and the interface was read against the requirements, with cases worked through it at every ``time_shift``, across the 48-bit wrap, beside ``time_shift`` writes, during and after each reset and in full traffic. The change was read twice. The first reading took a form that kept a corrected copy of the synchronized time in the ``clk`` domain, one cycle later than release 1.0. That form was dropped before its RTL was written, because its 145 new ``clk`` flip-flops do not fit the scan chains of the frozen layout, which have room for 39. The second reading took the final form, which corrects the time in the ``tb_clk`` domain ahead of the capture register. Faults that both readings found are listed once, and the faults that applied only to the first form (a ``time not known`` row that ran one cycle into tracked time, and the sign of its offset) went with it. The last row was found after the reviews, by the release 1.0 ``aging`` run on the first RTL of the change.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - Fault
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-20
     - The time base runs for six days (0x9356_9074_2000 codes, past 2 to the power 47) and restarts at 0 after a time-base reset. The forward distance from the held time is 2 to the power 47 minus 0x1356_9074_2000, below 2 to the power 47, so the restart counts as a step forward, the core time steps from 1,858 to 0 (63,678 units) and every entry is aged. A restart 2 to the power 47 or more above the held time is a step back by distance and a step forward by value.
     - serious
     - Fixed. The first time after a time-base reset is a step back when it lies below the last value captured, as unsigned numbers (the borrow of the subtraction), or when its forward distance is 2 to the power 47 or more. A restart across the wrap then loses a few codes, which ages nothing.
     - ``step_far`` (restarts 2 to the power 47 below, 2 to the power 47 and 65,536 above, and below across the wrap), ``step_reset`` (two restarts across the wrap)
   * - DR-21
     - The capture register and ``previous`` start unknown. If ``tb_rst_n`` rises and the time base captures before a core reset has cleared the time-known flip-flop and its synchronizer has followed, the first capture is a step from an unknown ``previous``, the corrected time stays unknown for good in a four-state simulation, and every age compare is unknown.
     - moderate
     - Fixed in the interface: after power-up both reset pins are low together, with both clocks running, for at least 10 ns before ``tb_rst_n`` first rises. The first capture then loads ``tb_time``. In silicon the other order gives an arbitrary but self-consistent first time.
     - four-state run on the ECO netlist (``make eco-checks``, both resets low together from power-up)
   * - DR-22
     - A core reset that clears the time-known flip-flop less than three ``tb_clk`` cycles before the first capture after a time-base reset finds the synchronized flag still high, so the capture is a step from ``previous`` and not a load. The first time then differs from ``tb_time``, and a later ``time_shift`` change steps by the corrected time's slices (an entry aged at 33,016 units where ``tb_time`` gives 4,351).
     - minor
     - Fixed in the specification and interface, which state the window of three ``tb_clk`` cycles. No change to the design, because the core takes any first time as it is.
     - the model marks a capture in that window as uncertain; no run places a core reset there
   * - DR-23
     - The interface compared a restart with the time held by the core and said that the core time steps to the new value. After an earlier step back the corrected time differs from ``tb_time``, so a restart 400 codes above the last captured value but below the held core time was read as a step back by the text and moves the time by 400 in the design, and an entry 32,500 units old ages in one reading and not in the other. The interface also said that release 1.0 aged every entry on any step back, which holds only for a step that moves the slice.
     - minor
     - Fixed in the interface: a restart is compared with the last value captured before the reset, the corrected time moves by the forward distance, and the release 1.0 sentence names the step of one unit that moves the slice.
     - ``step_reset`` (a restart 300 codes above the last captured value, which lies below the corrected time)
   * - DR-24
     - The table of flip-flops on ungated clocks and the starting utilization still gave the release 1.0 figures, without the new ``tb_clk`` registers, which load at every capture.
     - minor
     - Fixed in the specification, with the counts of the ECO's synthesized netlist. The idle-power figure is measured, so it includes them.
     - count of the synthesized netlist of release 1.1, ``make eco-checks`` (idle power)
   * - DR-25
     - The crossing of the time and of the time-valid flag is bounded by one ``tb_clk`` period (3.2 ns), and the S4 time is the third ``clk`` register after it, so a capture can reach the S4 time 6.2 ns after it, against the 5 cycles that the interface gave. This predates release 1.1.
     - minor
     - Fixed in the interface, which now counts its figures from the synchronizer's input and says that the crossing, up to one ``tb_clk`` period, comes on top. Releases 1.0 to 2.0 keep that bound, because their constraints are inputs of their synthesis and layout. Releases 1.3 and 2.1 bound the crossing by one ``clk`` period, which also keeps the time-valid flag apart from the first capture after a time-base reset.
     - none (a figure of the document)
   * - DR-26
     - The release 1.0 ``aging`` run loads ``tb_time`` by many codes outside a time-base reset, five times with a forward distance of 2 to the power 47 or more. Taking each as a step back left the corrected time ahead of ``tb_time`` by an offset whose low bits move the unit boundaries, and three of the run's checks read an age of 100 where they expect 101 (``BENCH ERROR cycle 2189: age 101 at shift 5``), at shift 5, at shift 32 and in the wrapped age window. A core that kept the offset in units of the slice would keep ``tb_time``'s boundaries, but it needs a subtractor on the S4 time paths, which have 18 to 29 ps of setup slack in the frozen layout.
     - moderate
     - Fixed in the specification and interface: outside a time-base reset only a step of one code back counts as no step, and a step back of several codes is a load of ``tb_time``, which the interface places inside a reset and which the corrected time takes as it is, as release 1.0 did. Steps back of many codes are made through a time-base reset.
     - ``aging`` unchanged, ``step_back`` (a load two codes back outside a reset ages every entry, as in release 1.0), ``step_shift`` (such a load drops the offset of earlier steps of one code back)

Review of release 2.0
---------------------

Release 2.0 is the 1.2 GHz grade (833 ps) of the release 1.1 function. Before its RTL was written, the release 2.0 section of the specification (split statistics counters, gated macro clocks and the rewritten S4 time step) was read against the requirements, the interface and the release 1.1 RTL, with cases worked through the counters (reads while a carry waits, clears in the cycle of a carry or while one waits, reset, increments of 14, the wrap at 2 to the power 40), the macro ports (sweep, scrub and aged-way clears, scan shift, a read and a write of one row at one edge with the two clocks gated apart) and every pair of S4 times for the step count. The reviewer also timed the routed release 1.1 layout and the trial layout at 833 ps. Cases found to hold: the counter arithmetic in each of those cases, the step count for all 2 to the power 32 pairs, the write gate (its enable is the registered write enable, so sweep, flush and clears are all clocked), the read gate, a read and a write of one row at one edge (the S6 forwarding overwrites the written way, so old or new read data change nothing), the gate enables at 833 ps, and the power and area figures.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - Fault
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-27
     - The specification gave the counter's value as the high part plus the carry, with no width for the sum. With ``DESCRIPTORS`` at 2 to the power 40 minus 1, a descriptor in S7 sets the carry and clears the low bits, and a read in the next slot must return 0. A 33-bit sum returns 2 to the power 40 and sets ``mir_data[72]``. At 1.19 G descriptors per second the wrap comes every 924 s, which no run reaches.
     - moderate
     - Fixed in the specification: the value is (high + carry) modulo 2 to the power 32, above the low 8 bits. The counter is a module of its own, proved equal to a 40-bit sum by induction.
     - ``make grade-counter-proof`` (and its bad input, a read without the waiting carry, which must fail); ``fms_counter_tb``
   * - DR-28
     - The specification said that S7 finishes an 8-bit carry in place of 40, but the read path still adds the carry to 32 bits before ``out_data``. A ripple of that length, at about 28 ps a gate as synthesis built the 1.0 counter, takes about 600 ps and misses by about 130 ps.
     - minor
     - Fixed in the specification, which names the read path. Synthesis builds the read's increment for the clock; the path had 474 ps of slack in the 1.1 layout.
     - sign-off slack at SS on ``u_decide.out_data`` from the counter registers
   * - DR-29
     - Opening the counter's gate while a carry waits changes nothing at the ports: a read adds the waiting carry, the next increment takes it up, and a clear or reset drops it. A carry leaves the low bits at 13 or less, so no second carry can arise first. A mutant that removes the term would survive every bench.
     - minor
     - Fixed: the gate opens only on an increment, a clear or the reset, as in release 1.1, and the counter's value adds the waiting carry.
     - ``make grade-counter-proof``; the mutant check on the 2.0 RTL
   * - DR-30
     - The plan quoted about -140 ps on the S4 time paths. The routed release 1.1 layout at 833 ps reads -118.1 ps on the row ages, -105.4 ps on their gate and -105.1 ps on ``recent_start``, and the release 1.1 RTL synthesized for 833 ps closes at +23.5 ps with the row ages at +28.3 ps and the counters above +38 ps.
     - minor
     - Fixed in the specification and the run record, which quote the measured figures and say that the two RTL changes add margin to a build that closes without them. The macro clock gates are the change that the drop limit needs.
     - run 7 in the run table; ``release_2_0_first_runs.rst``
   * - DR-31
     - The ``reset_interplay`` run starts ``tb_clk`` 13 slots into the 18-slot gap of round 42, a place sized for a 1.0 ns clock. The first time may or may not have reached the core for about three ``tb_clk`` periods plus 6 cycles, in a window that can begin anywhere in one more period. ``tb_clk`` stays at 3.2 ns in the grade, which is 3.84 cycles at 833 ps, so the window grows from 15.6 to 17.5 cycles and its range from 3.2 to 3.8, and in the bench it reaches the S4 cycle of slot 1044, the first descriptor of round 44. The model stops there on every RTL ("slot 1044: whether the core time is known in its S4 cycle is not known"), so the grade's sign-off could not pass.
     - serious
     - Fixed in the testbench: the run derives the start and the gap in which the time arrives from ``period_ns``, the ``tb_clk`` period and the synchronizer depth (specification, "First time in the late-start run"). At 1.0 ns that gives the stimulus as it was, 13 slots in and a gap of 18, and at 833 ps a start 11 slots in and a gap of 21, with 88 descriptors untracked at both.
     - ``reset_interplay`` at 1.0 ns (``fms``, ``fms_eco``) and at 833 ps (``fms_1g2``); ``make interplay-cases`` (the run on an RTL that tracks descriptors before the first time, which must fail at both clocks); ``fms_interplay_tb``

Review of the release 2.1 plan
------------------------------

The plan for release 2.1 (mode 3 as a metal-only ECO on release 2.0, and the release bars of the derived trees) was read against the requirements, the release 2.0 specification, interface, decide RTL, spare list and sign-off configurations, and against the sign-off command's rules on frozen tables, equivalence, extra benches and mutants at a release. No run was made for this reading.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - Fault
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-32
     - The interface lists mode 3 as "never mirror", and the ``workload`` run writes class 7 as mode 3 (``limit`` 5, ``shift`` 2) as a class that is not mirrored. A driver that turns a class off by writing mode 3 with ``limit`` and ``shift`` left at 0 mirrors every packet of those flows on 2.1, up to one request a cycle to the replication engine instead of none.
     - serious
     - The interface marks mode 0 as the only "never" from release 2.1 on, and the integration notes tell drivers to turn a class off with mode 0 and how the releases are told apart.
     - the ``mode3`` part of the 2.1 bench, with a class written as mode 3 with ``limit`` 0 and ``shift`` 0, every packet mirrored; the same part fails on the release 2.0 RTL
   * - DR-33
     - The plan kept base layers and the clock tree and listed the changed masks afterwards. The clock tree item compares cells, places and sinks, not wires, and without the upper layers in the frozen table a detour that shifts an M6 or M7 trunk segment still passes while the release names only the lower masks.
     - serious
     - Every wire and via layer from M6 up is in the frozen table, the changed nets are routed with every other net held, and the changed masks are listed from a layer-by-layer comparison of the 2.0 and 2.1 GDS.
     - the whole sign-off run of ``fms_1g2_eco`` with that frozen table; ``make metal-masks``
   * - DR-34
     - No DEF or GDS is committed, so the ECO's start is whatever make rebuilds. A rebuild that differs from the released 2.0 in one filler or buffer place (a tool version, a thread count) passes ``base_layers`` against itself, and the 2.1 metal would be made for a base that is not the released one.
     - serious
     - A committed manifest of the released 2.0 layout (every instance with master, place and orientation, fill included) with its generator. The ECO stage stops on a base that does not match it.
     - ``make metal-manifest-case`` (the stage on a base with one filler moved, which must stop)
   * - DR-35
     - Release 2.0's class rule into the low counter bits has +47.7 ps at SS. One x1 spare gate on the ``mirror`` net with wires to the nearest spare groups costs about that much, and the goals of zero cells added or resized leave no repair. ``mirror`` also feeds the enable of the mirror counter's clock gate near the die centre.
     - serious
     - The first attempt adds no level on the late compare paths: the mode decode is rewired so that the first-N and every-Nth terms are enabled by ``mode[0]`` and ``mode[1]``. Every endpoint of the changed nets is timed on the routed ECO at SS, TT and FF. After three well-founded metal-only attempts that miss, an all-layer ECO as in release 1.1.
     - ``make metal-net-timing``; the sign-off slack of ``fms_1g2_eco`` at every corner

Review of release 2.1
---------------------

Release 2.1 makes sampling mode 3 mirror a packet that the first-N or the every-Nth rule of its class entry selects, as a metal-only ECO on the routed release 2.0 layout. Before the RTL, the model and the ECO were made, the proposed change was read against the specification, the interface, the release 2.0 RTL, its routed netlist and layout, and the twelve runs, with cases worked through the netlist cones, the rule in all four modes, the wrapped bit, ``limit`` 0 and 65,535, ``shift`` 0 and 15, the counters, class writes with packets in flight and the timing of the changed nets. The mode bits reach the mirror only through the two gates that the ECO rewires. ``_40159_`` takes the inverted wrapped bit on A and drives ``remap5347`` directly, and ``_40122_`` is one of the five inputs of ``_40124_``, so every other input of ``remap5347`` depends on the count, the wrapped bit, ``limit`` and ``shift`` alone. A SAT proof over the 39 inputs of that cone gives the release 2.0 rule for the routed netlist and the release 2.1 rule for the rewired one, with modes 0 to 2 unchanged. Every user of the mirror (``out_valid``, the 96 output bits, the ``MIRRORS`` low bits, carry and gate enable) takes it from ``remap5347``, and the ``CLASS_READ`` bits (``out_data[56]`` and ``[57]``) and the scan connections of the mode flip-flops keep their nets. The class entry is still read in S6 and a ``CLASS_WRITE`` still acts at the end of its own S6 cycle. In the proposal each moved pin lay 54 nm from a pin of its new net on the same cell, and ``_05725_`` gained 0.38 fF on 9.0 fF. The ECO as built differs in how the two pins are tied: ``_05725_`` (``mode[1]``) has wiring on M6, which the frozen table holds, so the pins take a high level from the spare inverter ``spare_02_06_inv0`` in place of the mode nets, which gives the same function and leaves ``_05725_`` untouched. In a timing run of the routed netlist and parasitics at SS with ideal clocks, the mode paths to the ``MIRRORS`` low bits keep 140.6 ps (``rule[21]``) and 185.1 ps (``rule[20]``) of setup, against 76.9 ps on the limit path that sign-off gives 47.7 ps. The released benches stay as they are only while the 2.1 rule stays in the 2.1 tree's own patch, because the model and the twelve runs are shared: with the 2.1 rule in the model, the release 2.0 RTL fails the ``workload`` run at cycle 209, at 833 ps and at 1.0 ns.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - Fault
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-36
     - The ``workload`` run writes class 7 as mode 3 with limit 5 and shift 2. With the 2.1 model, the release 2.0 RTL fails it at cycle 209, and the bench stops after 50 differing outputs at cycle 407 of 23,434, while the other eleven runs pass. A 2.1 bench therefore fails on the release 2.0 RTL whatever the mode 3 run holds, and the plan puts that run within the twelve. A mode 3 run on the release 2.0 RTL also stops at its first 50 requests, before its cases past 32,768 packets (``shift`` 15) or 65,536 (the wrap) are compared, so a run whose later cases compared nothing would pass the check as well.
     - minor
     - The mode 3 cases stay a part of one of the twelve runs, because the release run counts mutants by the design's own runs alone, but the part can also be run alone. The check runs it alone on the release 2.0 RTL and records its first failing line. Each listed part of the rule also gets a faulty 2.1 RTL that the part must fail: mode 3 without the first-N part, without the every-Nth part, with the wrapped bit ignored, and with ``MIRRORS`` adding the two parts.
     - the ``mode3`` test on the release 2.0 RTL (``make metal-bench-2.0``) and on the four faulty RTLs (``make mode3-cases``), each of which fails
   * - DR-37
     - The ``workload`` run gives 5,600 mirror requests on release 2.1 against 5,156 on release 2.0, because its class 7 now mirrors the first five packets and every fourth packet of each of its flows. The power on the sign-off workload (93.4 mW at TT in the integration notes and the README) and the idle-power ratio are measured on this run, so the release 2.0 figures do not describe release 2.1, although only four nets differ. The same case is what a driver written for release 2.0 that parks a class at mode 3 meets on a 2.1 chip.
     - minor
     - Release 2.1 quotes power and idle power measured on the ECO layout with the 2.1 bench, beside the release 2.0 figures. The integration notes give this case to drivers and say that a class is turned off with mode 0, which keeps ``limit`` and ``shift``.
     - the sign-off run of release 2.1 (run 10: power 93.4 mW on the workload), ``make metal-checks`` (idle power 9.67% of full load); integration notes, "Release 2.1"
   * - DR-38
     - Read after the ECO was built, against the 2.0 and 2.1 netlists: the tie of ``_40159_/B`` and ``_40122_/C`` to ``spare_02_06_inv0`` that replaced the reviewed pin move. The case holds. The inverter's input stays on ``spare_02_06_low``, which the group's TIELOx1 ``spare_02_06_tie`` drives, and that net with its 20 inputs and the group's other eleven cells are the same in both DEFs, so the output is high and the spare list holds. B high leaves the AND3 as the compare and ``mode[0]``, and C high leaves the OA211 as its OR term and ``mode[1]``. In timing the tie cell starts no path, and the constant disables B to Y of ``_40159_``, C to Y of ``_40122_`` and the inverter's arc. The paths of ``net265`` (+183.1 ps at SS on 2.0) and of ``net264`` into ``_40122_`` (its worst, +154.6 ps) go, and the 107 endpoints keep their setup and hold checks through the other pins. The other arcs keep their tables, because those of the AND3 and from A1 and A2 of the OA211 have no condition and every arc from B of the OA211 requires C high, and the SDC names no pin or net of the tie. In scan test, stuck-at-1 on either tied pin or on ``mode3_tie_high`` cannot be detected. Stuck-at-0 on a tied pin equals stuck-at-0 on its gate's output, which a first-N capture in mode 1 or an every-Nth capture in mode 2 detects. The faults of ``rebuffer265``, whose output is now open, become undetectable.
     - already handled
     - None. Each undetectable fault holds a pin at the value that it carries, or lies on ``rebuffer265``, which has no function. ``mode[0]`` still reaches the mirror through C of the AND3 and ``mode[1]`` through B of the OA211, so no functional gate loses a detectable fault, and stuck-at-1 on the inverter's input and stuck-at-0 on its output become detectable. The 1.3 ps that the class rule path loses at SS come from the rerouted ``net264`` beside the mirror net, not from the constant (release 2.1 run record, "Timing through the changed nets").
     - equivalence in the sign-off run of ``fms_1g2_eco`` (run 10); ``make metal-net-timing`` (no path through ``mode3_tie_high``); the ``mode3`` test; the test faults by reading alone, since no test patterns are generated for the block (integration notes, "Scan and test")

Review of the release 1.2 plan
------------------------------

The plan for release 1.2 (the 1.0 GHz product with its power recovered, level ``fms_lp``) was read against the requirements, the release 1.0 specification and RTL, the release 1.1 patch, the macro clock gates of release 2.0, the release 2.0 run records and the limits of the level. No run was made for this reading.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - Fault
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-39
     - The first budget of 76 mW rested on the macro gates and on gates that are already open. On the sign-off workload (one descriptor a cycle for 20,000 of about 23,400 cycles) the 77.1 mW of macro power of release 2.0 at 833 ps holds 33.6 mW of flat supply figure and 1.8 mW of leakage, which do not scale with the clock, so gated macros take about 64.5 mW at 1.0 ns and the block about 77.7 mW. The key, stage and counter gates of release 1.0 are open in every loaded cycle, standard-cell leakage is 0.02 mW and the clock network about 2 mW.
     - serious
     - The goal is 77.0 mW, and the plan names the savings that act in loaded cycles: the row-age bank gated by row group, the write bus of the table not written held, drive strength where the period leaves slack, and the clock tree. The work starts from a measured breakdown of the routed release 1.1 layout.
     - the breakdown by class and unit in the run record ahead of the RTL, each step's measured gain, and ``power_mw`` of the whole sign-off run of ``fms_lp`` against its goal
   * - DR-40
     - Release 1.0's chains cannot hold the spare flip-flops. Eleven ``clk`` chains of at most 400 hold 4,400 flip-flops and release 1.0 fills 4,376. The spare plan of release 2.0 adds about 50 on ``clk``, so the stitch stops with a chain of 401, as in release 2.0's first layout, and the same netlist starts above the 50% ceiling of release 1.0.
     - serious
     - Release 1.2 states its own chain length (at most 420) with the shift length in the chain table, and its own utilization ceiling from a trial placement's overflow.
     - the scan shift script on the routed layout, the chain table in the views, and ``make lp-layout-check``
   * - DR-41
     - A clock-gate check that the gated register keeps the state of the ungated design fails on correct RTL: the S0 key behind its valid gate would load whatever the port holds in an empty slot if it were ungated, so such a check either fails or is weakened until it proves nothing.
     - moderate
     - The check shows that a gated register or macro is read only in cycles in which its value equals the ungated design's, or that the ports equal those of the ungated RTL, and it is seen to fail on an RTL whose gate closes one cycle early.
     - ``make lp-gate-proofs`` and ``make lp-gate-proofs-selftest``

Review of the release 1.3 plan
------------------------------

The plan for release 1.3 (mode 3 on the 1.0 GHz product as a metal-only ECO on the routed release 1.2 layout, level ``fms_lp_eco``) was read against the requirements and the plans of releases 2.1 and 1.2. The reading found no fault in the mode 3 rule at ``limit`` 0, at ``shift`` 0 and 15, or across the count wrap, and put the ECO's power at about 6 uW (25 fF at 0.7 V and 1 GHz). No run was made for this reading.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - Fault
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-42
     - The base check holds instances, not wires. No routed database or GDS is committed, so the ECO starts from a rebuilt 1.2 layout. A rebuild whose placement, tree and fill match the manifest, but whose router put one signal net on other M6 or M7 tracks, passes the manifest check. The frozen table then holds the rebuilt upper layers, the mask comparison against the rebuild lists lower layers only, and the M6 and M7 of release 1.3 differ from the masks of the released 1.2 without any check showing it.
     - serious
     - A digest of each GDS layer of the released 1.2 build (merged geometry, pinned thread count) is committed beside the manifest, each written by a committed generator. The stage streams its base DEF as the flow does and stops on a base that differs from either record, until the cause is found and recorded. The list of changed masks compares the 1.3 GDS with the committed digests.
     - ``make lpeco-base-cases`` (a filler moved stops at the manifest, an M7 wire moved by one track stops at the digest, and the router runs in neither); the manifest and digest lines of the stage log; ``make lpeco-masks``; release 1.3 run record, "Base checks"
   * - DR-43
     - Orientation flips and threshold-voltage swaps escape the goals, and the planned frozen table had lost the base layers and pins. The goals count cells added, removed, moved or resized, and a mirrored cell or a same-footprint swap of flavour made by a repair in a second attempt is neither. The planned table named M6 and up, the clock nets, the tracks and the grid but not the base layers, the pins (on M4 and M5, which the ECO may route on), the pin order or the outline, so sign-off would pass a release with changed base masks.
     - serious
     - No step of the ECO sizes, swaps flavour or mirrors a cell, and the stage only moves pins and routes the changed nets. The manifest of the 1.3 layout must equal the 1.2 manifest after the stage. The frozen table holds the base layers, the whole clock tree, the pins, the pin order and the outline as in release 2.1, and every wire and via layer from M6 up.
     - ``make lpeco-manifest-after``; the frozen and goals checks of the whole run of ``fms_lp_eco`` (run 12); ``make lpeco-check-pins``
