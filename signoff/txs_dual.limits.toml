# Cilacap-TXS block implementation specification: the limits of the level txs_dual, the two-lane derivative

kind = "block"
kit = "asap7"
cells = 140000                     # planned size at two column lanes, from the first synthesis (146,640)

[limits]
ir_drop_pct = 2.0                  # static drop per rail

[routing]
top_layer = "M7"                   # signals use M1 to M7

[power]
corner = "SS"                      # targets are stated at SS, 0.63 V, 100 C
macro_mw = { fakeram7_64x256 = 3.0 }   # 3 mW assumed for each first-pass bank

[timing]
max_fanout = 24                    # no register drives more than 24 loads

# functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.893                  # 1.12 GHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 4.0                    # 250 MHz, asynchronous to clk_core
uncertainty_ns = [0.008, 0.030]

# scan shift mode, both clocks from the tester
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # 100 MHz
uncertainty_ns = [0.008, 0.030]

# residual input, west edge, generator adjacent
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# decision output, east edge, mode decision farther away
[[timing.port]]
name = "dec_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# register port, south edge, on clk_cfg
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# clocks, resets and test pins in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# sustained throughput at two column lanes: one 8x8 block per 16 cycles
[[goal]]
figure = "bench_block_interval_cycles"
max = 16.0

# latency from a block's last residual transfer to its record, two column lanes
[[goal]]
figure = "bench_latency_max_cycles"
max = 72

# the same latency for every block
[[goal]]
figure = "latency_spread_cycles"
value = "bench_latency_max_cycles - bench_latency_min_cycles"
max = 0
