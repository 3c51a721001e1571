name,figure,value
echo_slice,bench_cascade_latency_cycles,4
echo_slice,bench_sample_latency_cycles,26
echo_slice,bench_sort_cycles,1803
echo_slice,cell_area_um2,7383.15
echo_slice,core_area_um2,25443.8
echo_slice,die_area_um2,26851.9
echo_slice,excepted_endpoints,704
echo_slice,exceptions,8
echo_slice,hold_slack_ns,0.006217
echo_slice,logic_power_mw,18.0389
echo_slice,max_delays_ns,0.941
echo_slice,period_ns,0.941
echo_slice,power_mw,52.0243
echo_slice,setup_slack_ns,0.149165
echo_slice,synth_cells,39531
echo_slice,timed_endpoints,42074
echo_slice,wire_length_um,289599
echo_slice-1250,bench_cascade_latency_cycles,4
echo_slice-1250,bench_sample_latency_cycles,26
echo_slice-1250,bench_sort_cycles,1803
echo_slice-1250,cell_area_um2,7383.15
echo_slice-1250,core_area_um2,25443.8
echo_slice-1250,die_area_um2,26851.9
echo_slice-1250,excepted_endpoints,704
echo_slice-1250,exceptions,8
echo_slice-1250,hold_slack_ns,0.006217
echo_slice-1250,logic_power_mw,21.2482
echo_slice-1250,max_delays_ns,0.8
echo_slice-1250,period_ns,0.8
echo_slice-1250,power_mw,58.2666
echo_slice-1250,setup_slack_ns,0.008165
echo_slice-1250,synth_cells,39531
echo_slice-1250,timed_endpoints,42074
echo_slice-1250,wire_length_um,289599
echo_slice-compact,bench_cascade_latency_cycles,4
echo_slice-compact,bench_sample_latency_cycles,26
echo_slice-compact,bench_sort_cycles,1803
echo_slice-compact,cell_area_um2,7431.63
echo_slice-compact,core_area_um2,21113.2
echo_slice-compact,die_area_um2,22398.1
echo_slice-compact,excepted_endpoints,704
echo_slice-compact,exceptions,8
echo_slice-compact,hold_slack_ns,0.009603
echo_slice-compact,max_delays_ns,0.941
echo_slice-compact,period_ns,0.941
echo_slice-compact,power_mw,51.98
echo_slice-compact,setup_slack_ns,0.145057
echo_slice-compact,synth_cells,39531
echo_slice-compact,timed_endpoints,42074
echo_slice-compact,wire_length_um,292828
echo_slice-compact-1250,bench_cascade_latency_cycles,4
echo_slice-compact-1250,bench_sample_latency_cycles,26
echo_slice-compact-1250,bench_sort_cycles,1803
echo_slice-compact-1250,cell_area_um2,7431.63
echo_slice-compact-1250,core_area_um2,21113.2
echo_slice-compact-1250,die_area_um2,22398.1
echo_slice-compact-1250,excepted_endpoints,704
echo_slice-compact-1250,exceptions,8
echo_slice-compact-1250,hold_slack_ns,0.009603
echo_slice-compact-1250,max_delays_ns,0.8
echo_slice-compact-1250,period_ns,0.8
echo_slice-compact-1250,power_mw,58.2099
echo_slice-compact-1250,setup_slack_ns,0.004057
echo_slice-compact-1250,synth_cells,39531
echo_slice-compact-1250,timed_endpoints,42074
echo_slice-compact-1250,wire_length_um,292828
echo_slice-eco2,bench_cascade_latency_cycles,4
echo_slice-eco2,bench_sample_latency_cycles,26
echo_slice-eco2,bench_sort_cycles,1803
echo_slice-eco2,cell_area_um2,7485.14
echo_slice-eco2,core_area_um2,25443.8
echo_slice-eco2,die_area_um2,26851.9
echo_slice-eco2,excepted_endpoints,680
echo_slice-eco2,exceptions,8
echo_slice-eco2,hold_slack_ns,0.008868
echo_slice-eco2,max_delays_ns,0.941
echo_slice-eco2,period_ns,0.941
echo_slice-eco2,power_mw,52.6718
echo_slice-eco2,setup_slack_ns,0.15469
echo_slice-eco2,synth_cells,39007
echo_slice-eco2,timed_endpoints,42040
echo_slice-eco2,wire_length_um,295946
echo_slice-eco2-1250,bench_cascade_latency_cycles,4
echo_slice-eco2-1250,bench_sample_latency_cycles,26
echo_slice-eco2-1250,bench_sort_cycles,1803
echo_slice-eco2-1250,cell_area_um2,7485.14
echo_slice-eco2-1250,core_area_um2,25443.8
echo_slice-eco2-1250,die_area_um2,26851.9
echo_slice-eco2-1250,excepted_endpoints,680
echo_slice-eco2-1250,exceptions,8
echo_slice-eco2-1250,hold_slack_ns,0.008868
echo_slice-eco2-1250,max_delays_ns,0.8
echo_slice-eco2-1250,period_ns,0.8
echo_slice-eco2-1250,power_mw,59.3226
echo_slice-eco2-1250,setup_slack_ns,0.01369
echo_slice-eco2-1250,synth_cells,39007
echo_slice-eco2-1250,timed_endpoints,42040
echo_slice-eco2-1250,wire_length_um,295946
