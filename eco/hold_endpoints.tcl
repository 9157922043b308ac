# Hold endpoints of a routed layout

source $::env(TOOL_HOOKS)
set mode $::env(ECO_MODE)
set corner $::env(ECO_CORNER)
set limit $::env(ECO_SLACK_LIMIT_PS)

# Load one corner, as sign-off times it
foreach lib $::env(ECO_LIBS) {
    read_liberty $lib
}
read_db $::env(ECO_DB)
read_spef $::env(ECO_SPEF)

# Apply the mode's sign-off constraints on the built trees
set ::clock_tree_built 1
set scan_en_free 0
set input_hold_guard 0
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]
puts "hold endpoints: $mode $corner, [llength [get_cells *]] cells timed"

# List every endpoint below the limit, with its setup slack and launching register
set ends [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
              -slack_max $limit -sort_by_slack]
set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]
set table [open $::env(ECO_OUT) w]
puts $table "# hold endpoints of $::env(ECO_DB), $mode mode at $corner, slack below $limit ps"
puts $table "# endpoint\tstartpoint\tclock\thold_ps\tsetup_ps\tx_um\ty_um"
foreach end $ends {
    set pin [get_property $end endpoint]
    set start [get_property $end startpoint]
    set clock [get_property [get_property $end endpoint_clock] name]
    set setup [get_property $pin slack_max]
    set x ""
    set y ""
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst ne "NULL"} {
        set x [format %.3f [expr {[[$inst getBBox] xMin] / $microns}]]
        set y [format %.3f [expr {[[$inst getBBox] yMin] / $microns}]]
    }
    puts $table [format "%s\t%s\t%s\t%.3f\t%.3f\t%s\t%s" [get_full_name $pin] [get_full_name $start] $clock \
                     [get_property $end slack] $setup $x $y]
}
close $table
puts "hold endpoints: [llength $ends] below $limit ps written to [file tail $::env(ECO_OUT)]"

# Measure what each delay cell adds at the worst scan link, inserted ahead of its scan input and then
# taken back. The hold list sizes every fix from these figures.
set probe ""
foreach end [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
    set pin [get_property $end endpoint]
    if {[get_property $pin lib_pin_name] eq "SI"} {
        set probe $pin
        break
    }
}
if {$probe eq ""} {
    error "hold endpoints: no scan link among the 5000 worst hold paths"
}
set probe_name [get_full_name $probe]
set before [get_property $probe slack_min]
set cells [open $::env(ECO_CELLS_OUT) w]
puts $cells "# delay added at $probe_name, $mode mode at $corner, from a hold slack of $before ps"
puts $cells "# cell\tadded_ps"
foreach master $::env(ECO_DELAY_CELLS) {
    flow_trial_begin
    insert_buffer -buffer_cell [get_lib_cells */$master] -load_pins [get_pins $probe_name] -buffer_name probe
    set after [get_property [get_pins $probe_name] slack_min]
    flow_trial_undo
    puts $cells [format "%s\t%.3f" $master [expr {$after - $before}]]
    puts [format "hold endpoints: %s adds %.2f ps at %s" $master [expr {$after - $before}] $corner]
}
close $cells
