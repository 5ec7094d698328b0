=======================================================
K1: the starvation guard on the spare cells, metal only
=======================================================

K1 is the metal revision: the ECO revision's function (the same ECO RTL,
bench and reference model) wired into the spare cells of run R20b's routed
database on the metal and via masks alone. No cell was added, removed,
resized or moved, fillers included, and every spare kept its name. The plan,
its review (MR-1 to MR-12 in the design review) and the spare plan for a
next base are in the specification, section Metal-only ECO revision.

K1 does not sign off: the guard's path from the DMA request's valid register
through x1 spares into the pointer loop misses setup at SS. The spares hold
the guard in count and kind, but not in time.

Patch and mapping
-----------------

``make metal-patch`` (``scripts/metal_patch.py``) rebuilds run E1's patch
around one mask, the complement of the forced cycle, maps it with Yosys and
ABC onto a run-time library of the spare kinds alone, and assigns each gate
to a spare. The stall site's four spare flops take the guard's four
registers, as in E1. The first routed mapping (K0, commit ``d9018a3``)
missed by 304.9 ps; the mapping was then led by measured layouts, one run at
a time on the same stage (``make metal``, about 3 minutes each, 8 threads):

.. list-table::
   :header-rows: 1

   * - Layout (flow, extracted)
     - Change
     - Patch paths, setup at SS (ps)
     - Pointer loop at SS (ps)
     - TNS at SS (ps)
   * - K0
     - mapping of ``d9018a3``
     - -304.9
     - -212.8
     - -53,508
   * - trial 1
     - the valid register read only through its inverted copy; the mask
       buffered once for each other site
     - -212.7
     - -135.3
     - -16,965
   * - trials 2 to 4
     - placement weighted by the routed slack, a reserved site, gates moved
       in groups
     - -271.2 to -228.4
     - -252.6 to -165.4
     - -52,960 to -22,297
   * - trial 5
     - trial 1 on the stage of commit ``61d39db``
     - -202.8
     - -133.0
     - -16,257
   * - K1
     - trial 5 with a gate shared by a moved net's last gate and other gates
       copied (commit ``cd108b2``, the default)
     - -179.4
     - -175.8
     - -30,413

K1 is kept for its worst path; trial 5 had the better loop and total.

.. list-table::
   :header-rows: 1

   * - Site (used / available)
     - NAND2
     - NOR2
     - INV
     - AOI21
     - OAI21
     - AO22
     - BUF
     - Flop
   * - arbiter
     - 9 / 12
     - 6 / 10
     - 5 / 8
     - 5 / 6
     - 3 / 6
     - 0 / 2
     - 2 / 4
     - 0 / 4
   * - stall
     - 8 / 8
     - 4 / 6
     - 6 / 6
     - 4 / 4
     - 4 / 4
     - 1 / 2
     - 2 / 2
     - 4 / 4
   * - bridge
     - 2 / 6
     - 3 / 4
     - 1 / 4
     - 0 / 3
     - 1 / 3
     - 0 / 2
     - 0 / 2
     - 0 / 4

66 spare gates (23 NAND2, 13 NOR2, 17 INV, 4 AOI21, 4 OAI21 and 5 BUF by
function, some on a spare of another kind) and 4 spare flops are used, and
no freed base cell. 126 tie pins were lifted one by one and 61 base
loads moved.

Layout stage
------------

``flow/run_metal.tcl`` read a copy of R20b's final database and its
parasitics, lifted each spare input off its tie net, connected the spares'
outputs to new nets, moved the loads, and took the driver off the seven nets
that the edits left without a load (three spare tie nets, the base's tie
nets of ``waiting_q[0]`` and ``[3]``, and two dead cells' outputs). The 109
changed nets were routed in 21 s with every other routed net held as
special wires (``flow/eco_route.tcl``, the method of the ECO revision since
run E2), with no violation: 2,283 um on M2 to M7 (M2 223, M3 449, M4 288,
M5 461, M6 789, M7 71 um).

.. list-table::
   :header-rows: 1

   * - Flow, extracted, one corner a session (ps; ``timing.txt``)
     - R20b
     - K1
   * - Setup at SS, func (worst; total)
     - +90.0; 0
     - -179.4; -30,412.6
   * - AG pointer loop at SS / FF
     - +90.0 / +547.3
     - -175.8 / +472.9
   * - Hold at SS / FF, func
     - +19.5 / +9.9
     - +19.5 / +9.8
   * - Setup at SS, shift
     - +6,315.8
     - +6,315.8
   * - Hold at SS / FF, shift
     - +19.5 / +9.8
     - +19.5 / +9.8
   * - Patch paths at SS (setup) and FF (hold)
     - -
     - -179.4, +74.4
   * - Cells
     - 49,652
     - 49,652

The worst path at SS starts at ``u_dma_bridge.dma_req_valid``, passes its
inverted copy (``rebuffer1189``, an INVx1 now driving 11.6 fF to the arbiter
site, 111.3 ps), the mask's NAND2 and BUFx2 at the arbiter site (the buffer
drives 11 pins and 21 fF, 99.7 ps), a NAND2 and INVx1 of the stall site
(73.0 ps into eight loads), base logic, a masked term at the bridge site
(NAND2 and INVx1, 100.8 ps), and the base's bank-enable logic to
``u_issue.ma_bank_we[5]``::

  u_dma_bridge.dma_req_valid/QN   429.7
  spare_arbiter_buf0/Y            709.1
  spare_stall_inv2/Y              839.5
  spare_bridge_inv3/Y            1112.8
  u_issue.ma_bank_we[5]/D        1546.1   required 1366.7, slack -179.4 (SS, flow)

