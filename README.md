# Cieszyn-EC: subcarrier echo canceller

The echo canceller removes the reflection of the hub's own transmit signal from one 4 GBd DP-QPSK subcarrier of the single-fiber coherent metro DSP. It keeps 8,192 cycles of transmit symbols in eight 256x64 SRAMs, builds the replica of each of two reflections with a 2x2 complex filter, rotates it by its tracked laser-difference phase and subtracts both replicas from the receive stream, four symbols per polarization per cycle. An LMS tap update and a decision-directed phase loop adapt each replica, and a 32-bit AHB-Lite slave sets delays and gains and reads back the state. The block runs at 1.0 GHz on ASAP7 and is placed 16 times in the chip.

![Routed block, release 2.2](runs/layout_2_2.png)

## Targets and results

The chip takes release 2.2, the compact layout of the RTL as mended at commit abc3ba3. The figures come from its release run 33 (`make release-2.2` from a clean checkout of commit 545a122), which gave `SIGNOFF PASS` with 29 checks; run 34 repeated them (runs/release_2_2.rst). Timing has the specification's derates and uncertainties.

| Target | Specification | Release 2.2 | Source |
|---|---|---|---|
| `dsp_clk` setup, 1.0 GHz at SS, 5% OCV, 30 ps uncertainty | met (release goal +10 ps) | +37.6 ps | sign-off slack |
| Hold at SS / TT / FF, both modes, 8 ps uncertainty | met (release goal +12 ps) | +38.5 / +25.8 / +14.4 ps | sign-off slack |
| `hclk` at 250 MHz, asynchronous to `dsp_clk`, 100 ps setup uncertainty | met | in the figures above | sign-off slack and crossings |
| Scan shift at 100 MHz, full scan | met | output setup +3.67 ns, 16 chains of 8,389 flops shifted | sign-off slack, scan shift simulation |
| Clock gating | gates open under `scan_en` | every gated flop shifted | scan shift simulation |
| Port budgets: receive 400 ps, transmit 550 ps, output 450 ps, AHB-Lite 1.8 ns | met | every port constrained, worst output +67.2 ps at SS | sign-off sdc, constrained, slack |
| Pin edges | receive and transmit west, output east, AHB-Lite south | as asked, in 1.x's order | floorplan check in CI (commit 9eb4892), runs/floorplan_2_0.rst |
| Outline, 1.6:1 core | 52% starting utilization | 65%: die 187.49 x 118.80 um (22,274 um2). Release 1.1: 52%, 211.68 x 133.92 um (28,348 um2) | sign-off goals, runs 33 and 23 |
| Latency, receive to cancelled output | at most 5 cycles | 4 | sign-off bench |
| Phase loop, residual to rotated replica | at most 14 cycles | 10 | sign-off bench |
| Throughput | 4 symbols per polarization per cycle | 4.0 | sign-off bench, workload |
| Echo reduction | at least 20 dB | 28.8 dB | sign-off bench |
| SLVT share | at most 28% | 8.8% | project script |
| Static IR drop, 3 mW per SRAM | at most 2% per rail | 1.46% VDD, 1.07% VSS | sign-off ir |
| Layers | signals M1 to M7, M8 and M9 for power | no signal net above M7, straps on M8 and M9 | sign-off routing, grid |
| Placed instances | about 50,000 | 66,173, 32% above the plan (runs/first_synthesis.rst) | sign-off size |
| Layer RC fit | capacitance within 5% on every routing layer | M2 to M7 within 2.8% (M6), placement -0.4% | project script, runs/layer_rc_check_2_2.txt |
| Stage guard table | met at each stage | least margin 9.0 ps, hold at FF after the clock tree and global route | project script, runs/stage_guards_2_2.txt |
| Testbench, coverage, mutants | every run passes, 90% coverage, 26 of 30 and 14 of 20 mutants | 12 runs pass on RTL and netlist, 100% of lines and branches, 28 of 30 and 18 of 20 | sign-off bench, gatesim, coverage, mutants |
| Equivalence | proved | routed netlist equal to the RTL by the equivalence checker (scan outputs off, `scan_en` at 0), and to synthesis by sign-off. Sign-off's RTL note: 1,790 of 25,962 points matched over random cycles, not proved | `make final-equivalence` (runs/release_2_2.rst), sign-off equiv, rtl |

## Releases

Each figure comes from that release's release run, from a clean checkout with an empty build folder. Power is on the workload at TT. Of it, the SRAMs take about 46.7 mW in every release, an estimate from their typical view plus the 3 mW per SRAM that the limits add.

| | 1.0 | 1.1 | 2.0 and 2.0.1 | 2.1 | 2.2 |
|---|---|---|---|---|---|
| Release run, commit | run 20, ecaaa08 | run 23, 46ad3f7 | run 26, af5e50d; runs 29, 30 | run 28, c8b4aed | run 33, 545a122 |
| Layout | flow at 52% | 1.0 with an ECO | compact flow at 65%; 2.0.1 adds views with hold margins | power variant on 2.0's outline | compact flow, mended RTL |
| Die (um2) | 28,348 | 28,348 | 22,274 | 22,274 | 22,274 |
| Placed cells | 63,681 | 65,071 | 65,992 | 68,899 | 66,173 |
| Setup, SS / TT / FF (ps) | +11.1 / +139.1 / +179.0 | +10.8 / +139.1 / +179.0 | +30.9 / +138.3 / +177.8 | +29.2 / +138.6 / +179.0 | +37.6 / +140.9 / +180.1 |
| Hold, SS / TT / FF (ps) | +21.6 / +13.3 / +6.9 | +29.4 / +19.6 / +12.9 | +40.2 / +26.2 / +16.2 | +38.0 / +25.8 / +15.1 | +38.5 / +25.8 / +14.4 |
| Power (mW) | 77.1 | 77.2 | 76.4 | 75.4 | 75.9 |
| Drop, VDD / VSS | 1.23% / 1.28% | 1.23% / 1.28% | 1.46% / 1.07% | 1.46% / 1.07% | 1.46% / 1.07% |
| Sign-off, release bars | PASS | PASS | PASS | FAIL, power goal | PASS |

