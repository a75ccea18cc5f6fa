# ----------------------------------------------------------------------------
# uci_demux.func.sdc : functional mode constraints (ps, fF)
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================

create_clock -name CLK_CORE -period 904.2  [get_ports clk_core]
create_clock -name CLK_DMP  -period 1017.2 [get_ports clk_dmp]
create_clock -name CLK_DEC  -period 1000.0 [get_ports clk_dec]

set_clock_uncertainty -setup 27 [get_clocks CLK_CORE]
set_clock_uncertainty -setup 30 [get_clocks {CLK_DMP CLK_DEC}]
set_clock_uncertainty -hold  10 [get_clocks {CLK_CORE CLK_DMP CLK_DEC}]

# ============================================================================
# Mode
# ============================================================================

# Functional mode: every clock mux passes its functional clock.
set_case_analysis 0 [get_ports scan_mode]
# Functional mode: scan flops load their functional data.
set_case_analysis 0 [get_ports scan_en]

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
# West interface, CLK_DMP
# ============================================================================

set dmp_outside [at_mean_arrival CLK_DMP]
set dmp_inputs  [get_ports -filter "direction == input"  dmp_*]
set dmp_outputs [get_ports -filter "direction == output" dmp_*]

set_input_delay  {*}$dmp_outside -max 407 $dmp_inputs
set_input_delay  {*}$dmp_outside -min 0   $dmp_inputs
set_output_delay {*}$dmp_outside -max 407 $dmp_outputs
set_output_delay {*}$dmp_outside -min 0   $dmp_outputs

# ============================================================================
# East interface, CLK_DEC
# ============================================================================

set dec_outside [at_mean_arrival CLK_DEC]
set dec_inputs  [get_ports -filter "direction == input"  {ldpc_* polar_*}]
set dec_outputs [get_ports -filter "direction == output" {ldpc_* polar_*}]

set_input_delay  {*}$dec_outside -max 500 $dec_inputs
set_input_delay  {*}$dec_outside -min 0   $dec_inputs
set_output_delay {*}$dec_outside -max 500 $dec_outputs
set_output_delay {*}$dec_outside -min 0   $dec_outputs

# ============================================================================
# Resets
# ============================================================================

# Each reset pin asserts asynchronously and is released through its domain's
# synchronizer, so its paths get a length bound and no hold check.
set_max_delay 900 -ignore_clock_latency -from [get_ports {rst_core_n rst_dmp_n rst_dec_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_dmp_n rst_dec_n}]

# ============================================================================
# Crossings
# ============================================================================

# The three clocks are asynchronous, and the demapper and decoder sides meet
# only through the core. Every path between two clocks goes into a two-flop
# synchronizer (Gray pointers, reset copies) or is FIFO storage read only
# after such a pointer, so it is bounded in length and has no hold check.
set_max_delay 900 -ignore_clock_latency -from [get_clocks CLK_DMP] -to [get_clocks CLK_CORE]
# Input FIFO write side to the core, as above.
set_false_path -hold -from [get_clocks CLK_DMP] -to [get_clocks CLK_CORE]
# Core read pointer and reset copies back to the demapper side, as above.
set_max_delay 900 -ignore_clock_latency -from [get_clocks CLK_CORE] -to [get_clocks CLK_DMP]
# Core to demapper side, as above.
set_false_path -hold -from [get_clocks CLK_CORE] -to [get_clocks CLK_DMP]
# Output FIFOs from the core to the decoder side, as above.
set_max_delay 900 -ignore_clock_latency -from [get_clocks CLK_CORE] -to [get_clocks CLK_DEC]
# Core to decoder side, as above.
set_false_path -hold -from [get_clocks CLK_CORE] -to [get_clocks CLK_DEC]
# Decoder side read pointers and reset copies back to the core, as above.
set_max_delay 900 -ignore_clock_latency -from [get_clocks CLK_DEC] -to [get_clocks CLK_CORE]
# Decoder side to core, as above.
set_false_path -hold -from [get_clocks CLK_DEC] -to [get_clocks CLK_CORE]

# ============================================================================
# Scan ports
# ============================================================================

# The chains are idle in this mode, so scan_in is a static input and the
# chain tails carry nothing that is read. Their paths are bounded like the
# crossings and have no hold check.
set_max_delay 900 -ignore_clock_latency -from [get_ports scan_in*]
# Static scan inputs, as above.
set_false_path -hold -from [get_ports scan_in*]
# Idle chain tails, as above.
set_max_delay 900 -ignore_clock_latency -to [get_ports scan_out*]
# Idle chain tails, as above.
set_false_path -hold -to [get_ports scan_out*]
