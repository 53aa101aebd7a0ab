Second routed layout
====================

Run 2 carries the fixes of run 1: scan outputs gated by ``test_mode``, bare ports buffered after the
tree, setup repair aiming 40 ps higher, and the crossings listed. Placement came back at +57 ps.

=====================  ==========================  ===========================
Check                  Run 1                       Run 2
=====================  ==========================  ===========================
gatesim                10 of 20, scan_out 0xfff    20 of 20
power, ir              no run, bench failed        power passes, drop 5.6% VDD, 6.5% VSS
crossings              1,791 unlisted              8 of 8
port_buffers           30 ports                    1 port (tb_rst_n)
setup func SS          -21.8 ps, 10 endpoints      -28.5 ps, 7 endpoints
router markers         1,259                       1,258
lvs shorts             1                           2
=====================  ==========================  ===========================

The reset assertion path stays short. Repair at global route ended at -47 ps on the flow's estimate
and gave up on it (RSZ-0062), so the higher aim bought nothing there. The path runs from the north
pin through nine gates into ``u_match.window_start``, and it needs a shallower reset path into those
registers or a later bound.

The drop comes from the bump plan of the integration notes, 16 um pads on a 40 um pitch. The worst
points are the macros between bump columns (``g_table[1].g_way[4]`` at (124.4, 17.7) um). With the
mesh fed over all its straps the same grid was estimated far below the limit, so the bump pitch, not
the grid, sets the drop.

The router markers and the LVS shorts are those of run 1, at the west pin edges of ways 1 and 3. A
new slew miss (``hold7100``, 346 ps against 320 ps) comes from a hold buffer added after the last slew
repair of the global route stage, and ``tb_rst_n`` drives the time-valid flag's clear with no buffer.
