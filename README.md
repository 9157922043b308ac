# Cieszyn-EC: subcarrier echo canceller

The echo canceller removes the reflection of the hub's own transmit signal from one 4 GBd DP-QPSK subcarrier of the single-fiber coherent metro DSP. It keeps 8,192 cycles of transmit symbols in eight 256x64 SRAMs, builds the replica of each of two reflections with a 2x2 complex filter, rotates it by its tracked laser-difference phase and subtracts both replicas from the receive stream, four symbols per polarization per cycle. An LMS tap update and a decision-directed phase loop adapt each replica, and a 32-bit AHB-Lite slave sets delays and gains and reads back the state. The block runs at 1.0 GHz on ASAP7 and is placed 16 times in the chip.

![Routed block, release 1.0](runs/layout.png)

## Targets and results

The figures come from the release run (run 20): `make release` from a clean checkout of commit ecaaa08 with an empty build folder, which passed the whole sign-off run with the release bars (`SIGNOFF PASS`, 29 checks), the project's own scripts and the views check. Its layout is byte for byte that of run 19 (runs/release_1_0.rst). The SRAM's Liberty view is typical only, so every figure that rests on it (SRAM timing and power) is an estimate.

| Target | Specification | Measured | Source |
|---|---|---|---|
| dsp_clk setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | 1.0 ns met | +11.1 ps | sign-off, release run |
| Hold at SS and FF, 8 ps uncertainty | met | +21.6 ps (SS), +6.9 ps (FF) | sign-off, release run |
| hclk, 4.0 ns, 100 ps uncertainty | met | met in both modes at every corner | sign-off, release run |
| Scan shift mode, 10 ns | met | setup +3.66 ns, hold +6.9 ps | sign-off, release run |
| Throughput | 4 symbols per polarization per cycle | 4.0 | testbench workload run, release run |
| Receive to output latency | at most 5 cycles | 4 | testbench, every run |
| Residual to rotated replica | at most 14 cycles | 10 | testbench, every run |
| Echo reduction after convergence | at least 20 dB | 28.8 dB | testbench convergence run, release run |
| Static IR drop, 3 mW per SRAM added to its Liberty power | at most 2% per rail | 1.28% (9.0 mV) on VSS, 1.23% on VDD | sign-off, release run |
| SLVT share of instances | at most 28% | 16.1% | project script, release run |
| Layer RC table: estimated against OpenRCX net capacitance | within 5% on every routing layer | -0.2 to -2.8% at global route (M2 to M7), -2.6% at placement | `make layer-rc-check`, release run (table fitted on run 18) |
| Stage guards at placement, clock tree, global route | each stage at or above its guard | all nine met | `make stage-guards`, release run |
| Outline | 1.6:1, 52% starting utilization, die at most 28,350 um2 | die 211.68 x 133.92 um (28,348 um2), core 207.36 x 129.60 um, 52.6% routed | sign-off goals, release run |
| Size | about 50,000 placed instances (planned) | 61,665 synthesized cells, 63,681 placed cells | sign-off, release run |
| DRC, LVS, routing | clean | 0 violations outside the stock rules, every pin traced; 173 of 308 DRC windows over seven draws | sign-off, release run; runs/drc_windows_run19.rst |
| Coverage | 90% of lines and branches | 100% (894 lines) and 100% (317 branches) | sign-off, release run |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30 and 18 of 20; the four survivors are equal in function | sign-off, release run; runs/mutants_run19.rst |
| Power on the workload | reported | 77.1 mW at TT (46.7 mW SRAM, estimate) | sign-off, release run |
| Hand-off views | both modes at SS, TT and FF | six models, three SPEF, LEF, GDS, netlist, two SDC; check passed in both modes | `make views`, release run |

## What is closed and what is open

Closed: the specification, the RTL (frozen at commit 29d2b98), the testbench with 12 runs, the flow from RTL to GDS with timing met at SS, TT and FF in both modes, and release 1.0 below. The flow's final report reads the OpenRCX extraction that sign-off uses, at each corner, and agrees with sign-off within 0.1 ps (runs/runs.rst). The mutant survivors of three draws are caught by directed checks or shown equal in function, the DRC deck ran on six further draws of the windows, and the views hold a timing model for each mode and corner. CI (`bash .ci/run`, with an empty HOME) passed all five steps in 13 minutes 38 seconds on a clean clone of commit 967e5b5, with its two lanes side by side (about 27 minutes before).

Open:

