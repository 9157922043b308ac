# Cieszyn-EC: subcarrier echo canceller

The echo canceller removes the reflection of the hub's own transmit signal from one 4 GBd DP-QPSK subcarrier of the single-fiber coherent metro DSP. It keeps 8,192 cycles of transmit symbols in eight 256x64 SRAMs, builds the replica of each of two reflections with a 2x2 complex filter, rotates it by its tracked laser-difference phase and subtracts both replicas from the receive stream, four symbols per polarization per cycle. An LMS tap update and a decision-directed phase loop adapt each replica, and a 32-bit AHB-Lite slave sets delays and gains and reads back the state. The block runs at 1.0 GHz on ASAP7 and is placed 16 times in the chip.

![Routed block, releases 2.0 and 2.0.1](runs/layout_2_0.png)

## Releases

Four layouts are released. Releases 1.0 to 2.0 come from the same frozen RTL and netlist, and release 2.1 from its power variant. Release 2.0.1 is the layout of 2.0, unchanged, with its whole hand-off package written, checked and signed off in one release run, and its views carry the hold margins that those of the earlier release runs lack: the chip takes 2.0.1 (doc/integration.rst, Choosing a release). Each figure comes from that release's release run, a `make` target run from a clean checkout with an empty build folder. The whole sign-off runs with the release bars of 1.0, 1.1, 2.0 and 2.0.1 gave `SIGNOFF PASS`. That of 2.1 did not, because its power goal is open (below). Timing is the worst slack of both modes, with the derates and clock uncertainties of the specification. Power is on the workload at TT, and the SRAMs' share is their typical Liberty view plus the 3 mW per SRAM that the limits add, so it is an estimate.

| | Release 1.0 | Release 1.1 | Release 2.0 | Release 2.1 | Release 2.0.1 |
|---|---|---|---|---|---|
| Release run, inputs | run 20, commit ecaaa08 (`make release`) | run 23, commit 46ad3f7 (`make release-1.1`) | run 26, commit af5e50d (`make release-2.0`) | run 28, commit c8b4aed (`make release-2.1`) | runs 29 and 30, commits a0072c3 and 91658de (`make release-2.0.1`) |
| Layout | flow at 52% | 1.0 with an ECO: 670 delay cells, 80 spare clusters | compact flow at 65%, spares placed by the flow | 2.0's outline, RTL with 40 more clock gates, power recovery in the flow | 2.0's, byte for byte; views with hold margins, files against a committed list |
| Die | 211.68 x 133.92 um | 211.68 x 133.92 um | 187.49 x 118.80 um | 187.49 x 118.80 um | 187.49 x 118.80 um |
| Die area | 28,348 um2 | 28,348 um2 | 22,274 um2 (-21.4%) | 22,274 um2 | 22,274 um2 |
| Placed cells | 63,681 | 65,071 | 65,992 | 68,899 | 65,992 |
| Setup at SS / TT / FF | +11.1 / +139.1 / +179.0 ps | +10.8 / +139.1 / +179.0 ps | +30.9 / +138.3 / +177.8 ps | +29.2 / +138.6 / +179.0 ps | +30.9 / +138.3 / +177.8 ps |
| Hold at SS / TT / FF | +21.6 / +13.3 / +6.9 ps | +29.4 / +19.6 / +12.9 ps | +40.2 / +26.2 / +16.2 ps | +38.0 / +25.8 / +15.1 ps | +40.2 / +26.2 / +16.2 ps |
| Power in all | 77.1 mW | 77.2 mW | 76.4 mW | 75.4 mW | 76.4 mW |
| SRAMs / standard cells | 46.65 / 30.46 mW | 46.65 / 30.53 mW | 46.65 / 29.79 mW | 46.65 / 28.75 mW | 46.65 / 29.79 mW |
| Static drop, VDD / VSS | 1.23% / 1.28% | 1.23% / 1.28% | 1.46% / 1.07% | 1.46% / 1.07% | 1.46% / 1.07% |
| Sign-off verdict, release bars | PASS | PASS | PASS | FAIL, the power goal alone (OPEN without the release bars) | PASS, both runs |
| Records | runs/release_1_0.rst | runs/release_1_1.rst | runs/release_2_0.rst | runs/release_2_1.rst | runs/release_2_0_1.rst |

## Targets and results of release 2.1

