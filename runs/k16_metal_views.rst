==========================================================
K16: the metal revision's timing in the flow and in sign-off
==========================================================

Release 1.2 signs off the metal revision, run K15, with +33.6 ps of setup
at SS. The flow reads the same endpoint at -14.1 ps, and the SS timing model
of the hand-off views, written by the flow, gives ``clk_core`` a minimum
period of 1,190.1 ps. On the base the two agree within 7.3 ps (R20b: flow
+90.0, sign-off +97.3). This record takes the difference apart, tries to
close it in the layout (runs K16a to K16g), and accounts for two smaller
faults of release 1.2's records: the seven cells that sign-off's frozen
figures count as removed, and the clock item of ``make check-metal``.

Method
------

The path is ``spare_stall_flop1/QN`` to ``u_issue.u_ptrfile.addr_q[6][1]``.
It was timed four ways, each in a session of its own with the SS libraries
alone and ``constraints/func.sdc`` with propagated clocks:

* the flow as it stands: the layout tool's timer on its own database and
  its own extraction (``build/metal/final/yelm_vlsu.odb`` and ``.spef``);
* the same, with ``set_joint_inputs 0`` (below);
* the layout tool's timer with joint inputs off, on sign-off's SS
  parasitics (``build/signoff/yelm_vlsu-metal/parasitics/SS.spef``);
* OpenSTA on sign-off's own database and parasitics, which is what
  sign-off's timing check reads.

The same was done on R20b's worst path (``u_ingress.in_select[93]`` to
``u_issue.u_ptrfile.addr_q[22][6]``). Each net's resistance, grounded and
coupling capacitance were summed from both SPEF files for all 52,374 nets.

Cause
-----

