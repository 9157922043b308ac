Release history
===============

Five layouts of the echo canceller are released. Releases 1.0 to 2.0 come from the same frozen RTL and
netlist, and release 2.1 from its power variant. Release 2.0.1 is the layout of 2.0, unchanged, with its
whole hand-off package written, checked and signed off in one release run. Release 2.2 is the compact
flow of 2.0 on the RTL in which a commit or snapshot waits until cycle 16 after a dsp reset, and it is the
release that the chip takes (see the integration notes, section Choosing a release). Releases 1.0 to
2.1 come from the RTL before that change, so their targets, and the ECO and metal-only scripts, rebuild
them only at commit 863877b.

A release run is a ``make`` target run from a clean checkout with an empty build folder. Every figure
of a release comes from its release run. The whole sign-off runs with the release bars of 1.0, 1.1, 2.0,
2.0.1 and 2.2 gave ``SIGNOFF PASS``. That of 2.1 did not, because its power goal is open. Timing is the worst
slack of both modes, with the derates and clock uncertainties of the specification. Power is on the
workload at TT, and the SRAMs' share is their typical Liberty view plus the 3 mW per SRAM that the
limits add, so it is an estimate. The README gives the figures of every release side by side.

==========  =====================  ===========  =============================  ==========================
Release     Release run            Commit       Target                         Record
==========  =====================  ===========  =============================  ==========================
1.0         run 20                 ecaaa08      ``make release``               runs/release_1_0.rst
1.1         run 23                 46ad3f7      ``make release-1.1``           runs/release_1_1.rst
2.0         run 26                 af5e50d      ``make release-2.0``           runs/release_2_0.rst
2.1         run 28                 c8b4aed      ``make release-2.1``           runs/release_2_1.rst
2.0.1       runs 29 and 30         a0072c3,     ``make release-2.0.1``         runs/release_2_0_1.rst
                                   91658de
2.2         runs 33 and 34         545a122,     ``make release-2.2``           runs/release_2_2.rst
                                   e1b6f8f
==========  =====================  ===========  =============================  ==========================

Release 2.2
-----------

Release 2.2 is the compact layout of the release run of 2.2 (run 33), built from the inputs of commit
545a122.

What changed and why. Two faults of the commit transfer across a short dsp reset are in every earlier
release. A commit still requested after a reset of a few cycles was taken at the boundary that ends
cycle 3, and the tail of the pipelined tap reset could clear its tap load while CONFIGURED read 1. And
since the reset drops the acknowledge, a request still raised was taken a second time while the hclk
side could still be taking the record, or the snapshot hold register, on the acknowledge from before
the reset, so COMMIT_FRAME could keep the earlier frame or take a mix of the two. In the RTL of 2.2 the
dsp_clk side takes no commit or snapshot before cycle 16 after a dsp reset, so the first take is at the
boundary that ends cycle 19 (specification, section dsp reset). The same change is in the power
variant's RTL, which has not been laid out since. The layout is the compact flow of 2.0, with its
settings, outline, floorplan, pins and straps unchanged, on the netlist of the mended RTL. Against 2.0,
functional setup at SS is +37.6 ps (+30.9), hold at SS, TT and FF +38.5, +25.8 and +14.4 ps (+40.2,
+26.2 and +16.2), 66,173 cells are placed (65,992), and the workload draws 75.9 mW (76.4) with the same
drop of 1.46% on VDD and 1.07% on VSS.

Signed off: the whole sign-off run of ``signoff/echo_canceller_compact.toml`` with the release bars,
whose goals add a die of at most 22,300 um2 and the margins of 1.1. Then the approved-cell, SLVT-share,
scan shift, four-state, layer RC, stage guard and spare table scripts, the proof that the routed netlist
equals the RTL, the views with ``views-hold-check``, and ``handoff-check-rejects``. The run wrote the
lists of the layout's files (tests/cases/release_2_2.sha256) and of the package's 15 files
(tests/cases/handoff_2_2.txt). Run 34, from a clean checkout of commit e1b6f8f, found the layout and all 15
files equal to them and repeated every sign-off figure.

Not run in the release run: the other ``-rejects`` targets, the views' arc comparison, DRC draws beyond
sign-off's own and the band DRC, metal-only trials, glitch power, flat timing in the chip, and any SRAM
view beyond the typical one.

