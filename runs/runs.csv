run,record,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,note
place_trial,place_trial.rst,place,-155.1,-128064,,,,,first netlist; ideal clocks
place_trial_2,place_trial.rst,place,-38.0,,,,,,later netlist; ideal clocks
tree_first,clock_tree.rst,route,5.0,0,-9.6,0,1,17717.4,first tree; repair at SS only; CLK_CORE insertion 373.9 ps
tree_mux_at_pin,clock_tree.rst,route,-1.2,-3.5,6.3,0,1,18203.1,muxes at clock pins; insertion 400.1 ps
tree_sized_gates,clock_tree.rst,route,-16.9,-837.3,4.9,0,1,18130.8,SLVT muxes and ICGx5; insertion 354.7 ps
tree_slew_55,clock_tree.rst,route,5.9,0,5.2,0,1,18048.9,leaf slew 55 ps; insertion 322.1 ps; banks 17 to 31 ps late
tree_tap_cells,clock_tree.rst,route,2.6,0,4.6,0,1,18014.0,SRAM tap buffers and delay cells; banks 2 to 57 ps off
tree_tap_reach,clock_tree.rst,route,8.6,0,5.6,0,1,18037.4,far taps; banks within 11 ps at SS and 22 ps at FF
tree_tap_early,clock_tree.rst,route,-2.2,-2.8,4.1,0,1,18073.8,taps aimed early; far taps off at FF
flow_1,clock_tree.rst,route,14.9,0,4.5,0,0,18242.5,new floorplan; banks planned -10 ps; insertion 322.6 ps; hold cells 2.2%
flow_2,route_signoff.rst,route,4.5,,-7.0,0,0,,current RTL; shift stage; sign-off slack: func setup +4.5 ps; shift hold -2.3 ps SS and -7.0 ps FF
signoff_whole_1,route_signoff.rst,signoff,21.4,,-203.1,0,2140,18242.5,whole sign-off of the flow_1 layout: FAIL with 19 checks passed; shift hold -203 ps SS; 2140 DRC markers in grid via stacks
ci_place,place_trial.rst,place,-71.6,-7061,,,,,CI placement of commit 11f521a; ideal clocks; before the clock tree and repair
place_flag_medium,freeze_layout.rst,place,-105.6,-5325.7,,,,,block-end flag registered; medium synthesis effort; ideal clocks
place_flag_high,freeze_layout.rst,place,4.4,0,,,,,high synthesis effort; ideal clocks; no failing endpoint
route_freeze,freeze_layout.rst,route,19.8,0,5.1,0,0,18271.1,frozen outline; lockup latches; flow estimate after detailed route
signoff_whole_2,freeze_layout.rst,signoff,37.4,,-24.8,0,0,18271.1,whole sign-off of route_freeze: FAIL with 21 checks passed; scan_shift hold -24.8 ps SS; one scan output without its buffer
trial_eco,freeze_layout.rst,eco,17.3,0,10.0,0,0,18274.2,shift-hold change on the routed wires; 69 delay buffers; flow extraction; func hold FF +10.0 ps
trial_eco_signoff,freeze_layout.rst,eco,24.4,,7.8,0,,18274.2,sign-off slack and electrical on trial_eco: all items pass; func hold FF +9.7 ps
