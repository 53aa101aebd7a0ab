# Khunjerab-FMS

Khunjerab-FMS is the flow-aware mirror sampler of one ingress pipeline of a 12.8 Tb/s switch. Each 1.0 GHz cycle it takes one 384-bit descriptor from the parser, hashes the 320-bit flow key with a Toeplitz hash, looks the flow up in two tables of seven ways held in fourteen 128x64 two-port SRAM macros, updates the flow's packet count and last-seen time, and decides by the flow's sampling class (first-N or every-Nth) whether to send a 96-bit mirror request to the replication engine. Configuration packets travel in the same stream. The block is built in ASAP7 as one flat level.

![Routed layout](runs/fms_routed.png)

The picture shows the routed block, 195.48 x 97.74 um: the hash in the west, the seven table 0 macros along the north edge and the seven table 1 macros along the south edge, match and update between the rows, the root-level clock gates at the centre, and decide and the output registers in the east.

## Targets

The whole sign-off run on the routed layout gives SIGNOFF PASS, with nothing on the pending list, and the project's own sign-off scripts pass on the same layout. The figures below come from the recorded whole run of run 5 (`make record`, layout of commit d3d450b, figures in [runs/signoff.csv](runs/signoff.csv)) and from `make checks`, `make check-lef` and `make check-model` on that layout. Its records are [runs/review_fixes_2.rst](runs/review_fixes_2.rst), [runs/correlation.rst](runs/correlation.rst) and [runs/worst_paths.rst](runs/worst_paths.rst).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput | 1 descriptor per cycle | 1.000 | sign-off, testbench `workload` |
| Descriptor to mirror decision | at most 10 cycles | 9 | sign-off, testbench `workload` |
| Setup at SS, 5% OCV, 30 ps uncertainty | WNS >= 0 | +32.9 ps (func), +6.62 ns (shift) | sign-off `slack` |
| Hold at SS, TT and FF | WNS >= 0 | +43.9 ps at SS, +28.7 ps at TT, +13.0 ps at FF | sign-off `slack` |
| SLVT share of cells | at most 25% | 2.34% of 39,547 standard cells | `make check-slvt` |
| Standard-cell idle power against full load | at most 15% | 9.61% (TT, routed parasitics) | `make check-idle-power` |
| Static IR drop per rail | at most 3% | 2.46% VDD, 2.60% VSS | sign-off `ir` |
| Clock trunk on M6 and M7 | every trunk net | 21 of 21 nets, lower layers only at pins | `make check-trunk` |
| Shapes on reserved M6 and M7 tracks | none | none | `make check-tracks` |
| Reserved tracks free in the abstract | every one | 916 of 916, every pin on its planned edge and layer | `make check-lef` |
| Timing model against the routed block | within 2 ps | largest 1.2 ps at SS, TT and FF (reset ports listed) | `make check-model` |
| Scan chains | every chain shifts | 12 of 12 | `make check-scan` |
| No unknown control output after reset | none | none (four-state run) | `make check-xprop` |
| DRC, LVS, router markers | none | none | sign-off `drc`, `lvs`, `routing` |
| Die area | the outline of the RTL freeze, 19,106.0 to 19,106.5 um2 | 19,106.2 um2 | sign-off `goals` |
| Starting utilization | 46% at RTL freeze, at most 50% since | 48.98% in the frozen outline | `make layout-check` |
| Cells (planned size about 33,500 at seven ways) | bound 67,000 | 33,823 | sign-off `size` |
| Line and branch coverage | 90% | 100%, 100% | sign-off `coverage` |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 (release run at 60e6986) | sign-off `mutants` |

Figures that involve the macros rest on their typical-only Liberty and on 2 mW per macro, so they are estimates. The DRC deck runs on 40 of the die's 200 windows per draw, and the draws may overlap, so some windows of the current layout may never have been checked (five draws on the run 5 layout were clean, [runs/drc_windows.rst](runs/drc_windows.rst)). The flow's routed timing is made as sign-off makes it, from the same extraction, and reads the same worst slack at every corner and mode ([runs/correlation.rst](runs/correlation.rst)).

## RTL freeze

The RTL was frozen at commit 027de18, with the outline (die 195.48 x 97.74 um, core 191.16 x 95.58 um). A second review of the plan then found two faults ([doc/design_review.rst](doc/design_review.rst), DR-13 and DR-15): flows whose buckets no operation reads at line rate were never aged, and the resets reached synchronous resets and clock-gate enables asynchronously. The RTL was changed for both (row ages, retiming flip-flops and a kit mux for the test-mode bypass, c600c9d, an assertion guard in 7121567). A third review of that change found two more (DR-16 and DR-17): entries stamped with time 0 after a core reset that found no valid time were aged at once by the first real time, and a `time_shift` write reached the core time two slots late. The RTL was changed for both (a time-known flip-flop and the time slice taken with the next `time_shift`, last functional change 5595e11). The outline stayed, and the starting utilization rose from 46.04% to 48.98%. A later RTL change needs a reason from a report, a review or a failing test.