doc/releases.rst gives each release: what changed and why, what was signed off, what was not run, and how to rebuild it. To rebuild 2.2, check out commit 545a122 or later, make `build/` an empty folder, and run `make release-2.2 THREADS=8`. The package is written to build/handoff_2_2 and compared with tests/cases/handoff_2_2.txt. Releases 1.0 to 2.1 predate the mend: their targets, and the ECO and metal-only scripts, run at commit 863877b.

## What is closed and what is open

Closed: the specification, the RTL frozen at commit 29d2b98 and mended at abc3ba3 (commit transfer across a dsp reset), the testbench with 12 runs, the flow from RTL to GDS, and releases 1.0, 1.1, 2.0, 2.0.1 and 2.2, each signed off. The routed netlists of 1.0, 1.1, 2.0, 2.1 and 2.2 are proved equal to their RTL. From the freeze on, an RTL change needs a reason from a report, a review or a failing test. CI (`bash .ci/run`, with an empty HOME) runs eleven steps, and passed them in 909 s on a clean clone of commit 9eb4892.

Open (doc/releases.rst, section Open items, gives each in full):

* Releases 1.0 to 2.1 can lose a tap load or keep a stale COMMIT_FRAME across a short dsp reset. The mended power variant is not laid out.
* Release 2.1's standard cells draw 28.75 mW against the 26.8 mW asked, on signoff/pending (runs/power_2_1.rst).
* Glitch power is in no sign-off figure: about 6 mW on 2.0, not measured on 2.1 or 2.2 (runs/power_2_1.rst).
* 2.1's LMS update and whole block: no answer from the equivalence checker (runs/equivalence_2_1.rst).
* Clock gating review findings F4, F6 and F7 (doc/design_review.rst).
* 2.1's port registers within 29.9 ps of the mean `dsp_clk` arrival, against 50 ps (runs/release_2_1.rst).
* 66,173 placed instances against the planned 50,000 (runs/first_synthesis.rst).
* No flat timing in the chip was run. 1.1 keeps only 0.8 ps of setup and 0.9 ps of hold above its margins.
* 1.1's ECO lost 0.34 ps of setup on nets that it did not reroute, cause not traced (runs/eco_1_1.rst).
* The compact placement wire and setup guard rest on the derivative (runs/flow_results_2_0.rst).
* 1.x layer RC resistance 35 to 66% low, and clock nets +8.3% on 2.2, reported and not judged (runs/layer_rc_check_2_2.txt).
* Two-edge floorplan (run 27t) not signed off, and run 24t's settings not committed (runs/floorplan_2_0.rst).
* The VDD drop of 1.46% (2.0, 2.2) leaves the chip 0.54% (doc/integration.rst, Power under Release 2.0).
* SRAM views are typical only, so SRAM timing, power and drop are estimates.
* Four clock-gate mutant survivors, equal by reasoning alone (doc/verification.rst, Mutants).
* Sign-off DRC on 171 of 228 windows of 2.0 and 46 of 2.2, the SRAM band by the project's deck on 2.0 alone (runs/drc_windows_2_0.rst).
* Models leave out the `-through`/`-to` exceptions between the clocks, and their arcs hold no derates (runs/views_run19.rst).
* Release-run views of 1.0 to 2.1 lack hold margins (up to 14.2 ps). The margins assume a `BUFx2` and 4 fF.
* 2.0.1's database is compared with a rebuild, its GDS and SPEF by content (runs/release_2_0_1.rst).
* Metal-only trials: equivalence gave no answer on a miswired spare (runs/metal_trial_2_0.rst).
* `hresetn` reaches `ahb_readyout` and `ahb_resp` through logic alone.
* Records of runs 0 to 17 name commits that this repository does not hold (runs/runs.rst).

## Using the repository

You need the installed synthesis, place-and-route, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst), OpenROAD-flow-scripts with the ASAP7 platform, and the sign-off command `signoff`, which is required: only its `SIGNOFF PASS` signs the block off. `build/` holds every result, and nothing in it is committed.

| Command | What it does |
|---|---|
| `make` | the 1.x flow from RTL to GDS at 52%, with the final report, in build/flow |
| `make ci` | what CI runs: bench, mutants and coverage, the layouts through global placement, their checks, equivalence and early sign-off |
| `make signoff` | the compact layout, the whole sign-off run, the project's own scripts and equivalence |
| `make final VARIANT=compact` | release 2.2's layout (`VARIANT=power` the mended power variant's) |
| `make release-2.2` | the release run: layout, whole sign-off with the release bars, own scripts, equivalence and views (earlier releases' targets at 863877b) |
| `make views` | GDS, LEF, netlist, SDC per mode, Liberty per mode at SS, TT and FF, SPEF per corner (`VIEWS_FROM`, `VIEWS_OUT`) |
| `make views-hold-check`, `make views-arcs` | the models' hold checks and port arcs against the flat block |

The verification guide (doc/verification.rst) and the integration notes (doc/integration.rst) list the other targets beside what they measure. doc/ also holds the specification, the interface and the design review. runs/runs.rst lists every layout run.
