# Clock arrivals at sinks

# Early and late rising arrival of a clock at a pin, or nothing where it does not arrive
proc pin_arrival {pin clock scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} { return {} }
    list $early $late
}

# Early and late arrivals at every flop, clock gate and macro clock pin of a clock, by kind
proc pin_arrivals {clock scene} {
    set found {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set pair [pin_arrival $pin $clock $scene]
        if {![llength $pair]} continue
        set cell [get_property [$pin instance] ref_name]
        set kind [expr {[string match fakeram* $cell] ? "macro" : [string match ICG* $cell] ? "gate" : "register"}]
        dict lappend found $kind $pair
    }
    return $found
}

# Mean of the midway arrivals in a list of early and late pairs
proc mean_arrival {pairs} {
    expr {[tcl::mathop::+ {*}[lmap pair $pairs { expr {([lindex $pair 0] + [lindex $pair 1]) / 2} }]] / [llength $pairs]}
}
