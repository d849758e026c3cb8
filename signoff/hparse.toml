# Header parser, one variant of its layout
include = ["signoff/hparse.limits.toml", "signoff/hparse.crossings.toml"]
design = "designs/hparse.json"
name = "hparse-$variant"

[vars]
variant = "base"

[files]
synth = "build/hparse/results/ihp-sg13g2/hparse/base/1_2_yosys.v"
odb = "build/hparse/results/ihp-sg13g2/hparse/$variant/6_final.odb"
gds = "build/hparse/results/ihp-sg13g2/hparse/$variant/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_1024x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/hparse/hparse.sdc"]

# Power from the run that keeps both clocks at their signed-off periods; the
# other runs drift the table clock faster than its period
[power]
workload = "+seed=5 +parse_ns=9.6 +table_ns=12.5 +steady"
