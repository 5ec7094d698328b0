# Metal-only ECO revision: the ECO revision's function wired into the spare
# cells of the base database, on the metal and via masks alone.
design = "eco/design.json"

# The metal patch registers the forced-cycle mask a clock early on spare
# flops (register copies, [[retimed]] below), so the netlist after that step,
# the patch's own netlist, is the one the layout must equal; the rtl check
# holds the layout to the ECO RTL
[files]
synth = "build/metal/patch/netlist.v"
def = "build/metal/final/yelm_vlsu.def"
gds = "build/metal/final/yelm_vlsu.gds"

# Every cell of the base stays where it is, fillers included, and the spares
# keep their names: only wires and vias may differ from the base layout
[frozen]
start = "build/final/yelm_vlsu.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]

# The forced-cycle mask, dma_req_force & dma_req_valid & !ma_dma_grant, is
# registered a cycle early on spare flops (register copies): their data
# inputs compute it from the three registers' next values, so the mask's
# AND moved across those registers. The netlist's copies have no register
# of their own in the RTL; the project proves each equal to the mask after
# every clock edge with scan_en low (make metal-prove-copies) and the netlist
# with the copies replaced by the mask's logic equal to the ECO RTL (make
# metal-equiv).
[[retimed]]
registers = ["u_dma_bridge.dma_req_force", "u_dma_bridge.dma_req_valid", "u_issue.ma_dma_grant"]
reason = "the metal revision registers the forced-cycle mask of these three registers a clock early on spare flops (register copies), proved by the project's copy proofs and equivalence"
