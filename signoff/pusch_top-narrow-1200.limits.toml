# pusch_top-narrow-1200: the narrowed top of the 1.2 GHz grade
kind = "block"
kit = "asap7"
cells = 26000                  # twice the planned 13,000 of the top's own logic

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% per rail; a partition has 1.0.
                               # The top's analysis draws each partition's current on the
                               # partition's own supply pins, so the top's figure also holds
                               # a stretch of those pins that the partition's analysis counts.

[routing]
top_layer = "M7"               # the top routes M1 to M7
top_supply_layer = "M7"        # M7 straps are the block's supply pins

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "pclk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# RE streams from the adjacent front end, in ps as at 1.125 GHz
[[timing.port]]
name = "re*"
modes = ["func"]
input_ns = [0.0, 0.356]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# decoder handshake on the LLR stream
[[timing.port]]
name = "llr_tready"
modes = ["func"]
input_ns = [0.0, 0.311]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "llr_t*"
modes = ["func"]
output_ns = [0.0, 0.311]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# APB3 on pclk
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# every other port: test and reset inputs in func, all ports in shift at 100 MHz
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[goal]]
figure = "bench_cycles_per_re"   # FIGURE cycles_per_re from the sustained workload
max = 2.0

[[goal]]
figure = "bench_discarded_slots" # FIGURE discarded_slots from the grants run (release 1.1 function)
min = 2
max = 2

[[goal]]
figure = "die_area_um2"          # 2% of the base width given up at the east edge, same height
max = 210100