.. list-table:: Setup slack at SS (ps)
   :header-rows: 1

   * - Timing
     - K15's path
     - R20b's path
   * - Flow: its timer and extraction
     - -14.1
     - +90.0
   * - Flow, joint inputs off
     - +6.1
     - +90.9
   * - Flow's timer, joint inputs off, sign-off's parasitics
     - +33.3
     - +97.2
   * - Sign-off (OpenSTA, sign-off's parasitics)
     - +33.6
     - +97.3

Two causes add up, and neither is special to the patch's wires.

**Joint inputs, 20.2 ps.** The flow's timer times a gate whose inputs carry
one net as if those inputs switch together. OpenSTA takes each Liberty arc
alone, with the other inputs steady. The path passes three such gates of the
base netlist: ``_40079_`` (AO32x2, A3 and B1 on ``_13610_``), ``_45733_``
(AO332x1, A1, B1 and C1 on ``net16106``) and ``_45734_`` (AO331x1, A2 and A3
on ``net15776``). At ``_40079_`` alone the flow reads 92.9 ps and OpenSTA
79.1 ps for the same input transition and load. The other two make the
flow's worst route run through ``_45724_``, ``_45735_`` and ``_45733_``,
where OpenSTA's runs through ``_45723_`` and two rebuffers. R20b's worst path
has no gate of that kind that matters (0.9 ps).

**Extraction, 27.2 ps.** The flow's extraction reads more capacitance than
sign-off's on nearly every net, base and patch alike, from the same rules
file. It grounds far more of it, and its resistance is 1.4% lower (sign-off
sets its own via resistances):

.. list-table:: All nets of K15, flow against sign-off
   :header-rows: 1

   * - Nets
     - Total C
     - Grounded C
     - Coupling C
     - R
   * - 52,264 base nets
     - +5.1%
     - +55.6%
     - -24.3%
     - -1.4%
   * - 110 nets that the patch routes
     - +6.8%
     - +62.4%
     - -28.8%
     - -1.5%

By size the patch's nets read 1 to 2 points above base nets of the same
capacitance (5 to 20 fF: median +6.0% against +4.5%). Their resistance
agrees with sign-off's as the base's does, so both read the same wires and
vias. The wires that the ECO route holds as special wires exist only inside
that route's session. The stage copies the routed nets back as ordinary
wires, and sign-off reads those from the DEF.

The difference costs more on K15's path than on R20b's because the patch's
cells are x1 spares on long wires. ``spare_stall_flop1`` drove 18 fF with a
280 ps transition, and ``spare_stall_nor5`` 10.5 fF to ``_38763_`` 62 um
away. On such stages a few per cent of capacitance moves the delay and the
next stage's input transition.

.. list-table:: Stages of K15's path (ps): flow / sign-off
   :header-rows: 1

   * - Stage
     - Delay
     - Output transition
     - Net C (fF)
   * - Launch clock at ``spare_stall_flop1/CLK``
     - 304.4 / 308.2
     - 33.1 / 31.6
     -
   * - ``spare_stall_flop1/QN`` (SDFHx1)
     - 209.1 / 204.5
     - 279.8 / 272.0
     - 11.67 / 11.12
   * - ``spare_stall_nor5/Y`` (NOR2x1)
     - 153.4 / 145.9
     - 184.7 / 174.3
     - 9.89 / 9.24
   * - ``_38763_/Y`` (AO22x2)
     - 97.3 / 94.6
     - 105.1 / 102.2
     - 12.44 / 11.83
   * - ``_40079_/Y`` (AO32x2, joint inputs)
     - 92.9 / 79.1
     - 41.9 / 38.5
     - 1.75 / 1.60
   * - ``_40208_/Y`` (AND3x1)
     - 62.6 / 60.6
     - 86.8 / 83.3
     - 4.99 / 4.68
   * - ``spare_stall_nand7/Y`` (NAND2x1)
     - 49.6 / 47.3
     - 76.7 / 72.4
     - 3.85 / 3.55
   * - ``_41214_/Y`` (AND3x2)
     - 73.5 / 71.2
     - 121.4 / 117.3
     - 15.89 / 15.09
   * - Tail from ``_41214_/Y`` to the D pin
     - 279.8 / 268.0
     -
     -
   * - Capture clock at the register, less one period
     - 267.7 / 270.7
     -
     -
   * - Common-path credit
     - 10.7 / 10.9
     -
     -

Net capacitance is the SPEF's wire capacitance without pins. The tails
differ in route (above), and wire delays at the input pins agree within
0.3 ps on every stage. The clock paths differ by a few ps each way, since
the clock nets read up to 12% more capacitance in the flow (median of 654
clock nets).

Which figure is right
---------------------

For the timers the two gates of the joint-input kind were simulated in ngspice
on the kit's cell netlists and BSIM-CMG models at SS, 0.63 V and 100 C
(``python3 scripts/joint_inputs_spice.py DIR``, 26 decks in 35 s). The tied
inputs were driven by one ramp at the path's input transition and load, and
one tied input alone with the other held, beside the Liberty tables at the
same slew and load:

.. list-table:: Delay at SS (ps), 50% to 50%
   :header-rows: 1

   * - Gate, edge of the path
     - One input alone
     - Tied inputs together
     - Liberty, largest arc
     - Flow / sign-off on the path
   * - AO32x2, A3 and B1 falling, Y falling
     - 72.3 to 75.6
     - 88.7
     - 76.9
     - 92.9 / 79.1
   * - AO332x1, A1, B1 and C1 rising, Y rising
     - 57.3 and 58.7 (A1)
     - 30.5
     - 57.1
     - 69.3 / not on its path

At ``_40079_`` the transistors side with the flow: joint switching is 15 to
23% slower than one input, and sign-off's single arc reads that gate about
13 ps short. At ``_45733_`` they side with sign-off, and the flow reads the
gate more than twice as slow as joint switching is. With each gate at its
simulated figure, the path reads about +20 ps on sign-off's parasitics and
about -7 ps on the flow's, so the extraction decides the verdict, and no
figure here says which extraction is nearer. The simulation has no wiring of
the block, a linear ramp in place of the characterisation waveform, and for
the tied inputs only the state with every side input at 1; the bare netlists
read 2 to 8% above the Liberty tables.

Each figure is right for its own model, then, and the tile will see the
flow's. It times the block from the SS model, which the flow's timer writes
on the flow's extraction, so it reads ``clk_core``'s minimum period as
1,190.1 ps. A tile that times the block flat from the netlist and the
delivered SPEF in OpenSTA reads +6.4 ps (joint inputs off, the flow's
extraction). Only a tile that extracts the block's GDS itself reads
sign-off's +33.6 ps.

Runs
----

To pass in the tile's model the layout must gain 14.1 ps in the flow's
timing, with the metal and via masks alone and the spares that are left.
Each trial is ``make metal`` on release 1.2's stage with the setting named
(8 threads, about 4 minutes each); the setup figure is the flow's, at SS.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup SS (ps)
   * - K15
     - release 1.2
     - -14.1
   * - K16a
     - the far readers of ``spare_stall_flop1`` (``spare_arbiter_nor4``,
       ``spare_bridge_nand2`` and ``nand3``) read an inverter of
       ``spare_stall_flop0`` at the arbiter site; every gate placed again
     - -93.9
   * - K16b
     - the same, placed again before the buffering step, which then took
       three fewer buffers
     - -56.5
   * - K16c
     - the same with every other gate on its K15 spare
       (``METAL_SPLIT_COPIES = 1``): the copy's path gains 155 ps (+141.0
       through ``spare_stall_nor5/B``), and the replay register's branch
       leads
     - -12.5
   * - K16d
     - K16c with the patch reading ``net10422`` through its BUFx12f
       (``rebuffer14969``): the mapping changed and the buffer's 12 loads
       were later
     - -33.5
   * - K16e
     - a copy of ``net10422`` on ``spare_stall_flop3`` before the mapping:
       the mapping changed throughout
     - -96.4
   * - K16f
     - K16c with that copy placed after the gates
       (``METAL_LATE_COPIES = net10422=spare_stall_flop3``): its data input
       loads ``spare_arbiter_nor0``, which feeds the replay register
     - -29.1
   * - K16g
     - the copy on ``spare_bridge_flop0`` instead: 9 loads, 23.6 fF and a
       365 ps transition from a x1 output
     - -121.7

