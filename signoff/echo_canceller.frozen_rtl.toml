# Design and synthesized netlist of the frozen RTL, shared by releases 1.0, 1.1 and 2.0

design = "design.json"

[vars]
synthesis = "build/flow/synth"

[files]
synth = "$synthesis/echo_canceller.v"
