===================================================
G2: full pass of the 1 GHz grade at its spare sites
===================================================

G2 is ``make REVISION=1ghz final`` at 8 threads, the pinned count, with the
grade's spare table at the sites of the spare plan for a next base (design
review GR-1), the routed hold margin at 12 ps (GR-4) and the setup swap
stage (``make REVISION=1ghz swap``) between the hold and final stages. It
was built in the working build at commits ``e024c2e`` (through the hold
stage) and ``4679121`` (the swap and final stages, which were the only
stages that commit changed), and again from an empty ``build/`` on a fresh
clone of ``df24653``, which has the same build inputs as ``4679121``, by
``make signoff-1ghz`` (`Sign-off`_ below). The clone gave every stage
summary, check line, hand-off figure and layout picture below as the
working build had them.

Flow
----

The stages' own summaries, at SS for setup and at FF for hold, in ps. Up to
the clock tree the wires are estimated; from the detailed route on they are
extracted.

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 14 12 14 14

   * - Stage
     - Worst setup
     - Worst hold
     - Pointer loop
     - Cells
     - SLVT / LVT (%)
     - Note
   * - place
     - -25.1
     - +5.4
     - +32.6
     - 45,445
     - 15.9 / 7.4
     - spares placed after the timing-driven placement
   * - cts
     - +59.2
     - -38.8
     - +59.2
     - 46,056
     - 9.7 / 9.0
     -
   * - grt
     - -62.4
     - -34.9
     - +52.6
     - 50,704
     - 7.9 / 9.6
     - rotator paths from ``u_ld0_rotate.rt_offset``
   * - route (extracted)
     - -3.0
     - -8.6
     - +49.2
     - 50,704
     - 7.9 / 9.6
     - three router calls: 430, 132, then 0 violations
   * - hold
     - -3.0
     - +11.8
     - +49.2
     - 51,339
     - 7.8 / 9.4
     - repaired to 12 ps; 4,524 hold buffers in all
   * - swap
     - +38.0
     - +11.8
     - +49.2
     - 51,339
     - 7.9 / 9.4
     - 29 cells to the super-low flavour, none taken back
   * - final
     - +38.0
     - +11.8
     - +49.2
     - 51,339
     - 7.9 / 9.4
     - fill, GDS

After the hold stage one path missed at SS in the flow's timing: from
``u_ld0_rotate.rt_offset[3]`` (x = 52.7 um) to
``u_egress.core_ld0_rdata[448]`` at the west edge (x = 3.3 um), -3.0 ps.
Its data part takes 869.8 ps, of which the last three AO32x1 cells of the
regular flavour take 383.3 ps on loads of 14.2, 11.4 and 3.3 fF with slews
up to 223 ps, and its capture register's clock arrives 69.3 ps before the
launch register's (265.5 against 334.8 ps). Three more endpoints lay below
20 ps (+7.1, +11.5 and +13.2 ps: two more rotator paths and
``u_dma.u_reset_pipe.stage_n[0]`` to ``u_dma_bridge.rd_ret_data[145]``).
G1 had read the rotator class at +38.6 ps, so the class moved by about 40
ps between two placements of the same netlist; what changed before
placement was the spare table and the thread count (4 in G1, 8 here). The setup swap stage gave the
data cells of those four paths the super-low flavour: 29 cells, among them
``_55769_`` to ``_56015_`` of the path above and the rebuffers of
``rt_offset[3]``. No swap lay on a hold path below the floor, so none was
taken back (the take-back did not act on this layout). Worst setup at SS
went to +38.0 ps, hold at FF stayed at +11.8 ps, and the SLVT share moved
from 7.8 to 7.9%.

