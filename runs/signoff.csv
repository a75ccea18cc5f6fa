name,figure,value
uci_demux,bench_input_stall_cycles,0
uci_demux,bench_slot_cycles,4451
uci_demux,cell_area_um2,18271.1
uci_demux,core_area_um2,84783.3
uci_demux,die_area_um2,87369.7
uci_demux,excepted_endpoints,1404
uci_demux,exceptions,19
uci_demux,hold_slack_ns,-0.024833
uci_demux,max_delays_ns,0.9
uci_demux,period_ns,0.9042
uci_demux,power_mw,178.598
uci_demux,setup_slack_ns,0.037448
uci_demux,synth_cells,94127
uci_demux,timed_endpoints,109957
uci_demux,wire_length_um,1.32072e+06
