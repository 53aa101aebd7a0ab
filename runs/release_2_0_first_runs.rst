Release 2.0: first runs at 833 ps
=================================

These runs came before any RTL change of release 2.0 (see the specification, "Release 2.0 at 1.2 GHz"). They time and analyse the routed release 1.1 layout at the grade's clock, and place and route the release 1.1 RTL synthesized for it. ``make grade-time-1.1`` repeats the timing, and ``make grade-final`` on the tree of commit 19d3444 repeats the trial layout (run 7).

Release 1.1 layout at 833 ps
----------------------------

The routed layout of release 1.1 (run 6) was timed by the flow with the grade's constraints, in each mode at SS, TT and FF, and sign-off ran its ``slack``, ``power`` and ``ir`` checks on it with the grade's configuration (``-D layout=build/eco/final``). Both gave the same slack.

====================  ==========  ==========  ==========
Figure                SS          TT          FF
====================  ==========  ==========  ==========
setup, func (ps)      -131.5      +104.9      +187.3
setup, shift (ns)     +5.226      +5.787      +6.063
hold, func (ps)       +43.9       +28.9       +14.4
====================  ==========  ==========  ==========

At SS 815 endpoints miss, by 53.49 ns in all. ``scripts/endpoint_cones.py`` groups the failing paths of the flow's summary by start and end bus::

   start bus                                        end bus                                           ends  worst ps
   s6_kind[*]                                       u_decide.g_counter[*].value[*]                      32    -131.5
   g_table[*].g_way[*].u_sram.u_macro/rdata_out[*]  u_match.way_reclaim[*]                               8    -119.7
   u_timebase.u_time_sync.sync_out[*]               u_match.row_age[*]                                 512    -118.1
   g_table[*].g_way[*].u_sram.u_macro/rdata_out[*]  u_match.way_free[*]                                  8    -116.4
   g_table[*].g_way[*].u_sram.u_macro/rdata_out[*]  u_match.way_live[*]                                 10    -113.8
   u_timebase.u_time_sync.sync_out[*]               u_match.u_gate_age.u_icg/ENA                         1    -105.4
   u_timebase.u_time_sync.sync_out[*]               u_match.recent_start[*]                              9    -105.1
   s6_valid                                         u_decide.g_counter[*].value[*]                      31    -104.9
   u_timebase.u_time_sync.sync_out[*]               u_match.window_start[*]                             14     -60.9
   u_match.ahead_row[*]                             u_update.port_data[*]                               20     -51.5
   u_config.secret_active[*]                        u_hash.partial_q[*]                                 10     -50.9
   u_match.ahead_aged                               u_update.write_enable[*]                            14     -47.1
   u_update.port_full[*]                            g_table[*].g_way[*].u_sram.u_macro/wmask_in[*]      44     -45.4
   u_match.scrub_interval[*]                        u_match.scrub_row[*]                                 3     -44.8

Nineteen more pairs lose less, down to -4.1 ps. The cones are the 40-bit counter carry in S7, the S4 time step from the synchronized time into the row ages and the age windows, the S4 age compares of the macro read data, the S6 write port data and masks, and the S1 hash partials. The worst counter path is 25 gates of OR and AND, a ripple carry that synthesis chose at 1.0 ns, and the way compares are a chain of nine OA332 gates behind the macro access.

The drop analysis of sign-off at 833 ps with 2.4 mW a macro read 2.943% on ``VDD`` and 3.108% on ``VSS`` (limit 3%), 21.8 mV at macro ``g_table[0].g_way[1]`` at (89.9, 79.2) um, for 141.4 mW on the workload. Of that, 125.8 mW is the macros' and 15.6 mW the standard cells'. The macro's Liberty charges 1.345 pJ on every edge of ``rclk`` and of ``wclk``, used or not, which at 833 ps is 6.5 mW a macro for the clocks alone, so the grid carries mostly clock energy of the macros. Cutting the standard cells' power cannot bring 3.108% under 3%; gating the macros' clocks can.

Trial layout of the release 1.1 RTL (run 7)
-------------------------------------------

The release 1.1 RTL was synthesized for 833 ps with the release 1.0 script and placed and routed by the flow with the spare cells, in the release 1.0 floorplan and grid.

===================================  ====================================
Figure                               Run 7
===================================  ====================================
cells (synthesized)                  36,112 (release 1.1 at 1.0 ns: 35,702)
SLVT share (synthesized)             4.7%
starting utilization                 50.54% (5,301.3 um2 of cells, 3,932.5 um2 of macros)
spare cells                          26 groups, 312 cells, 52 flip-flops
placement, worst setup (SS)          +42.4 ps
placement, global route overflow     25 gcell edges, each with free tracks
global route after the tree          49 gcell edges over the adjusted capacity, all with free tracks
routed, setup func SS / FF           +23.5 / +196.3 ps
routed, hold func SS / FF            +37.9 / +16.4 ps
routed, setup shift SS               +5.276 ns
detailed route                       0 markers, 0 antenna violations
standard-cell area (routed)          5,605 um2
chains                               11 of 401 on clk, 151 on tb_clk
===================================  ====================================

Synthesized for the clock, the cones of the list above close without an RTL change. The worst routed endpoints are the class rule register in S6 (+23.5 ps) and the row ages (+28.3 ps); the counters and the way compares have more than 38 ps. The RTL changes of release 2.0 are therefore taken from the deepest of the listed cones (the counter carry and the S4 time step) and from the supply drop (the macro clocks), and the rest is left to synthesis.

Utilization ceiling
-------------------

The netlist alone starts at 50.54%, over the 50% ceiling of release 1.0. At that utilization, with the spare cells, placement left 25 gcell edges over capacity and the router found free tracks for each, and detailed routing ended with no marker, so the outline still routes with margin. Release 2.0 holds its starting utilization to 52%, which leaves room for the split counters and the macro clock gates (about 0.2 points) and for synthesis at a lower slack, while staying within 1.5 points of the run that routed clean.

Test pins
---------

The flow constraints bound ``scan_en`` and ``test_mode`` by a fixed 1000 ps from the port, the bound they had at 1.0 ns, in place of one core period into ``tb_clk``. The pins are static while the functional clocks run, and sign-off times them only in shift mode. In run 7 the worst path from a test pin had +359.0 ps into a ``clk`` register and +230.6 ps of recovery at the time-valid flag, far from the worst paths.

Locked testbench at 833 ps
--------------------------

On the release 1.1 RTL at 833 ps, 16 of the 17 runs pass. ``reset_interplay`` stops in the model::

   BENCH ERROR cycle 1052: model: slot 1044: whether the core time is known in its S4 cycle is not known

The run starts the time base 13 cycles into an 18-cycle gap between rounds of descriptors, so that at 1.0 ns no descriptor meets the cycles in which the first time may or may not have reached the core. The tb_clk edges are fixed in absolute time, so at 833 ps the same window spans more core cycles and reaches the descriptor of slot 1044, and the model cannot tell the outcome. The RTL is not involved, and the run fails in the same way on every RTL of release 2.0. It stays in as a listed miss.
