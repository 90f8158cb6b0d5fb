# pusch_carrier: one carrier partition, hardened once and placed eight times
kind = "block"
kit = "asap7"
cells = 52000                  # twice the planned 26,000 of one partition

[limits]
ir_drop_pct = 1.0              # a partition's share of the 3% per rail; the top has 2.0

[routing]
top_layer = "M6"               # partitions route M1 to M6
top_supply_layer = "M6"        # the top's M7 runs over the partition

[power]                        # SRAM power for analysis, from the specification
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 1.8
macro_mw.fakeram7_256x32 = 1.2

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[goal]]
figure = "bench_cycles_per_re"   # FIGURE cycles_per_re from the sustained workload
max = 2.0

[[goal]]
figure = "die_area_um2"          # outline at 53% utilization of the frozen netlist
max = 22500
