# Grasmere-STS top level
include = "signoff/grasmere_sts.limits.toml"
design = "designs/grasmere_sts.json"

# Eight tile copies make every gate-level run about nine times the tile's
patience = 3

[files]
synth = "build/grasmere_sts/1_synth.v"
odb = "build/grasmere_sts/6_final.odb"
gds = "build/grasmere_sts/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/grasmere_sts_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grasmere_sts_shift.sdc"]

# Kit memories
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# Hardened tile, eight copies
[[macro]]
name = "sts_tile"
lef = "build/sts_tile/views/sts_tile.lef"
gds = "build/sts_tile/6_final.gds"
lib = { slow = "build/sts_tile/views/sts_tile_ss.lib", typical = "build/sts_tile/views/sts_tile_tt.lib", fast = "build/sts_tile/views/sts_tile_ff.lib" }

# Scan flops and the top's own chains are inserted by the flow after
# synthesis; the tile chains pass through the tiles' own scan ports, each
# behind one of the top's flops. A tile reads no scan input while scan_en
# is 0, as its own equivalence run shows, so its scan_in pins are held too.
[[inserted]]
hold = { scan_en = 0, "sts_tile/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched by the flow after floorplan and global placement, and each tile chain starts at a top flop"

# AXI4-Lite registers are 32-bit words: the byte-lane address bits are not decoded
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "registers are word-aligned, so address bits 1:0 select no register"

# The register block answers OKAY or SLVERR only, whose low bit is 0
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "responses are OKAY (00) or SLVERR (10); EXOKAY and DECERR are never given"

# Both resets assert asynchronously and enter two-stage synchronizers in
# their own clock domains, which release them synchronously. Neither mode
# holds scan_en, so the crossings are there in both.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.first_stage_n"]
reason = "rst_n enters the clk domain's two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
to = ["u_axi_reset.first_stage_n"]
reason = "axi_rst_n enters the axi_clk domain's two-stage reset synchronizer"
