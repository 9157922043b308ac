# Echo canceller sign-off configuration

include = ["signoff/echo_canceller.limits.toml", "signoff/echo_canceller.common.toml", "signoff/echo_canceller.frozen_rtl.toml"]

[vars]
layout = "build/flow/results/asap7/echo_canceller/base"

[files]
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"
