# Echo canceller metal-only trial on release 2.1, not released

include = ["signoff/echo_canceller.limits.toml", "signoff/echo_canceller.common.toml"]

design = "design_power.json"

[vars]
synthesis = "build/flow/synth_power"
start = "build/flow/results/asap7/echo_canceller/power"
layout = "build/flow/results/asap7/echo_canceller/eco_trial_2_1"

[files]
synth = "$synthesis/echo_canceller.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# Release 2.1 as routed, with every cell, filler and supply strap kept. M1 is left out, because every
# new connection to a cell pin on M1 brings a VIA12 whose lower enclosure lies on M1.
[frozen]
start = "$start/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "logic", "base_layers"]
layers = ["M8", "V8", "M9"]

# The goals of release 2.1 but power, which the trial does not measure because it runs no workload
[[goal]]
figure = "die_area_um2"
max = 22300

[[goal]]
figure = "hold_slack_ns"
min = 0.012

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.010
