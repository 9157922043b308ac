# Planted fault for the layer RC check: the flow's table of run 18 with the M4 capacitance 20% low.
# Copied from flow/layer_rc.tcl as fitted on run 18, with that one value changed; the check must
# refuse estimates made with it.

set_layer_rc -layer M1 -resistance 7.04175e-02 -capacitance 1.00000e-10
set_layer_rc -layer M2 -resistance 1.89916e-02 -capacitance 1.48911e-01
set_layer_rc -layer M3 -resistance 2.53226e-02 -capacitance 1.34481e-01
set_layer_rc -layer M4 -resistance 1.71914e-02 -capacitance 1.22080e-01
set_layer_rc -layer M5 -resistance 2.15207e-02 -capacitance 1.53130e-01
set_layer_rc -layer M6 -resistance 1.39120e-02 -capacitance 1.42958e-01
set_layer_rc -layer M7 -resistance 1.96675e-02 -capacitance 1.54908e-01
set_wire_rc -signal -resistance 2.35520e-02 -capacitance 1.50948e-01
set_wire_rc -clock -resistance 2.15207e-02 -capacitance 1.53130e-01

set_layer_rc -via V1 -resistance 1.99641e-03
set_layer_rc -via V2 -resistance 1.99641e-03
set_layer_rc -via V3 -resistance 1.99641e-03
set_layer_rc -via V4 -resistance 1.36963e-03
set_layer_rc -via V5 -resistance 1.36963e-03
set_layer_rc -via V6 -resistance 9.51775e-04
set_layer_rc -via V7 -resistance 9.51775e-04
set_layer_rc -via V8 -resistance 7.31242e-04