The figures come from the release run of 2.1 (run 28): `make release-2.1 THREADS=8 RELEASE_CORES=8` from a clean checkout of commit c8b4aed with an empty build folder (runs/release_2_1.rst). The targets of 2.0 hold, and its results are in runs/release_2_0.rst.

| Target | Asked | Measured | Source |
|---|---|---|---|
| Standard-cell power on the workload at TT | at most 26.8 mW (`power_mw` at most 73.4) | 28.75 mW (75.41 mW), 1.04 mW below 2.0. Open, on signoff/pending | sign-off, release run, and `make power-split` |
| dsp_clk setup at SS in the functional mode | at least +10 ps | +29.2 ps | sign-off, release run |
| Hold at SS, TT and FF in both modes | at least +12 ps | +38.0 ps (SS), +25.8 ps (TT), +15.1 ps (FF) | sign-off, release run |
| hclk and scan shift | met | met; shift setup +3.66 ns | sign-off, release run |
| Outline and pins | 2.0's, die at most 22,300 um2 | 22,274 um2, the pin section of the DEF equal to 2.0's | sign-off goals, release run |
| Spare gates | about 1%, placed by the flow | 648 in 81 clusters (0.94%), 81 tie cells | `make power-spares-check`, release run |
| Static IR drop | at most 2% per rail | 1.46% on VDD, 1.07% on VSS | sign-off, release run |
| SLVT share | at most 28% | 10.5% | project script, release run |
| Testbench, coverage, mutants | locked bench passes; 90%; 26 of 30 and 14 of 20 | 12 runs pass; 100% of lines and branches; 28 of 30 and 19 of 20 | sign-off, release run |
| Equivalence of netlist and RTL | proved | placed netlist equal to the variant's RTL; sign-off's equiv passed | `make ci-equivalence VARIANT=power`, sign-off |
| Throughput, latency, phase loop, echo reduction | as in the specification | 4.0, 4, 10 cycles, 28.8 dB | testbench, release run |
| Hand-off views | both modes at SS, TT and FF | check passed in both modes | `make release-2.1`, release run |
| Releases 1.0, 1.1 and 2.0 | rebuilt byte for byte | all seven files equal to runs 20, 23 and 26 | `make release-compare`, release run |

## What is closed and what is open

Closed: the specification, the frozen RTL (commit 29d2b98) and its power variant in rtl/power/ (release 2.1), the testbench with 12 runs (locked since release 1.1), the flow from RTL to GDS with timing met at SS, TT and FF in both modes, releases 1.0, 1.1, 2.0 and 2.1 below, and release 2.0.1, whose two release runs (runs 29 and 30, from clean checkouts of commits a0072c3 and 91658de) rebuilt all four layouts equal to their release lists, gave `SIGNOFF PASS` (29 checks) on 2.0's layout with the release bars, wrote its views with hold margins that `views-hold-check` passed, and found all 15 hand-off files equal to tests/cases/handoff_2_0_1.txt. The flow's final report reads the OpenRCX extraction that sign-off uses, at each corner, and agrees with sign-off within 0.1 ps (runs/runs.rst). The drop is judged by sign-off's ir check alone. Release 2.0's margins come from its flow, with no ECO. Release 2.1's release run rebuilt the layouts of 1.0, 1.1 and 2.0 byte for byte, and its whole sign-off run failed only on the power goal, which is on signoff/pending. The hand-off evidence for 2.0 and 2.1 (DRC over every window that sign-off's draws reach, the variant's equivalence, hold margins in the models, metal-only trials on flow-placed spares, and the comparison of all four releases' layout files with `make release-compare`) comes from the scripts of commit b32d59c, run on the layouts of 2.0 and 2.1 rebuilt byte for byte from commit 11a0b8d, and no layout was changed. The views of 1.1 and 2.1 are now written with the hold margins by `make views`, so they differ from the views of their release runs in the margins alone, and those of 2.0 are superseded by 2.0.1's. CI (`bash .ci/run`, with an empty HOME) runs eleven steps, the power variant's function sign-off, flow, equivalence and four-state check and the hand-off list's self-test among them (its last run here, on a clean clone of commit f8f7958, passed all eleven steps in 880 s).

Open:

