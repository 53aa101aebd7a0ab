# Khunjerab-FMS

Khunjerab-FMS is the flow-aware mirror sampler of one ingress pipeline of a 12.8 Tb/s switch. Each 1.0 GHz cycle it takes one 384-bit descriptor from the parser, hashes the 320-bit flow key with a Toeplitz hash, looks the flow up in two tables of seven ways held in fourteen 128x64 two-port SRAM macros, updates the flow's packet count and last-seen time, and decides by the flow's sampling class (first-N or every-Nth) whether to send a 96-bit mirror request to the replication engine. Configuration packets travel in the same stream. The block is built in ASAP7 as one flat level.

![Routed layout](runs/fms_routed.png)

The picture shows the routed block, 195.48 x 97.74 um: the hash in the west, the seven table 0 macros along the north edge and the seven table 1 macros along the south edge, match and update between the rows, the root-level clock gates at the centre, and decide and the output registers in the east.

## Targets

The whole sign-off run on the routed layout gives SIGNOFF PASS, with nothing on the pending list, and the project's own sign-off scripts pass on the same layout. The figures below come from the recorded whole run (`make record`, layout of commit b726cbb, figures in [runs/signoff.csv](runs/signoff.csv)) and from `make checks` on that layout. The record of that run is [runs/review_fixes.rst](runs/review_fixes.rst).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput | 1 descriptor per cycle | 1.000 | sign-off, testbench `workload` |
| Descriptor to mirror decision | at most 10 cycles | 9 | sign-off, testbench `workload` |
| Setup at SS, 5% OCV, 30 ps uncertainty | WNS >= 0 | +109.4 ps (func), +6.67 ns (shift) | sign-off `slack` |
| Hold at SS and FF | WNS >= 0 | +45.3 ps at SS, +14.9 ps at FF | sign-off `slack` |
| SLVT share of cells | at most 25% | 7.23% of 39,295 standard cells | `make check-slvt` |
| Standard-cell idle power against full load | at most 15% | 10.72% (TT, routed parasitics) | `make check-idle-power` |
| Static IR drop per rail | at most 3% | 2.47% VDD, 2.60% VSS | sign-off `ir` |
| Clock trunk on M6 and M7 | every trunk net | 39 of 39 nets, lower layers only at pins | `make check-trunk` |
| Shapes on reserved M6 and M7 tracks | none | none | `make check-tracks` |
| Scan chains | every chain shifts | 12 of 12 | `make check-scan` |
| No unknown control output after reset | none | none (four-state run) | `make check-xprop` |
| DRC, LVS, router markers | none | none | sign-off `drc`, `lvs`, `routing` |
| Starting utilization | 46% at RTL freeze, at most 50% since | 48.82% in the frozen outline | `make layout-check` |
| Cells (planned size about 33,500 at seven ways, corrected from 50,000 by trial synthesis) | bound 67,000 | 33,373 | sign-off `size` |

Figures that involve the macros rest on their typical-only Liberty and on 2 mW per macro, so they are estimates. The DRC deck runs on 40 of the die's 200 windows per draw. Five draws were clean on the current layout ([runs/drc_windows.rst](runs/drc_windows.rst)), but the draws can overlap, so some windows may never have been checked. The flow's own extraction reads the hold at FF on the macro write-mask pins and scan inputs 27 ps lower than sign-off does.

## RTL freeze

The RTL was frozen at commit 027de18, with the outline (die 195.48 x 97.74 um, core 191.16 x 95.58 um). A second review of the plan then found two faults ([doc/design_review.rst](doc/design_review.rst), DR-13 and DR-15): flows whose buckets no operation reads at line rate were never aged, and the resets reached synchronous resets and clock-gate enables asynchronously. The RTL was changed for both (row ages, retiming flip-flops and a kit mux for the test-mode bypass, last functional change c600c9d, an assertion guard in 7121567). The outline stayed, and the starting utilization rose from 46.04% to 48.82%. A later RTL change needs a reason from a report, a review or a failing test.

## Building

The project needs the installed sign-off command `signoff` (its verdict is the project's sign-off), the ASAP7 platform in `$FLOW_HOME`, OpenROAD, KLayout, Verilator and the design tools listed with their versions in [tools/README.rst](tools/README.rst), which also says which tool runs each step.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: testbench, coverage, mutants, layout through detailed placement, layout check, early sign-off and equivalence (about 11 minutes) |
| `make signoff` | the routed layout, the hand-off views, the whole sign-off run and the own scripts (about 30 minutes) |
| `make handoff` | GDS, LEF, Liberty and SPEF per corner, SDC per mode, scan-inserted netlist and chain list in `build/handoff/` |
| `make synth` | synthesis into `build/synth/fms.v` |
| `make place` | floorplan, power grid, scan, placement and stitching into `build/place/` |
| `make help` | every target |

`build/` may be a link to a folder elsewhere. A stage is rebuilt when the content of its inputs changes.

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with the pipeline, table rules, clocking, floorplan and power grid
- [doc/interface.rst](doc/interface.rst): ports, packet formats, registers and the outcome wherever requests meet
- [doc/design_review.rst](doc/design_review.rst): the review of the plan and the runs that cover each fault
- [doc/integration.rst](doc/integration.rst): views, pins, supply feed points, clocks and constraints for the chip integrator
- [runs/](runs/): the records of the runs that decided something
