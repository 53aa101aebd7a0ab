Third routed layout
===================

Run 3 closes the open items of run 2 and is the first layout to pass the whole sign-off run
(``SIGNOFF PASS``, 28 checks passed, none failed). The fixes went in one at a time, each judged by
the router's report or by sign-off runs limited to the checks concerned, before the whole run.

Macro pin edges
---------------

The markers of run 2 sat at the west pin edges of ways 1 and 3 only. Ways 5 and 6, in the same
orientation, routed clean, so the edges were compared. At ways 1 and 3 an M5 track ran straight over
the pin column (x = 85.164 and 111.900 um, with the pins from 85.158 and 111.888 um), while at ways 5
and 6 the nearest track lay 6 nm west of the pins. With a track over a pin the router reached it by a
via from M5, and the via's M4 pad ran 55 nm east into the macro, onto the ends of the M4 supply
stripes that begin 48 nm inside the edge:

::

    - _03964_ ( g_table\[0\].g_way\[1\].u_sram.u_macro rdata_out[3] ) ...
      NEW M4 ( 85170 63132 ) RECT ( 5 -12 55 12 )
      NEW M4 ( 85164 63132 ) VIA45

The floorplan now steps each macro column by whole sites until its pins lie between two M5 tracks,
6 nm clear of the nearer one, as at ways 5 and 6. The router then reaches every pin on M4 from
outside. The remaining 12 markers were M1 to M3 spacing between back-to-back macros, which rounding
to the site grid had left 10 nm apart; they now stand one site apart.

V1 corner spacing
-----------------

The 63 V1.S.3 markers all lay at the outer cuts of the grid's rail via arrays, the three-cut V1 under
each M5 strap, against a V1 on the next M2 track 27 nm above or below. The deck asks 30 nm corner to
corner there and the router holds the LEF's 18 nm. A V1 obstruction round each array took the router's
own vias away (63 markers to 7 with 12 nm, 8 with 30 nm). The rest were the V1 cuts inside the scan
flip-flops (the ``SE`` pin at 27 nm from the rail) and the large clock gates, which placement puts
beside an array. Before detailed routing the flow now drops the array cuts within 31 nm of such a cell
cut: 413 arrays keep one or two cuts and 7 lose their V1, and every rail stays joined to its other
straps. Three draws of DRC windows found no V1.S.3 marker.

Supply drop
-----------

Power losses in the grid, from the currents that the drop analysis reports and the kit's sheet
resistances, showed where the drop built up:

==============================  ==================  ==================
Loss (mW), VDD / VSS            Run 2               Run 3
==============================  ==================  ==================
M8 straps                       1.48 / 2.72         0.69 / 0.80
M9 straps                       1.10 / 1.60         0.51 / 0.54
via stacks M5 to M8             1.16 / 1.06         0.54 / 0.52
whole grid                      4.41 / 6.16         2.09 / 2.21
==============================  ==================  ==================

The current from each pad reached the macros between bump columns over the thin M8 straps (0.2 um
every 2.56 um), fed by the one or two M9 straps under the pad. An M8 strap cannot be wider than the
gap between two reserved M6 tracks, since its via stacks to M5 pass M6 and M7 (0.4 um left 5,755
vias unbuilt). The M8 straps are therefore 0.25 um every 1.28 um, and the M9 straps 1.5 um every
5.12 um, so two or three lie under every pad. M8 every 0.64 um was tried too and left 811 gcell
edges over capacity at global route, from the stacks on M6. M9 straps of 1.6 um at that pitch broke
the wide-metal spacing of 1.0 um. The bump plan is unchanged.

Timing and ports
----------------

The reset bound of the shared constraints cleared the rst_n assertion path (run 2: -28.5 ps). Slew
repair now follows the hold repair at global route, which fixed the hold buffer slew (346 ps before,
214 ps worst now). Port buffering after repair counts a hold buffer as a buffer, and a scan input or
an asynchronous clear as logic, so ``tb_rst_n`` and the scan inputs got their buffers. With a hold
margin of 5 ps, sign-off read +0.4 ps at FF on the macro write masks, so repair now aims 10 ps.

Results
-------

===========================  ==============================  ==============================
Check                        Run 2                           Run 3
===========================  ==============================  ==============================
router markers               1,258                           0
routing shorts               204                             0
LVS shorts                   2                               0
DRC M4, M5, V5 spacing       8 markers                       0
DRC V1.S.3                   63                              0
drop VDD, VSS                5.56%, 6.52%                    2.45%, 2.59%
slew                         346 ps at ``hold7100/Y``        214 ps at ``hold4818/Y``
port_buffers                 ``tb_rst_n``                    none
setup func SS                -28.5 ps                        +75.7 ps
hold, least of all corners   +7.3 ps                         +4.9 ps
trunk guides below M6        570 of 1,074, all at pins       700 of 1,364, all at pins
===========================  ==============================  ==============================

The stage figures were: tree setup +7.2 ps, global route +57.6 ps after repair with hold +30.0 ps
(SS) and +9.9 ps (FF), 23 gcell edges over the adjusted capacity with free tracks, and no router
marker, wiring fault or antenna violation. The flow's own final extraction reads hold -21.2 ps at FF
on register paths into the macros, against +4.9 ps at sign-off. The trunk check and the reserved track
check pass on the routed DEF, and a clean checkout rebuilt the same DEF. The trunk guides below M6
were pin access in run 2 as well: the global route report now tells them apart and fails the stage on
any other.

Left unchecked
--------------

DRC runs on 40 of the 200 windows of the die. The whole run's draw and two more (``--seed`` 5 and 9)
were clean on this layout, so some windows were never checked. The macros have no layout
and a typical view only, so their timing, power and drop are estimates. The hold margin at FF is
4.9 ps.
