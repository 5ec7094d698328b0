======================================================
E2: the ECO revision routed with the base's wires held
======================================================

E2 is the ECO revision of release 1.0.1. It has the same RTL, synthesis and
patch as E1 (``runs/e1_eco_guard.rst``): 51 gates, the stall site's four
spare flops, 100 load pins moved on 23 nets and 24 base cells removed, on a
copy of R20b's routed database. Only the route of the patch changed. E1's
route moved two of the base's 731 clock nets near bank 1 (ER-6), which the
project's ECO check failed.

Route with every other wire held
--------------------------------

The ECO stage (``flow/run_eco.tcl``) still places the patch with every base
cell locked and runs the global route incrementally in its own session, where
the base's wires count as the use of their tracks. Its guides for the
changed nets, and a DEF of the patched layout without their wires, then go
to a route session of their own (``flow/eco_route.tcl``). There every routed
net outside the list becomes a special net whose shapes are special wires,
segment by segment and via by via (52,223 nets, 1.47 million shapes), which
the router takes as fixed shapes of their nets. Only the listed nets are
routed, and their wires are copied back into the stage's database from that
session's DEF (``eco_load_wires`` in ``flow/eco.tcl``). Setting the clock
nets dont_touch, or their wires FIXED, had not kept the router off them in
E1.

In a first version the route session ran a global route of its own, whose
report showed no track taken by the special wires. The route of the repair
round then stopped on a repair buffer's input with no access point. The
route session now takes the stage's guides instead; with them the route of
the 123 nets took 23 s and left no violation.

The held neighbours cost timing. On the first extracted route the patch's
worst path had -19.6 ps at SS, against +25.9 ps in E1: the patch nets could
no longer push neighbours aside, and took longer, lower routes. On the 169
nets that E2 adds or changes, E1 had drawn 2,604 um (1,256 um of it on M6
and M7) and E2 draws 2,834 um (1,034 um on M6 and M7), with the OR3 gate
``eco_g2`` that fans the force out to seven loads driving 28 fF. The stage's
repair round, which works on the patch's paths alone with every other cell
locked, added 42 buffers and changed 17 cells, and routed their 100 nets
again in 22 s with no violation. The second round found every patch path
above the flow's setup margin.

.. list-table::
   :header-rows: 1

   * - ECO stage (``build/eco/final/reports/edits.txt``)
     - E1
     - E2
   * - Gates added by the patch, flops taken from spares
     - 51, 4
     - 51, 4
   * - Repair cells added
     - 0
     - 42
   * - Patch paths after the first route (SS, extracted)
     - +25.9 ps
     - -19.6 ps
   * - Patch paths after the repair round (SS, extracted)
     - +42.2 ps
     - +90.6 ps
   * - Base nets whose wiring differs from R20b
     - 390 (the patch's 76 and neighbours moved aside, 2 clock nets among
       them)
     - 76 (only the nets whose pins the patch changes)
   * - Nets added, removed
     - 51, 24
     - 93, 24

.. list-table::
   :header-rows: 1

   * - Flow, extracted, one corner a session (ps)
     - R20b
     - E1
     - E2
   * - Setup at SS, func
     - +90.0
     - +32.3
     - +90.0
   * - AG pointer loop at SS
     - +90.0
     - +42.2
     - +90.0
   * - Hold at SS / FF, func
     - +19.5 / +9.9
     - +19.5 / +9.9
     - +19.5 / +9.9
   * - Hold at SS / FF, shift
     - +19.5 / +9.8
     - +19.5 / +9.8
     - +19.5 / +9.8
   * - Cells
     - 49,652
     - 49,679
     - 49,721

The repair buffers keep the pointer loop as the base has it: the 30 ps kept
for the ECO is untouched, where E1 took 48 ps of it.

Checks
------