* The planned size of about 50,000 placed instances is missed by about a quarter at two taps per group, the smallest allowed (runs/first_synthesis.rst). The specification gives the corrected size.
* Hold at the fast corner is the thinnest margin (+6.9 ps, on a scan link), against the 4 to 6 ps that hold can lose when the block is timed flat in the chip.
* The stage guards were set from the losses of runs 18 and 19 on this same flow, so run 19 and its rebuild, the release run, meet them by construction. Run 21 routed run 19's global routes again with another router seed and lost the same 3.5 ps of setup to sign-off (runs/route_seed_run21.rst), but placement, the clock tree and global routing have not been tested by an independent run.
* The SRAM has typical-only Liberty views, so SRAM timing (derated by 10%), SRAM power and the drop that rests on it are estimates.
* The layer RC table's via resistance was fitted to an extraction that gave the cut layers no resistance. Against OpenRCX with the kit's via values the estimates' resistance reads 35 to 66% low. Resistance and clock nets (7.7% above OpenRCX) are reported, not judged.
* Four mutant survivors, all clock gates (93 of the default draw, 3, 15 and 102 of seed 1), are equal in function by reasoning alone, without a proof.
* DRC ran on 173 of the die's 308 windows over seven draws; the other 135 were never checked, and the SRAMs are black boxes in DRC and LVS.
* In the views sessions the worst setup at TT and FF (`hresetn` to `ahb_readyout`) reads 10 to 13 ps below sign-off's, and the cause was not traced. The models leave out the `-through`/`-to` exceptions between the clocks, and their clock-to-output arcs hold no derates (runs/views_run19.rst). The three SPEF files are the same, because ASAP7 has one set of extraction rules.
* `hresetn` reaches `ahb_readyout` and `ahb_resp` through logic alone (+64.0 ps of output setup at SS).
* The records of runs 0 to 17 name commits of the project's earlier history, which this repository does not hold (runs/runs.rst).

From the RTL freeze on, an RTL change needs a reason from a report, a review or a failing test. runs/runs.rst lists every layout run, and runs/ holds the record of each run that decided something.

## Release 1.0

Release 1.0 is the layout of the release run (run 20), built from the inputs of commit ecaaa08 and recorded in runs/release_1_0.rst.

* Signed off: the whole sign-off run with the release bars (`SIGNOFF PASS`, 29 checks, the record check against runs/signoff.csv among them), then the approved-cell, SLVT-share, scan shift, four-state, layer RC and stage guard scripts, then the views and their check in both modes. The run took 35 minutes at 8 threads for the flow and 14 cores for sign-off.
* Not run in the release run: the further DRC and mutant draws, the mutant proofs and the views' arc comparison, which ran on run 19, whose layout is the same; the `-rejects` targets; flat timing of the block in the chip; any SRAM view beyond the typical one.
* Rebuild: check out commit ecaaa08 or any later commit, make `build/` an empty folder, and run `make release THREADS=8`. The flow gives the same databases at 8 threads.

## Using the repository

You need the installed place-and-route, synthesis, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst), OpenROAD-flow-scripts with the ASAP7 platform, and the sign-off command `signoff`, which is required: only its `SIGNOFF PASS` signs the block off.

| Command | What it does |
|---|---|
| `make` | technology set-up, synthesis, floorplan, placement, clock tree, routing, GDS and the final report in build/flow |
| `make ci` | the test command: what CI runs (bench, mutants, coverage, flow through global placement, checks, equivalence, early sign-off) |
| `make signoff` | the whole flow from a clean build, then the whole sign-off run and the project's own scripts |
| `make release` | the whole flow, the whole sign-off run with the release bars, the project's own scripts and the views |
| `make picture` | the layout picture of the routed block |
| `make views` | the hand-off views in build/views: GDS, LEF, netlist, each mode's SDC, a Liberty model for each mode at SS, TT and FF, and SPEF for each corner |
| `make views-arcs` | the views' port arcs against the block's own timing |
| `make layer-rc-check` | the flow's placement and global-route estimates against OpenRCX, within 5% on every routing layer |
| `make stage-guards` | each stage's slack against the stage guard table |
| `make mutant-proofs` | the proofs that mutant survivors are equal in function to the RTL |

`build/` is where every result goes. Nothing in it is committed.

The documents are in doc/: the specification (doc/specification.rst), the interface with ports and registers (doc/interface.rst), the integration notes (doc/integration.rst), the verification guide (doc/verification.rst) and the design review (doc/design_review.rst). runs/ holds the record of each run that decided something.
