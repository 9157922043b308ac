# Echo canceller, constraints for the layout flow

# Leave scan_en free at the functional clocks, so that every repair step also sees the shift paths and
# mends hold on the chain links, instead of leaving them for sign-off.
set scan_en_free 1

# Take inputs 20 ps earlier for hold than sign-off does. From the global routes, on which hold is last
# repaired, to sign-off's extraction, the clocks of port registers at the die's edges came 13 to 20 ps
# later against the register at the mean, and input hold missed by 5 ps.
set input_hold_guard 20
source [file join [file dirname [file normalize [info script]]] func.sdc]
