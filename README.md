# Cieszyn-EC: subcarrier echo canceller

The echo canceller removes the reflection of the hub's own transmit signal from one 4 GBd DP-QPSK subcarrier of the single-fiber coherent metro DSP. It keeps 8,192 cycles of transmit symbols in eight 256x64 SRAMs, builds the replica of each of two reflections with a 2x2 complex filter, rotates it by its tracked laser-difference phase and subtracts both replicas from the receive stream, four symbols per polarization per cycle. An LMS tap update and a decision-directed phase loop adapt each replica, and a 32-bit AHB-Lite slave sets delays and gains and reads back the state. The block runs at 1.0 GHz on ASAP7 and is placed 16 times in the chip.

![Routed block, release 2.0](runs/layout_2_0.png)

## Releases

Three layouts are released from the same frozen RTL and netlist. Each figure comes from that release's release run, a `make` target run from a clean checkout with an empty build folder, whose whole sign-off run with the release bars gave `SIGNOFF PASS`. Timing is the worst slack of both modes, with the derates and clock uncertainties of the specification.

| | Release 1.0 | Release 1.1 | Release 2.0 |
|---|---|---|---|
| Release run, inputs | run 20, commit ecaaa08 (`make release`) | run 23, commit 46ad3f7 (`make release-1.1`) | run 26, commit af5e50d (`make release-2.0`) |
| Layout | flow at 52% | 1.0 with an ECO: 670 delay cells, 80 spare clusters | compact flow at 65%, spares placed by the flow |
| Die | 211.68 x 133.92 um | 211.68 x 133.92 um | 187.49 x 118.80 um |
| Die area | 28,348 um2 | 28,348 um2 | 22,274 um2 (-21.4%) |
| Placed cells | 63,681 | 65,071 | 65,992 |
| Setup at SS / TT / FF | +11.1 / +139.1 / +179.0 ps | +10.8 / +139.1 / +179.0 ps | +30.9 / +138.3 / +177.8 ps |
| Hold at SS / TT / FF | +21.6 / +13.3 / +6.9 ps | +29.4 / +19.6 / +12.9 ps | +40.2 / +26.2 / +16.2 ps |
| Power on the workload, TT | 77.1 mW | 77.2 mW | 76.4 mW |
| Static drop, VDD / VSS | 1.23% / 1.28% | 1.23% / 1.28% | 1.46% / 1.07% |
| Records | runs/release_1_0.rst | runs/release_1_1.rst | runs/release_2_0.rst |

## Targets and results of release 2.0

The figures come from the release run of 2.0 (run 26): `make release-2.0 THREADS=8 RELEASE_CORES=14` from a clean checkout of commit af5e50d with an empty build folder. It built the compact layout, passed its whole sign-off run with the release bars, the project's own scripts and the views check in both modes, then rebuilt the layouts of 1.0 and 1.1 and found them byte for byte as released (runs/release_2_0.rst). Its layout is byte for byte that of run 25. The SRAM's Liberty view is typical only, so every figure that rests on it (SRAM timing and power) is an estimate.

| Target | Specification | Measured | Source |
|---|---|---|---|
| dsp_clk setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | 1.0 ns met; since 1.1: at least +10 ps | +30.9 ps | sign-off, release run |
| Hold at SS, TT and FF in both modes, 8 ps uncertainty | met; since 1.1: at least +12 ps | +40.2 ps (SS), +26.2 ps (TT), +16.2 ps (FF) | sign-off, release run |
| hclk, 4.0 ns, 100 ps uncertainty | met | met in both modes at every corner | sign-off, release run |
| Scan shift mode, 10 ns | met | setup +3.66 ns, hold +16.2 ps | sign-off, release run |
| Outline | 1.6:1, 65% starting utilization, die at most 22,300 um2 | die 187.49 x 118.80 um (22,274 um2), core 183.17 x 114.48 um, start 65.6% | sign-off goals, release run |
| Spare gates | about 1% of placed cells, spread over the standard-cell area | 624 in 78 clusters (0.95%), 78 tie cells | `make compact-spares-check`, release run |
| Throughput | 4 symbols per polarization per cycle | 4.0 | testbench workload run, release run |
| Receive to output latency | at most 5 cycles | 4 | testbench, every run |
| Residual to rotated replica | at most 14 cycles | 10 | testbench, every run |
| Echo reduction after convergence | at least 20 dB | 28.8 dB | testbench convergence run, release run |
| Static IR drop, 3 mW per SRAM added to its Liberty power | at most 2% per rail | 1.46% (10.2 mV) on VDD, 1.07% on VSS | sign-off, release run |
| SLVT share of instances | at most 28% | 11.1% | project script, release run |
| Layer RC table of the compact layout | capacitance within 5%, resistance within 10% on every routing layer | capacitance -4.0 to +0.0%, resistance -3.8 to -0.4% (M2 to M7), placement -2.4% | `make layer-rc-check VARIANT=compact`, release run |
| Stage guards of the compact layout | each stage at or above its guard | all nine met | `make stage-guards VARIANT=compact`, release run |
| Size | about 50,000 placed instances (planned) | 61,665 synthesized cells, 65,992 placed cells | sign-off, release run |
| DRC, LVS, routing | clean | 0 violations outside the stock rules, every pin traced | sign-off, release run |
| Coverage | 90% of lines and branches | 100% and 100% | sign-off, release run |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30 and 18 of 20 | sign-off, release run |
| Hand-off views | both modes at SS, TT and FF | six models, three SPEF, LEF, GDS, netlist, two SDC; check passed in both modes | `make release-2.0`, release run |
| Releases 1.0 and 1.1 | rebuilt byte for byte | DEF and netlist of 1.0, DEF, netlist and database of 1.1 equal to runs 20 and 23 | `make release-compare`, release run |

