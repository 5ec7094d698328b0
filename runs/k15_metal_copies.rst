==================================================================
K15: the guard on the spares with a registered mask, metal only
==================================================================

K15 is the metal revision of release 1.2: the ECO revision's function (the
same ECO RTL, bench and reference model) wired into the spare cells of run
R20b's routed database on the metal and via masks alone, as in K1, by a
third method: the mask is registered a clock early on spare flops (register
copies), the pending nets give every load to the masked net, and the masks
sit on early inputs of the pending nets' drivers. No cell was added,
resized or moved, fillers included, and every spare kept its name. Seven tie
cells whose every load the patch took are left with no pin on a net
(`Sign-off`_).
The method, its costs, the runs K2 to K15 and the spare plan for a next base
are in the specification, section Metal-only ECO revision (Third attempt);
the review of the method is in the design review, section Review of the
third metal-only attempt (MC-1 to MC-14).

K15 signs off: its whole sign-off with ``--record`` ended ``SIGNOFF PASS``
in both modes, 29 checks passed, frozen placement and base layers included
(`Sign-off`_). The flow's own timing still reads -14.1 ps at SS on the same
endpoint, so the margin rests on sign-off's extraction and timing.

Runs
----

``make metal`` on the stage of release 1.2, 8 threads, about 4 minutes for
the patch and the routed stage. Setup is the worst path through the patch at
SS and TNS the block's at SS, in the flow's timing on extracted wires
(``edits.txt``, and a timing session on each layout's database and SPEF).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup SS (ps)
     - TNS SS (ps)
   * - K1
     - release 1.1's mapping
     - -179.4
     - -30,412.6
   * - K2, K3
     - copies of the four masked pending nets (bridge site, then stall
       site): the data side passes, the copies' data inputs at the loop's
       end do not
     - -368.1, -364.7
     - -1,560.0, -1,494.7
   * - K4
     - a copy of the mask; pending nets taken whole; held outputs as an OR
     - -91.2
     - -4,331.4
   * - K5 to K7
     - masks pushed onto the pending drivers' early inputs (K5 with one
       gate for all pins), gates of their own per pin and wire in the
       choice (K6), ``_16062_``'s held term pushed, no register output as a
       source (K7)
     - -200.8, -68.4, -44.6
     - -34,216.8, -2,819.8, -197.3
   * - K8, K9
     - copies of a shared feeder, mapped with the rest (K8), then on their
       own (K9)
     - -119.5, -16.5
     - -10,408.4, -28.3
   * - K10, K11, K13
     - bit 3's selects pushed per pin with a second mask copy, with loads
       spread over source nets, and after the rest
     - -78.0, -100.1, -204.7
     - -2,237.8, -5,313.8, -9,357.4
   * - K12
     - K9 with a second copy of the mask; sign-off's slack passed (+24.4
       ps), its transition limit did not (bit 3's select, 352 ps)
     - -14.2
     - -28.9
   * - K14
     - the review's fixes, with registers' outputs never read where a logic
       net carries the value
     - -128.7
     - -3,670.6
   * - K15
     - K14 without that rule: the final layout
     - -14.1
     - -34.3

K15's patch: 63 spare gates (5 of them buffers) and 7 spare flops: the
guard's four on the arbiter site (``spare_arbiter_flop0`` to ``flop3``) and
three copies on the stall site (``spare_stall_flop0``, the mask for the
patch's gates; ``flop1``, its complement; ``flop2``, the mask for the pushed
gates). 127 tie pins lifted, 15 load pins moved on 11 nets, 14 cells that the
ECO revision removed reused, 9 left dead, 13 spills between sites (6 for a
site short of the kind), and 110 nets routed with every other wire held in
8 s with no violation (``metal.txt``, ``edits.txt``).

.. list-table::
   :header-rows: 1

   * - Flow, extracted, one corner a session (ps; ``timing.txt``)
     - R20b
     - K1
     - K15
   * - Setup at SS, func (worst; total)
     - +90.0; 0
     - -179.4; -30,412.6
     - -14.1; -34.3
   * - AG pointer loop at SS / FF
     - +90.0 / +547.3
     - -175.8 / +472.9
     - -14.1 / +547.0
   * - Hold at SS / FF, func
     - +19.5 / +9.9
     - +19.5 / +9.8
     - +19.5 / +9.8
   * - Setup at SS, shift
     - +6,315.8
     - +6,315.8
     - +6,315.8
   * - Patch paths at SS (setup) and FF (hold)
     - -
     - -179.4, +74.4
     - -14.1, +46.5

Checks
------

The project's own checks of the metal revision, as ``make signoff-metal``
runs them, on K15's layout (``make -k REVISION=metal CHECKS_DIR=build/metal/checks``
with every item of ``METAL_SIGNOFF_CHECKS``, 17 minutes 47 seconds beside the
sign-off run, 8 threads; the list then also held ``metal-bench``, taken out
since, which passed):

