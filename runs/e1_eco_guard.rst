======================================
E1: the starvation guard as a layout ECO
======================================

E1 is the ECO revision: the DMA starvation guard of the specification's
"Functional ECO revision", patched into the routed database of run R20b by
``make eco``. Nothing of the base flow ran again. No floorplan, power grid,
clock tree or pin placement was built, and every base cell kept its place.

Plan and review
---------------

The first plan forced DMA through by masking the core requests at the
arbiters' request inputs, so that the displaced requests lost and replayed.
The review of the plan (ER-1 to ER-11 in the design review) showed that the
base netlist has no replay path for load 0 and the coefficient read, which
never lose a bank in the base revision: synthesis tied their waiting bits
low. The masked arbiters would also have changed the 96 row-select bits and
put an AND gate on the pointer loop. The guard was redesigned before any
layout work: in the forced cycle the whole core bundle stays out of AG, so
the arbiters, the row selects and the replay lanes stay as they are.

RTL and synthesis
-----------------

``eco/rtl.patch`` changes ``vlsu_dma_bridge`` (a 3-bit wait counter and the
force flop), ``vlsu_issue`` (the force masks ``pending``, holds IN and a
replay, and sets the stall a cycle ahead) and the top's wiring. Synthesis of
the patched RTL with the base settings:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (R20b)
     - ECO (E1)
   * - Cells without buffers, ties and SRAMs
     - 34,305
     - 34,175
   * - Flops
     - 9,184
     - 9,188

The cell count of a whole new synthesis moves by itself, which is why the
layout takes only a patch. The ECO netlist is proved equal to the ECO RTL
(``make equiv REVISION=eco``).

Patch
-----

``scripts/eco_patch.py`` simulated the routed base netlist and the ECO
netlist on 16,384 shared random patterns, found the 1,237 ECO nets that the
new registers change and that have a base counterpart, and moved base loads
onto new nets, best gain per copied cell first. A copy of every changed ECO
net without a match would have been 2,057 cells, because 683 registers take
a new next state behind ``pending``. The patch moved 100 load pins on 23
nets, added 51 gates and 4 flops, and swept 24 base cells left without
loads. On 32,768 fresh patterns the patched base netlist equals the ECO
netlist at all 12,951 register inputs, SRAM inputs, clock gate enables and
outputs.

Layout
------

The stage (``flow/run_eco.tcl``) read R20b's final database and its
extracted parasitics, removed the fillers and routed incrementally. The four
flops are the four spare flops of the stall site, 20 to 22 um from the place
their logic wanted, already on ``clknet_leaf_61_clk_core`` and in chains 7
and 8; they were renamed to their registers. The 51 gates went beside their
fan-in and fan-out with every base cell locked. The detailed route of the
123 touched nets took 19 s and left no violation. On extracted wires the
patch's paths had +25.9 ps at SS after the first route, and one resize and a
route of four nets took them to +42.2 ps, above the flow's 30 ps setup
margin.

.. list-table::
   :header-rows: 1

   * - Flow, extracted, one corner a session (ps)
     - R20b
     - E1
   * - Setup at SS, func
     - +90.0
     - +32.3
   * - AG pointer loop at SS
     - +90.0
     - +42.2
   * - Hold at SS / FF, func
     - +19.5 / +9.9
     - +19.5 / +9.9
   * - Hold at SS / FF, shift
     - +19.5 / +9.8
     - +19.5 / +9.8
   * - Cells
     - 49,652
     - 49,679

The guard used 48 ps of the pointer loop's slack, more than the 30 ps kept
for it, and the loop is again the worst path. Its worst path now starts at
the bridge's ``dma_req_valid`` register and runs through four patch gates
(``eco_g2``, ``eco_g1``, ``eco_g7`` and ``eco_g8``, 358 ps with slews of 82
to 140 ps, the first driving 28 fF) into the ``pending`` masks, and from
there through the base's grant and commit logic to the pointer file::

  u_dma_bridge.dma_req_valid/QN   455.7
  eco_g8/Y                        814.0
  eco_g33/Y                      1074.0
  u_ptrfile.addr_q[6][1]/D       1343.4   slack +42.2 (SS, flow)

