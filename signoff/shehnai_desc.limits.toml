kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.888

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "nbr_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.311]
output_ns = [0.0, 0.311]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "grad_*"
modes = ["func"]
input_ns = [0.0, 0.311]
output_ns = [0.0, 0.311]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "force_*"
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_lanes"
min = 6
max = 10

[[goal]]
figure = "atom_lane_cycles"
value = "bench_atom_cycles * bench_lanes"
max = 2688
