Release 1.2: the drive strength recovered after the tree (step 5)
=================================================================

Step 5 of the release 1.2 power recovery is the power recovery pass in the clock tree stage of ``fms_lp`` (``fms_lp/flow/cts.tcl``), which runs after the setup repair and before the hold repair and resizes cells wherever 30 ps of setup slack remain. It was expected to give up to 0.3 mW of the logic's 6.1 mW, and the step table of "Release 1.2: power recovery of the 1.0 GHz product" (section "Each step, measured") gives 76.97 mW for step 4 and 76.93 mW for step 5, at a cost of 5.7 ps of setup at SS after the tree (+14.4 against +8.7 ps).

Cells resized
-------------

The release's own database after the tree is step 5, and the step 4 copy was built through the tree beside it. The two are the same layout up to the recovery: the netlists of synthesis and placement are equal byte for byte, and in both the tree timing reads +45.4 ps at SS before repair and the setup repair resizes 13,909 cells. The two DEFs after the tree hold 43,064 instances by the same name outside the hold buffers, and 3,589 of them have another master in step 5. That is exactly the count of the recovery in the release's stage log, which gives 602 cells sized up, 479 down and 2,508 threshold swaps. The stage reports and the two power breakdowns read:

::

   step 4  timing: cts setup 14.4 ps slow, 203.7 ps fast (tns 0.0), hold 43.7 ps slow, 20.0 ps fast
   step 5  timing: cts setup 8.7 ps slow, 210.0 ps fast (tns 0.0), hold 44.9 ps slow, 20.0 ps fast
   layout step4: power 76.97 mW, instances 48.97 mW, flat macro supply 28.00 mW
   layout step5: power 76.93 mW, instances 48.93 mW, flat macro supply 28.00 mW

The hold buffers (2,375 in step 4, 2,371 in step 5) are left out of the comparison, because the hold repair names them from the same counter in both layouts. The saving of each kind is the change in leakage and internal power of its cells in the per-instance power tables at TT, plus the switching power of their own input pins, from the Liberty pin capacitance at TT, 0.7 V and the toggle rate of each pin in the sign-off activity. The activity of steps 4 and 5 is equal on all 150,705 pins outside the hold buffers, so every difference comes from the cells.

=====================  =====  ================================  =======  ========  ==========  =====
Kind                   Cells  Most frequent change              Leakage  Internal  Input pins  Total
=====================  =====  ================================  =======  ========  ==========  =====
threshold raised       2,105  NOR2xp33 L to R (133)             7.80     16.51     2.41        26.72
threshold lowered      243    INVxp33 R to L (31)               -0.47    -1.20     -0.21       -1.89
inverters downsized    584    INVx1 R to INVxp33 R (100)        0.41     2.23      4.35        6.99
buffers downsized      204    BUFx5 R to BUFx4 L (50)           -0.22    2.79      0.68        3.25
logic downsized        113    NAND2xp5 R to NAND2xp33 R (9)     0.31     1.62      0.29        2.21
registers downsized    121    SDFHx2 R to SDFHx1 R (61)         0.06     2.26      -0.30       2.02
inverters upsized      69     INVx2 SL to INVx3 SL (12)         -0.13    -0.19     -0.43       -0.75
buffers upsized        56     BUFx5 SL to BUFx6f SL (8)         -0.27    -0.66     -0.01       -0.94
logic upsized          22     AND2x2 SL to AND2x4 SL (2)        0.00     -0.02     -0.04       -0.07
registers upsized      72     SDFHx1 R to SDFHx2 R (51)         -0.04    -0.69     -0.05       -0.78
all                    3,589                                    7.45     22.63     6.68        36.77
=====================  =====  ================================  =======  ========  ==========  =====

Savings are in uW. A cell whose size and threshold both changed is counted by its size. The threshold raises are 1,328 cells from L to R, 717 from SL to L and 60 from SL to R. The 36.8 uW of the resized cells agree with the 35 uW between the two power tables (48.967 against 48.931 mW), and the rest lies in the hold buffers and in the loads of the cells that were not resized.

Why the gain is small
---------------------

The recovery resizes only data-path cells on paths with more than 30 ps of setup slack, so it never reaches the macros (36.54 mW in the power table, with 28.0 mW of flat supply beside it) or the clock network (2.41 mW). That leaves 10.0 mW of registers and logic out of 76.97 mW. Within them the reach is narrower again. The 3,589 resized cells drew 0.69 mW in step 4. The hash draws 5.05 mW, half of the registers and logic, but only 406 of its 19,805 cells were resized, and they drew 0.15 mW. Most of the resized cells are in units that switch little: 817 in the match unit, 656 in the row ages (0.10 mW for the whole unit), 499 in the decision unit and 394 in the time base.

On the cells that it reaches the recovery takes about 5% of their power (36.8 of 687 uW). Nearly two thirds of the changes are threshold swaps at the same size, and standard-cell leakage is only 0.04 mW of the 1.84 mW leakage at TT, so the 2,105 raises give 7.8 uW of leakage and 16.5 uW of internal power. The 1,022 downsized cells give 14.5 uW, half of it from inverters. The recovery's last pass repaired the margin that its earlier passes had broken, and there it upsized 219 cells and lowered the threshold of 243, which gave back 4.4 uW. The 193 registers that it resized change the clock load by less than 1 uW, because the clock pin of SDFHx1 is 0.48 fF against 0.47 fF for SDFHx2.

The expectation of up to 0.3 mW assumed that a twentieth of the whole logic's power could be recovered. The recovery reached 0.69 mW of the registers' and logic's 10.0 mW, and a twentieth of that is 0.04 mW.

Keeping the step
----------------

Step 5 saves 0.035 mW, which is 0.05% of the estimate, about a seventh of the 0.26 mW by which the estimate after the tree runs above the routed power, and a tenth of the 0.33 mW by which release 1.2 meets its 77.0 mW goal. It costs 5.7 ps of setup at SS after the tree. Release 1.2 keeps it, because its routed layout closes with +72.1 ps and is not rebuilt for this. A later layout should leave the line out wherever the setup after the tree is tight, since the gain is smaller than the error of the estimate, and should keep it only where the 5.7 ps are free.

Commands
--------

The step 4 copy was built at a330f3d with ``make lp-step-cts LP_STEP=4`` and its power was taken at 2e8386d with ``make lp-step-power LP_STEP=4``, which reproduced 76.97 mW. The view of the release's database after the tree, its sign-off activity, its power table and the table above come from ``make lp-step5-resized``, which writes ``build/lp-step5-view`` and only reads the release's folder. It reproduced 76.93 mW and fails unless the number of changed instances equals the last resize count of the release's stage log (with ``LP_STEP5_LOG=build/lp-step4/cts/stage.log`` it fails, because that log gives 13,909).

Not checked
-----------

Step 4 was not routed, so the routed cost and gain of step 5 are not measured, and every figure here is an estimate after the tree with placement parasitics. The sign-off power runs on both views end with SIGNOFF FAIL at extraction, because the nets are not routed, and only their activity is used. The slack of the hash paths after the tree was not read, so it is not shown that they lie under the 30 ps margin, and no other margin was tried. The savings are at TT alone, and the input pin column leaves out the wire load, which resizing does not change.
