# Before clock tree synthesis

# Price clock wires on M5, where they are routed, not at the platform's 51 ohm/um
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off dsp_clk. The tree builder would put the macros on a tree of their own and
# clock them well before their registers, so they are hung on the register tree once it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    if {[$pin getNet] eq "NULL"} {
        error "cts: [$inst getName]/clk is not connected"
    }
    lappend ::sram_clock_pins $pin
    $pin disconnect
}
puts "cts: [llength $::sram_clock_pins] SRAM clock pins taken off the tree"
