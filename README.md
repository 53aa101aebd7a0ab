# Khunjerab-FMS

Khunjerab-FMS is the flow-aware mirror sampler of one ingress pipeline of a 12.8 Tb/s switch. Each 1.0 GHz cycle it takes one 384-bit descriptor from the parser, hashes the 320-bit flow key with a Toeplitz hash, looks the flow up in two tables of seven ways held in fourteen 128x64 two-port SRAM macros, updates the flow's packet count and last-seen time, and decides by the flow's sampling class (first-N or every-Nth) whether to send a 96-bit mirror request to the replication engine. Configuration packets travel in the same stream. The block is built in ASAP7 as one flat level.

Two products are current: the 1.0 GHz product (release 1.3, level `fms_lp_eco`) and the 1.2 GHz speed grade (release 2.1, level `fms_1g2_eco`, core clock 833 ps). Both keep the outline, pins, port budgets and reserved tracks of release 1.0, so either drops into the same chip floorplan.

![Routed layout](runs/fms_routed.png)

The picture shows the routed release 1.0 block, 195.48 x 97.74 um, with the hash in the west, the seven table 0 macros along the north edge and the seven table 1 macros along the south edge, match and update between the rows, the root-level clock gates at the centre, and decide and the output registers in the east.

## Targets

| Target | Limit | 1.0 GHz product, release 1.3 | 1.2 GHz grade, release 2.1 | Source |
|---|---|---|---|---|
| Sign-off verdict of the release run | SIGNOFF PASS | PASS, 31 passed | PASS, 31 passed | `make signoff-X.Y` |
| Core clock period | per product | 1.0 ns | 833 ps | sign-off limits |
| Throughput | 1 descriptor per cycle | 1 | 1 | sign-off, testbench `workload` |
| Descriptor to mirror decision | at most 10 cycles | 9 | 9 | sign-off, testbench `workload` |
| Setup, functional, SS / TT / FF (5% OCV, 30 ps uncertainty) | WNS >= 0 | +72.1 / +298.3 / +375.1 ps | +38.2 / +159.6 / +200.4 ps | sign-off `slack` |
| Setup, shift, SS / TT / FF | WNS >= 0 | +5.37 / +5.87 / +6.14 ns | +5.23 / +5.78 / +6.08 ns (2.0) | sign-off `slack` |
| Hold, SS / TT / FF | WNS >= 0 | +38.4 / +22.8 / +12.5 ps | +40.7 / +26.9 / +13.2 ps | sign-off `slack` |
| Time crossing into `clk` at SS: latest of the 49 first synchronizer stages, worst slack | one `clk` period | 204.7 ps, +745.6 ps | 213.5 ps, +567.4 ps | sign-off `slack`, `make lpeco-crossing`, `metal-crossing` |
| Power on the workload at TT | per product | 76.69 mW, goal at most 77.0 mW | 93.4 mW, no goal | sign-off `power_mw` |
| Static IR drop VDD / VSS | at most 3%, macro power per product | 1.48% / 1.65% at 2.0 mW a macro | 1.78% / 1.98% at 2.4 mW a macro | sign-off `ir` |
| Standard-cell idle power against full load | at most 15% | 8.43% | 9.67% | own checks |
| SLVT share of cells | at most 25% | 7.47% of 41,929 | 7.43% of 43,450 | own checks |
| Clock trunk on M6 and M7, reserved tracks | no fault | pass (28 trunk nets) | pass | own checks |
| Scan chains | every chain shifts, at most 420 flip-flops | 12 of 12, longest 407 | 12 of 12, longest 402 (2.0) | own checks |
| Unknown control output after reset | none | none | none | own checks, four-state run |
| DRC, LVS, router markers | none | none | none | sign-off `drc`, `lvs`, `routing` |
| Die area | 19,106.0 to 19,106.5 um2 | 19,106.2 um2 | 19,106.2 um2 | sign-off `goals` |
| Starting utilization | at most 52% | 50.46% (1.2) | 50.95% (2.0) | layout check |
| Cells of the synthesized netlist | bound 72,000 | 36,255 (1.2 layout: 35,917) | 36,111 (2.0 layout: 36,748) | sign-off `size` |
| Cells added, removed, moved, resized, and nets rerouted by the ECO | 0 each, at most 3 nets | 0, 0, 0, 0, and 3 | 0, 0, 0, 0, and 3 | sign-off `goals` |
| Spare cells in use | | 1 of 312 (`spare_02_05_inv0`) | 1 of 312 (`spare_02_06_inv0`) | spare list of the views |
| Abstract pins against release 1.0 | all equal | 563 of 563 | 563 of 563 | view check of the pins |
| Timing model against the routed block | within 2 ps | 1.6 ps | pass (2.0: 1.6 ps) | view check of the model |
| Line and branch coverage, design's own runs | 90% | 100%, 100% | 100%, 100% | sign-off `coverage` |
| Mutants caught, design's own runs | 85%, 70% | 27 of 30, 19 of 20 | 29 of 30, 17 of 20 | sign-off `mutants` |

