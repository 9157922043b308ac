# Constraints with planted faults

create_clock -name dsp_clk -period 1000 [get_ports dsp_clk]
create_clock -name hclk -period 4000 [get_ports hclk]

# A port that does not exist
set_input_delay -clock dsp_clk 400 [get_ports rx_sample*]

# The output ports are left without a delay
