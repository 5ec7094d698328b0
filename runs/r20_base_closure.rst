=================================================
R20: spare cells, hold on extracted wires, routing
=================================================

R20 is the base revision's closing layout. It adds the spare cells that the
specification promises, moves the last hold repair onto extracted wires, and
routes a layout that the detailed router first gave up on. The RTL and the
netlist are those of R19 (34,334 cells, 9,184 flops), and so are the outline,
macros, pins and power grid. The "before" figures come from R19 rebuilt on
this machine from commit ``f671e56``, which reproduced R19's figures exactly.

Spare cells
-----------

A step after the first global placement (``flow/spares.tcl``) finds three
sites from the registers around them and places a cluster of tied,
``dont_touch`` gates and four free spare scan flops at each. The flops join
the chains of their region at the stitch step and the ``clk_core`` leaves
around them at the tree step.

.. list-table::
   :header-rows: 1

   * - Site
     - Registers that set it
     - Gates (NAND2, NOR2, INV, AOI21, OAI21, mux, BUF)
     - Flops
     - Cluster at (um)
     - Rows used, 20 x 20 um
   * - arbiter
     - 34 (``ma_bank_*``, ``ma_dma_*``)
     - 48 (12, 10, 8, 6, 6, 2, 4)
     - 4
     - (83.97, 172.53)
     - 58.8%
   * - stall
     - 6 (``stall_q``, ``waiting_q``, ``replay_q``)
     - 32 (8, 6, 6, 4, 4, 2, 2)
     - 4
     - (56.81, 165.24)
     - 60.3%
   * - bridge
     - 22 (``dma_req_*``)
     - 24 (6, 4, 4, 3, 3, 2, 2)
     - 4
     - (84.29, 181.17)
     - 59.7%

The mux is an AO22 with its own spare inverter, because the kit has no mux
cell. The bridge's request registers sit beside the banks, so its site stands
in the gap between columns 2 and 3, 19.3 um from their centroid against the
check's 25 um. The floorplan check counts each site's gates by kind and its
flops, and holds every spare flop to an ungated ``clk_core`` leaf shared with
other registers, to a chain and to its site (``make check-spares-case``
plants one fault of each kind and must see all four).

Hold
----

The hold buffers of R19 came from the global route stage, which repaired hold
with a 21 ps margin on estimates. Those estimates price the SRAM clocks 4 to
9 ps later against their data than extraction does, so every input of the
coefficient banks got a string, and on extraction those pins had 19 to 38 ps
of hold to spare. The global route stage now repairs hold without a margin
and without the SRAM inputs, and a new hold stage after detailed routing
repairs every endpoint below 10 ps on extracted wires at both corners, then
routes its buffers incrementally. In R20 it found 390 endpoints, added 249
buffers, and its route closed after one more pass (42 violations, then 0).

.. list-table::
   :header-rows: 1

   * - Hold buffers
     - R19 rebuilt
     - R20
   * - At the inputs of banks 8, 9, 10, 11
     - 60, 196, 164, 95
     - 10, 33, 51, 20
   * - At the inputs of banks 0 to 7
     - 20
     - 0
   * - Longest string at an SRAM input
     - not counted
     - 3 (bank 8)
   * - In all
     - 6,837
     - 4,564
   * - West strip, channel A, channel B, DMA strip
     - 2,101, 940, 1,106, 2,440
     - 1,098, 619, 451, 2,286

Every buffer at an SRAM input in R20 comes from the hold stage, for an
endpoint below 10 ps on extracted wires.

The worst hold of R19 (+2.9 ps at FF, a scan hop from a bank 10 read
register to a bank 9 read register) had another cause. The global route
stage repaired hold while the launching register drove a 16 fF branch (clock
to output 75 ps) and passed the hop at +41.9 ps; the slew repair after it
buffered that branch, the clock to output fell to 40 ps, and the hop fell to
-4.2 ps with nothing to repair it. Hold repair now comes after the last
design repair. The capture side is late because bank 9's read registers sit
behind their own clock gate.

Detailed route
--------------

The first route of this layout stopped after four and a half minutes with
1,624 violations, nearly all corner spacing and end-of-line faults on M6 over
column 1 around its south and middle SRAMs (banks 2 and 1), where the router
found its count falling too slowly::

  1624 violations are left after 6 rounds; this call does not close the route.
  Why: the count falls too slowly to reach 0 (3431 to 2234 in 16 passes).
  Cure: fewer wires over blocks (most over g_bank[2].u_bank.u_sram.u_ram)

R19's route had closed on the same global route density in 15 minutes
without stopping. This is FR-1 of the floorplan review: the wires between
the west strip and channel A cross column 1 on M6, 80% of the free tracks
over its south SRAM against 30% over its north one, and every 10 um band
from 60 to 120 um is full.

.. list-table::
   :header-rows: 1

   * - Over column 1, M6 demand / free tracks
     - R19 rebuilt
     - R20
   * - South SRAM (bank 2)
     - 79.3%
     - 80.2%
   * - Middle SRAM (bank 1)
     - 46.8%
     - 50.9%
   * - North SRAM (bank 0)
     - 29.7%
     - 29.8%

Three fixes were tried in turn:

* A time limit for the router (``-droute_time_limit``) changed nothing in
  the first call.
* A 0.25 cut of M6 capacity over every column in global routing, to push
  the crossings north, left 2,801 tracks of overflow on 2,641 gcell edges and
  was taken back.
* Calling the router again while the count falls goes on from the wires
  left: 1,624 violations before the second call, 454 before the third, 122
  before the fourth, which reached zero. The route stage now does this, up to
  six calls, and stops when a call gains nothing. The four calls took 13
  minutes.

FR-1 stays open: the crossings were not spread, and the route closes on the
router's persistence, not on headroom.

