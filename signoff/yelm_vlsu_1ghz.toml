# Sign-off configuration of the 1 GHz speed grade: the ECO revision's
# function, laid out anew at clk_core 1.000 ns in the base layout's frame
# (make REVISION=1ghz final).
include = "signoff/yelm_vlsu_1ghz.limits.toml"
design = "design_1ghz.json"
patience = 3

# clk_dma is clk_core divided by two at the tile clock root, edge-aligned
related_clocks = [["clk_core", "clk_dma"]]

[files]
synth = "build/1ghz/synth/yelm_vlsu.v"
def = "build/1ghz/final/yelm_vlsu.def"
gds = "build/1ghz/final/yelm_vlsu.gds"

[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["constraints/func_1ghz.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_1ghz.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into sixteen chains by the layout flow"

# The grade takes the base layout's place in the tile: its ports, pins, pin
# order and outline stay as the base layout has them
[frozen]
start = "build/final/yelm_vlsu.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the tile takes either grade in the same place, so the grade keeps the base layout's frame"
