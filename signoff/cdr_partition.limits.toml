kind = "block"
kit = "ihp-sg13g2"
# Planned size: the requirement's estimate of 16,000 cells. The size check allows 1.5 times it.
cells = 16000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.14
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40
uncertainty_ns = [0.05, 0.2]

# Outline at 52% utilization: 580,200 um2 of routed cells and SRAMs in the first whole pass,
# over 0.52, plus the 18,700 um2 ring between core and die, and about 2% for closure growth.
[[goal]]
figure = "die_area_um2"
max = 1160000
