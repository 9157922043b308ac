# Echo canceller: the specification's limits

kind = "block"
kit = "asap7"

# Planned size, taken at twice the estimate of 50,000 placed instances,
# because synthesis settings alone move the count by half
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Static drop is judged with each SRAM at 3 mW
[power]
macro_mw.fakeram_256x64 = 3.0

# Functional clocks
[[timing.clock]]
name = ["dsp_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.100]

# Scan shift at 100 MHz on both clocks
[[timing.clock]]
name = ["dsp_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.100]

# Receive words from the adjacent carrier recovery
[[timing.port]]
name = ["rx_*"]
modes = ["func"]
input_ns = [0.0, 0.400]

# Transmit symbols and the dsp reset, from across the die
[[timing.port]]
name = ["tx_*", "dsp_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.550]

# Cancelled words to the decoder
[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 0.450]

# AHB-Lite register interface and its reset
[[timing.port]]
name = ["ahb_*", "hresetn"]
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

# Tester budget in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Drive and load at every port, clocks included
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# One full subcarrier, four symbols per polarization per cycle, in the workload
[[goal]]
figure = "bench_symbols_per_cycle"
min = 4.0

# Receive port to cancelled output, port registers included, in every run
[[goal]]
figure = "bench_max_latency_cycles"
max = 5

# Residual to rotated replica through the phase loop, in every run
[[goal]]
figure = "bench_max_phase_loop_cycles"
max = 14

# Outline at 52% starting utilization of the frozen RTL: a 1.6:1 core of
# 207.36 x 129.60 um inside a die of 211.68 x 133.92 um (28,348.2 um2)
[[goal]]
figure = "die_area_um2"
max = 28350
