# Echo canceller release 1.1 sign-off configuration

include = ["signoff/echo_canceller.limits.toml", "signoff/echo_canceller.common.toml", "signoff/echo_canceller.frozen_rtl.toml"]

[vars]
start = "build/flow/results/asap7/echo_canceller/base"
layout = "build/flow/results/asap7/echo_canceller/eco"

[files]
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# Release 1.0 as routed, which the ECO leaves in place, with the supply straps on M8 and M9
[frozen]
start = "$start/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "logic"]
layers = ["M8", "V8", "M9"]
except = ["spare_*"]
reason = "the spare gates, their scan flops and tie cells are added for later metal-only fixes, with every input tied low and every output open"

# Hold at least 12 ps at every corner in both modes, so that the 4 to 6 ps that flat chip timing can
# lose leaves 6 ps, and functional setup at SS no worse than 10 ps
[[goal]]
figure = "hold_slack_ns"
min = 0.012

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.010
