# Reduced packet buffer, one variant of its layout
include = ["signoff/pktbuf.limits.toml", "signoff/pktbuf.crossings.toml"]
design = "designs/pktbuf_small.json"
name = "pktbuf_small-$variant"

[vars]
variant = "base"

[files]
synth = "build/pktbuf_small/results/asap7/pktbuf_small/base/1_2_yosys.v"
odb = "build/pktbuf_small/results/asap7/pktbuf_small/$variant/6_final.odb"

[[macro]]
name = "fakeram7_256x32"
model = ["tb/pktbuf/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x21"
model = ["tb/pktbuf/models/fakeram7_64x21.sv"]

[[mode]]
name = "func"
sdc = ["flow/pktbuf/pktbuf.sdc"]
vars = { PKTBUF_CORE_PERIOD = "560" }

[[mode]]
name = "alt"
sdc = ["flow/pktbuf/pktbuf.sdc"]
vars = { PKTBUF_CORE_PERIOD = "560" }

# Counters are 24 bits wide, and a read gives zeros above them (user guide of
# the block, Statistics)
[[allow]]
what = "constant_output"
names = ["stat_data[24]", "stat_data[25]", "stat_data[26]", "stat_data[27]", "stat_data[28]", "stat_data[29]", "stat_data[30]", "stat_data[31]"]
reason = "the statistics counters are 24 bits wide and a read returns zeros above them"
