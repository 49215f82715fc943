include = "signoff/zfw_1106.limits.toml"
design = "eco/framing/design_1106.json"

# The 1,105.92 MHz grade. The AXI clock rises with every other core clock
# edge from the same root.
related_clocks = [["core_clk", "axi_clk"]]

# A trial of the ECO can be judged with -D layout=FOLDER.
[vars]
layout = "build/framing/pnr"

[files]
synth = "build/framing/synth/zfw.synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# FROZEN
# A metal-only change on release 4.1's routed layout (layout run 28), which
# kept release 4.0's cells, fill, clock tree and supply layers. The table
# takes one start, and release 4.1's DEF is that start: it was held to
# release 4.0's, and so to release 3.0's socket (ports, pins, pin order and
# outline).
[frozen]
start = "build/eco/pnr/6_final.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["M8", "M9"]

# GOALS
# The ECO changes connections and wires only. The change list leaves 23 nets
# without wires, 12 of release 4.1 and 11 new ones, and the router of the
# trial moved 6 neighbours beside them, so the bound leaves 11 for
# neighbours.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 40

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func_1106.sdc"]
vars = { SCAN_EN = "0" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and stitched during placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_rst_n"]
modes = ["func"]
reason = "outside pins, asserted at any time and released through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "no reset is bypassed in shift, so each still reaches only its synchronizer"

# The chip's grid continues every M9 strap of the block at its north and south
# ends, and the drop is taken from those points only.
[power]
sources.VDD = [["M9", 8.88, 1.5], ["M9", 8.88, 155.0], ["M9", 15.12, 1.5], ["M9", 15.12, 155.0], ["M9", 21.36, 1.5], ["M9", 21.36, 155.0], ["M9", 27.6, 1.5], ["M9", 27.6, 155.0], ["M9", 33.84, 1.5], ["M9", 33.84, 155.0], ["M9", 40.08, 1.5], ["M9", 40.08, 155.0], ["M9", 46.32, 1.5], ["M9", 46.32, 155.0], ["M9", 52.56, 1.5], ["M9", 52.56, 155.0], ["M9", 58.8, 1.5], ["M9", 58.8, 155.0], ["M9", 65.04, 1.5], ["M9", 65.04, 155.0], ["M9", 71.28, 1.5], ["M9", 71.28, 155.0], ["M9", 77.52, 1.5], ["M9", 77.52, 155.0], ["M9", 83.76, 1.5], ["M9", 83.76, 155.0], ["M9", 90, 1.5], ["M9", 90, 155.0], ["M9", 96.24, 1.5], ["M9", 96.24, 155.0], ["M9", 102.48, 1.5], ["M9", 102.48, 155.0], ["M9", 108.72, 1.5], ["M9", 108.72, 155.0]]
sources.VSS = [["M9", 5.76, 1.5], ["M9", 5.76, 155.9], ["M9", 12, 1.5], ["M9", 12, 155.9], ["M9", 18.24, 1.5], ["M9", 18.24, 155.9], ["M9", 24.48, 1.5], ["M9", 24.48, 155.9], ["M9", 30.72, 1.5], ["M9", 30.72, 155.9], ["M9", 36.96, 1.5], ["M9", 36.96, 155.9], ["M9", 43.2, 1.5], ["M9", 43.2, 155.9], ["M9", 49.44, 1.5], ["M9", 49.44, 155.9], ["M9", 55.68, 1.5], ["M9", 55.68, 155.9], ["M9", 61.92, 1.5], ["M9", 61.92, 155.9], ["M9", 68.16, 1.5], ["M9", 68.16, 155.9], ["M9", 74.4, 1.5], ["M9", 74.4, 155.9], ["M9", 80.64, 1.5], ["M9", 80.64, 155.9], ["M9", 86.88, 1.5], ["M9", 86.88, 155.9], ["M9", 93.12, 1.5], ["M9", 93.12, 155.9], ["M9", 99.36, 1.5], ["M9", 99.36, 155.9], ["M9", 105.6, 1.5], ["M9", 105.6, 155.9]]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the lockup latch where the eighth scan chain passes from core_clk to axi_clk"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the register interface answers only OKAY (00) or SLVERR (10), so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_arprot", "s_axi_awprot"]
reason = "registers are whole 32-bit words, so the byte address bits are ignored, and the protection type is ignored as the interface note states"
