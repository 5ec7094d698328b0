# Sign-off configuration of the flat block. The revision selects the files
# and any revision-specific settings (base now, eco for the functional ECO).
include = ["signoff/yelm_vlsu.limits.toml", "signoff/$revision.toml"]
name = "yelm_vlsu-$revision"
patience = 3

# clk_dma is clk_core divided by two at the tile clock root, edge-aligned
related_clocks = [["clk_core", "clk_dma"]]

[vars]
revision = "base"

[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into sixteen chains by the layout flow"
