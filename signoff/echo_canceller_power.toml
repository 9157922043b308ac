# Echo canceller release 2.1 sign-off configuration: the compact layout of release 2.0 with power
# recovered in the RTL and in the flow

include = ["signoff/echo_canceller.limits.toml", "signoff/echo_canceller.common.toml"]

design = "design_power.json"

[vars]
synthesis = "build/flow/synth_power"
layout = "build/flow/results/asap7/echo_canceller/power"

[files]
synth = "$synthesis/echo_canceller.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# The outline of release 2.0: a 1.6:1 core of 183.17 x 114.48 um inside a die of 187.49 x 118.80 um
# (22,273.6 um2)
[[goal]]
figure = "die_area_um2"
max = 22300

# Hold at least 12 ps at every corner in both modes, and functional setup at SS no worse than 10 ps, as
# in release 2.0
[[goal]]
figure = "hold_slack_ns"
min = 0.012

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.010

# Workload power at TT: the SRAMs as in release 2.0 (46.65 mW with the 3 mW per SRAM that the limits
# add) and at most 26.8 mW for the standard cells, 10% below the 29.8 mW of release 2.0
[[goal]]
figure = "power_mw"
max = 73.4