To rebuild it, check out commit 545a122 or any later commit, make ``build/`` an empty folder, and run
``make release-2.2 THREADS=8``. The package is in build/handoff_2_2. ``make final VARIANT=compact``
builds the layout alone.

Release 2.0.1
-------------

Release 2.0.1 is the layout of release 2.0 with the hand-off package of release runs 29 and 30. Its
figures come from run 29 (commit a0072c3), and run 30 (commit 91658de) repeated every one of them.

What changed and why. The views of 2.0's release run gave no hold margins, so a chip timed with them
read up to 7.9 ps more hold slack than the block at ``ahb_addr[3]``. 2.0.1 keeps the layout (DEF,
netlist and database equal to release 2.0's) and changes only the six timing models. Their hold checks
are raised by up to 8.1 ps at SS (``ahb_addr``, ``rx_data``, ``dsp_rst_n``, ``rx_valid``,
``ahb_wdata``, ``ahb_write``, ``scan_in`` and ``tx_symbols`` by 1 ps or more), and the raw models equal
2.0's. The package adds the table of spares.

Signed off:

* The layouts of 1.0, 1.1, 2.0 and 2.1, rebuilt and compared (10 files).
* The whole sign-off run of ``signoff/echo_canceller_compact.toml`` with the release bars.
* The seven own scripts of 2.0.
* The views, with ``views-check`` and ``views-hold-check``.
* The 15 hand-off files against tests/cases/handoff_2_0_1.txt, which run 29 wrote and run 30 matched,
  with ``handoff-check-rejects`` in both runs.

Not run in the release runs: the other ``-rejects`` targets, the DRC draws beyond sign-off's own, the
band DRC, metal-only trials, the views' arc comparison and glitch power (run before on the same
layout), flat timing in the chip, and any SRAM view beyond the typical one.

To rebuild it, check out commit 91658de or any later commit up to 863877b, make ``build/`` an empty folder, and run
``make release-2.0.1 THREADS=8``. The package is in build/handoff_2_0_1.

Release 2.1
-----------

Release 2.1 is the power variant's layout of the release run of 2.1 (run 28), built from the inputs of
commit c8b4aed.

What changed and why. Each milliwatt of the block counts 16 times in the chip. The power analysis of
2.0 (runs/power_2_0.rst) found 9.5 mW in the registers' clock pins and the clock tree, of which 1.16 mW
lay in registers that hold their value. The power variant of the RTL (design_power.json, with the
changed modules in rtl/power/) gates those registers with 40 more clock gates, and leaves every output
equal in every cycle. The flow variant ``power`` (flow/power.mk) lays it out on 2.0's outline,
floorplan and pins. After setup repair on the global routes it recovers power by moving cells with
slack to the regular threshold or one size down. The frozen RTL, its netlist and the layouts of 1.0,
1.1 and 2.0 are unchanged.

Checked: the whole sign-off run of ``signoff/echo_canceller_power.toml`` with the release bars, whose
goals add 2.0's die, hold and setup bounds and ``power_mw`` at most 73.4. It failed on that goal alone.
Then the approved-cell, SLVT-share, scan shift, four-state, layer RC, stage guard, spare table and power
split scripts, the views and their check in both modes, and the comparison of the rebuilt 1.0, 1.1 and
2.0 with runs 20, 23 and 26.

