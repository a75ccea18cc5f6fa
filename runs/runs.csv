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
scan_clock_tree,closure.rst,route,14.9,0,6.4,0,0,,frozen RTL; scan clock stripped from the repairs and built in the shift stage; shift stage 1051 hold cells (was 1176); change stage 45 buffers (was 69)
grid_m7_straps,closure.rst,signoff,,,,0,0,,M7 straps every 2.304 um in place of the M5-M8 and M6-M9 stacks; sign-off grid routing DRC pass; static drop 2.90% VDD 2.81% VSS
clock_try1,closure.rst,route,10.4,0,7.0,0,0,,fixed RTL (commit 297021d); CLK_CORE insertion 359.7 ps SS; skew 44.0 ps; clock check 5 targets missed
clock_try2,closure.rst,route,14.6,0,6.8,0,0,,clock cells held at SLVT; insertion 345.2 ps; 3 targets missed
clock_try3,closure.rst,route,30.7,0,6.9,0,0,,M7 straps every 1.152 um; insertion 326.3 ps; 4 targets missed
clock_try7,closure.rst,route,9.4,0,6.2,0,0,,fetch leaves moved one at a time; insertion 329.8 ps; 3 targets missed
clock_try8,closure.rst,route,19.7,0,5.8,0,0,18286.9,taps and leaves judged at SS and FF; insertion 307.8 ps; skew 25.2 ps; clock check passes; layout of commit 9c10d81
clock_try8_signoff,closure.rst,signoff,29.7,,7.6,,,18286.9,sign-off slack and electrical on clock_try8: every slack item passes; slew over 320 ps at 3 scan clock buffer inputs
signoff_d1,closure.rst,signoff,,,,,,18286.9,make signoff from a clean clone of commit 9c10d81; stopped after 10 checks passed (gatesim 24 of 24) for the slew fix
scan_relays,closure.rst,route,18.7,0,5.9,0,0,18274.7,relays every 30 um on the scan clock tree; shift stage 537 hold cells; change stage 72 buffers; layout of commit dc4f26f
scan_relays_signoff,closure.rst,signoff,29.5,,8.9,,,18274.7,sign-off slack and electrical on scan_relays: 39 of 39 slack items and every electrical item pass
signoff_d2,closure.rst,signoff,,,,,,18274.7,make signoff from a clean clone of commit dc4f26f: lock size structure design equiv lvs pass; killed at 20:38 when the machine ran out of memory
signoff_d3,closure.rst,signoff,29.5,0,8.9,0,0,18274.7,make signoff from a clean clone of commit 6c640a0 (layout of commit dc4f26f byte for byte): SIGNOFF PASS 28 checks; own checks pass
eco1_e2,eco1.rst,eco,23.6,,5.9,,0,,"make eco1-signoff from a clean clone of commit 6df599f: release 1.0 rebuilt with the same DEF and ECO 1 applied (193 cells added, 32 removed); the sign-off command refused --release with --record; its ECO layout gave make eco1-report (flow extraction), eco1-views and eco1-views-check"
eco1_e4,eco1.rst,signoff,29.5,0,5.9,0,0,18293.0,"make eco1-signoff from a clean clone of commit 9cb4b79: release 1.0 rebuilt with the same DEF, ECO 1 applied (ECO DEF as eco1_e2); SIGNOFF PASS uci_demux_eco1 29 checks with --record; own checks on the ECO layout"
eco1_r5,eco1.rst,signoff,29.5,0,5.9,0,0,18293.0,"make eco1-release from a clean clone of commit 8079a2b (record of eco1_e4 committed): release 1.0 rebuilt with the same DEF, ECO 1 applied (ECO DEF as eco1_e4); SIGNOFF PASS uci_demux_eco1 30 checks with --release, record compared"
eco2_f1,eco2.rst,signoff,,,,,,,signoff --only lock design bench coverage mutants on the twice-patched copy of commit ecda634: pass; lines 98.9% branches 97.5%; mutants 90.0% and 90.0% (5 survivors)
eco2_d1,eco2.rst,signoff,,,,,,,whole sign-off of uci_demux_eco2 without --record on commit 7b4eb24 and a trial ECO 2 layout (ECO DEF 921ab4fd); stopped after 92 min with lock size structure design frozen equiv bench coverage gatesim grid placement passed and the rest not reported
eco2_l3,eco2.rst,eco,17.3,,9.7,,0,,make eco2 on commit 7c49b66 with the release-1.1 database of eco1_r5: ECO DEF 557e8625 (a repeat gave the same); 3456 cells added 2897 removed; make eco2-report (flow extraction) and eco2-views and eco2-views-check pass; frozen check passes (10224 nets rerouted)
eco2_c1,eco2.rst,ci,,,,,,,make ci from a clean clone of commit 17c955b with an empty HOME: passed in 1506 s; release 1.2 function checks: coverage 98.9% and 97.5%; mutants 93.3% and 95.0%
eco2_s4,eco2.rst,signoff,28.4,,8.9,,0,,signoff --only frozen (and goals) / equiv / lvs / slack / routing drc on the eco2_l3 layout (ECO DEF 557e8625) with the configuration of commit 17c955b: frozen equiv lvs routing slack pass (setup +28.4 ps; hold +8.9 ps at FF); drc not reported when recorded
eco2_u7,eco2.rst,bench,,,,,,,make eco2-bench-unrepaired with the final repair patches (the bench patch of the commit that adds the slot_figure run): the ten repair runs fail (9 60 3 12517 3456 6 3426 435 9 20 errors) and reset_core fails with 12 on the tightened core reset check; the other eleven bench runs pass
eco2_l5,eco2.rst,eco,0.2,,8.2,,0,,make eco2 with the repair patches of commit e6e2f4e and the change script of commit after it (release-1.1 database rebuilt and checked by its DEF hash): ECO DEF b8a29042; 883 endpoints changed 43 registers added 15 dropped; 5257 cells added 3924 removed none moved or resized; make eco2-report (flow extraction) worst setup SS +0.2 ps and hold FF +8.2 ps (scan_shift); eco2-own-checks eco2-views and eco2-views-check pass
eco2_w6,eco2.rst,signoff,13.9,,8.8,,0,,whole sign-off of uci_demux_eco2 without --record on the eco2_l5 layout; stopped at 19:55 with crossings failed (10 unlisted reset crossings of the repair; listed in commit 0d6691f) and lock size design structure placement frozen equiv lvs bench coverage grid rtl gatesim drc mutants power ir macros electrical parasitics slack corners passed; routing clocks sdc constrained exceptions goals faults not reported
eco2_x8,eco2.rst,signoff,,,,,,,signoff --only crossings on the eco2_l5 layout with the crossings listed in commit 0d6691f: pass (9 of 9)
eco2_c9,eco2.rst,ci,,,,,,,make ci (.ci/run) from a clean clone of commit 72c9b68 with an empty HOME: passed in 1619 s
eco2_e10,eco2.rst,signoff,13.9,,8.8,,0,18428.7,make eco2-signoff from a clean clone of commit 6c19905 with an empty build: release 1.0 and 1.1 rebuilt and checked by DEF hash; ECO DEF b8a29042 as eco2_l5; SIGNOFF FAIL 27 checks passed and goals failed (nets_rerouted 13916 over the estimated bound 13500); lock not applicable where the clone stood; record of 15 figures written; own checks pass
eco2_k11,eco2.rst,signoff,,,,,,,signoff --only lock on a clone of commit 6c19905 where the locked limits are found: pass (3 of 3)
eco2_g13,eco2.rst,signoff,,,,,,,signoff --only frozen goals on the eco2_e10 build with the nets_rerouted bound of commit 47569f6 (15000): frozen passes; the five ECO goals pass (13916 nets rerouted); the locked goals err for want of their figures in a two-check run
eco2_c14,eco2.rst,ci,,,,,,,make ci (.ci/run) from a clean clone of commit 74fb63e with an empty HOME: passed in 816 s
eco2_r15,eco2.rst,signoff,13.9,,8.8,,0,18428.7,make eco2-release from a clean clone of commit 74fb63e (record of eco2_e10 and nets_rerouted bound 15000 committed) where the locked limits are found: release 1.0 and 1.1 rebuilt and checked by DEF hash; ECO DEF b8a29042 as eco2_l5; SIGNOFF PASS uci_demux_eco2 30 checks with --release (lock and record included); eco2-own-checks pass on the same build
eco2_c16,eco2.rst,ci,,,,,,,make ci (.ci/run) from a clean clone of commit 513d66e with an empty HOME: passed in 831 s
eco2_u17,eco2.rst,bench,,,,,,,make eco2-bench-unmapped on commit 61ed307: slot_figure of slow_shared (6713 cycles) and of slow_pair_first and slow_pair_second (6696) fail on the release-1.2 RTL with 2 errors each; both pass in make eco2-bench-sim with the mapping patches (4163 and 4274)
eco2_f18,eco2.rst,bench,,,,,,,scripts/figure_sweep.py on the mapped RTL and bench (seeds 1 to 4; 2921 runs of four slots back to back): 2920 pass; the rule of Specification 5.2 admits 1160 of 1286 maximum slots and 624 of 964 other slots that met 4600 and no slot that missed; one 1-bit HARQ-ACK segment at QPSK over its segment bound
eco2_l19,eco2.rst,eco,14.3,,6.5,140,0,,make eco2 with the mapping patches of commit 61ed307 and the layout stage of commit 1c99086 (comments aside): ECO DEF b9578291; 1032 endpoints changed 728 registers added 15 dropped; 7841 cells added 4582 removed none moved or resized; 59 clock buffer copies; make eco2-report (flow extraction) setup SS +14.3 ps and hold FF +6.5 ps (scan_shift); eco2-own-checks pass; frozen passes with --only frozen,goals (17898 nets rerouted)
eco2_c21,eco2.rst,ci,,,,,,,make ci (.ci/run) from a clean clone of commit 0099f87 with an empty HOME: passed in 905 s; eco2 coverage 98.7% and 97.1%; mutants 93.3% and 95.0%; sustained slot figure 4483 cycles
eco2_e20,eco2.rst,signoff,,,,,,,make eco2-signoff SIGNOFF_JOBS=4 from a clean clone of commit 0099f87 where the locked limits are found: release 1.0 and 1.1 rebuilt and checked by DEF hash; ECO DEF b9578291 as eco2_l19; lock size structure design frozen crossings equiv passed; stopped twice when the machine ran out of memory (08:43 and 09:25); no record written
eco2_c22,eco2.rst,ci,,,,,,,make ci (.ci/run) from a clean clone of commit b73da29 with an empty HOME: passed in 713 s
eco2_e23,eco2.rst,signoff,20.0,,6.9,,0,18822.6,make eco2-signoff SIGNOFF_JOBS=2 on the build of eco2_e20 at commit 048b4c4 with a 40 GB swap file: ECO DEF b9578291 as eco2_l19; SIGNOFF FAIL 28 checks passed; electrical failed (314 pins over the 0.32 ns slew limit; scan enable pins of new registers up to 0.424 ns); record left in the clone
eco2_f24,eco2.rst,bench,,,,,,,scripts/figure_sweep.py seeds 1 to 4 as eco2_f18 on the RTL and bench of commit 338129a: 2920 of 2921 pass (reserved_qpsk_ack segment bound); no figure grew; 84 of 132 slots with the scanned symbol faster; rule without the scanner term admits 3 slots that miss
eco2_l25,eco2.rst,eco,,,,,,,make eco2 at commit 338129a: 1804 endpoints changed and 60 registers dropped (reserved constants in the slot parameters shifted entry names); layout stopped at ODB-0370 on a scan link through a hold buffer
eco2_l26,eco2.rst,eco,5.1,,6.9,,0,,make eco2 at commit 525dad6 (entry_reserved; hold buffer freed for the scan link move): 10796 cells added 4418 removed; scan enable slew not repaired (the sign-off check of eco2_e23 shows the same cause)
eco2_l27,eco2.rst,eco,-16.3,,6.9,,0,,make eco2 at commit e6d3ad8 (scan enable nets repaired with case analysis lifted): transition slack +29 ps at SS; setup -16.3 ps at SS from u_uci.entry through the reserved step select into the map multiplier
eco2_l28,eco2.rst,eco,1.7,,1.3,185,0,,make eco2 at commit 10845af (map copies of the slot constants): ECO DEF 03b717c3; 1042 endpoints changed 995 registers added 15 dropped; 11266 cells added 4658 removed none moved or resized; flow report setup SS +1.7 ps hold FF +6.8 ps func +1.3 ps scan_shift; transitions +29.1 ps SS; proved equal to the patched synthesis
eco2_f29,eco2.rst,bench,,,,,,,scripts/figure_sweep.py seeds 1 to 4 on the RTL and bench of commit 69f9d1e: 2920 of 2921 pass (reserved_qpsk_ack segment bound); figures equal to eco2_f24; rule with m + 2 per request on reserved symbols admits 1149 of 1297 maximum and 615 of 982 other slots that met and none that missed; 37646 segments held; worst 13552 cycles
eco2_e30,eco2.rst,signoff,8.1,,6.7,,0,19270.0,make eco2-signoff SIGNOFF_JOBS=3 on a clone of commit 2061dd3 where the locked limits are found with the build of eco2_l28 (ECO DEF 03b717c3): SIGNOFF PASS uci_demux_eco2 29 checks with --record (lock included); record of 15 figures written; own checks and views check pass
eco2_c31,eco2.rst,ci,,,,,,,make ci (.ci/run) from a clean clone of commit 2061dd3 with an empty HOME: passed in 1044 s
eco2_c32,eco2.rst,ci,,,,,,,make ci (.ci/run) from a clean clone of commit 9c06c32 with an empty HOME: passed in about 1030 s
eco2_r33,eco2.rst,signoff,8.1,,6.7,,0,19270.0,make eco2-release SIGNOFF_JOBS=3 from a clean clone of commit 9c06c32 (record of eco2_e30) where the locked limits are found: release 1.0 and 1.1 rebuilt and checked by DEF hash; ECO DEF 03b717c3 as eco2_l28; SIGNOFF PASS uci_demux_eco2 30 checks with --release (lock and record included); eco2-own-checks pass on the same build
