# Echo canceller, scan shift mode

# Times are in ps and loads in fF, the units of the ASAP7 libraries.

# Sample clock at the tester's rate
set dsp_period 10000
create_clock -name dsp_clk -period $dsp_period [get_ports dsp_clk]
set_clock_uncertainty -setup 30 [get_clocks dsp_clk]
set_clock_uncertainty -hold 8 [get_clocks dsp_clk]

# Bus clock at the tester's rate
set bus_period 10000
create_clock -name hclk -period $bus_period [get_ports hclk]
set_clock_uncertainty -setup 100 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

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
set tester 3000

# Receive and transmit ports, and the dsp reset
set dsp_inputs [get_ports {rx_* tx_* dsp_rst_n}]
set_input_delay {*}$dsp_outside -max $tester $dsp_inputs
set_input_delay {*}$dsp_outside -min 0 $dsp_inputs

# Cancelled words
set_output_delay {*}$dsp_outside -max $tester [get_ports out_*]
set_output_delay {*}$dsp_outside -min 0 [get_ports out_*]

# AHB-Lite slave and its reset
set bus_inputs [get_ports -filter "direction == input" {ahb_* hresetn}]
set bus_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$bus_outside -max $tester $bus_inputs
set_input_delay {*}$bus_outside -min 0 $bus_inputs
set_output_delay {*}$bus_outside -max $tester $bus_outputs
set_output_delay {*}$bus_outside -min 0 $bus_outputs

# Split the scan chains between the clocks in proportion to their flops, dsp_clk chains first, as the
# stitching script does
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
    set outside [expr {$chain < $dsp_chains ? $dsp_outside : $bus_outside}]
    set_input_delay {*}$outside -max $tester [get_ports scan_in\[$chain\]]
    set_input_delay {*}$outside -min 0 [get_ports scan_in\[$chain\]]
    set_output_delay {*}$outside -max $tester [get_ports scan_out\[$chain\]]
    set_output_delay {*}$outside -min 0 [get_ports scan_out\[$chain\]]
}

# Scan enable, which reaches registers of both clocks
set_input_delay {*}$dsp_outside -max $tester [get_ports scan_en]
set_input_delay {*}$dsp_outside -min 0 [get_ports scan_en]
set_input_delay {*}$bus_outside -max $tester -add_delay [get_ports scan_en]
set_input_delay {*}$bus_outside -min 0 -add_delay [get_ports scan_en]

# The clocks stay asynchronous in shift, and a capture cycle still moves configuration words across
# behind a two-flop request, so one period of the capturing clock bounds each path from hclk
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks dsp_clk] $dsp_period
# The synchronizer resolves the request, and the data is steady before it is taken, so no hold check
set_false_path -hold -from [get_clocks hclk] -to [get_clocks dsp_clk]
# The commit records and the snapshot hold register cross into hclk as in functional mode: written
# with the acknowledge at least two hclk periods before the first hclk edge that can take them, and
# steady until the request has fallen, so one hclk period bounds each path
set_max_delay -ignore_clock_latency -from [get_clocks dsp_clk] -to [get_clocks hclk] $bus_period
# Each is steady from its write until the hclk side has taken it, so no hold check
set_false_path -hold -from [get_clocks dsp_clk] -to [get_clocks hclk]
