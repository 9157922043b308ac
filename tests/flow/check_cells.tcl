# Cell list check on a layout

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
puts "check_cells: [file tail $::env(CHECK_DB)] against [file tail $::env(CHECK_LIST)]"

set channel [open $::env(CHECK_LIST)]
set approved {}
foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} { dict set approved $line 1 }
}
close $channel
if {![dict size $approved]} {
    error "check_cells: the list $::env(CHECK_LIST) is empty"
}

# Count each master that is neither on the list nor a macro, tap, filler or decap, which have no
# timing view and so stand on no list
set physical {BLOCK CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
set off_list {}
set checked 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    incr checked
    if {[dict exists $approved [$master getName]] || [$master getType] in $physical} continue
    dict incr off_list [$master getName]
}
puts "check_cells: $checked instances checked"

if {[dict size $off_list]} {
    dict for {name count} $off_list { puts "FAIL: $count instances of $name, which the list does not approve" }
    error "check_cells: [dict size $off_list] masters off the list"
}
puts "check_cells: PASS"