.. list-table::
   :header-rows: 1
   :widths: 28 24 30 18

   * - Target
     - Asked
     - Release 2.1 (run 28)
     - Source
   * - Standard-cell power on the workload at TT
     - at most 26.8 mW (``power_mw`` at most 73.4)
     - 28.75 mW (75.41 mW), 1.04 mW below 2.0. Open, on signoff/pending
     - sign-off and ``make power-split``
   * - ``dsp_clk`` setup at SS, functional mode
     - at least +10 ps
     - +29.2 ps
     - sign-off
   * - Hold at SS, TT and FF in both modes
     - at least +12 ps
     - +38.0 / +25.8 / +15.1 ps
     - sign-off
   * - ``hclk`` and scan shift
     - met
     - met, shift setup +3.66 ns
     - sign-off
   * - Outline and pins
     - 2.0's, die at most 22,300 um2
     - 22,274 um2, the pin section of the DEF equal to 2.0's
     - sign-off goals
   * - Spare gates
     - about 1%, placed by the flow
     - 648 in 81 clusters (0.94%), 81 tie cells
     - ``make power-spares-check``
   * - Static IR drop
     - at most 2% per rail
     - 1.46% on VDD, 1.07% on VSS
     - sign-off
   * - SLVT share
     - at most 28%
     - 10.5%
     - project script
   * - Testbench, coverage, mutants
     - locked bench passes, 90%, 26 of 30 and 14 of 20
     - 12 runs pass, 100% of lines and branches, 28 of 30 and 19 of 20
     - sign-off
   * - Equivalence of netlist and RTL
     - proved
     - placed and routed netlists equal to the variant's RTL, sign-off's equiv passed
     - ``make ci-equivalence VARIANT=power``, ``make final-equivalence VARIANT=power``
       (runs/final_equivalence.rst), sign-off
   * - Throughput, latency, phase loop, echo reduction
     - as in the specification
     - 4.0, 4, 10 cycles, 28.8 dB
     - testbench
   * - Hand-off views
     - both modes at SS, TT and FF
     - check passed in both modes
     - ``make release-2.1``
   * - Releases 1.0, 1.1 and 2.0
     - rebuilt byte for byte
     - all seven files equal to runs 20, 23 and 26
     - ``make release-compare``

Not run in the release run: the ``-rejects`` targets, the views' arc comparison (runs/views_2_1.rst),
the further DRC draws and the glitch measurement (run on the development build, whose DEF and netlist
equal the release run's), further mutant draws, flat timing in the chip, and any SRAM view beyond the
typical one.

To rebuild it, check out commit c8b4aed or any later commit up to 863877b, make ``build/`` an empty folder, and run
``make release-2.1 THREADS=8``. It ends with an error while the power goal stays open.
``make final VARIANT=power`` builds the layout alone.

Release 2.0
-----------

Release 2.0 is the compact layout of the release run of 2.0 (run 26), built from the inputs of commit
af5e50d.

What changed and why. The chip places the block 16 times, and release 1.x used 53% of its core once
routed. 2.0 therefore takes the same netlist to 65% starting utilization at the same aspect ratio (die
22,274 um2, 21% smaller). The SRAM band still fits along the north edge, its ends are blocked, and all
logic lies in the rows south of it (runs/floorplan_2_0.rst). The flow variant ``compact``
(flow/compact.mk) places the spare clusters of 1.1 after global placement. It repairs hold to an 18 ps
margin, and setup to 20 ps after the clock tree and on the global routes, and it reads its own layer
RC table and stage guards. Pins keep their edges and order, and the M8 and M9 straps their pitch and
offsets (integration notes, section Release 2.0).

Signed off: the whole sign-off run of ``signoff/echo_canceller_compact.toml`` with the release bars,
whose goals add a die of at most 22,300 um2 and the margins of 1.1. Then the approved-cell, SLVT-share,
scan shift, four-state, layer RC, stage guard and spare table scripts, the views and their check in
both modes, and the comparison of the rebuilt 1.0 and 1.1 with runs 20 and 23.

Not run in the release run: the ``-rejects`` targets, the views' arc comparison with 1.1 and the further
DRC draws (run on run 25, the same layout), the congestion maps, further mutant draws, flat timing of
the block in the chip, and any SRAM view beyond the typical one.

Release 2.0.1 supersedes it for hand-off, since its views carry the hold margins that those of this
release run lack.

To rebuild it, check out commit af5e50d or any later commit up to 863877b, make ``build/`` an empty folder, and run
``make release-2.0 THREADS=8``. ``make final VARIANT=compact`` builds the layout alone. Commit 0878a31
gave the floorplan scripts the two-edge style of run 27t. At that commit the compact layout rebuilt byte
for byte as run 25, and 1.0 and 1.1 as runs 20 and 23.

Release 1.1
-----------

Release 1.1 is the ECO layout of the release run of 1.1 (run 23), built from the inputs of commit
46ad3f7.

What changed and why. The chip times the block flat, 16 times over, and flat timing on this kit reads
hold inside a block 4 to 6 ps worse than alone, which release 1.0's +6.9 ps at FF could not spare. Every
miss below +12 ps was a scan link (runs/eco_hold_endpoints.rst), so an HB1xp67 delay cell now stands
ahead of the SI pin of each of the 670 links below +13 ps. Release 1.0 held no spare cells, so 80
clusters of spare gates (NAND2, NOR2, inverter, buffer, AOI22, OAI22, AO22 and a scan flop, inputs tied
low) were added for later metal-only fixes. The ECO stage (``make eco``) applies committed change lists
to the routed database of 1.0 and moves no cell of it. The RTL, testbench and constraints are those of
1.0.

Frozen figures: 1,390 cells added, 0 removed, 0 resized, 0 moved, 1,518 nets rerouted. Ports, pin
shapes and order, die and core, clock tree, placement, logic and every shape on M8, V8 and M9 are as in
1.0, so the chip's floorplan, straps and clock tree need no change (integration notes, section Changes
in release 1.1).

