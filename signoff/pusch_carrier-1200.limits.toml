# pusch_carrier-1200: the carrier partition of the 1.2 GHz grade
kind = "block"
kit = "asap7"
cells = 52000                  # twice the planned 26,000 of one partition

[limits]
ir_drop_pct = 1.0              # a partition's share of the 3% per rail; the top has 2.0

[routing]
top_layer = "M6"               # partitions route M1 to M6
top_supply_layer = "M6"        # the top's M7 runs over the partition

[power]                        # SRAM power for analysis, scaled from 1.125 to 1.2 GHz
macro_mw.fakeram_256x128 = 3.2
macro_mw.fakeram_256x64 = 1.92
macro_mw.fakeram7_256x32 = 1.28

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

[[goal]]
figure = "bench_cycles_per_re"   # FIGURE cycles_per_re from the sustained workload
max = 2.0

[[goal]]
figure = "bench_discarded_slots" # FIGURE discarded_slots from the grants run (release 1.1 function)
min = 2
max = 2

[[goal]]
figure = "die_area_um2"          # the outline of the 1.125 GHz partition
max = 22500