Clock trees
-----------

.. list-table::
   :header-rows: 1

   * - Clock report, extracted
     - R19 rebuilt, SS
     - R20, SS
     - R20, FF
   * - ``clk_core`` mean, skew (ps)
     - 293.5, 55.2
     - 280.5, 46.8
     - 168.3, 34.5
   * - ``clk_dma`` mean, skew (ps)
     - 291.8, 19.0
     - 276.0, 56.9
     - 158.6, 23.0
   * - Means apart (ps, limit 10)
     - 1.7
     - 4.5
     - 9.7
   * - SRAM clocks before the ``clk_core`` mean (ps)
     - 25.4 to 64.8
     - 28.2 to 65.4
     -

The ends of ``clk_core``'s spread at SS are the store aligner's input
registers in the west strip, behind their clock gate, on leaves
``clkbuf_leaf_0__10763_`` and ``clkbuf_leaf_1__10763_`` (261.1 ps), and bank
1's read-capture registers behind its read gate, on
``clkbuf_leaf_0__10759_`` (307.8 ps), whose registers lie on both sides of
column 1 (x from 11 to 37 um). In R19 the late end was a generator's
``held_address`` register on an ungated leaf in channel A (323.2 ps), behind
a mid-level net that carries four SRAM clock buffers. The structure causes
most of the spread: the tree alone has about 15 ps of skew at the tree stage,
and attaching the SRAM clocks adds the rest, because ``attach_sram_clocks``
moves a late SRAM's clock buffer input up the tree and leaves the buffer
where it stands, so its long tap loads a mid-level net. Moving those buffers
next to their new drivers brought the skew to 16.9 ps in a trial on R19, but
put banks 0 and 3 8 to 27 ps after the register mean, where their inputs
would need hold strings again, so it was not taken.

In R20 the ``clk_dma`` tree has one late branch, with
``u_dma.wr_skid_valid`` and the read skid registers 52 ps after the mean at
SS, which the clock report allows (5% of 2,352 ps). The means at FF are
9.7 ps apart, against the 10 ps of the clock report. The trim aims at SS
only.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure, flow, extracted
     - R19 rebuilt
     - R20
   * - Setup at SS (ps)
     - +67.0
     - +90.0 (the AG loop)
   * - AG pointer loop at SS (ps)
     - +85.5
     - +90.0
   * - Hold at FF (ps)
     - +6.6
     - +10.1
   * - Cells, cell area (um2)
     - 52,206, 7,562.8
     - 49,652, 7,355.1
   * - Overflow, router violations
     - 0, 0
     - 0, 0
   * - SLVT share
     - 1.4%
     - 1.7%

Sign-off
--------

The first whole sign-off of R20 failed one check, electrical, with three
pins over the slew limit at SS in both modes::

  fail slew/func/SS: 3 pins over; worst _54070_/B2 0.3528 ns (at most 0.32), _53974_/A1 0.3528 ns (at most 0.32)

The flow's final report showed the same pins (367 ps). Their driver,
``_53973_`` in the west strip at (10.2, 93.4) um, drives a net that the
router's later calls had taken round the crowded M6 over column 1. Every
other check that ran had passed (lvs, equiv, rtl, bench, coverage, gatesim,
drc, mutants, slack with 36 of 36 items, power, grid), and the run was
stopped before its last timing items once the cause was known. The hold
stage now repairs slew and load on the extracted wires before hold. In R20b
that resized two cells, the final report has no slew or load violation, and
the other figures of the flow did not move.

The whole sign-off of R20b (``signoff run signoff/yelm_vlsu.toml --record``,
both modes, 57 minutes on 10 cores, commit ``361baa2`` with documents
edited beside it) ended with ``SIGNOFF PASS``: 28 checks passed, and frozen,
antenna, rebuilt, levels, faults and record had nothing to judge. Its
figures went to ``runs/signoff.csv``. Lines from its report::

  setup/func/SS   0.097323 ns, u_ingress.in_select[93] to u_issue.u_ptrfile.addr_q[22][6]/D
  hold/func/FF    0.005526 ns, core_st_data[249] to u_store_align.in_data[249]/D
  hold/shift/FF   0.005557 ns, core_st_data[249] to u_store_align.in_data[249]/D
  hold/func/SS    0.023177 ns, dma_rd_addr[7] to u_dma.rd_head_addr[7]/D
  drop/VSS        2.1043 % (at most 3), 14.7 mV at g_bank[6].u_bank.u_sram.u_ram
  total           78.82 mW on the run test=workload, mode func, corner TT
  port_skew/func/SS/clk_dma  0.050297 ns (at most 0.1176), u_dma.wr_skid_valid/CLK

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - R19
     - R20b
   * - Setup at SS (ps)
     - +86.6 (load 1 rotator to output register)
     - +97.3 (the AG loop)
   * - Hold at FF, func and shift (ps)
     - +2.9 (a scan hop, bank 10 to bank 9)
     - +5.5 (a west input to the store aligner)
   * - Hold at SS (ps)
     - not kept
     - +23.2
   * - IR drop, worst rail
     - 2.11%
     - 2.10%
   * - Power at TT, workload (mW)
     - 79.2
     - 78.8
   * - Cell area (um2), wire length (um)
     - 7,563, 974,882
     - 7,355, 959,453

The worst hold at FF is now an input path from a west port, at +5.5 ps in
both modes, which meets the +5 ps that the tile needs. It is a port path,
set by the input delay that the specification gives, not an internal
register pair. The scan hop of R19 has +36 ps. The drc check judged a draw of
96 of the die's 476 windows, with 69,967 markers in 14 rules that stock
blocks break too. The mutant check left the same survivors as before (15, 21
and 93), which the design review's proofs cover.