Signed off: the whole sign-off run of ``signoff/echo_canceller_eco.toml`` with the release bars, whose
own goals ask hold of at least +12 ps and functional setup at SS of at least +10 ps. Then the
approved-cell, SLVT-share, scan shift, four-state, layer RC, stage guard and spare table scripts, then
the views and their check in both modes. A metal-only trial on a scratch copy wired one spare in with no
cell placed, and sign-off's frozen and routing checks passed on it (runs/metal_trial_1_1.rst).

Not run in the release run: the ``-rejects`` targets, the metal-only trial, the views' arc comparison
(run on run 22, whose layout is the same), further DRC and mutant draws, flat timing of the block in
the chip, and any SRAM view beyond the typical one.

To rebuild it, check out commit 46ad3f7 or any later commit up to 863877b, make ``build/`` an empty folder, and run
``make release-1.1 THREADS=8``. The ECO stage gives the same databases at 4 and 8 threads. Later commits
let a change list name a net to reroute and have the stage draw its pictures, and the stage still
writes the layout of 1.1 byte for byte. The release run of 2.0 rebuilt its DEF, netlist and database
and compared them with run 23 (``make release-compare``).

Release 1.0
-----------

Release 1.0 is the layout of the release run of 1.0 (run 20), built from the inputs of commit ecaaa08.
Its figures were setup +11.1 ps at SS and hold +21.6 / +13.3 / +6.9 ps at SS, TT and FF.

Signed off: the whole sign-off run of ``signoff/echo_canceller.toml`` with the release bars
(``SIGNOFF PASS``, 29 checks), then six own scripts, then the views and their check in both modes.

To rebuild it, check out commit ecaaa08, make ``build/`` an empty folder, and run
``make release THREADS=8``. From a later commit, ``make final THREADS=8`` still builds the same layout of
1.0 (the DEF and netlist byte for byte, as the release runs of 1.1 and 2.0 showed), and ``make views``
writes its views. Its sign-off configuration now takes the settings that it shares with 1.1 from
signoff/echo_canceller.common.toml. After that split, the whole run of it with the release bars on the
layout of 1.0 passed again (``SIGNOFF PASS``, 29 checks, record 20 of 20), as ``make release`` runs it.

What is closed
--------------

The specification, the frozen RTL (commit 29d2b98) and its power variant in rtl/power/, the testbench
with 12 runs (locked since release 1.1), and the flow from RTL to GDS with timing met at SS, TT and FF
in both modes are closed, as are releases 1.0, 1.1, 2.0 and 2.0.1 above. The flow's final report reads
the OpenRCX extraction that sign-off uses, at each corner, and agrees with sign-off within 0.1 ps
(runs/runs.rst). The drop is judged by sign-off's ir check alone. Release 2.0's margins come from its
flow, with no ECO.

The hand-off evidence for 2.0 and 2.1 beyond their release runs comes from the scripts of commit
b32d59c, run on the layouts of 2.0 and 2.1 rebuilt byte for byte from commit 11a0b8d, with no layout
changed. It covers DRC over every window that sign-off's draws reach, the variant's equivalence, hold
margins in the models, metal-only trials on flow-placed spares, and the comparison of all four
releases' layout files with ``make release-compare``. The views of 1.1 and 2.1 are now written with the
hold margins by ``make views``, so they differ from the views of their release runs in the margins
alone. Those of 2.0 are superseded by 2.0.1's.

The routed netlists of 1.0, 1.1, 2.0 (the layout of 2.0.1) and 2.1 are proved equal to their RTL by
the equivalence checker, with scan outputs taken off and ``scan_en`` held at 0, on layouts whose
digests equal those of their release runs (``make final-equivalence``, runs/final_equivalence.rst).
Sign-off proves each routed netlist equal to its synthesized one.

