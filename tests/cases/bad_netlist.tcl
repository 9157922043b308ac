# Netlist with a planted fault

set block [ord::get_db_block]

# Put an inverter between out_valid and its driver, so that the port and every reader of its net see
# the complement
set net [[$block findBTerm out_valid] getNet]
set driver ""
foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
}
if {$driver eq ""} {
    error "bad_netlist: out_valid has no driving cell"
}
set hidden [odb::dbNet_create $block out_valid_before_inverter]
$driver disconnect
$driver connect $hidden
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx2_ASAP7_75t_R] damage_inverter]
[$inverter findITerm A] connect $hidden
[$inverter findITerm Y] connect $net
puts "bad_netlist: out_valid inverted behind [[$driver getInst] getName]"
