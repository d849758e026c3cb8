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