CI (``bash .ci/run``, with an empty HOME) runs eleven steps. Among them are the power variant's function
sign-off, flow, equivalence and four-state check, and the hand-off list's self-test. Its last run here,
on a clean clone of commit 63a87d1, passed all eleven steps in 1,030 s.

Open items
----------

Releases before 2.2. The layouts of 1.0 to 2.1 carry the two faults of the commit transfer that 2.2
mends, and are not cut again. The power variant's RTL carries the mend, but its layout (2.1) comes from
the RTL before it, and no layout of the mended variant has been run.

Commits across a dsp reset in the testbench. The sweep with the LMS on sees few commits taken again after
the reset (none in seed 4), because the hclk side has nearly always caught the acknowledge by then, and
the sweep of tap loads covers that path. The hold-off of 16 cycles is sized for ``hclk`` at 250 MHz and
the constraint bounds between the clocks, with about 4 ns to spare; no run varies ``hclk``.

Release 2.1's power. Its standard cells draw 28.75 mW on the workload, against the 26.8 mW asked, after
three attempts (runs/power_2_1.rst). Clock gating saved about 0.97 mW and the flow's power recovery
0.066 mW. Other clock tree buffers and workload-priced placement saved nothing. The rest is datapath
switching and registers that load in nearly every cycle. The goal stays on signoff/pending, so release
2.1 is not signed off with the release bars. The scratch settings of the workload-priced trial are not
committed.

Glitch power. It is not in any sign-off figure. On release 2.0 it adds about 1.5 mW in the rotators,
1.65 mW in the filters and 6 mW in the block at TT, from one window of the workload at one corner
(runs/power_2_1.rst). It was not measured on 2.1 or 2.2.

Equivalence of the power variant. Its RTL is proved equal to the frozen RTL in five of its six changed
units (commit transfer, transmit history, tap products, NCO and echo power), with free registers from
an 8-cycle reset and clock gates taken as enables (``make variant-equivalence``,
runs/equivalence_2_1.rst). The LMS update, whose phasor stages load only when their input differs, and
the whole block got no answer in any set-up tried. They rest on the 12 testbench runs, in which every
output equalled the frozen RTL's. A planted dropped load came out not equal. Its placed and routed netlists were
proved equal to its own RTL.

Review of the clock gating (design review). At a large frequency offset the NCO and phasor gates stay
open (F6). Scan capture cannot find a stuck-at-1 fault on a compared enable (F7). In four-state
simulation a phasor stage can hold X for a few cycles after a short power-up reset, with no output
affected (F4).

Port register skew of 2.1. The port registers lie within 29.9 ps of the mean ``dsp_clk`` arrival (12.6
ps in 2.0), against the 50 ps bound of sign-off's clocks check, since the nested gates deepen the tree.

Size. The planned size of about 50,000 placed instances is missed at two taps per group, the smallest
allowed (runs/first_synthesis.rst). Release 2.2 places 66,173 cells, 32% above the plan. The
specification gives the corrected size.

Margins for flat chip timing. Release 1.1's hold at FF (+12.9 ps) and setup at SS (+10.8 ps) are within
1 ps of its targets. Release 2.2 has +14.4 and +37.6 ps. No flat timing of the block inside the chip was
run, so the 4 to 6 ps that it can lose rest on the kit's notes.

Setup lost in the ECO of 1.1. Setup at SS lost 0.34 ps in the ECO on a path whose nets the stage did not
reroute (runs/eco_1_1.rst). The cause was not traced beyond the 98 nets that the router rerouted beside
the changed ones.

Flow results on the compact outline. The compact layout's placement wire capacitance rests on runs 20
and 24, and its setup guard at placement on runs 25t and 25, so the derivative no longer tests either
(runs/flow_results_2_0.rst). No third outline has tested them.

Layer resistance. The layer RC table of 1.0 and 1.1 keeps its resistance 35 to 66% low against OpenRCX
with the kit's via values, reported and not judged. Only the compact table's resistance is refitted and
judged (10%). Clock nets are reported, not judged (+8.6% on the layout of 2.0 and 2.0.1,
runs/layer_rc_check_2_0_1.txt).

Two-edge floorplan. Run 27t routed with +38.4 ps of setup in the flow's final report, against +30.8 ps
for the band, with the same share of congested gcells. It crowds the 320 receive-bus pins into 8 um of
each side edge, so the band was kept, and run 27t was not signed off (runs/floorplan_2_0.rst). Run 24t
used a scratch configuration that is not committed.

