====================================================
R19: DMA order fix, fixed outline and clock trim
====================================================

The second review of the plan found that a DMA write could overtake an
earlier read of the same unit (SR-4 in the design review). ``vlsu_dma`` now
keeps reads and writes of one unit in acceptance order in both directions,
which cost eight flops and five 10-bit comparisons on ``clk_dma``. This run
took that RTL from synthesis to a signed GDS, and three faults of the flow
showed up on the way.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - S1 (frozen RTL)
     - R19
   * - Cells
     - 34,050
     - 34,334
   * - Cells without buffers, ties and SRAMs
     - 34,021
     - 34,305
   * - Flops
     - 9,176
     - 9,184

The 284 extra cells are more than the order logic alone needs. The rest is
the synthesis mapping the DMA unit's queue control differently around it.

Outline
-------

The floorplan sized the core from each netlist at 48%, so the new netlist
widened it by four sites to 167.184 um. The outline set at RTL freeze is the
one the tile plans with, so the floorplan now takes it as fixed (1,021 rows
of 3,092 sites, 166.968 x 275.670 um) and stops when a netlist fills it more
than a point off 48%. This netlist fills 48.06%.

On the fixed outline the detailed route needed 15 minutes and about 20
passes to reach zero violations (7,963 after the first), against about 4
minutes on the four-site wider outline. It converged steadily and was left
to run.

Congestion report
-----------------

The global route stage failed its overflow check with one gcell edge::

  check_overflow: vertical 1 at (82.6500, 102.0300) um
  check_overflow: FAIL, 0 tracks of overflow, 1 gcell edges listed

The router's final table showed no overflow on any layer. The listed edge
(capacity 33, usage 30) came from the first global route, before repair: the
router keeps that route's markers in the block and wrote them again into the
incremental route's report. The stage now removes the first route's markers
once its own report (``congestion_first.rpt``) is written, and the check
passes on the incremental route's report alone.

Clock balance
-------------

Extracted, the two trees ended 13.3 ps apart at SS on the wider outline and
21.7 ps apart on the fixed one, against the 10 ps of the clock report. The
tree step balances them on placement estimates, which priced the small
``clk_dma`` tree about 12 ps later than its routed wires, while the
``clk_core`` estimate was within 4 ps. Global-route estimates were no better
(21 ps off the other way).

The detailed route stage now extracts the routed layout and moves whole
levels of the earlier tree to the regular threshold flavour until the means
lie within 2 ps at SS. A flavour swap keeps the footprint and pins, so the
routed wires stand; the final stage applies the swaps before filling. Two
``clk_dma`` buffers (``clkbuf_0_clk_dma`` and ``clkbuf_leaf_0_clk_dma``, both
BUFx12f) moved. A trial on the first layout checked the crossings before and
after such a swap: hold at FF on the core-to-DMA paths went from 25.1 to
19.5 ps and on the DMA-to-core paths from 18.2 to 22.9 ps, and the worst
hold in the design did not move.

.. list-table::
   :header-rows: 1

   * - Clock report, extracted
     - SS
     - FF
   * - ``clk_core`` mean, skew (ps)
     - 293.5, 55.2
     - 173.3, 34.0
   * - ``clk_dma`` mean, skew (ps)
     - 291.8, 19.0
     - 165.8, 16.3
   * - Means apart (ps, limit 10)
     - 1.7
     - 7.5
   * - Port registers from the mean (ps)
     - 28.9
     - 22.8
   * - SRAM clocks before the mean (ps)
     - 25.4 to 64.8
     -

The trim aims at SS only, and the regular flavour adds less at FF, so the
means at FF are left 7.5 ps apart. The ``clk_core`` skew grew from 41.8 ps
(R16) to 55.2 ps with the narrower outline; the port registers still lie
well inside their 58.8 ps limit.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - R18
     - R19
   * - Setup at SS, flow, extracted (ps)
     - +59.3
     - +67.0 (an output port of ``core_cf_rdata``)
   * - AG pointer loop at SS, flow (ps)
     - +59.3
     - +85.5
   * - Hold at FF, flow, extracted (ps)
     - +12.2
     - +6.6
   * - Cells, cell area (um2)
     - 51,999, 7,516.5
     - 52,206, 7,562.8
   * - Overflow, router violations
     - 0, 0
     - 0, 0
   * - SLVT share
     - 4.2%
     - 1.4%

Sign-off
--------

The whole sign-off run on this layout (``signoff run signoff/yelm_vlsu.toml
--record``, both modes, 53 minutes on 8 cores) ended with ``SIGNOFF PASS``:
28 checks passed, and frozen, antenna, rebuilt, levels, faults and record had
nothing to judge. Its figures went to ``runs/signoff.csv``. Lines from its
report::

  setup/func/SS  0.08661 ns, u_ld1_rotate.rt_offset[4] to u_egress.core_ld1_rdata[409]
  hold/func/FF   0.002907 ns, g_bank[10].u_bank.rt_data[124] to g_bank[9].u_bank.rt_data[119]/SI
  drop/VSS       2.1053 % (at most 3), 14.7 mV at g_bank[6].u_bank.u_sram.u_ram
  total          79.19 mW on the run test=workload, mode func, corner TT
  port_skew/func/SS/clk_core  0.027605 ns (at most 0.0588)

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - R18
     - R19
   * - Setup at SS (ps)
     - +75.6 (AG loop)
     - +86.6 (load 1 rotator to output register)
   * - Hold at FF (ps)
     - +8.8
     - +2.9
   * - IR drop, worst rail
     - 2.10%
     - 2.11%
   * - Power at TT, workload (mW)
     - 78.8
     - 79.2
   * - Synthesized cells (sign-off count)
     - 34,038
     - 34,322

The worst hold path is a scan hop from a read register of bank 10 to one of
bank 9, whose capture clock arrives later (37.7 ps at FF in the global route
stage's report), and it is left with 2.9 ps. It passes, with the 8 ps hold uncertainty already counted, but it
is the thinnest figure of the block.

The drc check judges a draw of 96 of the die's 476 windows. Two more draws
on this layout (``--only drc --seed 2`` and ``--seed 3``) passed too, with
67,501 and 68,116 markers in the 13 rules that stock blocks also break. The
draws may overlap, so part of the die has not been judged. The AG loop is no longer the worst
setup path, and its slack at SS is at least the +86.6 ps of that path, so
the 30 ps reserve for the ECO holds.