## Release 1.0

Release 1.0 is commit 60e6986, where it was judged, and the commits after it up to c7c3eee change only records and documents. Its figures are those of run 5 in the table above: the layout was built from the RTL of 5595e11 and the flow of the correlation work (commit d3d450b), and the commits up to c7c3eee changed no RTL, constraint or layout script, so the layout is the same. At 60e6986 the release run (`signoff run signoff/fms.toml --release`) gave SIGNOFF PASS with the record check and every planted fault of the own checks. `make signoff` on a fresh clone of c7c3eee beside the locked limits, with an empty home, gave SIGNOFF PASS with 31 checks passed, the lock compared (2 of 2), the record matched (21 of 21) and 9 of 9 planted faults caught, and passed every own script, in 18 minutes ([runs/release_1_0.rst](runs/release_1_0.rst)).

Closed in this release: the function of the specification with its three design reviews (DR-1 to DR-19), the block's layout at every sign-off target, the flow's routed timing in agreement with sign-off, and the hand-off views with their checks and the integration notes.

Open, and written down where they are measured:

- Figures that rest on the macros' typical-only Liberty view and on 2 mW per macro are estimates: macro timing at SS and FF, power, IR drop and the timing models' clock-tree range. The IR figure also depends on the bump plan that [doc/integration.rst](doc/integration.rst) assumes, and is static only. Idle power leaves out glitch power.
- DRC is sampled, 40 of 200 windows per draw, five draws on this layout, with no full-die run.
- The timing models read the reset ports `rst_n` and `tb_rst_n` looser than the block (238.0 ps for `rst_n` and 83.1 ps for `tb_rst_n` at SS in the clean-checkout run of c7c3eee); the chip must hold those pins to the SDC's budget. The models carry no derate on their clock-to-output arcs and cover functional mode only. The abstract obstructs no cut layer.
- Capture in test mode is not timed, and there are no test patterns. The scan chains are shifted by the own check only.
- A `tb_time` load of several codes outside a time-base reset can age entries early, and a backward step ages every entry. The interface forbids both, and the RTL does not guard against them. The time-valid flag's asynchronous clear is a crossing listed as "other" and is not verified by the crossing check.
- Three mutants survive the testbench: an inverted bit inside the hash (`u_hash.partial[26]`), the sweep term of the row-age clock-gate enable, and the reset term of the S2 clock-gate enable. Each is read as invisible at the ports. `make mutant-proofs` proved all three equivalent by k-induction on the RTL before the third review, but on the release RTL it stops at elaboration, so none has a proof there ([runs/mutant_survivors.rst](runs/mutant_survivors.rst)).
- The global-route estimate of hold at FF can read up to 12 ps better than the routed layout at single endpoints, so the flow keeps a hold margin of 20 ps.
- The cell count is 33,823 against the corrected planned size of about 33,500. Nothing was added to reach a size.

## Building

The project needs the installed sign-off command `signoff` (its verdict is the project's sign-off), the ASAP7 platform in `$FLOW_HOME`, OpenROAD, KLayout, Verilator and the design tools listed with their versions in [tools/README.rst](tools/README.rst), which also says which tool runs each step.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: testbench, coverage, mutants, layout through detailed placement, layout check, early sign-off and equivalence (about 11 minutes) |
| `make signoff` | the routed layout, the hand-off views, the whole sign-off run and the own scripts (about 30 minutes) |
| `make handoff` | GDS, LEF, Liberty and SPEF per corner, SDC per mode, scan-inserted netlist and chain table in `build/handoff/` |
| `make views` | the committed text views in `views/` renewed from `build/handoff/` |
| `make checks`, `make check-lef`, `make check-model` | the project's own sign-off scripts on the routed layout and its views |
| `make checks-selftest`, `make handoff-cases` | each own check run on a faulty input, which it must reject |
| `signoff run signoff/fms.toml --release` | the release bars: the whole run with every planted fault (about 40 minutes) |
| `make synth` | synthesis into `build/synth/fms.v` |
| `make place` | floorplan, power grid, scan, placement and stitching into `build/place/` |
| `make help` | every target |

`build/` may be a link to a folder elsewhere. A stage is rebuilt when the content of its inputs changes.

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with the pipeline, table rules, clocking, floorplan and power grid
- [doc/interface.rst](doc/interface.rst): ports, packet formats, registers and the outcome wherever requests meet
- [doc/design_review.rst](doc/design_review.rst): the review of the plan and the runs that cover each fault
- [doc/integration.rst](doc/integration.rst): views, pins, supply feed points, clocks and constraints for the chip integrator
- [views/](views/): the abstract, the timing models, the constraints and the chain table handed to the chip, generated by `make handoff`
- [runs/](runs/): the records of the runs that decided something
