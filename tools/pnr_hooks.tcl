# Commands of the place-and-route tool that the layout scripts call by these names
#
# The layout flow sources this file from the environment variable TOOL_HOOKS, which tools.mk sets. With
# another tool, these procedures are all that has to change.

# Hold repair that pads only the ends that miss the hold margin (laypnr's -hold_missed_only). Its
# stock call also padded the ends that just meet it.
proc flow_repair_missed_hold {} {
    repair_timing_helper -hold_missed_only
}

# Keep one net's routing on a range of layers (laypnr's set_net_routing), such as a clock net on M5
# to M7.
proc flow_net_layers {net_name layers} {
    set_net_routing -layers $layers [get_nets $net_name]
}

# Check the routed design with the detailed router's checker alone, writing its report (laypnr's
# detailed_route -check_only).
proc flow_check_routes {report} {
    detailed_route -check_only -output_drc $report
}

# Open a trial whose edits can be taken back, wiring and parasitics included (laypnr's begin_trial).
proc flow_trial_begin {} {
    begin_trial
}

# Take back every edit since the trial opened (laypnr's end_trial -undo).
proc flow_trial_undo {} {
    end_trial -undo
}
