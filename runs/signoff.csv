name,figure,value
echo_canceller,bench_echo_reduction_db,28.8
echo_canceller,bench_latency_cycles,4
echo_canceller,bench_phase_loop_cycles,10
echo_canceller,bench_symbols_per_cycle,4
echo_canceller,bench_tracked_frequency_error_pct,-0.16
echo_canceller,cell_area_um2,8449.27
echo_canceller,core_area_um2,26873.9
echo_canceller,die_area_um2,28348.2
echo_canceller,excepted_endpoints,19818
echo_canceller,exceptions,9
echo_canceller,hold_slack_ns,0.006858
echo_canceller,max_delays_ns,15
echo_canceller,period_ns,1
echo_canceller,power_mw,77.1161
echo_canceller,setup_slack_ns,0.011124
echo_canceller,synth_cells,61665
echo_canceller,timed_endpoints,43687
echo_canceller,wire_length_um,383433
echo_canceller_compact,bench_echo_reduction_db,28.8
echo_canceller_compact,bench_latency_cycles,4
echo_canceller_compact,bench_phase_loop_cycles,10
echo_canceller_compact,bench_symbols_per_cycle,4
echo_canceller_compact,bench_tracked_frequency_error_pct,-0.16
echo_canceller_compact,cell_area_um2,8617.14
echo_canceller_compact,core_area_um2,13105.7
echo_canceller_compact,die_area_um2,22273.6
echo_canceller_compact,excepted_endpoints,19818
echo_canceller_compact,exceptions,9
echo_canceller_compact,hold_slack_ns,0.016159
echo_canceller_compact,max_delays_ns,15
echo_canceller_compact,period_ns,1
echo_canceller_compact,power_mw,76.4467
echo_canceller_compact,setup_slack_ns,0.030886
echo_canceller_compact,synth_cells,61665
echo_canceller_compact,timed_endpoints,43687
echo_canceller_compact,wire_length_um,373891
echo_canceller_eco,bench_echo_reduction_db,28.8
echo_canceller_eco,bench_latency_cycles,4
echo_canceller_eco,bench_phase_loop_cycles,10
echo_canceller_eco,bench_symbols_per_cycle,4
echo_canceller_eco,bench_tracked_frequency_error_pct,-0.16
echo_canceller_eco,cell_area_um2,8566.49
echo_canceller_eco,core_area_um2,26873.9
echo_canceller_eco,die_area_um2,28348.2
echo_canceller_eco,excepted_endpoints,19818
echo_canceller_eco,exceptions,9
echo_canceller_eco,hold_slack_ns,0.012931
echo_canceller_eco,max_delays_ns,15
echo_canceller_eco,period_ns,1
echo_canceller_eco,power_mw,77.1786
echo_canceller_eco,setup_slack_ns,0.010781
echo_canceller_eco,synth_cells,61665
echo_canceller_eco,timed_endpoints,43687
echo_canceller_eco,wire_length_um,384590
echo_canceller_power,bench_echo_reduction_db,28.8
echo_canceller_power,bench_latency_cycles,4
echo_canceller_power,bench_phase_loop_cycles,10
echo_canceller_power,bench_symbols_per_cycle,4
echo_canceller_power,bench_tracked_frequency_error_pct,-0.16
echo_canceller_power,cell_area_um2,8804.42
echo_canceller_power,core_area_um2,13105.7
echo_canceller_power,die_area_um2,22273.6
echo_canceller_power,excepted_endpoints,19898
echo_canceller_power,exceptions,9
echo_canceller_power,hold_slack_ns,0.0151
echo_canceller_power,max_delays_ns,15
echo_canceller_power,period_ns,1
echo_canceller_power,power_mw,75.4063
echo_canceller_power,setup_slack_ns,0.029193
echo_canceller_power,synth_cells,63135
echo_canceller_power,timed_endpoints,43807
echo_canceller_power,wire_length_um,381809
