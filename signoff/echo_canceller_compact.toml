# Echo canceller sign-off configuration of the compact layout (releases 2.0 and 2.2)

include = ["signoff/echo_canceller.limits.toml", "signoff/echo_canceller.common.toml", "signoff/echo_canceller.frozen_rtl.toml"]

[vars]
layout = "build/flow/results/asap7/echo_canceller/compact"

[files]
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# Outline at 65% starting utilization: a 1.6:1 core of 183.17 x 114.48 um inside a die of
# 187.49 x 118.80 um (22,273.6 um2)
[[goal]]
figure = "die_area_um2"
max = 22300

# Hold at least 12 ps at every corner in both modes, so that the 4 to 6 ps that flat chip timing can
# lose leaves 6 ps, and functional setup at SS no worse than 10 ps
[[goal]]
figure = "hold_slack_ns"
min = 0.012

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.010