The 1.0 GHz column comes from run 13 (`make record-1.3` at ad5efb5) and the release run of `make signoff`, signed off at commit 27d75fc on the layout of a9e3cca ([runs/release_1_3.rst](runs/release_1_3.rst)). Release 1.3 changes three nets in metal and leaves the rest of the release 1.2 layout as it was, so the figure marked (1.2) is that of run 11 (`make record-1.2`, commit e612d2b). The grade column comes from run 14 (`make record-2.1` at ad5efb5), signed off at commit 27d75fc on the layout of 444cfd8 ([runs/release_2_1.rst](runs/release_2_1.rst)). From ad5efb5 both releases bound the time crossing by one `clk` period, with unchanged layouts ([runs/time_crossing.rst](runs/time_crossing.rst)). Release 2.1 changes three nets in metal and leaves the rest of the release 2.0 layout as it was, so the figures marked (2.0) are those of run 9 (`make record-2.0`, commit 60b6731). The runs are recorded in [runs/signoff.csv](runs/signoff.csv). The own checks and view checks run as `make lpeco-checks`, `lpeco-check-model` and `lpeco-check-pins` on the 1.0 GHz product and `make metal-checks`, `metal-check-model` and `metal-check-pins` on the grade. Power and IR drop rest on the macros' typical-only view and on a flat power per macro, so they are estimates, and DRC is sampled on 40 of the die's 200 windows per draw.

## Building

The project needs the installed sign-off command `signoff`, whose SIGNOFF PASS alone is the project's sign-off, the ASAP7 platform in `$FLOW_HOME`, OpenROAD, KLayout, Verilator and the design tools listed with their versions in [tools/README.rst](tools/README.rst), which also says which tool runs each step.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command, as run by CI |
| `make signoff` | all six releases, each with its layout, views, release run, own scripts and view checks, in four lanes side by side |
| `make signoff-1.0`, `signoff-1.1`, `signoff-2.0`, `signoff-2.1`, `signoff-1.2`, `signoff-1.3` | one release each |
| `make lp-final`, `make lp-handoff` | release 1.2: every stage of its layout and its views in `build/lp` |
| `make lpeco-stage`, `make lpeco-handoff` | release 1.3: the ECO stage on the routed 1.2 DEF and its views in `build/lpeco` |
| `make metal-stage`, `make metal-handoff` | release 2.1: the ECO stage on the routed 2.0 DEF and its views in `build/1g2eco` |
| `make lpeco-checks`, `make metal-checks` | the own scripts on the two current layouts |
| `make record-1.3`, `make record-2.1` | the whole sign-off run of a current release, with its figures written to `runs/signoff.csv` |
| `make help` | every target |