``make check-eco`` passed all six items: the 12 SRAMs in place, both supply
nets wired as in the base, 93 instances added and none moved against the
limit of 400, the four flops on ``clknet_leaf_61_clk_core``, the 731 clock
nets (551 of ``clk_core``, 180 of ``clk_dma``) with the base's pins and
wires, and the 16 chains whole in their base order. The floorplan check's
spare items on the ECO layout (``make check-routed REVISION=eco``) passed,
with the four taken flops counted as used. The scan shift simulation passed
through all 16 chains (9,196 flops), the layout netlist is equivalent to the
ECO RTL, and the same netlist against the base RTL fails.

Sign-off
--------

The whole sign-off of the ECO revision (``signoff run signoff/yelm_vlsu.toml
-D revision=eco --record -j 10``, both modes, 51 minutes, on the layout of
commit ``a6d2f23``) ended with ``SIGNOFF PASS``: 29 checks passed, frozen
among them, and antenna, rebuilt, levels, faults and record had nothing to
judge (a run with ``--record`` writes its figures to ``runs/signoff.csv``
instead of comparing them, so it counts one check fewer than a later run
without it). Lines from its report::

  setup/func/SS   0.097306 ns, the same AG loop path as the base
  hold/func/FF    0.005325 ns, core_st_data[249] to u_store_align.in_data[249]/D
  frozen          ports, pins, pin_order, outline: 0 changes; clock_tree: 0 changes beyond the listed flops
  cells           97 added, 28 removed, 0 moved; 189 nets rerouted
  drop/VSS        2.1043 % (at most 3)
  total           78.83 mW on the run test=workload, mode func, corner TT

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - R20b
     - E1
     - E2
   * - Setup at SS (ps)
     - +97.3 (the AG loop)
     - +61.3 (the guard to a bank write enable)
     - +97.3 (the AG loop, as the base)
   * - Hold at FF, func / shift (ps)
     - +5.5 / +5.6
     - +6.4 / +6.4
     - +5.3 / +5.4
   * - IR drop, worst rail
     - 2.10%
     - 2.10%
     - 2.10%
   * - Power at TT, workload (mW)
     - 78.8
     - 78.8
     - 78.8
   * - Cell area (um2)
     - 7,355.1
     - 7,357.7
     - 7,361.6
   * - Cells added, removed, moved (frozen check)
     - -
     - 55, 28, 0
     - 97, 28, 0

In both ECO counts the four spare flops appear as removed and again as
added under their registers' names.

Worst hold at FF
----------------

The worst hold path at FF is the same west input path in all three layouts:
``core_st_data[249]`` through its input buffer and one hold buffer into
``u_store_align.in_data[249]``. Its data arrival and its capture clock are
the same in each (data 39.5 ps after the input's reference edge, capture
clock 178.1 ps). The slack differs only by the reference of the input
budget. Sign-off counts port budgets from the mean clock arrival at the
registers and names, for each corner, the register whose arrival is nearest
to it as the constraints' reference pin. That register, and so the
reference edge at FF, moved between the runs:

.. list-table::
   :header-rows: 1

   * - Run
     - Reference pin at FF (sign-off's constraints)
     - Its clock arrival at FF (ps)
     - Slack of the west path (ps)
     - Worst hold at FF (ps)
   * - R20b
     - ``u_egress.core_ld1_rdata[439]``
     - 159.4
     - +5.5
     - +5.5, this path
   * - E1
     - ``u_issue.u_ptrfile.addr_q[13][13]``
     - 160.4
     - +6.5
     - +6.4, bank 9's SRAM input from ``u_dma.wr_head_data[150]``
   * - E2
     - ``u_issue.u_ptrfile.g_entry[6].entry_wrap[6]``
     - 159.2
     - +5.3
     - +5.3, this path

E1's worst hold was therefore not a new path: its reference register
arrived 1.0 ps later than R20b's, which lifted the west path to +6.5 ps and
left bank 9's SRAM input (+6.4 ps, the same in R20b) as the worst. Which
change of the ECO moved the mean arrival was not traced. The margin kept for
the tile (+5 ps) holds in every run.
