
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
