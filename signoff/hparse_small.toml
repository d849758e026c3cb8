# Reduced header parser, one variant of its layout
include = ["signoff/hparse.limits.toml", "signoff/hparse.crossings.toml"]
design = "designs/hparse_small.json"
name = "hparse_small-$variant"

[vars]
variant = "base"

[files]
synth = "build/hparse_small/results/ihp-sg13g2/hparse_small/base/1_2_yosys.v"
odb = "build/hparse_small/results/ihp-sg13g2/hparse_small/$variant/6_final.odb"
gds = "build/hparse_small/results/ihp-sg13g2/hparse_small/$variant/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_1024x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/hparse/hparse.sdc"]
vars = { HPARSE_PARSE_PERIOD = "8.5" }
