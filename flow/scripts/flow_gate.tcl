# Flow gate

foreach library $::env(GATE_LIBS) {
    read_liberty $library
}
read_db $::env(GATE_DB)
set block [ord::get_db_block]
set faults {}
if {[info exists ::env(GATE_DAMAGE)]} {
    puts "gate: damaging the design with $::env(GATE_DAMAGE)"
    source $::env(GATE_DAMAGE)
}

proc overlap {first second} {
    expr {[$first xMin] < [$second xMax] && [$first xMax] > [$second xMin] &&
          [$first yMin] < [$second yMax] && [$first yMax] > [$second yMin]}
}

# Check the SRAMs: placed and fixed inside the core, clear of each other and of every row
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} {
        lappend faults "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name lies outside the core"
    }
    foreach other $macros {
        if {[$other getName] <= $name} continue
        if {[overlap $box [$other getBBox]]} {
            lappend faults "macros $name and [$other getName] overlap"
        }
    }
    foreach row [$block getRows] {
        if {[overlap $box [$row getBBox]]} {
            lappend faults "macro $name covers row [$row getName]"
            break
        }
    }
}
puts "gate: [llength $macros] macros checked"

# Check that every supply pin is on a supply net
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
            incr open
            if {$open <= 5} { lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on its supply net" }
        }
    }
}
if {$open > 5} { lappend faults "[expr {$open - 5}] more supply pins are not on their supply nets" }
puts "gate: supply pins checked"

# Check the grid itself where no cell is placed yet, so that only straps, taps and macros count
if {[info exists ::env(GATE_GRID)] && $::env(GATE_GRID)} {
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} message]} {
            lappend faults "power grid of $net: $message"
        }
    }
    puts "gate: power grid checked"
}

# Read the constraints, recording every query that matches nothing
if {[info exists ::env(GATE_SDC)]} {
    set ::unmatched {}
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename $query ::gate_$query
        proc $query {args} [string map [list QUERY $query] {
            set found [uplevel 1 [list ::gate_QUERY {*}$args]]
            if {![llength $found] && "-quiet" ni $args} { lappend ::unmatched "QUERY $args" }
            return $found
        }]
    }
    read_sdc $::env(GATE_SDC)
    foreach query $queries {
        rename $query {}
        rename ::gate_$query $query
    }
    foreach query $::unmatched {
        lappend faults "[file tail $::env(GATE_SDC)]: $query matches nothing"
    }

    # Require every endpoint to be timed, and no other gap in the constraints
    set report [file rootname $::env(GATE_REPORT)]_[file rootname [file tail $::env(GATE_SDC)]].rpt
    check_setup -verbose > $report
    set channel [open $report]
    set text [read $channel]
    close $channel

    # Pass the spare flops' clock pins, which their cluster's tie cell holds low, and nothing else
    set gaps 0
    foreach warning [regexp -all -inline -line {^Warning[^\n]*(?:\n  [^\n]*)*} $text] {
        set pins [lrange [split $warning "\n"] 1 end]
        if {![string match "*unclocked register/latch pins*" $warning] || ![llength $pins]} {
            incr gaps
            continue
        }
        foreach pin $pins {
            set pin [string trim $pin]
            set inst [$block findInst [lindex [split $pin /] 0]]
            set net [expr {$inst eq "NULL" ? "NULL" : [[$inst findITerm CLK] getNet]}]
            if {![regexp {^spare_[0-9]+_flop/CLK$} $pin] || $net eq "NULL" || ![string match spare_*_low [$net getName]]} {
                incr gaps
                break
            }
        }
    }
    if {$gaps} {
        lappend faults "[file tail $::env(GATE_SDC)]: check_setup finds $gaps kinds of gap, listed in $report"
    }
    puts "gate: constraints [file tail $::env(GATE_SDC)] checked"
}

if {[llength $faults]} {
    foreach fault $faults { puts "FAIL: $fault" }
    error "gate: [llength $faults] faults in [file tail $::env(GATE_DB)]"
}
puts "gate: PASS [file tail $::env(GATE_DB)]"