* Release 2.1's standard cells draw 28.75 mW on the workload, against the 26.8 mW asked, after three attempts (runs/power_2_1.rst). Clock gating saved about 0.97 mW, the flow's power recovery 0.066 mW, and other clock tree buffers and workload-priced placement nothing. The rest is datapath switching and registers that load in nearly every cycle. The goal stays on signoff/pending, so release 2.1 is not signed off with the release bars. The scratch settings of the workload-priced trial are not committed.
* Glitch power is not in any sign-off figure. On release 2.0 it adds about 1.5 mW in the rotators, 1.65 mW in the filters and 6 mW in the block at TT, from one window of the workload at one corner (runs/power_2_1.rst). It was not measured on 2.1.
* The RTL of the power variant is proved equal to the frozen RTL in five of its six changed units (commit transfer, transmit history, tap products, NCO and echo power), with free registers from an 8-cycle reset and clock gates taken as enables (`make variant-equivalence`, runs/equivalence_2_1.rst). The LMS update, whose phasor stages load only when their input differs, and the whole block got no answer in any set-up tried, so they rest on the 12 testbench runs, in which every output equalled the frozen RTL's. A planted dropped load came out not equal. Its placed netlist was proved equal to its own RTL.
* From the review of the clock gating (doc/design_review.rst): at a large frequency offset the NCO and phasor gates stay open (F6), scan capture cannot find a stuck-at-1 fault on a compared enable (F7), and in four-state simulation a phasor stage can hold X for a few cycles after a short power-up reset, with no output affected (F4).
* In release 2.1 the port registers lie within 29.9 ps of the mean ``dsp_clk`` arrival (12.6 ps in 2.0), against the 50 ps bound of sign-off's clocks check, since the nested gates deepen the tree.
* The planned size of about 50,000 placed instances is missed by about a quarter at two taps per group, the smallest allowed (runs/first_synthesis.rst). The specification gives the corrected size.
* Release 1.1's hold at FF (+12.9 ps) and setup at SS (+10.8 ps) are within 1 ps of its targets. Release 2.0 has +16.2 and +30.9 ps. No flat timing of the block inside the chip was run, so the 4 to 6 ps that it can lose rest on the kit's notes.
* In release 1.1, setup at SS lost 0.34 ps in the ECO on a path whose nets the stage did not reroute. The cause was not traced beyond the 98 nets that the router rerouted beside the changed ones.
* The compact layout's placement wire capacitance rests on runs 20 and 24, and its setup guard at placement on runs 25t and 25, so the derivative no longer tests either. No third outline has tested them.
* The layer RC table of 1.0 and 1.1 keeps its resistance 35 to 66% low against OpenRCX with the kit's via values, reported and not judged. Only the compact table's resistance is refitted and judged (10%). Clock nets are reported, not judged (+8.6% on run 25).
* The two-edge floorplan (run 27t) routed with +38.4 ps of setup in the flow's final report, against +30.8 ps for the band, with the same share of congested gcells. It crowds the 320 receive-bus pins into 8 um of each side edge, so the band was kept, and run 27t was not signed off (runs/floorplan_2_0.rst). Run 24t used a scratch configuration that is not committed.
* Release 2.0's drop on VDD rose to 1.46% from 1.23%, since the smaller die carries nine straps of each net where 1.x has ten, which leaves the chip 0.54% on VDD.
* The SRAM has typical-only Liberty views, so SRAM timing (derated by 10%), SRAM power and the drop that rests on it are estimates.
* Four mutant survivors, all clock gates (93 of the default draw, 3, 15 and 102 of seed 1), are equal in function by reasoning alone. The equivalence checker gave no answer on any of them in the whole block within 900 s (`make survivor-equivalence`, runs/equivalence_2_1.rst).
* Sign-off's DRC checked 171 of the 228 windows of release 2.0 over 18 draws and 173 of release 2.1 over 22, every window that appeared in the window lists of seeds 1 to 160, with no marker outside the stock rules (runs/drc_windows_2_0.rst, runs/drc_windows_2_1.rst). The rest lie over the SRAM band, which no draw reaches, and there only the project's own run of the flow's deck (`make drc-band`) checked them, also with no marker outside the stock rules. Release 1.0 had 173 of 308 windows checked over seven draws, and release 1.1 one draw. The SRAMs are black boxes in DRC and LVS.
* The models leave out the `-through`/`-to` exceptions between the clocks, and their clock-to-output arcs hold no derates. The three SPEF files are the same, because ASAP7 has one set of extraction rules. The arcs of 2.0 differ from 1.1's on the scan and bus ports (runs/views_2_0.rst), and those of 2.1 from 2.0's at 444 ports, from its longer `dsp_clk` tree and slower port paths (runs/views_2_1.rst).
* The router's models read up to 14.2 ps (1.1, `rx_data[58]`), 7.9 ps (2.0, `ahb_addr[3]`) and 9.7 ps (2.1, `rx_valid`) more hold slack than the flat block at long input wires, at SS. `make views` now adds a measured margin to each such check and early clock-to-output arc, and `make views-hold-check` passed on 2.0.1's views in its release runs and on those of 1.1 and 2.1 written again from their layouts: none is looser than the block by more than 1 ps, at any port, in both modes, at SS, TT and FF (runs/release_2_0_1.rst). The views that the release runs of 1.0, 1.1, 2.0 and 2.1 wrote carry no margin, and no release of 1.x or 2.1 is cut again: a chip that takes 1.1 or 2.1 must write its views with `make views` at commit 91658de or later. The margins hold for the drivers and loads of the constraints alone (a `BUFx2` on each input and about 4 fF on each output), and rise and fall share one margin.
* Release 2.0.1's database is compared with a rebuild of 2.0 from commit 11a0b8d, since run 26 did not record its digest; its DEF and netlist equal run 26's. The GDS and SPEF of the hand-off package hold the time at which they were written, so they are compared by content (the GDS without its date words, the SPEF without its `*DATE` line), not byte for byte. CI runs the list's script only on a small package of its own (`make handoff-selftest` and its reject); the list of 2.0.1 and `handoff-check-rejects` need a release build and run in the release runs alone.
* A metal-only fix changes M1 by the lower enclosure of each new VIA12, because the cells' pins lie on M1 (runs/metal_trial_1_1.rst). On scratch copies of 2.0 and 2.1, a live AOI22 and NAND2 of the datapath were moved onto the nearest spare of their kind by metal alone, and sign-off's frozen, routing and timing checks, every release target and the equivalence check passed (runs/metal_trial_2_0.rst, runs/metal_trial_2_1.rst). The equivalence checker gave no answer on a copy with a spare's input miswired, so the trials do not show that it would find such a mistake, and the structure, DRC and LVS checks were not run on them.
* `hresetn` reaches `ahb_readyout` and `ahb_resp` through logic alone.
* The records of runs 0 to 17 name commits of the project's earlier history, which this repository does not hold (runs/runs.rst).

