# Top sign-off configuration

include = "signoff/attn_top.limits.toml"
design = "designs/attn_top.json"
patience = 4

[files]
synth = "build/attn_top/1_synth.v"
def = "build/attn_top/6_final.def"
gds = "build/attn_top/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/attn_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/attn_top.sdc"]

# Macros
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "attn_tile"
lef = "build/attn_tile/attn_tile.lef"
gds = "build/attn_tile/6_final.gds"
lib = { slow = "build/attn_tile/attn_tile_SS.lib", typical = "build/attn_tile/attn_tile_TT.lib", fast = "build/attn_tile/attn_tile_FF.lib" }

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after placement"
