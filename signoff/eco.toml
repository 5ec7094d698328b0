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
except = ["u_dma_bridge.wait_count*", "u_dma_bridge.dma_req_force*", "spare_stall_flop*"]
reason = "the guard's four registers are spare flops of the base, on the same clk_core leaves and places, renamed to their registers' names, so the tree sees four spare sinks go and four guard sinks come"