.. list-table:: Other figures of G2
   :header-rows: 1

   * - Figure
     - G2
     - Source
   * - Worst slacks, one session a mode and corner (ps)
     - func SS setup +38.5 (``g_bank[7].u_bank.rt_data[9]`` to
       ``u_egress.core_ld0_rdata[137]``), ``clk_dma`` +259.4, west inputs
       +126.6, west outputs +123.8, east inputs +370.9, east outputs
       +540.0; func FF hold +7.6 (``core_st_data[418]`` to
       ``u_store_align.in_data[418]``), ``clk_dma`` +10.5; shift SS setup
       +6,296.9, shift FF hold +12.5
     - ``make REVISION=1ghz target-slacks``
   * - Trees at SS: mean, skew, port registers' offset (ps)
     - ``clk_core`` 289.0, 38.4, 15.2; ``clk_dma`` 287.4, 58.0, 50.5;
       means 1.6 apart
     - final clock report
   * - Trees at FF
     - ``clk_core`` 172.3, 26.4, 15.9; ``clk_dma`` 171.0, 24.3, 19.1;
       means 1.3 apart
     - final clock report
   * - Clock trim
     - ``clk_core`` 17.5 ps after ``clk_dma`` on the extracted wires at SS,
       then 1.8 ps after six rounds that took 14 cells of ``clk_dma`` to the
       regular flavour
     - route log
   * - M6 demand at global route
     - over column 1's first SRAM 75.4% (G1 75.8%, R20b 80.2%), column 2's
       73.4%; no region over 85%; no overflow
     - ``build/1ghz/grt/reports/demand.txt``
   * - Spares
     - pending 34 gates and 4 flops, replay 2 gates, grant 8 gates and 4
       flops, arbiter 48 gates and 4 flops; 16.7, 0.5, 1.7 and 4.3 um from
       their registers routed (at most 25)
     - ``make REVISION=1ghz check-routed``
   * - Cells
     - 34,954 synthesized, 51,339 routed; utilization 52.79% routed
     - flow, ``make REVISION=1ghz check-routed``

The project's own checks of the grade passed on G2 in the working build:
pins, pin order, outline and keep-out against R20b's DEF at the floorplan,
placement and final layout, and the pin check's failing case; the floorplan
and routed checks with the grade's spare table, and the spare case's wrong
kind and moved site rejected; scan shift through all 16 chains (9,200
flops); and the equivalence of the final netlist with the ECO RTL
(EQUIVALENT, with ``scan_en`` held at 0).

Hand-off views
--------------

``make handoff REVISION=1ghz`` wrote the views into ``build/1ghz/handoff/``
in 61 s, with the grade's constraints since commit ``d3523de``. The timing
models' ``clk_core`` minimum period is 962.0 ps at SS, 682.3 at TT and 550.6
at FF, and ``clk_dma``'s 1,389.6, 952.6 and 709.4 ps. The sessions that wrote
them read worst setup +38.0 ps at SS and worst hold +3.4 ps at FF; hold
there is lower than the flow's +11.8 ps because the models are written with
the ``set_driving_cell`` lines taken out, so the ports switch with no slew.
With the grade's functional constraints as they are and FF alone loaded,
the worst hold is +7.8 ps on the same west input group
(``core_st_data[418]``).

On the release clone, ``make handoff REVISION=1ghz`` wrote the same model
figures (962.0, 682.3 and 550.6 ps; sessions at +38.0 ps SS and +3.4 ps FF).
The views were then read outside the flow, in scratch sessions:

* Flat in OpenSTA (``sta``; netlist, each corner's SPEF, the written
  constraints): func setup +38.5 ps at SS
  (``g_bank[7].u_bank.rt_data[9]`` to ``u_egress.core_ld0_rdata[137]``),
  func hold +9.1 ps at FF (``core_st_data[418]``), shift hold +38.1 ps at
  SS and +12.5 ps at FF.
* In scan shift the written constraints leave 13,154 endpoints
  unconstrained in OpenSTA, every port budget among them. With
  ``scan_en`` held at 1, OpenSTA passes no clock edge through the block's
  clock gates (ICGx1, SE at 1), so the registers behind them are untimed,
  and both registers that the budgets count from
  (``u_dma_bridge.rd_ret_data[131]`` for ``clk_core``,
  ``u_dma.dma_rsp_data[163]`` for ``clk_dma``) are behind gates. The
  session that wrote them chose those registers with the router's timer,
  which passes the edge; OpenROAD's own read of the same constraints on the
  final DEF chooses ``u_dma_bridge.dma_req_banks[1]`` and
  ``u_dma.rd_skid_valid`` in shift, and ``make target-slacks`` therefore
  times the shift ports (+6,296.9 ps). R20b's written shift constraints
  leave 12,629 endpoints unconstrained in OpenSTA the same way, the
  ``dma_*`` budgets among them (its ``clk_dma`` register,
  ``u_dma.wr_skid_data[161]``, is behind a gate too). Sign-off times
  every one of them (shift setup +6,347.3 ps at SS, hold +7.8 ps at FF).