From the RTL freeze on, an RTL change needs a reason from a report, a review or a failing test. runs/runs.rst lists every layout run, and runs/ holds the record of each run that decided something.

## Release 2.0.1

Release 2.0.1 is the layout of release 2.0 with the hand-off package of release runs 29 and 30, recorded in runs/release_2_0_1.rst. Its figures come from run 29 (commit a0072c3), and run 30 (commit 91658de) repeated every one of them.

* What changed and why: the views of 2.0's release run gave no hold margins, so a chip timed with them read up to 7.9 ps more hold slack than the block at `ahb_addr[3]`. 2.0.1 keeps the layout (DEF, netlist and database equal to release 2.0's) and changes only the six timing models, whose hold checks are raised by up to 8.1 ps at SS (`ahb_addr`, `rx_data`, `dsp_rst_n`, `rx_valid`, `ahb_wdata`, `ahb_write`, `scan_in` and `tx_symbols` by 1 ps or more), with the raw models equal to 2.0's. The package adds the table of spares.
* Signed off: the layouts of 1.0, 1.1, 2.0 and 2.1 rebuilt and compared (10 files), the whole sign-off run of `signoff/echo_canceller_compact.toml` with the release bars, the seven own scripts of 2.0, the views with `views-check` and `views-hold-check`, and the 15 hand-off files against tests/cases/handoff_2_0_1.txt, which run 29 wrote and run 30 matched, with `handoff-check-rejects` in both runs.
* Not run in the release runs: the other `-rejects` targets, the DRC draws beyond sign-off's own, the band DRC, metal-only trials, the views' arc comparison and glitch power (run before on the same layout), flat timing in the chip, and any SRAM view beyond the typical one.
* Rebuild: check out commit 91658de or any later commit, make `build/` an empty folder, and run `make release-2.0.1 THREADS=8`. The package is in build/handoff_2_0_1.

