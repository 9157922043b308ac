# Threshold voltage share of a layout

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set limit $::env(SLVT_LIMIT_PCT)
puts "check_vt_share: [file tail $::env(CHECK_DB)], SLVT limit $limit%"

# Apply a damage script when one is given, to show that the check can fail
if {[info exists ::env(DAMAGE)] && $::env(DAMAGE) ne ""} {
    puts "check_vt_share: damaging the design with $::env(DAMAGE)"
    source $::env(DAMAGE)
}

# Count the cells of each flavour, leaving out macros, taps, fillers and decaps
set physical {BLOCK CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
set counts [dict create R 0 L 0 SL 0]
set total 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in $physical} continue
    set name [$master getName]
    if {[string match *DECAP* $name] || [string match *FILLER* $name] || [string match TAPCELL* $name]} continue
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
        error "check_vt_share: no threshold flavour in the cell name $name"
    }
    dict incr counts $flavour
    incr total
}
if {!$total} {
    error "check_vt_share: no standard cell in $::env(CHECK_DB)"
}

# Report the shares and hold SLVT to its limit
foreach flavour {R L SL} label {RVT LVT SLVT} {
    puts [format "check_vt_share: %-4s %6d cells, %5.1f%%" $label [dict get $counts $flavour] \
        [expr {100.0 * [dict get $counts $flavour] / $total}]]
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
if {$share > $limit} {
    puts "check_vt_share: FAIL: SLVT on [format %.1f $share]% of $total cells, above $limit%"
    exit 1
}
puts "check_vt_share: PASS: SLVT on [format %.1f $share]% of $total cells"
