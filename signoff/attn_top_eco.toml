# Sign-off configuration of the top after the release 1.1 ECO

include = ["signoff/attn_top.limits.toml", "signoff/attn_top_bumps.toml"]
design = "designs/attn_top_eco.json"
patience = 4

[files]
synth = "build/attn_top_eco/1_synth.v"
def = "build/attn_top_eco/7_final.def"
gds = "build/attn_top_eco/7_final.gds"

# What the ECO keeps of the signed-off release 1.0 top
[frozen]
start = "build/attn_top/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_apb_regs.err_irq_enable$_DFF_P_"]
reason = "a functional ECO on the routed release 1.0 top keeps its ports, pins, outline, placement and clock tree; the new ERR_IRQ_EN register is the one new sink of the pclk tree, on the leaf of its scan neighbours"

# Size of the change
# One scan flip-flop, six logic cells and the input buffer of apb_pwdata[2],
# with no start cell moved, removed or resized. 22 nets change their pins,
# 8 of them new, and only they are routed again.
[[goal]]
figure = "cells_added"
max = 8

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 22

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

# Bump feed points
# The power-grid stage writes them; the committed copy must equal the built one.
[[rebuilt]]
committed = "signoff/attn_top_bumps.toml"
built = "build/attn_top/2_2_pdn_bumps.toml"

# Scan
# scan_mode stays free, so that the equivalence and RTL checks also compare
# the reset paths that scan mode bypasses, where the ECO reads the APB
# registers' reset qualifier.
[[inserted]]
hold = { scan_en = 0, "u_tile_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after placement"

# Ports outside the specification's budgets
# The pclk scan chain and the interrupt keep 20% and half of the 10 ns APB
# period outside the block; the clk scan chains keep 20% of the core period.
[[timing.port]]
name = "scan_in[16]"
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out[16]"
output_ns = [0.0, 2.0]
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "irq_done"
output_ns = [0.0, 5.0]
load_ff = 4.0

# Shift mode keeps the functional budgets on the data ports
[[timing.port]]
name = "s_axis_load_*"
modes = ["shift"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "m_axis_pds_*"
modes = ["shift"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "wb_*"
modes = ["shift"]
input_ns = [0.0, 0.68]
output_ns = [0.0, 0.68]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Clocks, resets and test controls
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Unread inputs
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word aligned, and only CTRL and IRQ take written bits, bits 0 to 2; the other write data bits have no register behind them"

# Crossings
# Scan mode bypasses both reset synchronizers, so the tester drives each
# domain's reset directly while shifting.
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "presetn"]
reason = "in scan mode the reset synchronizers are bypassed, so each domain's reset comes straight from its pin"

[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["rst_n"]
to = ["u_reset_ctrl.u_core_sync.stage1"]
reason = "the core reset is asserted and released through the core's two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["presetn"]
to = ["u_reset_ctrl.u_apb_sync.stage1"]
reason = "the APB reset is asserted and released through the APB domain's two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.done_ack", "u_apb_regs.start_request", "u_sequencer.busy", "u_sequencer.core_ready", "u_sequencer.done_flag", "u_sequencer.start_ack"]
reason = "start request and acknowledge, done and its acknowledge, busy and core ready are levels held until the other side answers, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_sequencer.load_error", "u_sequencer.cycle_count"]
to = ["u_apb_regs.block_error", "u_apb_regs.block_cycles"]
reason = "the block's error flag and cycle count hold still from done until the next start or a core reset, and the APB side captures them when the synchronized done flag rises; a core reset that clears them in the last core period before that edge can leave CYCLES and LOAD_ERR at a value that is neither the block's nor 0, a defect of this release that the specification states (Clocking, crossings)"

# Faults
# A reset of ERR_IRQ_EN taken from a net that equals the APB registers'
# reset qualifier only while scan_mode is low must fail equivalence.
[[fault]]
name = "eco_reset_qualifier"
build = "python3 tests/faults/eco_reset_qualifier.py --def build/attn_top_eco/7_final.def"
fails = "equiv"
