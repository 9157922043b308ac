# Spare gates

# Plan the clusters on the globally placed rows. The planner of release 1.1 gives the same kinds, names,
# tie cells and share of the placed cells, and detailed placement then legalises them with the rest.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set plan_def $::env(RESULTS_DIR)/3_3_place_gp_before_spares.def
set plan_list $::env(RESULTS_DIR)/spares.txt
write_def $plan_def
exec python3 $::env(SPARE_PLANNER) $plan_def --output $plan_list >@ stdout 2>@ stderr

# Each cell takes the orientation of the row that it stands on
proc row_orient {block y} {
    foreach row [$block getRows] {
        if {[[$row getBBox] yMin] == $y} { return [$row getOrient] }
    }
    error "spares: no row starts at y [expr {double($y) / $::micron}] um"
}

set nets {}
set cells 0
set channel [open $plan_list]
foreach line [split [read $channel] "\n"] {
    set words [regexp -all -inline {\S+} [lindex [split $line "#"] 0]]
    if {![llength $words]} continue
    switch -- [lindex $words 0] {
        net {
            set net [odb::dbNet_create $block [lindex $words 1]]
            if {$net eq "NULL"} { error "spares: net [lindex $words 1] exists already" }
            $net setSigType SIGNAL
            lappend nets $net
        }
        cell {
            lassign $words - name master_name x y
            set master [[ord::get_db] findMaster $master_name]
            if {$master eq "NULL"} { error "spares: no master $master_name" }
            set inst [odb::dbInst_create $block $master $name]
            if {$inst eq "NULL"} { error "spares: instance $name exists already" }
            set x [expr {round($x * $micron)}]
            set y [expr {round($y * $micron)}]
            $inst setOrient [row_orient $block $y]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr cells
        }
        connect {
            lassign $words - name pin net_name
            set iterm [[$block findInst $name] findITerm $pin]
            if {$iterm eq "NULL"} { error "spares: $name has no pin $pin" }
            $iterm connect [$block findNet $net_name]
        }
        default {
            error "spares: unreadable line in $plan_list: $line"
        }
    }
}
close $channel
file delete $plan_def

# Keep repair from buffering, resizing or removing the spare gates and their tie nets. The flops stay
# free, since the clock tree builder stops on a flop that it may not touch.
set kept 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match *_flop [$inst getName]]} {
        $inst setDoNotTouch 1
        incr kept
    }
}
foreach net $nets { $net setDoNotTouch 1 }
puts "spares: $cells cells and [llength $nets] tie nets placed, $kept cells and every tie net kept from repair"
