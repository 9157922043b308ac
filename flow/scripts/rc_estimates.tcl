# Wire estimates of a stage, written as SPEF for the layer RC fit and its check
#
# Sourced at the end of placement (::rc_mode placement) and of global routing (::rc_mode
# global_routing), with the stage's table in force. It writes into RESULTS_DIR/rc_<mode>:
#   table.spef       the stage's own estimates, with the table that the flow uses
#   unit_<layer>.spef (global routing) unit R and C on that layer alone, so that a net's capacitance
#                    there is its estimated length on that layer in um
#   unit_vias.spef   (global routing) the vias' resistance alone
#   unit_signal.spef (placement) unit R and C for signal wires
#   clock_nets.txt   the clock nets, which the fit leaves out
# and then sources the flow's table again.
#
# Run alone (RC_DB set), it reads RC_LIBS, RC_DB and, for global routing, RC_GUIDES, takes the mode from
# RC_MODE and the table from RC_TABLE, and writes into RC_OUT.

if {[info exists ::env(RC_DB)]} {
    set rc_mode $::env(RC_MODE)
    set rc_table $::env(RC_TABLE)
    set rc_out $::env(RC_OUT)
    foreach lib $::env(RC_LIBS) {
        read_liberty $lib
    }
    read_db $::env(RC_DB)
    if {$rc_mode eq "global_routing"} {
        read_guides $::env(RC_GUIDES)
    }
} else {
    set rc_mode $::rc_mode
    set rc_table $::env(SET_RC_TCL)
    set rc_out $::env(RESULTS_DIR)/rc_$rc_mode
}
file mkdir $rc_out
set rc_layers {M1 M2 M3 M4 M5 M6 M7}
set rc_vias {V1 V2 V3 V4 V5 V6}

# Clock nets: nets that reach a clock pin, and the tree's own nets
set rc_channel [open $rc_out/clock_nets.txt w]
set rc_clock_count 0
foreach rc_net [[ord::get_db_block] getNets] {
    set rc_clock [expr {[$rc_net getSigType] eq "CLOCK" || [string match clknet_* [$rc_net getName]]}]
    if {!$rc_clock} {
        foreach rc_iterm [$rc_net getITerms] {
            if {[[$rc_iterm getMTerm] getSigType] eq "CLOCK"} {
                set rc_clock 1
                break
            }
        }
    }
    if {$rc_clock} {
        puts $rc_channel [$rc_net getName]
        incr rc_clock_count
    }
}
close $rc_channel
puts "rc_estimates: $rc_clock_count clock nets listed"

source $rc_table
estimate_parasitics -$rc_mode -spef_file $rc_out/table.spef
puts "rc_estimates: $rc_mode estimates with [file tail $rc_table] written to $rc_out"

set rc_tiny 1e-9
if {$rc_mode eq "global_routing"} {
    foreach rc_layer $rc_layers {
        foreach rc_other $rc_layers {
            set rc_value [expr {$rc_other eq $rc_layer ? 1.0 : $rc_tiny}]
            set_layer_rc -layer $rc_other -resistance $rc_value -capacitance $rc_value
        }
        foreach rc_via $rc_vias {
            set_layer_rc -via $rc_via -resistance $rc_tiny
        }
        estimate_parasitics -$rc_mode -spef_file $rc_out/unit_$rc_layer.spef
    }
    source $rc_table
    foreach rc_layer $rc_layers {
        set_layer_rc -layer $rc_layer -resistance $rc_tiny -capacitance $rc_tiny
    }
    estimate_parasitics -$rc_mode -spef_file $rc_out/unit_vias.spef
    puts "rc_estimates: unit estimates of $rc_layers and the vias written"
} else {
    set_wire_rc -signal -resistance 1.0 -capacitance 1.0
    estimate_parasitics -$rc_mode -spef_file $rc_out/unit_signal.spef
    puts "rc_estimates: unit signal estimates written"
}

# Back to the flow's table and its estimates
source $rc_table
estimate_parasitics -$rc_mode