## What is closed and what is open

Closed: the specification, the RTL (frozen at commit 29d2b98), the testbench with 12 runs (locked since release 1.1), the flow from RTL to GDS with timing met at SS, TT and FF in both modes, and releases 1.0, 1.1 and 2.0 below. The flow's final report reads the OpenRCX extraction that sign-off uses, at each corner, and agrees with sign-off within 0.1 ps (runs/runs.rst). The drop is judged by sign-off's ir check alone. The layer RC table and the stage guards of 1.x met their first independent test on run 24 of the compact outline, but for the placement estimate, whose cause was found before the compact layout got tables of its own (runs/flow_results_2_0.rst). Release 2.0's margins come from its flow, with no ECO, and its release run rebuilt the layouts of 1.0 and 1.1 byte for byte. CI (`bash .ci/run`, with an empty HOME) passed all six steps, the compact layout through global placement among them, in 16 minutes 4 seconds on a clean clone of commit 0878a31.

Open:

* The planned size of about 50,000 placed instances is missed by about a quarter at two taps per group, the smallest allowed (runs/first_synthesis.rst). The specification gives the corrected size.
* Release 1.1's hold at FF (+12.9 ps) and setup at SS (+10.8 ps) are within 1 ps of its targets. Release 2.0 has +16.2 and +30.9 ps. No flat timing of the block inside the chip was run, so the 4 to 6 ps that it can lose rest on the kit's notes.
* In release 1.1, setup at SS lost 0.34 ps in the ECO on a path whose nets the stage did not reroute. The cause was not traced beyond the 98 nets that the router rerouted beside the changed ones.
* The compact layout's placement wire capacitance rests on runs 20 and 24, and its setup guard at placement on runs 25t and 25, so the derivative no longer tests either. No third outline has tested them.
* The layer RC table of 1.0 and 1.1 keeps its resistance 35 to 66% low against OpenRCX with the kit's via values, reported and not judged. Only the compact table's resistance is refitted and judged (10%). Clock nets are reported, not judged (+8.6% on run 25).
* The two-edge floorplan (run 27t) routed with +38.4 ps of setup in the flow's final report, against +30.8 ps for the band, with the same share of congested gcells. It crowds the 320 receive-bus pins into 8 um of each side edge, so the band was kept, and run 27t was not signed off (runs/floorplan_2_0.rst). Run 24t used a scratch configuration that is not committed.
* Release 2.0's drop on VDD rose to 1.46% from 1.23%, since the smaller die carries nine straps of each net where 1.x has ten, which leaves the chip 0.54% on VDD.
* The SRAM has typical-only Liberty views, so SRAM timing (derated by 10%), SRAM power and the drop that rests on it are estimates.
* Four mutant survivors, all clock gates (93 of the default draw, 3, 15 and 102 of seed 1), are equal in function by reasoning alone, without a proof.
* DRC ran on part of the die's windows only: 173 of 308 of release 1.0 over seven draws, one draw of release 1.1, and 113 of 228 of release 2.0 over four draws (runs/drc_windows_2_0.rst). The SRAMs are black boxes in DRC and LVS.
* The models leave out the `-through`/`-to` exceptions between the clocks, and their clock-to-output arcs hold no derates. The three SPEF files are the same, because ASAP7 has one set of extraction rules. The arcs of 2.0 differ from 1.1's on the scan and bus ports (runs/views_2_0.rst).
* The metal-only trial of 1.1 changes M1 by the lower enclosure of each new VIA12, because the cells' pins lie on M1 (runs/metal_trial_1_1.rst). No metal-only trial or frozen check was run on 2.0.
* `hresetn` reaches `ahb_readyout` and `ahb_resp` through logic alone.
* The records of runs 0 to 17 name commits of the project's earlier history, which this repository does not hold (runs/runs.rst).

