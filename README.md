# Cieszyn-EC: subcarrier echo canceller

The echo canceller removes the reflection of the hub's own transmit signal from one 4 GBd DP-QPSK subcarrier of the single-fiber coherent metro DSP. It keeps 8,192 cycles of transmit symbols in eight 256x64 SRAMs, builds the replica of each of two reflections with a 2x2 complex filter, rotates it by its tracked laser-difference phase and subtracts both replicas from the receive stream, four symbols per polarization per cycle. An LMS tap update and a decision-directed phase loop adapt each replica, and a 32-bit AHB-Lite slave sets delays and gains and reads back the state. The block runs at 1.0 GHz on ASAP7 and is placed 16 times in the chip.

![Routed block](runs/layout.png)

## Targets and results

The block passed the whole sign-off run (`SIGNOFF PASS`, 28 checks) on layout run 19, built by `make` from the files of commit 0e9146d (RTL frozen at commit 29d2b98). Later commits changed no layout input but for commit ce23e76, which moved three router commands behind the tool hooks; the rebuilt databases were byte for byte those of run 19. Figures come from that run unless the last column says otherwise. The SRAM's Liberty view is typical only, so every figure that rests on it (SRAM timing and power) is an estimate.

| Target | Specification | Measured | Source |
|---|---|---|---|
| dsp_clk setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | 1.0 ns met | +11.1 ps | sign-off, run 19 |
| Hold at SS and FF, 8 ps uncertainty | met | +21.6 ps (SS), +6.9 ps (FF) | sign-off, run 19 |
| hclk, 4.0 ns, 100 ps uncertainty | met | met in both modes at every corner | sign-off, run 19 |
| Scan shift mode, 10 ns | met | setup +3.66 ns, hold +6.9 ps | sign-off, run 19 |
| Throughput | 4 symbols per polarization per cycle | 4.0 | testbench workload run |
| Receive to output latency | at most 5 cycles | 4 | testbench, every run |
| Residual to rotated replica | at most 14 cycles | 10 | testbench, every run |
| Echo reduction after convergence | at least 20 dB | 28.8 dB | testbench convergence run |
| Static IR drop, 3 mW per SRAM | at most 2% per rail | 1.28% (9.0 mV) | sign-off, run 19 |
| SLVT share of instances | at most 28% | 16.1% | project script, run 19 |
| Layer RC table: estimated against OpenRCX net capacitance | within 5% on every routing layer | -0.2 to -2.8% at global route (M2 to M7), -2.6% at placement | `make layer-rc-check`, run 19 (table fitted on run 18) |
| Stage guards at placement, clock tree, global route | each stage at or above its guard | all nine met | `make stage-guards`, run 19 |
| Outline | 1.6:1, 52% starting utilization | core 207.36 x 129.60 um, 51.2% at start, 52.6% routed | floorplan, run 19 |
| Size | about 50,000 placed instances (planned) | 61,665 synthesized cells, 63,681 placed cells | sign-off, run 19 |
| DRC, LVS, routing | clean | 0 violations, every pin traced | sign-off, run 19 |
| Coverage | 90% of lines and branches | 100% (894 lines) and 100% (317 branches) | sign-off, run 19 |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30 and 18 of 20 caught; survivors 9, 23, 93 and 98 | sign-off, run 19 |
| Power on the workload | reported | 77.1 mW at TT (46.7 mW SRAM, estimate) | sign-off, run 19 |

## What is closed and what is open

Closed: the specification, the RTL (frozen at commit 29d2b98), the testbench with 12 runs, the flow from RTL to GDS with timing met at SS, TT and FF in both modes, the whole sign-off run on run 19, the layer RC table fitted to OpenRCX (flow/layer_rc.tcl) and the stage guard table (flow/stage_guards.txt), both held on run 19, and the project's own scripts on the same layout: SLVT share, approved cells, the scan shift simulation (16 chains, 8,389 flip-flops) and the four-state simulation. `make signoff` from a clean checkout of commit e167276 rebuilt run 19 to the same figures and passed in 43 minutes: `SIGNOFF PASS` with 29 checks (the record check among them, against runs/signoff.csv), then every own script. `make views` builds the hand-off views; their parasitics are OpenRCX's.

Open:

* The planned size of about 50,000 placed instances is missed by about a quarter at two taps per group, the smallest allowed (runs/first_synthesis.rst). The specification gives the corrected size.
* The stage guards were set with run 19's own losses, so run 19 meets them by construction; no later run has tested them yet.
* Hold at the fast corner is the thinnest margin (+6.9 ps, on a scan link), and setup at SS fell from +22.9 to +11.1 ps once the estimates stopped being pessimistic (runs/layer_rc_run19.rst).
* The flow's own final report extracts with the router's engine, which reads 10.2% more capacitance than OpenRCX, so its final slack (+3.1 ps) is below sign-off's. The views and sign-off use OpenRCX.
* The layer RC table's resistance is fitted and reported, not judged; clock nets are reported (7.7% above OpenRCX at global route) and not judged.

From the RTL freeze on, an RTL change needs a reason from a report, a review or a failing test. runs/runs.rst lists every layout run, and runs/ holds the record of each run that decided something. The records of runs 0 to 17 name commits of the project's earlier history, which this repository does not hold (runs/runs.rst).

## Using the repository

You need the installed place-and-route, synthesis, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst), OpenROAD-flow-scripts with the ASAP7 platform, and the sign-off command `signoff`, which is required: only its `SIGNOFF PASS` signs the block off.

| Command | What it does |
|---|---|
| `make` | technology set-up, synthesis, floorplan, placement, clock tree, routing and GDS in build/flow |
| `make ci` | the test command: what CI runs (bench, mutants, flow through global placement, checks, equivalence, early sign-off) |
| `make signoff` | the whole flow from a clean build, then the whole sign-off run and the project's own scripts |
| `make picture` | the layout picture of the routed block |
| `make views` | the hand-off views in build/views: GDS, LEF, Liberty and SPEF for SS, TT and FF, netlist and SDC |
| `make layer-rc-check` | the flow's placement and global-route estimates against OpenRCX, within 5% on every routing layer |
| `make stage-guards` | each stage's slack against the stage guard table |

`build/` is where every result goes. Nothing in it is committed.

The documents are in doc/: the specification (doc/specification.rst), the interface with ports and registers (doc/interface.rst), the integration notes (doc/integration.rst), the verification guide (doc/verification.rst) and the design review (doc/design_review.rst). runs/ holds the record of each run that decided something.
