# Echo canceller, functional mode

# Times are in ps and loads in fF, the units of the ASAP7 libraries. The layout flow's own SDC sets
# scan_en_free and input_hold_guard before it sources this file.
if {![info exists scan_en_free]} {
    set scan_en_free 0
}
if {![info exists input_hold_guard]} {
    set input_hold_guard 0
}
set input_min [expr {-$input_hold_guard}]

# Sample clock
set dsp_period 1000
create_clock -name dsp_clk -period $dsp_period [get_ports dsp_clk]
set_clock_uncertainty -setup 30 [get_clocks dsp_clk]
set_clock_uncertainty -hold 8 [get_clocks dsp_clk]

# Bus clock
set bus_period 4000
create_clock -name hclk -period $bus_period [get_ports hclk]
set_clock_uncertainty -setup 100 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Scan enable
if {!$scan_en_free} {
    # Hold scan_en off in functional mode. The layout flow leaves it free instead, so that its repair
    # also sees the shift paths and their hold.
    set_case_analysis 0 [get_ports scan_en]
}

# Drive and load every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Derate cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Widen the derate on the SRAM to 10%, because its Liberty has a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set dsp_outside [at_mean_arrival dsp_clk]
set bus_outside [at_mean_arrival hclk]

# Receive words
set_input_delay {*}$dsp_outside -max 400 [get_ports rx_*]
set_input_delay {*}$dsp_outside -min $input_min [get_ports rx_*]

# Transmit symbols and the dsp reset
set_input_delay {*}$dsp_outside -max 550 [get_ports {tx_* dsp_rst_n}]
set_input_delay {*}$dsp_outside -min $input_min [get_ports {tx_* dsp_rst_n}]

# Cancelled words
set_output_delay {*}$dsp_outside -max 450 [get_ports out_*]
set_output_delay {*}$dsp_outside -min 0 [get_ports out_*]

# AHB-Lite slave and its reset
set bus_inputs [get_ports -filter "direction == input" {ahb_* hresetn}]
set bus_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$bus_outside -max 1800 $bus_inputs
set_input_delay {*}$bus_outside -min $input_min $bus_inputs
set_output_delay {*}$bus_outside -max 1800 $bus_outputs
set_output_delay {*}$bus_outside -min 0 $bus_outputs

# Split the scan chains between the clocks in proportion to their flops, so that the longest chain is
# as short as it can be, dsp_clk chains first, as the stitching script does. Each chain's ports then
# take half a period of its own clock.
set chains [llength [get_ports scan_in*]]
foreach clock {dsp_clk hclk} {
    set flops($clock) 0
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        if {![get_property $cell is_macro] && ![get_property $cell is_memory]} { incr flops($clock) }
    }
}
set dsp_chains 1
set shortest [expr {$flops(dsp_clk) + $flops(hclk) + 1}]
for {set count 1} {$count < $chains} {incr count} {
    set longest [expr {max(ceil($flops(dsp_clk) / double($count)), ceil($flops(hclk) / double($chains - $count)))}]
    if {$longest < $shortest} {
        set shortest $longest
        set dsp_chains $count
    }
}
for {set chain 0} {$chain < $chains} {incr chain} {
    if {$chain < $dsp_chains} {
        set outside $dsp_outside
        set budget [expr {$dsp_period / 2}]
    } else {
        set outside $bus_outside
        set budget [expr {$bus_period / 2}]
    }
    set_input_delay {*}$outside -max $budget [get_ports scan_in\[$chain\]]
    set_input_delay {*}$outside -min $input_min [get_ports scan_in\[$chain\]]
    set_output_delay {*}$outside -max $budget [get_ports scan_out\[$chain\]]
    set_output_delay {*}$outside -min 0 [get_ports scan_out\[$chain\]]
}

# Scan enable, which reaches registers of both clocks. It is timed only where the layout flow leaves it
# free, and then gets the whole dsp_clk cycle against either clock, because on the tester it settles
# over slow shift cycles. Only its buffer tree and hold matter at the functional clocks.
set_input_delay {*}$dsp_outside -max 0 [get_ports scan_en]
set_input_delay {*}$dsp_outside -min $input_min [get_ports scan_en]
set_input_delay {*}$bus_outside -max 0 -add_delay [get_ports scan_en]
set_input_delay {*}$bus_outside -min $input_min -add_delay [get_ports scan_en]

# Configuration words cross into dsp_clk while a request passes a two-flop synchronizer, so one dsp_clk
# period bounds each path from hclk, whatever the clock latencies
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks dsp_clk] $dsp_period
# The synchronizer resolves the request, and the data is steady before it is taken, so no hold check
set_false_path -hold -from [get_clocks hclk] -to [get_clocks dsp_clk]
# The commit records and the snapshot hold register are written with the acknowledge at a take. The
# first hclk edge that can take them follows the acknowledge's two-flop synchronizer, at least two hclk
# periods later, and they are not written again until the request has fallen. After a dsp reset no
# take comes before cycle 16, when an acknowledge cut short by the reset has completed its handshake
# or left the synchronizer. One hclk period, below those two, bounds each path into hclk.
set_max_delay -ignore_clock_latency -from [get_clocks dsp_clk] -to [get_clocks hclk] $bus_period
# Each is steady from its write until the hclk side has taken it, so no hold check
set_false_path -hold -from [get_clocks dsp_clk] -to [get_clocks hclk]
