include = "signoff/xpb_slice.limits.toml"
design = "design.json"

[files]
synth = "build/xpb_slice/1_synth.v"
odb = "build/xpb_slice/6_final.odb"
gds = "build/xpb_slice/6_final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["views/fakeram7_64x256.v"]