From the RTL freeze on, an RTL change needs a reason from a report, a review or a failing test. runs/runs.rst lists every layout run, and runs/ holds the record of each run that decided something.

## Release 2.0

Release 2.0 is the compact layout of the release run of 2.0 (run 26), built from the inputs of commit af5e50d and recorded in runs/release_2_0.rst.

* What changed and why: the chip places the block 16 times, and release 1.x used 53% of its core once routed, so 2.0 takes the same netlist to 65% starting utilization at the same aspect ratio (die 22,274 um2, 21% smaller). The SRAM band still fits along the north edge, its ends are blocked, and all logic lies in the rows south of it (runs/floorplan_2_0.rst). The flow variant `compact` (flow/compact.mk) places the spare clusters of 1.1 after global placement, repairs hold to an 18 ps margin and setup to 20 ps after the clock tree and on the global routes, and reads its own layer RC table and stage guards. Pins keep their edges and order, and the M8 and M9 straps their pitch and offsets (doc/integration.rst, Release 2.0).
* Signed off: the whole sign-off run of `signoff/echo_canceller_compact.toml` with the release bars, whose goals add a die of at most 22,300 um2 and the margins of 1.1. Then the approved-cell, SLVT-share, scan shift, four-state, layer RC, stage guard and spare table scripts, the views and their check in both modes, and the comparison of the rebuilt 1.0 and 1.1 with runs 20 and 23.
* Not run in the release run: the `-rejects` targets, the views' arc comparison with 1.1 and the further DRC draws (run on run 25, the same layout), the congestion maps, further mutant draws, flat timing of the block in the chip, and any SRAM view beyond the typical one.
* Rebuild: check out commit af5e50d or any later commit, make `build/` an empty folder, and run `make release-2.0 THREADS=8`. `make final VARIANT=compact` builds the layout alone. Commit 0878a31 gave the floorplan scripts the two-edge style of run 27t, and at that commit the compact layout rebuilt byte for byte as run 25, and 1.0 and 1.1 as runs 20 and 23.

## Release 1.1

Release 1.1 is the ECO layout of the release run of 1.1 (run 23), built from the inputs of commit 46ad3f7 and recorded in runs/release_1_1.rst.

* What changed and why: the chip times the block flat, 16 times over, and flat timing on this kit reads hold inside a block 4 to 6 ps worse than alone, which release 1.0's +6.9 ps at FF could not spare. Every miss below +12 ps was a scan link (runs/eco_hold_endpoints.rst), so an HB1xp67 delay cell now stands ahead of the SI pin of each of the 670 links below +13 ps. Release 1.0 held no spare cells, so 80 clusters of spare gates (NAND2, NOR2, inverter, buffer, AOI22, OAI22, AO22 and a scan flop, inputs tied low) were added for later metal-only fixes. The ECO stage (`make eco`) applies committed change lists to the routed database of 1.0 and moves no cell of it. The RTL, testbench and constraints are those of 1.0.
* Frozen figures: 1,390 cells added, 0 removed, 0 resized, 0 moved, 1,518 nets rerouted. Ports, pin shapes and order, die and core, clock tree, placement, logic and every shape on M8, V8 and M9 are as in 1.0, so the chip's floorplan, straps and clock tree need no change (doc/integration.rst, Changes in release 1.1).
* Signed off: the whole sign-off run of `signoff/echo_canceller_eco.toml` with the release bars, whose own goals ask hold of at least +12 ps and functional setup at SS of at least +10 ps. Then the approved-cell, SLVT-share, scan shift, four-state, layer RC, stage guard and spare table scripts, then the views and their check in both modes. A metal-only trial on a scratch copy wired one spare in with no cell placed, and sign-off's frozen and routing checks passed on it (runs/metal_trial_1_1.rst).
* Not run in the release run: the `-rejects` targets, the metal-only trial, the views' arc comparison (run on run 22, whose layout is the same), further DRC and mutant draws, flat timing of the block in the chip, and any SRAM view beyond the typical one.
* Rebuild: check out commit 46ad3f7 or any later commit, make `build/` an empty folder, and run `make release-1.1 THREADS=8`. The ECO stage gives the same databases at 4 and 8 threads. Later commits let a change list name a net to reroute and have the stage draw its pictures, and the stage still writes the layout of 1.1 byte for byte: the release run of 2.0 rebuilt its DEF, netlist and database and compared them with run 23 (`make release-compare`).

