# Design and synthesized netlist of design.json, shared by the 1.x and compact layouts

design = "design.json"

[vars]
synthesis = "build/flow/synth"

[files]
synth = "$synthesis/echo_canceller.v"