K16c comes nearest. Its worst path starts at the replay register, whose
inverted output ``net10422`` (an INVx3) carries eight of the patch's loads at
the stall site beside its own five (33 fF, 145 ps). Relieving that net needs
a driver at the stall site, and the site's inverters, buffers and NOR2 are
all taken. A copy on the last free flop there loads the replay register's
own data input (K16f), and one at the bridge site is too far (K16g). No
further change of wires alone was found, so the metal revision keeps K15's layout.
The settings of K16c, K16f and K16g stay in ``scripts/metal.mk``, off; K16a,
K16b, K16d and K16e were script changes that were taken out again.

Result
------

The metal revision stays K15, signed off at +33.6 ps, with views whose SS
model gives 1,190.1 ps. The integration notes say plainly that these views
do not meet 850 MHz at SS and why (*Yelm-VLSU integration notes*, section
Metal-only revision).

The seven cells
---------------

Sign-off's frozen figures for K15 read ``cells 0 added, 7 removed``. The
seven are tie cells whose every load the patch took: ``spare_arbiter_tie0``,
``spare_stall_tie0``, ``spare_stall_tie2``, ``spare_stall_tie3``,
``spare_stall_tie5``, ``_58935_`` and ``u_issue.waiting_q[0]$_DFF_P__13738``.
The stage removes a net that is left with a driver and no load, so each of
these keeps its place and master with no pin on a net. Sign-off counts a cell
only while one of its pins is connected, so it reports these as removed. Its
placement and base-layer items compare every instance and pass, and
``make check-metal`` finds all 611,704 instances in their places. The
documents now say that no cell is added, moved or resized and that these
seven are left unconnected.

Release
-------

Release 1.2.1 is commit ``348d3a8``. On a fresh clone of it with
``build/`` empty and 8 threads (2026-12-21, 08:59 to 10:38), ``make
signoff-metal`` built the base layout, the ECO patch and the metal stage,
passed every project check of the metal revision and ended::

  SIGNOFF PASS yelm_vlsu-metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
  signoff-metal: the metal revision passed, the project's checks too

in 98 minutes, and ``make handoff REVISION=metal`` wrote the views in 44 s.
The record check passed 20 of 20 items: setup +33.6 ps at SS, hold +5.4 ps
at FF in both modes, frozen with ``cells 0 added, 7 removed`` as before. The
patch's description and netlist, the DEF and every view but the GDS are
K15's byte for byte; the GDS differs only in the dates of its library and
structure headers. An earlier fresh clone of ``46dcf60`` passed the
sign-off too but failed ``metal-masks-gds``, because ``make signoff-metal``
alone built the base database and not its GDS; ``348d3a8`` builds it first.

The clock item
--------------

``make check-metal`` found the taken spare flops by function: data input on a
tie, output on scan inputs alone. ``spare_arbiter_flop0``'s output also feeds
``hold20065``, so it was read as a base register and its clock was not
judged. The check now reads the patch's description (``--patch``) and judges
every flop it lists, and it fails a spare flop that left its tie without
being listed or moved by the patch. On K15 all seven are judged, four on
``clknet_leaf_58_clk_core`` and three on ``clknet_leaf_61_clk_core``.
``make check-metal-case`` adds a listed spare whose output feeds logic and
which sits on a ``clk_dma`` leaf. The old rule passed that case and the new
one fails it, and so do cases with an unlisted spare, a missing or garbled
description and a listed gate.

Not checked
-----------

No field solver says which extraction is nearer, and the transistor-level
check covers two of the three gates, at one state of their side inputs. The
trials were judged on the flow's timing alone. No sign-off ran on K16c,
since it did not close.