## Release 1.0

Release 1.0 is the layout of the release run of 1.0 (run 20), built from the inputs of commit ecaaa08 and recorded in runs/release_1_0.rst. Its figures were setup +11.1 ps at SS and hold +21.6 / +13.3 / +6.9 ps at SS, TT and FF.

* Signed off: the whole sign-off run of `signoff/echo_canceller.toml` with the release bars (`SIGNOFF PASS`, 29 checks), then six own scripts, then the views and their check in both modes.
* Rebuild: check out commit ecaaa08, make `build/` an empty folder, and run `make release THREADS=8`. From a later commit, `make final THREADS=8` still builds the same layout of 1.0 (the DEF and netlist byte for byte, as the release runs of 1.1 and 2.0 showed), and `make views` writes its views. Its sign-off configuration now takes the settings that it shares with 1.1 from signoff/echo_canceller.common.toml. After that split, the whole run of it with the release bars on the layout of 1.0 passed again (`SIGNOFF PASS`, 29 checks, record 20 of 20), as `make release` runs it.

## Using the repository

You need the installed place-and-route, synthesis, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst), OpenROAD-flow-scripts with the ASAP7 platform, and the sign-off command `signoff`, which is required: only its `SIGNOFF PASS` signs the block off.

| Command | What it does |
|---|---|
| `make` | technology set-up, synthesis, floorplan, placement, clock tree, routing, GDS and the final report in build/flow (release 1.0's layout) |
| `make ci` | the test command: what CI runs (bench, mutants, coverage, the 1.x and compact layouts through global placement, checks, equivalence, early sign-off) |
| `make eco` | release 1.1's layout: the change lists of eco/changes applied to the routed layout of 1.0, as the flow variant `eco` |
| `make signoff` | the whole flow and the ECO from a clean build, then the whole sign-off run of the ECO layout and the project's own scripts |
| `make release-1.1` | the flow, the ECO, the whole sign-off run of the ECO layout with the release bars, the own scripts and the views in build/views_1_1 |
| `make release` | release 1.0: the whole sign-off run of the base layout with the release bars, the own scripts and the views |
| `make final VARIANT=compact` | release 2.0's layout in build/flow/results/asap7/echo_canceller/compact; any stage target takes `VARIANT=compact` |
| `make release-2.0` | the compact layout, its whole sign-off run with the release bars, the own scripts, the views in build/views_2_0, and 1.0 and 1.1 rebuilt and compared |
| `make release-compare` | the layouts of 1.0 and 1.1 in build against the sha256 of runs 20 and 23 (tests/cases/releases_1_x.sha256) |
| `make congestion-map` | a variant's global-route demand against capacity per gcell, as a picture and a summary |
| `make layer-rc-fit-compact` | the compact layout's layer RC table written again from runs 20 and 24 |
| `make eco-hold-list` | the hold list written again from the endpoints of release 1.0 in every mode and corner |
| `make eco-metal-trial` | a spare wired in by metal alone on a scratch copy of 1.1, with sign-off's frozen and routing checks |
| `make picture`, `make eco-pictures` | the layout pictures of 1.0, and of 1.1 with its added cells |
| `make views` | the hand-off views: GDS, LEF, netlist, each mode's SDC, a Liberty model for each mode at SS, TT and FF, and SPEF for each corner (`VIEWS_FROM` and `VIEWS_OUT` choose the layout and folder) |
| `make views-arcs` | the views' port arcs against the block's own timing |
| `make layer-rc-check` | the flow's placement and global-route estimates against OpenRCX, within 5% on every routing layer |
| `make stage-guards` | each stage's slack against the stage guard table |
| `make mutant-proofs` | the proofs that mutant survivors are equal in function to the RTL |

`eco/nearest_spare.py X Y [KIND ...]` names the nearest spare of each kind to a point of the die, from eco/spare_cells.txt (release 1.1) or, with `--table eco/spare_cells_compact.txt`, from release 2.0's. `build/` is where every result goes. Nothing in it is committed.

The documents are in doc/: the specification (doc/specification.rst), the interface with ports and registers (doc/interface.rst), the integration notes (doc/integration.rst), the verification guide (doc/verification.rst) and the design review (doc/design_review.rst). runs/ holds the record of each run that decided something.