.. list-table::
   :header-rows: 1

   * - Check
     - Result on K15
   * - ``make check-metal``
     - all items passed: 611,704 instances as in the base by name, master,
       place and orientation; supply wiring and the 731 clock nets' wires
       as in R20b; six taken spare flops on ungated ``clk_core`` leaves
       (``spare_arbiter_flop0`` was read as a base register there, since its
       output also feeds ``hold20065``; from release 1.2.1 the check judges
       the seven flops that the patch lists, ``k16_metal_views.rst``); the 16 chains exactly the base's;
       shapes changed on M1 to M7 and V1 to V6 by the DEF
   * - ``make check-routed REVISION=metal``
     - passed; the spares taken by the patch count as used: arbiter 30 of
       48 gates and 4 of 4 flops, stall 28 of 32 and 3 of 4, bridge 5 of 24
       and 0 of 4
   * - ``make check-spares-metal-case``
     - the damaged layout and the list short of a spare were rejected on
       each planted fault
   * - ``make metal-scan-shift``
     - SCAN SHIFT PASS, 16 chains, 9,196 flops
   * - ``make metal-equiv``
     - equivalent to the ECO RTL, with the copies replaced by their
       references and the guard's registers under their names
   * - ``make metal-equiv-base-fails``
     - not equivalent to the base RTL, at ``core_stall``
   * - ``make metal-prove-copies``
     - the three copies proved, 37.0 to 38.7 s each
       (``build/metal/checks/copies.txt``)
   * - ``make metal-prove-copies-case``
     - the neighbouring net, the reset-only fault and the buffered data
       input each rejected on ``spare_stall_flop1``, the other copies
       proved
   * - ``make xcheck-metal``
     - XCHECK PASS, no unknown control output in 163 samples
   * - ``make reset-checks REVISION=metal``
     - both reset release runs passed on the ECO RTL
   * - ``make metal-patch-case``
     - the check rejected each planted fault (four kinds, the copy's
       neighbouring net among them)
   * - ``make metal-shortfall-case``
     - with the stall site's NAND2 spares held back, the spills from the
       stall site were reported ("short"); with no NAND2-capable spare the
       mapping ended with exit 2 and a SHORTFALL line and wrote no netlist
   * - ``make metal-masks-gds``
     - passed: 12 of 41 layers change (V1 to V6, M2 to M7), M1 and every
       base layer unchanged, 302 s

CI on a clean clone of commit ``9706150`` (the code of release 1.2; later
commits add documents and records) with an empty HOME: 17 steps passed,
none failed, 22 minutes 50 seconds beside this sign-off run.

Sign-off
--------

``signoff run signoff/yelm_vlsu.toml -D revision=metal --record -j 10`` on
K15's layout (commit ``9706150``'s stage and settings), both modes, 53
minutes beside the checks above and a CI run: ``SIGNOFF PASS yelm_vlsu-metal:
29 passed``; antenna, rebuilt, levels, faults and record had nothing to
judge. Its figures went to ``runs/signoff.csv``. ``files.synth`` is the
metal patch's own netlist and ``[[retimed]]`` names the three registers
whose AND the copies moved (specification, Metal-only ECO revision, Frozen
items and their checks); ``rtl`` proved all 9,188 registers' next states
and 2,060 outputs equal to the ECO RTL, and ``equiv`` found the layout equal
to the patch's netlist. Lines from its report::

  setup/func/SS   0.033575 ns, spare_stall_flop1/QN to u_issue.u_ptrfile.addr_q[6][1]$_DFFE_PP_/D
  hold/func/FF    0.005403 ns, core_st_data[249] to u_store_align.in_data[249]$_DFF_P_/D
  hold/shift/FF   0.005434 ns, core_st_data[249] to u_store_align.in_data[249]$_DFF_P_/D
  frozen          ports, pins, pin_order, outline, clock_tree, placement, base_layers: 0 changes
  cells           0 added, 7 removed, 0 resized, 0 moved; 118 nets rerouted
  drop/VSS        2.1043 % (at most 3)
  gatesim         22 of 22 runs pass from seed1, seed2, seed3 and all ones, guard, core_reset and dma_reset among them

The frozen figures count a cell only while one of its pins is on a net, so
the seven tie cells whose every load the patch took read as removed:
``spare_arbiter_tie0``, ``spare_stall_tie0``, ``tie2``, ``tie3`` and
``tie5``, ``_58935_`` and ``u_issue.waiting_q[0]$_DFF_P__13738``. They stay
placed, as the placement and base-layer items and ``make check-metal``
confirm (``k16_metal_views.rst``).

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - R20b
     - E2
     - K1
     - K15
   * - Verdict
     - PASS
     - PASS
     - FAIL (slack)
     - PASS
   * - Setup at SS, func (ps)
     - +97.3
     - +97.3
     - -144.3
     - +33.6
   * - Setup at TT / FF, func (ps)
     - +323.7 / +406.9
     - +323.8 / +407.1
     - +268.8 / +406.7
     - +324.1 / +407.0
   * - Hold at FF, func / shift (ps)
     - +5.5 / +5.6
     - +5.3 / +5.4
     - +5.7 / +5.7
     - +5.4 / +5.4
   * - Setup at SS, shift (ps)
     - +6,319.8
     - +6,319.8
     - +6,319.8
     - +6,319.8
   * - IR drop, worst rail
     - 2.10%
     - 2.10%
     - 2.10%
     - 2.10%
   * - Power at TT, workload (mW)
     - 78.8
     - 78.8
     - 78.8
     - 78.8

Open
----

- The flow's timing misses by 14.1 ps at SS where sign-off passes by 33.6:
  the metal revision's margin rests on sign-off's timing, and a further
  change of the guard would not fit the spares near the pending loads.
- The mapping's estimate has no required time at a taken flop's data input
  (MC-3), and no capture or pattern check exists for the copies (MC-8).
- The hand-off views carry the flow's timing (``doc/integration.rst``).

Release 1.2 on a clean checkout
-------------------------------

``make signoff`` on a fresh clone of release 1.2 (commit ``5fd6412``) with
``build/`` empty, 8 threads, 2026-12-21 01:29 to 05:06 (217 minutes): the
metal stage's description and DEF came out byte for byte as K15's in the
working build (md5 ``922b086`` and ``849faef``), its own checks all passed,
and its sign-off ended ``SIGNOFF PASS yelm_vlsu-metal: 30 passed`` with the
record check passing 20 of 20 items, after ``SIGNOFF PASS`` for the base (29)
and the ECO revision (30). The metal stage and its own checks took 27
minutes and its sign-off 42.
