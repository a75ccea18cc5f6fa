# Pipsissewa-UCIDM, PUSCH UCI demultiplexer: the specification's limits, unchanged for ECO 2 on release 1.1
kind = "block"
kit = "asap7"
cells = 100000

[timing]
max_delay_ns = 0.9

[[timing.clock]]
name = ["CLK_CORE"]
modes = ["func"]
period_ns = 0.9042
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = ["CLK_DMP"]
modes = ["func"]
period_ns = 1.0172
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["CLK_DEC"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["SCAN_CLK"]
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["*"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = ["dmp_*"]
modes = ["func"]
input_ns = [0.0, 0.407]
output_ns = [0.0, 0.407]

[[timing.port]]
name = ["ldpc_*", "polar_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["ldpc_*", "polar_*"]
load_ff = 10.0

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[limits]
ir_drop_pct = 3

[power]
macro_mw = { fakeram_256x128 = 4.0, fakeram7_64x256 = 3.0 }

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_slot_cycles"
max = 4600

# Outline fixed at RTL freeze: 48% utilization of the frozen netlist
[[goal]]
figure = "die_area_um2"
min = 87369
max = 87370
