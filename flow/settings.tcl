# Layout settings of yelm_vlsu, by stage of the flow

# Floorplan
# The outline is the one that the frozen netlist (5,242 um2 of cells beside
# 16,854 um2 of SRAMs) gave at 48% and 1.65:1: 166.968 x 275.670 um.
set ::flow(utilization) 0.48
set ::flow(utilization_tolerance) 0.01
set ::flow(aspect) 1.65
set ::flow(core_rows) 1021
set ::flow(core_sites) 3092
set ::flow(core_margin) 1.08
set ::flow(sram_master) fakeram_256x128
# Orientation of an SRAM by the side that its pins face. The master has its
# pins on the west edge (R0), and MY turns them east on the same long side.
set ::flow(sram_orientations) {east MY west R0}
# The SRAM columns are 256.8 um tall whatever the outline, so at this aspect
# the north and south margins come out at 8 to 10 um over the sizes that the
# pointer depth allows. A floorplan that leaves less than this stops.
set ::flow(least_column_margin) 6.0
set ::flow(keepout_size) 30.0

# West strip, channel A, gap, channel B and DMA strip, as shares of the width
# that the four SRAM columns leave free
set ::flow(strip_shares) {0.17 0.33 0.09 0.13 0.28}

# Layers closed to routing in the gaps between the macros of a column
set ::flow(gap_blocked_layers) {M1 M2 M3 M4}

# Macro halos and tap cells
set ::flow(macro_halo) 2.0
set ::flow(tap_master) TAPCELL_ASAP7_75t_R
set ::flow(tap_distance) 25

# Pins
set ::flow(pin_layer_horizontal) M4
set ::flow(pin_layer_vertical) M5

# Routing
set ::flow(min_routing_layer) M2
set ::flow(max_routing_layer) M7
set ::flow(min_clock_layer) M4

# Placement
set ::flow(place_density) 0.62

# Scan: sixteen chains, the last four for the clk_dma flops (a quarter of all)
set ::flow(scan_chains) 16
set ::flow(dma_scan_chains) 4

# Clock tree. Clock wires are estimated on M5, which has a third of the
# resistance that the platform assumes for clocks, and the tree is built of
# LVT buffers for a shorter insertion delay and so less on-chip variation.
set ::flow(sram_clock_pin) clk
set ::flow(clock_wire_layer) M5
set ::flow(clock_buffers) {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set ::flow(clock_root_buffer) BUFx12f_ASAP7_75t_L

# Each SRAM clock pin gets a buffer of its own on the register tree, from a
# tree pin within reach (um) that clocks the SRAM about this lead (ps) before
# the mean of the registers. The buffer's delay and that of its wire (ps and
# ps per um, slow corner) go into the choice.
set ::flow(sram_clock_buffer) BUFx8_ASAP7_75t_L
set ::flow(sram_buffer_delay) 25.0
set ::flow(sram_wire_delay) 1.0
set ::flow(sram_clock_lead) 30.0
set ::flow(sram_clock_reach) 30.0

# An SRAM still later than the target by more than the tolerance (ps) after
# that choice steps its buffer's input up the tree, for at most these rounds
set ::flow(sram_clock_tolerance) 10.0
set ::flow(sram_clock_rounds) 8

# The earlier tree is delayed at its port by one of these buffers at a time
set ::flow(balance_buffers) {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R}
set ::flow(most_balance_buffers) 6

# Timing repair at the slow and fast corners (ps). The setup margin keeps
# the pointer loop's reserve for the functional ECO. Hold is repaired on the
# global routes without a margin, then again on the extracted wires of the
# routed layout up to the margin of the hold stage: 5 ps for the tile, whose
# flat timing reads internal hold 4 to 6 ps worse than the block alone, and
# about 4 ps by which sign-off read the worst hold path below the flow's
# extraction in run R19 (+2.9 against +6.6).
set ::flow(setup_margin) 30.0
set ::flow(hold_margin) 0.0
set ::flow(routed_hold_margin) 10.0

# Slew kept in hand by the last design repair on the global routes (percent
# of each limit), for what extraction adds to the estimates
set ::flow(slew_margin) 10

# Global route. Capacity on M2 to M4 is cut by a quarter for pin access and
# the detailed router, as the platform does. M5 to M7 keep their whole
# capacity: over the SRAM columns they carry long straight runs with no pin
# access, and the router stops as soon as every edge over an adjusted
# capacity still has a free track, which left one-track overflows at the
# macro edges with any cut there (12 edges at 5%).
set ::flow(lower_layer_adjustment) 0.25
set ::flow(upper_layer_adjustment) 0.0

# Filler cells of each threshold flavour, put in after detailed routing, so
# that every gap takes the implant of its neighbours. Decap cells are left
# out: placed after the wires, their M1 would break spacing to them.
set ::flow(filler_cells) {}
foreach flavour {R L SL} {
    lappend ::flow(filler_cells) FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
