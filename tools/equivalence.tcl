# Netlists for the equivalence check (laypnr)

set inputs $::env(EQUIV_INPUTS)
read_db $inputs/placed.odb
set block [ord::get_db_block]

# Plant the test fault
if {[info exists ::env(EQUIV_DAMAGE)] && $::env(EQUIV_DAMAGE) ne ""} {
    puts "equivalence: damaging the design with [file tail $::env(EQUIV_DAMAGE)]"
    source $::env(EQUIV_DAMAGE)
}

# Write the netlist as placed
write_verilog $inputs/placed.v

# Take the scan outputs off the copy, as off the reference. Their nets stay as wires.
set scan_outputs 0
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
        incr scan_outputs
    }
}

# Drop the cells without signal pins (taps)
set physical 0
foreach inst [$block getInsts] {
    set signals [lmap mterm [[$inst getMaster] getMTerms] {
        expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : $mterm}
    }]
    if {[llength $signals] == 0} {
        odb::dbInst_destroy $inst
        incr physical
    }
}

write_verilog $inputs/net.v
puts "equivalence: [llength [$block getInsts]] instances in the copy, $scan_outputs scan output bits and\
      $physical cells without signal pins taken off"
