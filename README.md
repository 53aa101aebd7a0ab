# Khunjerab-FMS

Khunjerab-FMS is the flow-aware mirror sampler of one ingress pipeline of a 12.8 Tb/s switch. Each 1.0 GHz cycle it takes one 384-bit descriptor from the parser, hashes the 320-bit flow key with a Toeplitz hash, looks the flow up in two tables of seven ways held in fourteen 128x64 two-port SRAM macros, updates the flow's packet count and last-seen time, and decides by the flow's sampling class (first-N or every-Nth) whether to send a 96-bit mirror request to the replication engine. Configuration packets travel in the same stream. The block is built in ASAP7 as one flat level.

![Placed layout](runs/fms_placed.png)

The picture shows the placed design: the hash in the west, the table 0 macros along the north edge and table 1 along the south edge, match and update between the rows, and decide and the output registers in the east.

## Targets

The design is **not signed off**. The table gives each target of the specification with the latest measured figure and the run that gave it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 1 descriptor per cycle | 1.000 | testbench `workload`, commit f420be6 |
| Descriptor to mirror decision | at most 10 cycles | 9 | testbench `workload`, commit f420be6 |
| Setup at SS with OCV | WNS >= 0 | +53.8 ps after detailed placement, ideal clocks, estimated parasitics | `make place`, commit d6d319f |
| Hold at SS and FF | WNS >= 0 | not yet measured (no clock tree) | |
| SLVT share of cells | at most 25% | 1.8% (synthesized netlist) | `make synth`, commit 6288165 |
| Standard-cell idle power against full load | at most 15% | not yet measured | |
| Static IR drop per rail | at most 3% | 1.46% VDD, 2.02% VSS (estimate, assumed activity) | `make layout-ir`, commit d6d319f |
| Clock trunk on M6 and M7 | every trunk net | not yet routed | |
| Shapes on reserved tracks | none | none from the supply grid (placed design) | `make layout-check`, commit d6d319f |
| Starting utilization | 46% | 46.04% | `make layout-check`, commit d6d319f |
| Cells (estimate about 50,000) | bound 100,000 | 30,128 at synthesis | `make synth`, commit 6288165 |

## RTL freeze

The RTL is frozen at commit 027de18, the last change to `rtl/`. The testbench passes on it in the simulators and at gate level, coverage and mutants pass, and the whole sign-off runs on the routed layout called for no RTL change. The outline (die 195.48 x 97.74 um, core 191.16 x 95.58 um) is fixed with it. A later RTL change needs a reason from a report, a review or a failing test.

## Building

The project needs the installed sign-off command `signoff`, the ASAP7 platform in `$FLOW_HOME`, OpenROAD, KLayout, Verilator and the design tools listed with their versions in [tools/README.rst](tools/README.rst), which also says which tool runs each step.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: testbench, mutants, layout through detailed placement, layout check, early sign-off and equivalence (about 10 minutes) |
| `make synth` | synthesis into `build/synth/fms.v` |
| `make place` | floorplan, power grid, scan, placement and stitching into `build/place/` |
| `make help` | every target |

`build/` may be a link to a folder elsewhere. A stage is rebuilt when the content of its inputs changes.

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with the pipeline, table rules, clocking, floorplan and power grid
- [doc/interface.rst](doc/interface.rst): ports, packet formats, registers and the outcome wherever requests meet
- [doc/design_review.rst](doc/design_review.rst): the review of the plan and the runs that cover each fault
- [runs/](runs/): the records of the runs that decided something
