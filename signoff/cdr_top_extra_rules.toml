# The top's GDS against the kit's extra DRC rules as well, which a release leaves out above 10,000
# cells and cdr_top.toml therefore leaves out too. Run with --only drc and an --out of its own.
include = "signoff/cdr_top.limits.toml"
design = "design.json"

[files]
synth = "build/cdr_top/synth.v"
odb = "build/cdr_top/final.odb"
gds = "build/cdr_top/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "cdr_partition"
lef = "build/cdr_partition/views/cdr_partition.lef"
gds = "build/cdr_partition/views/cdr_partition.gds"
lib = { slow = "build/cdr_partition/views/cdr_partition_slow.lib", typical = "build/cdr_partition/views/cdr_partition_typ.lib", fast = "build/cdr_partition/views/cdr_partition_fast.lib" }

[decks]
extra_rules = true
