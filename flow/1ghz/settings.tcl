
# Settings of the 1 GHz grade, read after those above where the grade
# differs from the 850 MHz block

# Clock tree
# The grade's clk_core tree ends 50 to 85 ps after clk_dma before the
# balance, against 11 ps at 850 MHz, so clk_dma takes two to four balance
# buffers. In the trial of the grade two of its three were RVT, whose delay
# falls more from SS to FF than that of the LVT trees, and the means ended
# 8.8 ps apart at SS but 16.2 ps at FF, clk_dma the earlier. The balance
# takes LVT buffers alone, as the trees have, so that its delay follows
# theirs across the corners, and up to eight of them.
set ::flow(balance_buffers) {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set ::flow(most_balance_buffers) 8

# Hold on the extracted wires of the routed layout. On the grade's first
# full pass (G1) the flow's worst hold at FF was +10.1 ps and sign-off read
# +5.013 ps on the same path (u_dma.wr_head_data to an SRAM's wd_in): a gap
# of 5.1 ps, against about 4 at 850 MHz, which left 0.013 ps over the 5 ps
# kept for the tile. The grade repairs to 12 ps, so that the same gap leaves
# about 2 ps over it.
set ::flow(routed_hold_margin) 12.0