Every crossing of the loop costs two x1 stages on 20 to 50 um of wire: the
sites are 34 to 37 um apart and the stall site, the only one within 20 um of
the masked loads, is full.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result on K1
   * - ``make check-metal``
     - all items passed: every instance of the base under its name, master,
       place and orientation (611,704, fillers and taps included); supply
       wiring and the 731 clock nets' wires as in R20b; the four taken flops
       on ``clknet_leaf_61_clk_core``; the 16 chains exactly the base's;
       shapes changed on M1 (via landings only), V1 to V6 and M2 to M7,
       none on V7 to M9
   * - ``make check-routed REVISION=metal``
     - passed; its spare count reads 48, 32 and 24 gates because it counts
       spares by name, used or not (MR-8, open)
   * - ``make metal-scan-shift``
     - SCAN SHIFT PASS, 16 chains, 9,196 flops
   * - ``make metal-equiv``
     - equivalent to the ECO RTL (a copy of the layout netlist with the four
       spare flops under their registers' names)
   * - ``make metal-equiv-base-fails``
     - not equivalent to the base RTL, at ``core_stall``
   * - ``make xcheck-metal``
     - no unknown control output after reset on the metal netlist
   * - ``make reset-checks REVISION=metal``
     - both reset release runs passed on the ECO RTL

Sign-off
--------

The whole sign-off of the metal revision (``signoff run
signoff/yelm_vlsu.toml -D revision=metal --record -j 7``, both modes, 68
minutes beside a CI run, on the layout of commit ``cd108b2``) ended with
``SIGNOFF FAIL``: 28 checks passed and slack failed; antenna, rebuilt,
levels, faults and record had nothing to judge. Its figures went to
``runs/signoff.csv``. Lines from its report::

  setup/func/SS   -0.14433 ns, u_dma_bridge.dma_req_valid/QN to u_issue.ma_bank_we[5]/D; 318 of 20087 endpoints miss, by 16.49 ns in all
  hold/func/FF    0.005677 ns, core_st_data[249] to u_store_align.in_data[249]/D
  frozen          ports, pins, pin_order, outline, clock_tree, placement, base_layers: 0 changes
  cells           0 added, 5 removed, 0 resized, 0 moved; 116 nets rerouted
  drop/VSS        2.1043 % (at most 3)
  total           78.83 mW on the run test=workload, mode func, corner TT

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - R20b
     - E2
     - K1
   * - Verdict
     - PASS
     - PASS
     - FAIL (slack)
   * - Setup at SS, func (ps)
     - +97.3
     - +97.3
     - -144.3 (318 endpoints, -16.49 ns in all)
   * - Setup at TT / FF, func (ps)
     - +323.7 / +406.9
     - +323.8 / +407.1
     - +268.8 / +406.7
   * - Hold at FF, func / shift (ps)
     - +5.5 / +5.6
     - +5.3 / +5.4
     - +5.7 / +5.7
   * - Setup at SS, shift (ps)
     - +6,319.8
     - +6,319.8
     - +6,319.8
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
     - 7,361.6
     - 7,355.1
   * - Cells added, removed, resized, moved (frozen check)
     - -
     - 97, 28, 0, 0
     - 0, 5, 0, 0

Sign-off's setup figure is 35 ps better than the flow's (-179.4 ps) on the
same path; the flow's margin against sign-off was 7.3 ps on R20b. The five
cells that sign-off counts as removed are the five tie cells whose only net
the stage took away (MR-7: three of the stall site and the base's ties of
``waiting_q[0]`` and ``[3]``); they stay placed with no pin connected, and
the frozen placement and base layers show no change. The worst hold at FF is
the base's west input path again, at +5.7 ps with
``u_egress.core_ld0_rdata[388]`` as the input budget's reference register.

The metal revision therefore stays open with -144.3 ps of setup at SS at
sign-off. ``make signoff-metal`` ends at this sign-off and is kept out of
``make signoff``.