The worst path of the block at SS (+32.3 ps) runs from ``replay_q`` to the
clock gate of pointer entry 12's fields, the loop's write enable, through the
same masks. So the force term does sit on the loop: it starts from registers, as
planned, but the patch's gates are slower than the base's own ``pending``
logic.

The project's ECO check (``make check-eco``) against R20b passed five of its
six items: the 12 SRAMs at their places and orientations, both supply nets
wired as in the base, 51 instances added and none moved (24 removed, 4
spares renamed) against the limit of 400, the four flops on an ungated
``clk_core`` leaf net of the base, and the 16 chains whole in their base
order. It failed ``clock_wires``: of the 731 clock nets traced from the two
clock ports, two differ from the base::

  FAIL clock_wires  731 clock nets compared (551 clk_core, 180 clk_dma), 2 differ: clknet_leaf_4__10759_ sram_clock_net_314093

The router moved them to make way for the patch's nets. Bank 1's SRAM clock
net keeps its length, but the jog from its M7 trunk down to M5 moved from
y = 180.624 to 180.304 um, so that a patch net (``eco_n6``) and a rerouted
neighbour could pass on M6. A leaf under bank 1's read gate gained one M3
patch. Setting the clock nets dont_touch for the route changed nothing. With
both nets put back as in the base, the router's own check found two shorts
and a spacing fault against those neighbours, and routing the neighbours
again moved the SRAM clock net the same way. Holding the clock wires as
fixed shapes through the route (as special wires) has not been tried. The
tree's cells, places and sinks are unchanged, which sign-off's frozen check
confirms, and the clock reports of the ECO layout pass. The miss stands in
``signoff/pending``.

The router rewired 401 other nets around the patch. The scan shift
simulation passed through all 16 chains (9,196 flops). The ECO layout
netlist is equivalent to the ECO RTL, and against the base RTL the same
proof fails at ``core_stall``. The ECO RTL and netlist showed no unknown
control output after reset, and both reset release cases passed on the ECO
RTL.

Sign-off
--------

The whole sign-off of the ECO revision (``signoff run signoff/yelm_vlsu.toml
-D revision=eco --record``, both modes, 42 minutes on 12 cores, commit
``361baa2`` with documents edited beside it) ended with ``SIGNOFF PASS``: 29
checks passed, frozen among them, and antenna, rebuilt, levels, faults and
record had nothing to judge. Its figures went to ``runs/signoff.csv``.
Lines from its report::

  setup/func/SS   0.0613 ns, u_dma_bridge.dma_req_valid/QN to u_issue.ma_bank_we[5]/D
  hold/func/FF    0.006357 ns, u_dma.wr_head_data[150] to g_bank[9].u_bank.u_sram.u_ram/wd_in[22]
  frozen          ports, pins, pin_order, outline: 0 changes; clock_tree: 0 changes beyond the listed flops
  drop/VSS        2.1043 % (at most 3)
  total           78.82 mW on the run test=workload, mode func, corner TT

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - R20b
     - E1
   * - Setup at SS (ps)
     - +97.3 (the AG loop)
     - +61.3 (the guard to a bank write enable)
   * - Hold at FF, func and shift (ps)
     - +5.5
     - +6.4 (an SRAM input, an estimate on the typical-only SRAM view)
   * - IR drop, worst rail
     - 2.10%
     - 2.10%
   * - Power at TT, workload (mW)
     - 78.8
     - 78.8
   * - Cells added, removed, moved (frozen check)
     - -
     - 55, 28, 0 (the four spare flops count as removed and again as added
       under their registers' names)

The pointer loop's reserve was kept for this change: at sign-off every path
of the ECO revision has at least +61.3 ps at SS, and the worst one starts at
the guard's ``dma_req_valid`` and ends at a bank's write enable register in
MA. The requirements expect 60 to 90 gates and 3 flops; the patch has 51
gates and 4 flops (nine states need four), and 51 instances added or moved
against the limit of 400. The mutant check of the ECO revision left 15, 21
and 93, which the design review's proofs cover in this revision too.
