# Pointsman-OSC degree partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 50000                  # twice the planned 25,000 cells of one partition

[limits]
ir_drop_pct = 0.8              # this level's share of 2% at 1.25 times peak, at the peak workload's power

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 6.25            # longest bound on an asynchronous input or crossing

[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name = ["*"]
modes = ["scan"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.19]

[[goal]]
figure = "bench_line_words_per_cycle"
min = 1.0

# Outline at 62% utilization: the synthesized cells at their scan flip-flops' size and the three
# SRAMs, over 0.62, plus the core margin, rounded up by under 1% for site and row rounding
[[goal]]
figure = "die_area_um2"
max = 1470000
