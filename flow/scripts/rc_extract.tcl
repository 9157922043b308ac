# OpenRCX extraction of the routed block, for the layer RC fit and its check
#
# RC_LEFS   technology, cell and SRAM LEFs
# RC_DEF    routed DEF of the block
# RC_RULES  the kit's extraction rules
# RC_SPEF   SPEF to write

foreach lef $::env(RC_LEFS) {
    read_lef $lef
}
read_def $::env(RC_DEF)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $::env(RC_SPEF)
puts "rc_extract: [llength [[ord::get_db_block] getNets]] nets extracted to $::env(RC_SPEF)"