Drop of 2.0. Release 2.0's drop on VDD rose to 1.46% from 1.23%, since the smaller die carries nine
straps of each net where 1.x has ten. Release 2.2 has the same drop. This leaves the chip 0.54% on VDD.

SRAM views. The SRAM has typical-only Liberty views, so SRAM timing (derated by 10%), SRAM power and the
drop that rests on it are estimates.

Mutant survivors. Four survivors, all clock gates (93 of the default draw, 3, 15 and 102 of seed 1), are
equal in function by reasoning alone. The equivalence checker gave no answer on any of them in the
whole block within 900 s (``make survivor-equivalence``, runs/equivalence_2_1.rst).

DRC coverage. Sign-off's DRC checked 171 of the 228 windows of release 2.0 over 18 draws and 173 of
release 2.1 over 22. These are every window that appeared in the window lists of seeds 1 to 160, with
no marker outside the stock rules (runs/drc_windows_2_0.rst, runs/drc_windows_2_1.rst). The rest lie
over the SRAM band, which no draw reaches. There only the project's own run of the flow's deck
(``make drc-band``) checked them, also with no marker outside the stock rules. Release 1.0 had 173 of
308 windows checked over seven draws, and release 1.1 one draw. The SRAMs are black boxes in DRC and
LVS. On release 2.2 sign-off's one draw checked 46 windows, and the band was not run.

Timing models. The models leave out the ``-through``/``-to`` exceptions between the clocks, and their
clock-to-output arcs hold no derates. The three SPEF files are the same, because ASAP7 has one set of
extraction rules. The arcs of 2.0 differ from 1.1's on the scan and bus ports (runs/views_2_0.rst), and
those of 2.1 from 2.0's at 444 ports, from its longer ``dsp_clk`` tree and slower port paths
(runs/views_2_1.rst).

Hold margins in the models. The router's models read up to 14.2 ps (1.1, ``rx_data[58]``), 7.9 ps
(2.0, ``ahb_addr[3]``) and 9.7 ps (2.1, ``rx_valid``) more hold slack than the flat block at long input
wires, at SS. ``make views`` now adds a measured margin to each such check and early clock-to-output
arc. ``make views-hold-check`` passed on 2.0.1's views in its release runs, and on those of 1.1 and 2.1
written again from their layouts. None is looser than the block by more than 1 ps, at any port, in
both modes, at SS, TT and FF (runs/release_2_0_1.rst). The views that the release runs of 1.0, 1.1, 2.0
and 2.1 wrote carry no margin, and no release of 1.x or 2.1 is cut again. A chip that takes 1.1 or 2.1
must write its views with ``make views`` at commit 91658de or later. The margins hold for the drivers
and loads of the constraints alone (a ``BUFx2`` on each input and about 4 fF on each output), and rise
and fall share one margin.

Hand-off comparison of 2.0.1. Its database is compared with a rebuild of 2.0 from commit 11a0b8d, since
run 26 did not record its digest. Its DEF and netlist equal run 26's. The GDS and SPEF of the hand-off
package hold the time at which they were written, so they are compared by content (the GDS without its
date words, the SPEF without its ``*DATE`` line), not byte for byte. CI runs the list's script only on a
small package of its own (``make handoff-selftest`` and its reject). The list of 2.0.1 and
``handoff-check-rejects`` need a release build and run in the release runs alone.

Metal-only fixes. A metal-only fix changes M1 by the lower enclosure of each new VIA12, because the
cells' pins lie on M1 (runs/metal_trial_1_1.rst). On scratch copies of 2.0 and 2.1, a live AOI22 and
NAND2 of the datapath were moved onto the nearest spare of their kind by metal alone. Sign-off's frozen,
routing and timing checks, every release target and the equivalence check passed (runs/metal_trial_2_0.rst,
runs/metal_trial_2_1.rst). The equivalence checker gave no answer on a copy with a spare's input
miswired, so the trials do not show that it would find such a mistake. The structure, DRC and LVS
checks were not run on them.

Bus reset. ``hresetn`` reaches ``ahb_readyout`` and ``ahb_resp`` through logic alone.

Old run records. The records of runs 0 to 17 name commits of the project's earlier history, which this
repository does not hold (runs/runs.rst).
