include = "signoff/zfw.limits.toml"
design = "design.json"

# The AXI clock rises with every other core clock edge from the same root.
related_clocks = [["core_clk", "axi_clk"]]

[files]
synth = "build/synth/zfw.synth.v"
def = "build/pnr/3_place.def"
gds = "build/pnr/6_final.gds"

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
