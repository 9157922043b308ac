# Planted fault for the layer RC check's resistance: the compact derivative's table with the M4
# resistance at half its value. Copied from flow/layer_rc_compact.tcl as fitted on run 20, with that
# one value changed. Vias and the other layers carry about two thirds of the M4 group's resistance,
# so the group reads about 17% low on run 20, and the check must refuse it.

set_layer_rc -layer M1 -resistance 7.04175e-02 -capacitance 1.00000e-10
set_layer_rc -layer M2 -resistance 2.30064e-02 -capacitance 1.48911e-01
set_layer_rc -layer M3 -resistance 3.09204e-02 -capacitance 1.34481e-01
set_layer_rc -layer M4 -resistance 1.05487e-02 -capacitance 1.52600e-01
set_layer_rc -layer M5 -resistance 2.07382e-02 -capacitance 1.53130e-01
set_layer_rc -layer M6 -resistance 1.61656e-02 -capacitance 1.42958e-01
set_layer_rc -layer M7 -resistance 1.91043e-02 -capacitance 1.54908e-01
set_wire_rc -signal -resistance 3.92475e-02 -capacitance 1.50948e-01
set_wire_rc -clock -resistance 2.07382e-02 -capacitance 1.53130e-01

set_layer_rc -via V1 -resistance 1.72000e-02
set_layer_rc -via V2 -resistance 1.72000e-02
set_layer_rc -via V3 -resistance 1.72000e-02
set_layer_rc -via V4 -resistance 1.18000e-02
set_layer_rc -via V5 -resistance 1.18000e-02
set_layer_rc -via V6 -resistance 8.20000e-03
set_layer_rc -via V7 -resistance 8.20000e-03
set_layer_rc -via V8 -resistance 6.30000e-03
