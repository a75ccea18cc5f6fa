name,figure,value
uci_demux,bench_input_stall_cycles,0
uci_demux,bench_slot_cycles,4451
uci_demux,cell_area_um2,18274.7
uci_demux,core_area_um2,84783.3
uci_demux,die_area_um2,87369.7
uci_demux,excepted_endpoints,1402
uci_demux,exceptions,19
uci_demux,hold_slack_ns,0.008899
uci_demux,max_delays_ns,0.9
uci_demux,period_ns,0.9042
uci_demux,power_mw,184.265
uci_demux,setup_slack_ns,0.029497
uci_demux,synth_cells,93713
uci_demux,timed_endpoints,109974
uci_demux,wire_length_um,1.30356e+06
uci_demux_eco1,bench_input_stall_cycles,0
uci_demux_eco1,bench_slot_cycles,4451
uci_demux_eco1,cell_area_um2,18293
uci_demux_eco1,core_area_um2,84783.3
uci_demux_eco1,die_area_um2,87369.7
uci_demux_eco1,excepted_endpoints,1408
uci_demux_eco1,exceptions,19
uci_demux_eco1,hold_slack_ns,0.005891
uci_demux_eco1,max_delays_ns,0.9
uci_demux_eco1,period_ns,0.9042
uci_demux_eco1,power_mw,184.282
uci_demux_eco1,setup_slack_ns,0.029497
uci_demux_eco1,synth_cells,98330
uci_demux_eco1,timed_endpoints,109993
uci_demux_eco1,wire_length_um,1.30702e+06
uci_demux_eco2,bench_input_stall_cycles,0
uci_demux_eco2,bench_slot_cycles,4483
uci_demux_eco2,cell_area_um2,19270
uci_demux_eco2,core_area_um2,84783.3
uci_demux_eco2,die_area_um2,87369.7
uci_demux_eco2,excepted_endpoints,1412
uci_demux_eco2,exceptions,19
uci_demux_eco2,hold_slack_ns,0.006666
uci_demux_eco2,max_delays_ns,0.9
uci_demux_eco2,period_ns,0.9042
uci_demux_eco2,power_mw,187.157
uci_demux_eco2,setup_slack_ns,0.00809
uci_demux_eco2,synth_cells,101790
uci_demux_eco2,timed_endpoints,114178
uci_demux_eco2,wire_length_um,1.35244e+06
