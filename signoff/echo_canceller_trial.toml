# Echo canceller metal-only trial on release 1.1, not released

include = ["signoff/echo_canceller.limits.toml", "signoff/echo_canceller.common.toml", "signoff/echo_canceller.frozen_rtl.toml"]

[vars]
start = "build/flow/results/asap7/echo_canceller/eco"
layout = "build/flow/results/asap7/echo_canceller/eco_trial"

[files]
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# Release 1.1 as routed, with every cell, filler and supply strap kept. M1 is left out, because every
# new connection to a cell pin on M1 brings a VIA12 whose lower enclosure lies on M1.
[frozen]
start = "$start/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "logic", "base_layers"]
layers = ["M8", "V8", "M9"]
