# Cieszyn-EC: subcarrier echo canceller

The echo canceller removes the reflection of the hub's own transmit signal from one 4 GBd DP-QPSK subcarrier of the single-fiber coherent metro DSP. It keeps 8,192 cycles of transmit symbols in eight 256x64 SRAMs, builds the replica of each of two reflections with a 2x2 complex filter, rotates it by its tracked laser-difference phase and subtracts both replicas from the receive stream, four symbols per polarization per cycle. An LMS tap update and a decision-directed phase loop adapt each replica, and a 32-bit AHB-Lite slave sets delays and gains and reads back the state. The block runs at 1.0 GHz on ASAP7 and is placed 16 times in the chip.

![Routed block, release 1.1](runs/layout_1_1.png)

## Targets and results

The figures come from the release run of 1.1 (run 23): `make release-1.1` from a clean checkout of commit 46ad3f7 with an empty build folder. It built the flow and the ECO stage, passed the whole sign-off run of the ECO layout with the release bars (`SIGNOFF PASS`, 30 checks), the project's own scripts and the views check (runs/release_1_1.rst). Its layout is byte for byte that of run 22. The SRAM's Liberty view is typical only, so every figure that rests on it (SRAM timing and power) is an estimate.

| Target | Specification | Measured | Source |
|---|---|---|---|
| dsp_clk setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | 1.0 ns met; release 1.1: at least +10 ps | +10.8 ps | sign-off, release run |
| Hold at SS, TT and FF in both modes, 8 ps uncertainty | met; release 1.1: at least +12 ps | +29.4 ps (SS), +19.6 ps (TT), +12.9 ps (FF) | sign-off, release run |
| hclk, 4.0 ns, 100 ps uncertainty | met | met in both modes at every corner | sign-off, release run |
| Scan shift mode, 10 ns | met | setup +3.66 ns, hold +12.9 ps | sign-off, release run |
| ECO kept from release 1.0 | ports, pins, outline, clock tree, placement, logic, M8 and M9 | all kept; 1,390 cells added, 0 removed, resized or moved, 1,518 nets rerouted | sign-off frozen check, release run |
| Spare gates | about 1% of placed cells, spread over the standard-cell area | 640 in 80 clusters (1.0%), 80 tie cells | runs/eco_1_1.rst |
| Throughput | 4 symbols per polarization per cycle | 4.0 | testbench workload run, release run |
| Receive to output latency | at most 5 cycles | 4 | testbench, every run |
| Residual to rotated replica | at most 14 cycles | 10 | testbench, every run |
| Echo reduction after convergence | at least 20 dB | 28.8 dB | testbench convergence run, release run |
| Static IR drop, 3 mW per SRAM added to its Liberty power | at most 2% per rail | 1.28% (9.0 mV) on VSS, 1.23% on VDD | sign-off, release run |
| SLVT share of instances | at most 28% | 15.8% | project script, release run |
| Layer RC table: estimated against OpenRCX net capacitance | within 5% on every routing layer | -0.2 to -2.8% at global route (M2 to M7), -2.6% at placement | `make layer-rc-check`, release run (table fitted on run 18) |
| Stage guards at placement, clock tree, global route | each stage at or above its guard | all nine met | `make stage-guards`, release run |
| Outline | 1.6:1, 52% starting utilization, die at most 28,350 um2 | die 211.68 x 133.92 um (28,348 um2), core 207.36 x 129.60 um, 53.1% routed | sign-off goals, release run |
| Size | about 50,000 placed instances (planned) | 61,665 synthesized cells, 65,071 placed cells (63,681 in 1.0) | sign-off, release run |
| DRC, LVS, routing | clean | 0 violations outside the stock rules, every pin traced | sign-off, release run |
| Coverage | 90% of lines and branches | 100% (894 lines) and 100% (317 branches) | sign-off, release run |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30 and 18 of 20; the four survivors are equal in function | sign-off, release run; runs/mutants_run19.rst |
| Power on the workload | reported | 77.2 mW at TT (46.7 mW SRAM, estimate) | sign-off, release run |
| Hand-off views | both modes at SS, TT and FF | six models, three SPEF, LEF, GDS, netlist, two SDC; check passed in both modes | `make release-1.1`, release run |

## What is closed and what is open

