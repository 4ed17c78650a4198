include = "signoff/cdr_top.limits.toml"
design = "eco/design.json"

# Release 1.2: release 1.1's routed top with the frame trailer patched in. The synthesis of the
# patched RTL is the reference of the equivalence check.
[files]
synth = "build/cdr_top_eco/synth.v"
odb = "build/cdr_top_eco/final.odb"
gds = "build/cdr_top_eco/final.gds"

# FUNCTIONAL ECO
[frozen]
start = "build/cdr_top/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["_30635_", "_30636_", "_30638_", "_30649_", "_30650_", "_30651_", "_30657_", "_30658_",
  "_30659_", "_30660_", "_30661_", "_30662_", "_30665_", "_30666_", "_30667_", "_30668_", "_30669_",
  "_30670_", "_30677_", "_30678_", "_30679_", "_30683_", "_30684_", "_30685_", "_30686_", "_30687_",
  "_30688_", "_30695_", "_30696_", "_30697_", "_30700_", "_30702_", "_30710_", "_30711_", "_30712_",
  "_30718_", "_30719_", "_30720_", "_30725_", "_30726_", "_30727_", "_30728_", "_30729_", "_30730_",
  "_30738_", "_30739_", "_30740_", "_30747_", "_30748_", "_30749_", "_30752_", "_30753_", "_30754_",
  "_30755_", "_30756_", "_30757_", "_31009_", "_31010_", "_31011_", "_33624_", "_33628_", "_33632_",
  "_33633_", "_36657_", "_36658_", "_36659_", "_36660_", "_36661_", "_36662_", "_36663_", "_36664_",
  "_36665_", "_36666_", "_36668_", "_36669_", "_36670_", "_36672_", "_36673_", "_36674_", "_36675_",
  "_36677_", "_36678_", "_36679_", "_36680_", "_36681_", "_36682_", "_36683_", "_36684_", "_36685_",
  "_36686_", "_36687_", "_36688_", "_36689_", "_36691_", "_36692_", "_36694_", "_36695_", "_36696_",
  "_36697_", "_36699_", "_36700_", "_36701_", "_36702_", "_36703_", "_36704_", "_36705_", "_36706_",
  "_36707_", "_36708_", "_36709_", "_36710_", "_36711_", "_36712_", "_36714_", "_36715_", "_36716_",
  "_36718_", "_36719_", "_36720_", "_36721_", "_36723_", "_36724_", "_36725_", "_36726_", "_36727_",
  "_36728_", "_36729_", "_36730_", "_36731_", "_36732_", "_36733_", "_36734_", "_36735_", "_36737_",
  "_36738_", "_36740_", "_36741_", "_36742_", "_36743_", "_36745_", "_36746_", "_36747_", "_36748_",
  "_36749_", "_36750_", "_36751_", "_36752_", "_36753_", "_36754_", "_36755_", "_36756_", "_36757_",
  "_36758_", "_36760_", "_36761_", "_36762_", "_36764_", "_36765_", "_36766_", "_36767_", "_36768_",
  "_36769_", "_36770_", "_36771_", "_36772_", "_36773_", "_36774_", "_36775_", "_36776_", "_36777_",
  "_36778_", "_36779_", "_36780_", "_36781_", "_36782_", "_36784_", "_36785_", "_36786_", "_36787_",
  "_36789_", "_36790_", "_36791_", "_36792_", "_36793_", "_36794_", "_36795_", "_36796_",
  "place5896", "place5906", "place5907", "place6032", "place6033", "place6034", "place6035",
  "place6833", "place6834", "place6835", "place6836", "place6837", "place6838", "place6839",
  "place6840", "place6841", "place6842", "place6843", "place7206", "place7242", "place7243",
  "place7244", "place7407", "place7408", "place7410", "place7411", "place7421", "place7876",
  "place7877", "place7878", "place7879", "place7880"]
reason = "the dead logic of the replaced cones of beat_data[63:32] and ended, which the ECO stage removes and its report lists"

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
reason = "loaded once a read and held while the acknowledge is high, and taken into prdata only on the synchronized acknowledge"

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
