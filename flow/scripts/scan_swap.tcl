# Scan flop swap

set database [ord::get_db]
set block [ord::get_db_block]

# Replace each plain flop with its SDFH twin under the same name. Both read D on the rising edge and
# drive QN, so the connections carry over; SE and SI are joined when the chains are stitched. The twin
# has two pins more, which swapMaster refuses, so the instance is made anew.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x[0-9])(_ASAP7_75t_[A-Z]+)$} $master_name -> size suffix]} continue
    set twin [$database findMaster SDFH$size$suffix]
    if {$twin eq "NULL"} {
        error "scan swap: no scan twin SDFH$size$suffix for [$inst getName]"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
    }
    incr swapped
}

# Refuse any flop that is still without scan
set plain {}
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} { lappend plain [$inst getName] }
}
if {[llength $plain]} {
    error "scan swap: [llength $plain] flops have no scan twin, such as [lindex $plain 0]"
}
puts "scan swap: $swapped flops swapped for their scan twins"
