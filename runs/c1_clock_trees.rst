============================================
R2 to R15: clock trees and the SRAM clocks
============================================

Both trees are built by the router's tree builder from their own ports, with
LVT clock buffers, a skew bound and a balancing step at the root of the
faster tree. The SRAM clock pins are taken off the nets before the tree is
built and hung on the register tree afterwards, each through its own buffer,
so the SRAMs are clocked a little early against their input registers.

Buffer flavour (R2). With RVT buffers clk_core reached 336 to 363 ps at SS and
clk_dma 295 to 312 ps; with LVT, 261 to 283 and 238 to 252, and hold TNS fell
from 46.2 to 39.3 ns. LVT was kept: less insertion means less of the 5%
derate between launch and capture.

SRAM pins on the leaf nets (R3, failed). Hanging each SRAM clock pin (25 fF)
straight on the net above its nearest leaf put three SRAMs on a net with up
to 87 um of wire. Those subtrees slowed to 414 to 438 ps, and WNS fell to
-150.7 ps with 6,892 endpoints under the margin. Each SRAM now gets its own
buffer, and the tree net carries only the buffer's input.

Skew bound (R6). Left unbounded the builder spent up to 10% of the period on
skew: clk_core registers arrived from 272 to 369 ps, and a rotator launch at
344 ps against an egress capture at 267 ps cost -36.7 ps at global route.
With a skew bound of 25 ps, skew at FF was 27.1 ps (clk_core) and 16.7 ps
(clk_dma), the means 6.8 ps apart, and WNS +42.5 ps after the tree.

SRAM taps (R7, R12, R15). Taps chosen far from the SRAM to reach a 30 ps lead
left SRAMs 12 to 54 ps late at FF, because the wire delay was far above the
guess. R12 moves a late SRAM's buffer one tree level up per round until it is
early; all twelve then led by 24 to 94 ps at the tree (estimate). R15 placed
the buffer 3 um from the SRAM pin instead, which brought the registers on
the long stub net up to 44 ps late and hold to -13.6 ps; it was reverted.

The hold cost is in the coefficient banks. At R16, 6,674 hold buffers were
inserted, of them 212 at bank 9's inputs (chains up to 5), 197 at bank 10, 73
at bank 11 and 58 at bank 8, the other banks 0 to 7 each. The global-route
estimate puts these SRAMs' clocks (on buffers up to 85 um from their pins)
later than extraction does; extracted, they arrive 22.5 to 113.1 ps before
the clk_core mean at SS and 12.1 to 59.6 ps at FF. So these chains are more
than needed. This is open.

Final clocks of R16, extracted, middle of early and late:

.. list-table::
   :header-rows: 1

   * - Corner
     - clk_core mean / skew (ps)
     - clk_dma mean / skew (ps)
     - Means apart (ps)
     - Port registers from the mean (ps)
   * - SS
     - 289.3 / 41.8
     - 281.1 / 14.9
     - 8.2
     - 14.8
   * - FF
     - 173.3 / 23.0
     - 168.1 / 10.1
     - 5.2
     - 14.1