Closed: the specification, the RTL (frozen at commit 29d2b98), the testbench with 12 runs, the flow from RTL to GDS with timing met at SS, TT and FF in both modes, release 1.0, and release 1.1 below. The flow's final report reads the OpenRCX extraction that sign-off uses, at each corner, and agrees with sign-off within 0.1 ps (runs/runs.rst). It no longer runs the stock static drop analysis, which read 5.5% on VDD from default activity and a feed at every strap end, against sign-off's 1.23% on the workload with the block's M9 pins as sources. The drop is judged by sign-off's ir check alone. The mutant survivors of three draws are caught by directed checks or shown equal in function, the DRC deck ran on six further draws of the windows of 1.0, and the views hold a timing model for each mode and corner. The 10 to 13 ps by which the views sessions' setup at TT and FF read below sign-off's is traced to the router's timer, which charges the port budgets' reference pin its late less early clock arrival, and it reaches no arc of the models (runs/views_1_1.rst). CI (`bash .ci/run`, with an empty HOME) passed all five steps in 14 minutes 47 seconds on a clean clone of commit e8804f4.

Open:

* The planned size of about 50,000 placed instances is missed by about a quarter at two taps per group, the smallest allowed (runs/first_synthesis.rst). The specification gives the corrected size.
* Hold at FF (+12.9 ps, on a scan link left without a delay cell) and setup at SS (+10.8 ps) are within 1 ps of release 1.1's targets. No flat timing of the block inside the chip was run, so the 4 to 6 ps that it can lose rest on the kit's notes.
* Setup at SS lost 0.34 ps in the ECO on the same path, whose nets the stage did not reroute. The cause was not traced beyond the 98 nets that the router rerouted beside the changed ones.
* The stage guards were set from the losses of runs 18 and 19 on this same flow, so run 19 and its rebuilds meet them by construction. Run 21 routed run 19's global routes again with another router seed and lost the same 3.5 ps of setup to sign-off (runs/route_seed_run21.rst), but placement, the clock tree and global routing have not been tested by an independent run.
* The SRAM has typical-only Liberty views, so SRAM timing (derated by 10%), SRAM power and the drop that rests on it are estimates.
* The layer RC table's via resistance was fitted to an extraction that gave the cut layers no resistance. Against OpenRCX with the kit's via values the estimates' resistance reads 35 to 66% low. Resistance and clock nets (7.7% above OpenRCX) are reported, not judged.
* Four mutant survivors, all clock gates (93 of the default draw, 3, 15 and 102 of seed 1), are equal in function by reasoning alone, without a proof.
* DRC ran on 173 of the die's 308 windows of release 1.0 over seven draws, and on one draw of release 1.1; the others were never checked, and the SRAMs are black boxes in DRC and LVS.
* The models leave out the `-through`/`-to` exceptions between the clocks, and their clock-to-output arcs hold no derates (runs/views_1_1.rst). The three SPEF files are the same, because ASAP7 has one set of extraction rules. The views sessions' hold on paths into outputs and the shift mode's setup difference were not traced.
* The metal-only trial changes M1 by the lower enclosure of each new VIA12, because the cells' pins lie on M1, so its frozen check holds the cells, fillers and supply straps but not M1 (runs/metal_trial_1_1.rst).
* `hresetn` reaches `ahb_readyout` and `ahb_resp` through logic alone (+64.0 ps of output setup at SS in release 1.0).
* The records of runs 0 to 17 name commits of the project's earlier history, which this repository does not hold (runs/runs.rst).

From the RTL freeze on, an RTL change needs a reason from a report, a review or a failing test. runs/runs.rst lists every layout run, and runs/ holds the record of each run that decided something.

## Release 1.1

Release 1.1 is the ECO layout of the release run of 1.1 (run 23), built from the inputs of commit 46ad3f7 and recorded in runs/release_1_1.rst.

