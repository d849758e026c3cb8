# Packet buffer, one variant of its layout
include = ["signoff/pktbuf.limits.toml", "signoff/pktbuf.crossings.toml"]
design = "designs/pktbuf.json"
name = "pktbuf-$variant"

[vars]
variant = "base"

[files]
synth = "build/pktbuf/results/asap7/pktbuf/base/1_2_yosys.v"
odb = "build/pktbuf/results/asap7/pktbuf/$variant/6_final.odb"
gds = "build/pktbuf/results/asap7/pktbuf/$variant/6_final.gds"

[[macro]]
name = "fakeram7_256x32"
model = ["tb/pktbuf/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x21"
model = ["tb/pktbuf/models/fakeram7_64x21.sv"]

[[mode]]
name = "func"
sdc = ["flow/pktbuf/pktbuf.sdc"]

[[mode]]
name = "alt"
sdc = ["flow/pktbuf/pktbuf.sdc"]

# Counters are 24 bits wide, and a read gives zeros above them (user guide of
# the block, Statistics)
[[allow]]
what = "constant_output"
names = ["stat_data[24]", "stat_data[25]", "stat_data[26]", "stat_data[27]", "stat_data[28]", "stat_data[29]", "stat_data[30]", "stat_data[31]"]
reason = "the statistics counters are 24 bits wide and a read returns zeros above them"
