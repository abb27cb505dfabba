# cqm_top: the L-shaped top with eight cqm_bank partitions
kind = "block"
kit = "asap7"

# planned 16,000 cells of the top's own; ceiling at twice that
cells = 32000

[limits]
# 3% static drop per rail, shared as 2% at the top and 1% inside a bank
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# clocks, by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# port budgets, by interface; drivers and loads for every port in every mode
[[timing.port]]
name = ["crd_valid", "crd_data", "crd_ready"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = ["msg_valid", "msg_data"]
modes = ["func"]
output_ns = [0.0, 0.375]

[[timing.port]]
name = ["reg_req", "reg_wr", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# throughput and latency from the sustained workload
[[goal]]
figure = "bench_spread_credits_per_cycle"
min = 8.0

[[goal]]
figure = "bench_hot_bank_credits_per_cycle"
min = 4.0

[[goal]]
figure = "bench_latency_max_cycles"
max = 15

[[goal]]
figure = "latency_spread_cycles"
value = "bench_latency_max_cycles - bench_latency_min_cycles"
max = 0