* What changed and why: the chip times the block flat, 16 times over, and flat timing on this kit reads hold inside a block 4 to 6 ps worse than alone, which release 1.0's +6.9 ps at FF could not spare. Every miss below +12 ps was a scan link (runs/eco_hold_endpoints.rst), so an HB1xp67 delay cell now stands ahead of the SI pin of each of the 670 links below +13 ps. Release 1.0 held no spare cells, so 80 clusters of spare gates (NAND2, NOR2, inverter, buffer, AOI22, OAI22, AO22 and a scan flop, inputs tied low) were added for later metal-only fixes. The ECO stage (`make eco`) applies committed change lists to the routed database of 1.0 and moves no cell of it. The RTL, testbench and constraints are those of 1.0.
* Frozen figures: 1,390 cells added, 0 removed, 0 resized, 0 moved, 1,518 nets rerouted. Ports, pin shapes and order, die and core, clock tree, placement, logic and every shape on M8, V8 and M9 are as in 1.0, so the chip's floorplan, straps and clock tree need no change (doc/integration.rst, Changes in release 1.1).
* Signed off: the whole sign-off run of `signoff/echo_canceller_eco.toml` with the release bars, whose own goals ask hold of at least +12 ps and functional setup at SS of at least +10 ps. Then the approved-cell, SLVT-share, scan shift, four-state, layer RC, stage guard and spare table scripts, then the views and their check in both modes. A metal-only trial on a scratch copy wired one spare in with no cell placed, and sign-off's frozen and routing checks passed on it (runs/metal_trial_1_1.rst).
* Not run in the release run: the `-rejects` targets, the metal-only trial, the views' arc comparison (run on run 22, whose layout is the same), further DRC and mutant draws, flat timing of the block in the chip, and any SRAM view beyond the typical one.
* Rebuild: check out commit 46ad3f7 or any later commit, make `build/` an empty folder, and run `make release-1.1 THREADS=8`. The ECO stage gives the same databases at 4 and 8 threads. Later commits let a change list name a net to reroute and have the stage draw its pictures, and the stage still writes the layout of 1.1 byte for byte.

## Release 1.0

Release 1.0 is the layout of the release run of 1.0 (run 20), built from the inputs of commit ecaaa08 and recorded in runs/release_1_0.rst. Its figures were setup +11.1 ps at SS and hold +21.6 / +13.3 / +6.9 ps at SS, TT and FF.

* Signed off: the whole sign-off run of `signoff/echo_canceller.toml` with the release bars (`SIGNOFF PASS`, 29 checks), then six own scripts, then the views and their check in both modes.
* Rebuild: check out commit ecaaa08, make `build/` an empty folder, and run `make release THREADS=8`. From a later commit, `make final THREADS=8` still builds the same layout of 1.0 (the DEF and netlist byte for byte, as the release run of 1.1 showed), and `make views` writes its views. Its sign-off configuration now takes the settings that it shares with 1.1 from signoff/echo_canceller.common.toml. After that split, the whole run of it with the release bars on the layout of 1.0 passed again (`SIGNOFF PASS`, 29 checks, record 20 of 20), as `make release` runs it.

## Using the repository

You need the installed place-and-route, synthesis, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst), OpenROAD-flow-scripts with the ASAP7 platform, and the sign-off command `signoff`, which is required: only its `SIGNOFF PASS` signs the block off.

| Command | What it does |
|---|---|
| `make` | technology set-up, synthesis, floorplan, placement, clock tree, routing, GDS and the final report in build/flow (release 1.0's layout) |
| `make ci` | the test command: what CI runs (bench, mutants, coverage, flow through global placement, checks, equivalence, early sign-off) |
| `make eco` | release 1.1's layout: the change lists of eco/changes applied to the routed layout of 1.0, as the flow variant `eco` |
| `make signoff` | the whole flow and the ECO from a clean build, then the whole sign-off run of the ECO layout and the project's own scripts |
| `make release-1.1` | the flow, the ECO, the whole sign-off run of the ECO layout with the release bars, the own scripts and the views in build/views_1_1 |
| `make release` | release 1.0: the whole sign-off run of the base layout with the release bars, the own scripts and the views |
| `make eco-hold-list` | the hold list written again from the endpoints of release 1.0 in every mode and corner |
| `make eco-metal-trial` | a spare wired in by metal alone on a scratch copy of 1.1, with sign-off's frozen and routing checks |
| `make picture`, `make eco-pictures` | the layout pictures of 1.0, and of 1.1 with its added cells |
| `make views` | the hand-off views: GDS, LEF, netlist, each mode's SDC, a Liberty model for each mode at SS, TT and FF, and SPEF for each corner (`VIEWS_FROM` and `VIEWS_OUT` choose the layout and folder) |
| `make views-arcs` | the views' port arcs against the block's own timing |
| `make layer-rc-check` | the flow's placement and global-route estimates against OpenRCX, within 5% on every routing layer |
| `make stage-guards` | each stage's slack against the stage guard table |
| `make mutant-proofs` | the proofs that mutant survivors are equal in function to the RTL |

`eco/nearest_spare.py X Y [KIND ...]` names the nearest spare of each kind to a point of the die, from eco/spare_cells.txt. `build/` is where every result goes. Nothing in it is committed.

The documents are in doc/: the specification (doc/specification.rst), the interface with ports and registers (doc/interface.rst), the integration notes (doc/integration.rst), the verification guide (doc/verification.rst) and the design review (doc/design_review.rst). runs/ holds the record of each run that decided something.
