# OpenRCX extraction of the routed block, for the layer RC fit and its check
#
# RC_LEFS   technology, cell and SRAM LEFs
# RC_DEF    routed DEF of the block
# RC_RULES  the kit's extraction rules
# RC_SPEF   SPEF to write
# RC_VIAS   table of set_layer_rc lines whose via resistance (kohm a cut) the cuts take; the kit's by default

foreach lef $::env(RC_LEFS) {
    read_lef $lef
}
read_def $::env(RC_DEF)

# Give each cut layer the kit's via resistance, which the technology LEF leaves out
set via_table [expr {[info exists ::env(RC_VIAS)] ? $::env(RC_VIAS) : "$::env(FLOW_HOME)/platforms/asap7/setRC.tcl"}]
set channel [open $via_table]
set vias 0
foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kohm]} {
        [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kohm * 1000.0}]
        incr vias
    }
}
close $channel
if {$vias == 0} {
    puts "rc_extract: no via resistance in $via_table"
    exit 1
}
puts "rc_extract: resistance of $vias cut layers from $via_table"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $::env(RC_SPEF)
puts "rc_extract: [llength [[ord::get_db_block] getNets]] nets extracted to $::env(RC_SPEF)"
