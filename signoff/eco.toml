# ECO revision: the base database with the starvation guard patched in.
design = "eco/design.json"

[files]
synth = "build/eco/synth/yelm_vlsu.v"
def = "build/eco/final/yelm_vlsu.def"
gds = "build/eco/final/yelm_vlsu.gds"

# The ECO layout is the base layout with the patch routed in: its ports,
# pins, pin order, outline and clock tree stay as the base left them
[frozen]
start = "build/final/yelm_vlsu.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_dma_bridge.wait_count*", "u_dma_bridge.dma_req_force*"]
reason = "the guard's four registers are new clk_core sinks, each a spare flop of the base under its register's name or a new scan flop on a leaf buffer of the base tree"