* The three models under a top in OpenSTA give the port figures of the
  integration notes' grade section; the same script on R20b's views gives
  R20b's table there to 0.1 ps.

Sign-off
--------

``make signoff-1ghz NUM_THREADS=8 SIGNOFF_1GHZ_FLAGS=--record`` on a fresh
clone of ``df24653`` with ``build/`` empty, 2026-12-21, 12:56 to 14:48 (111
minutes): the base layout (``make REVISION=base final``, 17 minutes, R20b's
figures: +90.0 ps setup, +10.1 ps hold, 49,652 cells), the grade's layout
(23 minutes), the grade's own checks (7 minutes: pins and their failing
case, floorplan, spare case, routed, scan shift, equivalence) and its
sign-off (65 minutes). For the first 40 minutes another clone's build ran
beside it, and CI beside its sign-off for 28 minutes. It ended::

  SIGNOFF PASS yelm_vlsu_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  signoff-1ghz: the 1 GHz grade passed, the project's checks too

``record`` is not applicable in a ``--record`` run, which writes its 18
figures to ``runs/signoff.csv`` (committed after the run). A second
``signoff run signoff/yelm_vlsu_1ghz.toml`` on the same clone without
``--record`` (17:29 to 18:25, after the other clone's sign-offs had ended)
ended ``SIGNOFF PASS yelm_vlsu_1ghz: 30 passed``, with ``record`` at 20 of
20 items. Lines from its report
(``build/signoff/yelm_vlsu_1ghz/report.json``)::

  slack setup/func/SS     0.056891 ns, g_bank[7].u_bank.rt_data[9]$_DFF_P_/QN to u_egress.core_ld0_rdata[137]$_DFF_P_/D
  slack output_setup/func/SS  0.12231 ns, u_egress.core_cf_rdata[504]$_DFF_P_/QN to core_cf_rdata[504]
  slack hold/func/FF      0.007802 ns, u_dma_bridge.rd_ret_data[0]$_DFF_P_/QN to u_dma.rsp_skid_data[0]$_DFF_P_/D
  slack hold/func/SS      0.03185 ns, u_egress.core_ld0_rdata[408]$_DFF_P_/QN to u_egress.core_ld1_rdata[153]$_DFF_P_/SI
  slack setup/shift/SS    6.3473 ns, dma_wr_valid to u_dma.rd_present$_DFF_P_/D
  slack hold/shift/FF     0.007802 ns, the same path as in func
  clocks port_skew/func/SS/clk_core  0.017345 ns (at most 0.05); clk_dma 0.047723 ns (at most 0.1)
  clocks slew/func/TT     40.611 ps (at most 60)
  ir drop/VDD             2.4207 % (at most 3); drop/VSS 2.4654 %
  power total             93.49 mW on the run test=workload, mode func, corner TT
  frozen                  ports, pins, pin_order, outline: 0 changes against R20b
  routing top_layer       0 nets above M7
  goals                   4 requests per cycle, load latency 5 cycles, die 46,989 um2
  figures                 synth_cells=34942 cell_area_um2=7444.3 wire_length_um=9.7027e+05 timed_endpoints=44334

Sign-off reads setup at SS 18.9 ps above the flow's +38.0 ps (the same
rotator class, another bank), and hold at FF 4.0 ps below the flow's +11.8
ps, which leaves 2.8 ps over the +5 ps kept for the tile. Its worst hold
path is a ``clk_core`` to ``clk_dma`` crossing in the DMA unit, not the
west input group that the flow's reports name. The SLVT share (7.9%), IR
drop (2.47% against 3%, each SRAM at 5.9 mW) and the frozen frame are as
the targets ask.

Open
----

* The route-stage clock trim reads SS alone (design review GR-2); G2's
  means pass at both corners by measurement.
* The setup swap stage's take-back of swaps on hold paths did not act on
  G2 (no swap lay on a hold path below the floor), so that branch has not
  been exercised on a layout.
* Between G1 and G2 the rotator class moved by about 40 ps with the same
  netlist; the swap stage, not the placement, closes it on G2.
* The model sessions read hold at FF at +3.4 ps, since they run with no
  driver on the ports (*Yelm-VLSU integration notes*, section 1 GHz speed
  grade).