## Release 2.1

Release 2.1 is the power variant's layout of the release run of 2.1 (run 28), built from the inputs of commit c8b4aed and recorded in runs/release_2_1.rst.

* What changed and why: each milliwatt of the block counts 16 times in the chip. The power analysis of 2.0 (runs/power_2_0.rst) found 9.5 mW in the registers' clock pins and the clock tree, of which 1.16 mW lay in registers that hold their value. The power variant of the RTL (design_power.json, with the changed modules in rtl/power/) gates those registers with 40 more clock gates, and leaves every output equal in every cycle. The flow variant `power` (flow/power.mk) lays it out on 2.0's outline, floorplan and pins, and recovers power after setup repair on the global routes by moving cells with slack to the regular threshold or one size down. The frozen RTL, its netlist and the layouts of 1.0, 1.1 and 2.0 are unchanged.
* Checked: the whole sign-off run of `signoff/echo_canceller_power.toml` with the release bars, whose goals add 2.0's die, hold and setup bounds and `power_mw` at most 73.4. It failed on that goal alone. Then the approved-cell, SLVT-share, scan shift, four-state, layer RC, stage guard, spare table and power split scripts, the views and their check in both modes, and the comparison of the rebuilt 1.0, 1.1 and 2.0 with runs 20, 23 and 26.
* Not run in the release run: the `-rejects` targets, the views' arc comparison (runs/views_2_1.rst), the further DRC draws and the glitch measurement (run on the development build, whose DEF and netlist equal the release run's), further mutant draws, flat timing in the chip, and any SRAM view beyond the typical one.
* Rebuild: check out commit c8b4aed or any later commit, make `build/` an empty folder, and run `make release-2.1 THREADS=8`. It ends with an error while the power goal stays open. `make final VARIANT=power` builds the layout alone.

## Release 2.0

Release 2.0 is the compact layout of the release run of 2.0 (run 26), built from the inputs of commit af5e50d and recorded in runs/release_2_0.rst.

