include = "signoff/cdr_partition.limits.toml"
design = "designs/cdr_partition.json"

[files]
synth = "build/cdr_partition/synth.v"
odb = "build/cdr_partition/final.odb"
gds = "build/cdr_partition/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/cdr_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cdr_partition.shift.sdc"]

# PORT BUDGETS
# Lane outputs and the top's control inputs run flop to flop across the east edge, and the partition
# keeps 40% of the period for its side. Samples arrive with the top's 2.9 ns plus its input buffer.
[[timing.port]]
name = "rx_samples*"
modes = ["func"]
input_ns = [0.0, 3.4]

[[timing.port]]
name = ["cfg_*", "ctl_*", "rst_core_n"]
modes = ["func"]
input_pct = [0, 60]

[[timing.port]]
name = "lane_*"
modes = ["func"]
output_pct = [0, 60]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 25]
output_pct = [0, 25]

[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 20

# MACROS
# The bench is the top's, so the FIFO SRAM is simulated here too.
[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into one chain per lane after placement"

# DECKS
# The kit's extra rules too, although a release leaves them out above 10,000 cells. They take
# about 37 minutes at -j 4.
[decks]
extra_rules = true
