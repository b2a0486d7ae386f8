# Sign-off configuration of the 900 MHz tile with spare cells

include = "signoff/attn_tile_900.limits.toml"
design = "designs/attn_tile_900_spares.json"

[files]
synth = "build/attn_tile_900_spares/1_synth.v"
def = "build/attn_tile_900_spares/6_final.def"
gds = "build/attn_tile_900_spares/6_final.gds"

# What the spare base keeps of the 800 MHz tile
# The spare base is the grade with spares, and drops into the 800 MHz
# floorplan as the grade does, so the release 1.0 tile's routed layout is
# the start that its ports, pin shapes, pin order and outline are held to.
[frozen]
start = "build/attn_tile/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the spare base of the 900 MHz grade drops into the 800 MHz floorplan, so it keeps the release 1.0 tile's ports, pins and outline"

# Modes
# The constraints take the grade's core period in ps from CORE_PERIOD_PS.
[[mode]]
name = "func"
sdc = ["constraints/attn_tile.sdc"]
vars = { CORE_PERIOD_PS = "1111" }

[[mode]]
name = "shift"
sdc = ["constraints/attn_tile.sdc"]
vars = { CORE_PERIOD_PS = "1111" }

# Tile bus and results
# The branch register beside the tile pair launches the bus and the collector's
# first registers capture the results, so 24% of the 1,111 ps cycle stays
# outside, as at 800 MHz.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.26664]
output_ns = [0.0, 0.26664]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.4]
output_ns = [0.0, 2.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after placement"

# Constant outputs
[[allow]]
what = "constant_output"
names = ["res_data[15]"]
reason = "the sign bit of P, which is never negative, so the tile drives it low"