* What changed and why: the chip places the block 16 times, and release 1.x used 53% of its core once routed, so 2.0 takes the same netlist to 65% starting utilization at the same aspect ratio (die 22,274 um2, 21% smaller). The SRAM band still fits along the north edge, its ends are blocked, and all logic lies in the rows south of it (runs/floorplan_2_0.rst). The flow variant `compact` (flow/compact.mk) places the spare clusters of 1.1 after global placement, repairs hold to an 18 ps margin and setup to 20 ps after the clock tree and on the global routes, and reads its own layer RC table and stage guards. Pins keep their edges and order, and the M8 and M9 straps their pitch and offsets (doc/integration.rst, Release 2.0).
* Signed off: the whole sign-off run of `signoff/echo_canceller_compact.toml` with the release bars, whose goals add a die of at most 22,300 um2 and the margins of 1.1. Then the approved-cell, SLVT-share, scan shift, four-state, layer RC, stage guard and spare table scripts, the views and their check in both modes, and the comparison of the rebuilt 1.0 and 1.1 with runs 20 and 23.
* Not run in the release run: the `-rejects` targets, the views' arc comparison with 1.1 and the further DRC draws (run on run 25, the same layout), the congestion maps, further mutant draws, flat timing of the block in the chip, and any SRAM view beyond the typical one.
* Superseded for hand-off by release 2.0.1, whose views carry the hold margins that those of this release run lack.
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
| `make ci` | the test command: what CI runs (bench, mutants, coverage for both RTLs, the 1.x, compact and power layouts through global placement, checks, equivalence, four-state, early sign-off, the hand-off list's self-test) |
| `make eco` | release 1.1's layout: the change lists of eco/changes applied to the routed layout of 1.0, as the flow variant `eco` |
| `make signoff` | the whole flow and the ECO from a clean build, then the whole sign-off run of the ECO layout and the project's own scripts |
| `make release-1.1` | the flow, the ECO, the whole sign-off run of the ECO layout with the release bars, the own scripts and the views in build/views_1_1 |
| `make release` | release 1.0: the whole sign-off run of the base layout with the release bars, the own scripts and the views |
| `make final VARIANT=compact` | release 2.0's layout in build/flow/results/asap7/echo_canceller/compact; any stage target takes `VARIANT=compact` |
| `make release-2.0` | the compact layout, its whole sign-off run with the release bars, the own scripts, the views in build/views_2_0, and 1.0 and 1.1 rebuilt and compared |
| `make final VARIANT=power` | release 2.1's layout from the power variant's RTL in build/flow/results/asap7/echo_canceller/power |
| `make release-2.0.1` | release 2.0's layout rebuilt and the four releases compared, its whole sign-off run with the release bars, the own scripts, the views with hold margins and their hold check in build/handoff_2_0_1, and the 15 hand-off files against tests/cases/handoff_2_0_1.txt (`HANDOFF_WRITE=1` writes the list; `handoff-check-rejects` plants changes) |
| `make release-2.1` | the power layout, its whole sign-off run with the release bars, the own scripts, the views in build/views_2_1, and 1.0, 1.1 and 2.0 rebuilt and compared |
| `make power-split` | a sign-off run's workload power by class and unit (`POWER_SIGNOFF` names the run) |
| `make register-changes` | how often each register group takes a new value in the workload |
| `make glitch` | the workload on a routed netlist with and without its delays, and the glitch power of the rotators and filters (`GLITCH_RELEASE` names the sign-off run) |
| `make release-compare` | the layouts of 1.0, 1.1, 2.0 and 2.1 in build against the sha256 of runs 20, 23, 26 and 28 (tests/cases/releases.sha256; `RELEASE_LAYOUTS` limits it to some) |
| `make drc-band` | the flow's DRC deck on 10 um tiles over the SRAM band of 2.0 or 2.1 (`DRC_BAND_RELEASE`), where sign-off's draws do not reach (`drc-band-rejects` plants a fault) |
| `make congestion-map` | a variant's global-route demand against capacity per gcell, as a picture and a summary |
| `make layer-rc-fit-compact` | the compact layout's layer RC table written again from runs 20 and 24 |
| `make eco-hold-list` | the hold list written again from the endpoints of release 1.0 in every mode and corner |
| `make eco-metal-trial` | a spare wired in by metal alone on a scratch copy of 1.1, with sign-off's frozen and routing checks |
| `make eco-metal-trial-2.0`, `make eco-metal-trial-2.1` | a live gate's function moved onto a nearby spare by metal alone, on a scratch copy of 2.0 or 2.1, with the gate's timing before and after, sign-off's frozen, routing and timing checks, and the equivalence check against the release's RTL |
| `make picture`, `make eco-pictures` | the layout pictures of 1.0, and of 1.1 with its added cells |
| `make views` | the hand-off views: GDS, LEF, netlist, each mode's SDC, a Liberty model for each mode at SS, TT and FF, and SPEF for each corner (`VIEWS_FROM` and `VIEWS_OUT` choose the layout and folder) |
| `make views-arcs` | the views' port arcs against the block's own timing |
| `make views-hold-check` | fails where a model's hold or early clock-to-output arc is looser than the block by more than 1 ps, at every port, both modes, SS, TT and FF (`views-hold-check-rejects` plants one) |
| `make layer-rc-check` | the flow's placement and global-route estimates against OpenRCX, within 5% on every routing layer |
| `make stage-guards` | each stage's slack against the stage guard table |
| `make mutant-proofs` | the proofs that mutant survivors are equal in function to the RTL |
| `make variant-equivalence` | the power variant's changed units and then the whole block proved equal to the frozen RTL with the equivalence checker, in build/equivalence_variant |
| `make variant-equivalence-rejects` | the same check on a variant unit with one load dropped, which must come out unequal |
| `make survivor-equivalence` | the four clock-gate survivors of the mutant check against the frozen RTL with the equivalence checker |

`eco/nearest_spare.py X Y [KIND ...]` names the nearest spare of each kind to a point of the die, from eco/spare_cells.txt (release 1.1) or, with `--table eco/spare_cells_compact.txt` or `eco/spare_cells_power.txt`, from release 2.0's or 2.1's. `build/` is where every result goes. Nothing in it is committed.

The documents are in doc/: the specification (doc/specification.rst), the interface with ports and registers (doc/interface.rst), the integration notes (doc/integration.rst), the verification guide (doc/verification.rst) and the design review (doc/design_review.rst). runs/ holds the record of each run that decided something.
