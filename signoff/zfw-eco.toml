include = "signoff/zfw.limits.toml"
name = "zfw-eco"
design = "eco/design.json"

# The AXI clock rises with every other core clock edge from the same root.
related_clocks = [["core_clk", "axi_clk"]]

[files]
synth = "build/eco/synth/zfw.synth.v"
def = "build/eco/pnr/6_final.def"
gds = "build/eco/pnr/6_final.gds"

# FROZEN
# The ECO'd layout against release 2.0's routed layout. The cone stage removes
# the release's read data and response decode, which drives nothing once the
# copied cones feed those registers (build/eco/pnr/reports/7_1_eco_cones_cells.rpt
# lists the cells), and the new flops join the clock tree.
[frozen]
start = "build/pnr/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "_068321_", "_068332_", "_068341_", "_068350_", "_068360_", "_068369_", "_068378_", "_068385_",
    "_068397_", "_068408_", "_068419_", "_068431_", "_068443_", "_068455_", "_068466_", "_068478_",
    "_068480_", "_068482_", "_068484_", "_068486_", "_068487_", "_068488_", "_068489_", "_068490_",
    "_068491_", "_068492_", "_068493_", "_068494_", "_068495_", "_068496_", "_068497_", "_068498_",
    "_082193_", "_082196_", "_068301_", "_068312_", "_068316_", "_068318_", "_068326_", "_068328_",
    "_068331_", "_068335_", "_068340_", "_068347_", "_068348_", "_068352_", "_068359_", "_068363_",
    "_068368_", "_068372_", "_068377_", "_068381_", "_068384_", "_068388_", "_068391_", "_068393_",
    "_068396_", "_068400_", "_068404_", "_068407_", "_068412_", "_068415_", "_068418_", "_068422_",
    "_068425_", "_068427_", "_068430_", "_068434_", "_068437_", "_068439_", "_068442_", "_068446_",
    "_068449_", "_068451_", "_068454_", "_068458_", "_068461_", "_068465_", "_068469_", "_068472_",
    "_068474_", "_068477_", "_082192_", "_082195_", "load_slew612", "load_slew613", "_068300_", "_068306_",
    "_068311_", "_068317_", "_068319_", "_068320_", "_068344_", "_068358_", "_068383_", "_068403_",
    "_068429_", "_068456_", "_068462_", "_068464_", "_082191_", "_082194_", "_068305_", "_068315_",
    "_068325_", "_068342_", "_068343_", "_068356_", "_068293_", "_068296_", "_068299_", "_068314_",
    "_068295_", "_068313_", "_068288_", "_068287_",
    "u_control.count[6][*", "u_expansion.store_clamped*", "u_expansion.tag_clamped*",
    "u_expansion.weight_saturated*", "u_factor.inv_clamped*", "u_factor.u_cell.result_saturated*",
]
reason = "the removed cells are the release's read data and response decode, and two of its buffers, which drive nothing once the copied cones feed those registers; the added clock sinks are the counter and the clamp flags, each on a leaf of the clock net that the resynthesized netlist gives it"

# No cell of the release moves or changes size. The patch copies 369 gates and
# 21 flops, and repair may add a buffer or a hold cell on each of the 55 new
# or rewired register inputs and on new nets, 60 in all. The removed decode is
# 114 gates, with up to 16 buffers and hold cells of the release on it. The
# nets that the router rewires were 1,120 in the trial ECO, 512 of them new or
# removed with the cells, so the bound leaves a quarter more for neighbours.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 450

[[goal]]
figure = "cells_removed"
max = 130

[[goal]]
figure = "nets_rerouted"
max = 1400

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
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
