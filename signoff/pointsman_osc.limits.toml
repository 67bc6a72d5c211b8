# Pointsman-OSC top level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 54000                  # twice the planned 27,000 cells of the top's own logic

[limits]
ir_drop_pct = 0.8              # this level's share of 2% at 1.25 times peak, at the peak workload's power

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 6.25            # longest bound on an asynchronous input or crossing

[[timing.clock]]
name = ["tck"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name = ["clk_axi", "clk_axi_out"]
modes = ["func", "mbist"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name = ["*"]
modes = ["scan"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.19]

[[timing.port]]
name = ["tms", "tdi", "tdo"]
input_ns = [0.0, 15.0]
output_ns = [0.0, 15.0]
driver = "sg13g2_buf_4"
load_ff = 15.0

[[timing.port]]
name = ["deg*"]
modes = ["func", "mbist"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "sg13g2_buf_4"
load_ff = 15.0

[[timing.port]]
name = ["host_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 2.8]
output_ns = [0.0, 2.8]
driver = "sg13g2_buf_4"
load_ff = 15.0

[[timing.port]]
name = ["axil_*", "irq"]
modes = ["func", "mbist"]
input_ns = [0.0, 6.2]
output_ns = [0.0, 6.2]
driver = "sg13g2_buf_4"
load_ff = 15.0

[[timing.port]]
name = ["*"]
modes = ["scan"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 15.0

[[timing.port]]
name = ["*"]
modes = ["func", "mbist"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "sg13g2_buf_4"
load_ff = 15.0

[[goal]]
figure = "bench_line_words_per_cycle"
min = 1.0

# Outline at 64% utilization: the four partition outlines, plus the top's own cells at their scan
# flip-flops' size and its four SRAMs over 0.64, at 2:1 with the core margin, rounded up by under
# 1% for site and row rounding
[[goal]]
figure = "die_area_um2"
max = 8850000
