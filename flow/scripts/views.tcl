# Block views for the chip

set corner $::env(VIEWS_CORNER)
set out_dir $::env(VIEWS_OUT)

# Load the corner's libraries
if {$corner ne "abstract"} {
    foreach lib $::env(VIEWS_LIBS) {
        read_liberty $lib
    }
}

# Read the routed block
read_db $::env(VIEWS_DB)
set top [[ord::get_db_block] getName]

# Write the abstract
if {$corner eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/$top.lef
    puts "views: abstract written to $out_dir/$top.lef"
    exit 0
}

# Parasitics: OpenRCX's extraction of the routed block, which sign-off also uses. The router's own
# extraction read 10% more capacitance on run 19, so the views take OpenRCX's.
file copy -force $::env(VIEWS_SPEF) $out_dir/${top}_$corner.spef
read_spef $out_dir/${top}_$corner.spef
puts "views: $corner parasitics from [file tail $::env(VIEWS_SPEF)] written to $out_dir/${top}_$corner.spef"

# Apply the functional constraints on the built trees
set ::clock_tree_built 1
source $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# Report the block's own slack at this corner
puts "views: $corner worst slack of the block"
report_worst_slack -max
report_worst_slack -min

# Write the timing model
write_timing_model -library_name ${top}_$corner $out_dir/${top}_$corner.lib
puts "views: $corner timing model written to $out_dir/${top}_$corner.lib"
