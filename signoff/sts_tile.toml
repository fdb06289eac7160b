# Grasmere-STS correlator tile
include = "signoff/sts_tile.limits.toml"
design = "designs/sts_tile.json"

[files]
synth = "build/sts_tile/1_synth.v"
odb = "build/sts_tile/6_final.odb"
gds = "build/sts_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sts_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sts_tile_shift.sdc"]
