# ----------------------------------------------------------------------------
# uci_demux.scan_shift.sdc : scan shift mode constraints (ps, fF)
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================

create_clock -name SCAN_CLK -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 30 [get_clocks SCAN_CLK]
set_clock_uncertainty -hold  10 [get_clocks SCAN_CLK]

# ============================================================================
# Mode
# ============================================================================

# Scan mode: every clock mux passes SCAN_CLK into its domain.
set_case_analysis 1 [get_ports scan_mode]
# Shift: every scan flop loads from its chain.
set_case_analysis 1 [get_ports scan_en]
# Shift: the tester holds every reset released.
set_case_analysis 1 [get_ports {rst_core_n rst_dmp_n rst_dec_n}]

# ============================================================================
# Variation
# ============================================================================

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM macros have a typical view only, so they take 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [all_inputs]
set_load 5  [all_outputs]
set_load 10 [get_ports -filter "direction == output" {ldpc_* polar_*}]

source /opt/signoff/sdc.tcl

# ============================================================================
# Tester interface, SCAN_CLK
# ============================================================================

set scan_outside [at_mean_arrival SCAN_CLK]
set tester_inputs [get_ports -filter "direction == input" {scan_in* dmp_* ldpc_* polar_* rst_*}]
set tester_outputs [all_outputs]

set_input_delay  {*}$scan_outside -max 4000 $tester_inputs
set_input_delay  {*}$scan_outside -min 0    $tester_inputs
set_output_delay {*}$scan_outside -max 4000 $tester_outputs
set_output_delay {*}$scan_outside -min 0    $tester_outputs
