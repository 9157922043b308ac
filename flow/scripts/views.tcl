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

# Read the corner's parasitics
read_spef $::env(VIEWS_SPEF)
puts "views: $corner parasitics read from [file tail $::env(VIEWS_SPEF)]"

# Apply the mode's constraints on the built trees
set mode $::env(VIEWS_MODE)
set ::clock_tree_built 1
source $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
puts "views: $mode constraints applied from [file tail $::env(VIEWS_SDC)]"

# Report the block's own slack in this mode and corner
puts "views: $mode $corner worst slack of the block"
report_worst_slack -max
report_worst_slack -min

# Write the timing model, which the flow then compares with the block and gives its hold margins
set library ${top}_${mode}_$corner
set model $::env(VIEWS_RAW)/$library.lib
write_timing_model -library_name $library $model
puts "views: $mode $corner timing model written to $model"
