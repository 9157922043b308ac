# Trial netlist with a miswired spare

set block [ord::get_db_block]

# Move one pin of the spare onto the net of another of its pins, as a wrong connect line would
lassign $::env(TRIAL_DAMAGE) name pin other
set inst [$block findInst $name]
if {$inst eq "NULL"} {
    error "bad_netlist: no instance $name"
}
set net [[$inst findITerm $other] getNet]
set iterm [$inst findITerm $pin]
$inst setDoNotTouch 0
$iterm disconnect
$iterm connect $net
puts "bad_netlist: $name/$pin moved onto [$net getName], the net of $other"
