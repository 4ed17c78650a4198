kind = "block"
kit = "ihp-sg13g2"
# Planned size corrected at the first synthesis: the per-lane error counters of twenty lanes
# bring the top to about 23,300 cells against the estimate of 12,000. The size check allows
# 1.5 times it.
cells = 23300

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 7.14

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.14
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk_apb"
modes = ["func"]
period_ns = 20
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40
uncertainty_ns = [0.05, 0.2]

[[timing.port]]
name = "rx_samples*"
modes = ["func"]
input_ns = [0.0, 2.9]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "up_ready"
modes = ["func"]
input_ns = [0.0, 3.6]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "up_*"
modes = ["func"]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 20

# Three beats a frame every five cycles at twenty lanes is 600 beats per 1,000 cycles.
[[goal]]
figure = "bench_uplink_beats_per_kcycle"
min = 594

# Four partitions at their 52% outline and 1.5:1, three 30 um channels, the west port strip and the
# FIFO column.
[[goal]]
figure = "die_area_um2"
max = 8200000
