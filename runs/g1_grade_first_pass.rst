=============================================
G1: first full pass of the 1 GHz grade
=============================================

G1 is ``make REVISION=1ghz final`` at commit ``42a2f91``: the ECO RTL at
1.000 ns with the grade's constraints, R20b's outline, pins and pin order
taken from R20b's final DEF, the spares placed after the timing-driven
placement, and clock balance buffers of LVT alone (*Yelm-VLSU
specification*, section 1 GHz speed grade). It ran at 4 threads, beside
another run, so it is not the pinned 8-thread build that a release needs.
Its sign-off (``signoff run signoff/yelm_vlsu_1ghz.toml``, ``-j 4``, 120
minutes) passed every check that it judged except ``record``, which fails
until a ``--record`` run's figures are in ``runs/signoff.csv``; the verdict
is therefore SIGNOFF FAIL. Lines from its report::

  setup/func/SS   0.049489 ns, core_ld1_ptr[3] to u_ingress.in_writer[3]$_DFFE_PP_/D
  hold/func/FF    0.005013 ns, u_dma.wr_head_data[163]$_DFF_P_/QN to g_bank[9].u_bank.u_sram.u_ram/wd_in[35]
  hold/shift/FF   0.005013 ns, the same path
  setup/shift/SS  6.343 ns, dma_wr_valid to u_dma.rd_present$_DFF_P_/D
  port_skew/func/SS/clk_core  0.035951 ns (at most 0.05)
  drop/VSS        2.4649 % (at most 3)
  frozen          ports, pins, pin_order, outline: 0 changes against R20b
  record          runs/signoff.csv has no row for yelm_vlsu_1ghz

.. list-table:: Figures of G1
   :header-rows: 1

   * - Figure
     - G1
     - Source
   * - Worst setup at SS by class, extracted (ps)
     - loop +65.6, arbiters +71.5, SRAM inputs +107.7, rotators +38.6,
       crossings +113.9, west edge +36.0, DMA port +399.9
     - flow session on the final SPEF
   * - Hold at FF, both modes
     - +5.0 ps (sign-off), +10.1 ps (flow)
     - sign-off, flow
   * - Trees' means apart, SS / FF
     - 2.3 / 1.1 ps
     - the flow's final clock reports
   * - SLVT / LVT share
     - 7.2% / 12.6%
     - ``make check-routed``
   * - Cells
     - 34,954 synthesized, 51,759 routed, about 5,600 of them hold
       buffers
     - flow
   * - Overflow, router violations
     - 0, 0 after one call; M6 over column 1's first SRAM 75.8% (R20b
       80.2%)
     - flow
   * - Static IR drop
     - VSS 2.46%, VDD 2.42%; 93.8 mW
     - sign-off
   * - Spares
     - the 850 MHz sites, 4.3 to 8.5 um from their registers routed
     - ``make REVISION=1ghz check-floorplan``

The project's own checks of the grade passed on G1: the pin check against
R20b's DEF and its failing case, the floorplan and routed checks, scan shift
through all 16 chains (9,200 flops) and the equivalence of the final netlist
with the ECO RTL (3,869 compare points).

Open
----

G1 holds the spares at the 850 MHz sites, where the grade's target puts them
at the sites of the spare plan for a next base (design review GR-1). The
grade's flow and floorplan check hold those sites since commit ``9dbc87f``,
so G1's layout no longer passes the grade's spare items and the next pass
is placed again. The
route-stage clock trim still reads SS alone (GR-2), though G1's means pass.
Hold at FF keeps 0.013 ps over the +5 ps kept for the tile. The views
(``make handoff``) and ``make target-slacks`` still read the 850 MHz
constraints under ``REVISION=1ghz``. No layout picture was made.
