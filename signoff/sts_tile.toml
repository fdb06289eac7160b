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

# Port budgets of the tile, from the specification's timing budgets: inputs are registered at
# the edge and close hold for data 60 ps early, outputs leave from flops
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [-0.060, 0.600]
output_ns = [0.0, 0.650]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [-0.060, 2.000]
output_ns = [0.0, 2.000]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Scan flops and chains are inserted by the flow after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched by the flow after floorplan and global placement"

# Kit memories of the top, which the bench around the tile needs
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"