`make help` lists every target, and the commands of each release are listed in the [release notes](doc/releases.rst#commands). `build/` may be a link to a folder elsewhere. A stage is rebuilt when the content of its inputs changes.

## Continuous integration

CI runs `bash .ci/run`, which runs 28 steps as a pool of jobs, six at a time with three sign-off threads each, after the copies of the tree are made: for every release its testbench, mutants, coverage and early sign-off, the extra benches of releases 2.0, 1.2 and 1.3 and the counter proof of release 2.0, and for releases 1.0, 2.0 and 1.2 the layout through detailed placement with its layout check and the equivalence of the placed netlist. The ECO releases 1.1, 2.1 and 1.3 take their early sign-off on their synthesized netlists. Only `make signoff` runs routing, the ECO stages with their base checks, the hand-off views, the release runs, the own scripts, the view checks, the runs that must fail on older or faulty RTL, and the proofs. On a fresh clone with an empty home it passed in 532 s (9 minutes) at commit c22a65a with nothing beside it, in 781 s at f07a800 beside the first lanes of a `make signoff`, and in 1252 s at 6c3e28b, where the serial CI of release 1.2 had taken 30 minutes. The time of each step is in [runs/ci_timing.rst](runs/ci_timing.rst).

## Releases

| Release | Level | What it is | Signed off at | Status | Notes |
|---|---|---|---|---|---|
| 1.0 | `fms` | the block at 1.0 GHz | 60e6986 (layout of d3d450b) | signed off; open: estimates on the macros' typical-only view, sampled DRC, reset ports looser in the timing models, test-mode capture not timed, time crossing bounded by one `tb_clk` period | [Release 1.0](doc/releases.rst#release-1-0) |
| 1.1 | `fms_eco` | steps back of the time base, an ECO on the 1.0 database | 0c8741d (figures at 405bd13) | signed off, release run passes from 444cfd8; open: m108 without proof on 1.1, `tb_time` loads only inside a reset, time crossing bounded by one `tb_clk` period | [Release 1.1](doc/releases.rst#release-1-1) |
| 2.0 | `fms_1g2` | the 1.2 GHz speed grade, a new layout | 60b6731 | signed off, release run passes from 444cfd8; open: the S2 and S0 key gate survivors without proof, time crossing bounded by one `tb_clk` period | [Release 2.0](doc/releases.rst#release-2-0) |
| 2.1 | `fms_1g2_eco` | sampling mode 3 on the grade, in metal | 27d75fc (layout of 444cfd8) | signed off, current 1.2 GHz grade, time crossing bounded by one `clk` period; open: survivor proofs not run on 2.1 | [Release 2.1](doc/releases.rst#release-2-1) |
| 1.2 | `fms_lp` | the 1.0 GHz product with its power recovered | e612d2b | signed off; open: 0.33 mW to spare on power, S2 gate survivor without proof on its RTL, time crossing bounded by one `tb_clk` period | [Release 1.2](doc/releases.rst#release-1-2) |
| 1.3 | `fms_lp_eco` | sampling mode 3 on the 1.0 GHz product, in metal on the 1.2 layout | 27d75fc (layout of a9e3cca) | signed off, current 1.0 GHz product, time crossing bounded by one `clk` period; open: estimates on the macros' typical-only view, sampled DRC, the row-age test not counted at release | [Release 1.3](doc/releases.rst#release-1-3) |

The [release notes](doc/releases.rst) keep each release's figures, commits, and closed and open items, with the RTL freeze and the release runs of 1.1 and 2.0.

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with the pipeline, table rules, clocking, floorplan and power grid
- [doc/interface.rst](doc/interface.rst): ports, packet formats, registers and the outcome wherever requests meet
- [doc/design_review.rst](doc/design_review.rst): the review of the plan and the runs that cover each fault
- [doc/integration.rst](doc/integration.rst): views, pins, supply feed points, clocks and constraints for the chip integrator
- [doc/releases.rst](doc/releases.rst): the release notes, with every release's figures, commits, closed and open items, and the commands of each release
- [views/](views/): the abstract, the timing models, the constraints and the chain table handed to the chip, generated by `make handoff`
- [eco/](eco/): the release 1.1 change and the runs of the derived trees, as patches applied to a copy of the tree, the release 2.1 patch and rewire list, the release 1.3 trim and rewire lists, and the bound on the time crossing of releases 1.3 and 2.1
- [fms_1g2/](fms_1g2/): the release 2.0 files that differ from the release 1.1 tree (RTL, constraints, layout settings and the spare-cell stage, the counter test)
- [fms_lp/](fms_lp/): the release 1.2 files that differ from the release 1.1 tree
- [runs/](runs/): the records of the runs that decided something
