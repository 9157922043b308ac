# Power grid

source [file join [file dirname [info script]] supply_connect.tcl]
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, with the block's supply pins on the M9 straps
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Follow the cell rows on M1 and M2
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Strap M5 and M6 as the kit does. The M5 straps also run over the SRAMs and cross their M4 supply bars.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Strap M7, and mesh M8 and M9, which carry the supply alone
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0

# Join the layers. The cut pitches on M6 to M7 and M8 to M9 keep the via arrays within the deck's
# spacing rules, which pdngen's own arrays break.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join each SRAM's M4 supply bars to the M5 straps above it
define_pdn_grid -name sram -macro -cells fakeram_256x64 -voltage_domains CORE -halo {0.0 0.0}
add_pdn_connect -grid sram -layers {M4 M5}
