# Layout settings with signals allowed up to M8, which the floorplan check must reject

# Floorplan
set ::flow(utilization) 0.48
set ::flow(aspect) 1.6
set ::flow(core_margin) 1.08
set ::flow(sram_master) fakeram_256x128
set ::flow(column_margin) 16.0
set ::flow(keepout_size) 30.0

# West strip, channel A, gap, channel B and DMA strip, as shares of the width
# that the four SRAM columns leave free
set ::flow(strip_shares) {0.17 0.33 0.09 0.13 0.28}

# Macro halos and tap cells
set ::flow(macro_halo) 2.0
set ::flow(tap_master) TAPCELL_ASAP7_75t_R
set ::flow(tap_distance) 25

# Pins
set ::flow(pin_layer_horizontal) M4
set ::flow(pin_layer_vertical) M5

# Routing
set ::flow(min_routing_layer) M2
set ::flow(max_routing_layer) M8
set ::flow(min_clock_layer) M4

# Placement
set ::flow(place_density) 0.62

# Scan: sixteen chains, the last four for the clk_dma flops (a quarter of all)
set ::flow(scan_chains) 16
set ::flow(dma_scan_chains) 4
