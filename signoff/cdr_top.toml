include = "signoff/cdr_top.limits.toml"
design = "design.json"

[files]
synth = "build/cdr_top/synth.v"
odb = "build/cdr_top/final.odb"
gds = "build/cdr_top/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/cdr_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cdr_top.shift.sdc"]

# PORT BUDGETS
# Ports that the specification leaves without a functional budget. Scan ports keep the shift share of
# the period in functional mode, against the clock of their chain.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 25]
output_pct = [0, 25]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = ["clk_core", "clk_apb", "rst_core_n", "rst_apb_n", "scan_en", "scan_mode"]
modes = ["func"]
driver = "sg13g2_buf_2"

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "cdr_partition"
lef = "build/cdr_partition/views/cdr_partition.lef"
gds = "build/cdr_partition/views/cdr_partition.gds"
lib = { slow = "build/cdr_partition/views/cdr_partition_slow.lib", typical = "build/cdr_partition/views/cdr_partition_typ.lib", fast = "build/cdr_partition/views/cdr_partition_fast.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement, three chains per counter group and one for the APB domain"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_apb_n"]
modes = ["func"]
reason = "asserted asynchronously at the pins, released through reset_sync in the own domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_apb_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, and the tester drives both resets in step with its shift clocks"

[[crossing]]
scheme = "synchroniser"
from = ["*config_request", "*read_request"]
reason = "request levels of the configuration and read handshakes, launched in clk_apb and taken by u_sync_apb"

[[crossing]]
scheme = "synchroniser"
from = ["config_acknowledge", "read_acknowledge", "core_alive", "core_wants_config"]
reason = "acknowledge and status levels, launched in clk_core and taken by u_apb_regs.u_sync_core"

[[crossing]]
scheme = "qualified"
from = ["*config_lane_enable", "*config_fault_parity", "*config_fault_integral", "*config_realign", "*config_clear_counters", "*read_word"]
reason = "held by the APB side from the request until the acknowledge returns, and loaded in clk_core only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["read_data"]
reason = "loaded once a read as the acknowledge rises, held until the next read starts and taken into prdata only on the synchronized acknowledge. It has no reset, so a core reset that clears the acknowledge keeps the value that the APB side may still take, and the next load comes at least seven clk_core cycles after that reset ends"

# DECKS
# The extra rules run on one core and take about 23 minutes on the top. The release bar leaves
# them out above 10,000 cells, so they run on the top's GDS in a configuration of their own
# (cdr_top_extra_rules.toml), and every run of this one prints that they were skipped.
[decks]
extra_rules = false

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["apb_prdata[20]", "apb_prdata[21]", "apb_prdata[23]", "apb_prdata[26]", "apb_prdata[27]", "apb_prdata[28]", "apb_prdata[29]"]
reason = "no register of the map, the ID included, holds a one in these read data bits"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word aligned and at most 20 bits wide, so the byte address bits and the upper write data bits are ignored"

# GOALS
# Release 1.1 puts the top on a tighter outline, about 20% below release 1.0. The locked limit of
# 8,200,000 um2 stays as well.
[[goal]]
figure = "die_area_um2"
max = 6500000
