===========================
Yelm-VLSU integration notes
===========================

``yelm_vlsu`` goes into the DSP tile as one hard block of 169.128 x 277.83
um, with twelve SRAMs inside, signals on M1 to M7 and its supply pins on M8.
It faces the core on its west edge and the tile router on its east edge, and
its clocks and scan ports enter on the south edge. The ports themselves are
described in the *Yelm-VLSU interface* document. The block comes in two
revisions, the base revision and the ECO revision with the DMA starvation
guard. They have the same outline, pins and clock tree, and the tile takes the
views of one of them (`Two revisions`_).

``make handoff`` writes the views that the tile needs into
``build/handoff/``. They are made from the final database
(``build/final/yelm_vlsu.odb``) and its GDS, and the target depends on
nothing else, so it rebuilds no stage when the final database is up to date
(when it is not, make rebuilds it first, as for any other target). It takes
about a minute, in six short layout sessions of four threads each
(``HANDOFF_THREADS``). ``make handoff REVISION=eco`` writes the same files
for the ECO revision into ``build/eco/handoff/``, from the ECO layout
(``build/eco/final/yelm_vlsu.odb``) and its GDS.

The figures in these notes are read from the base views of run R20 in
``build/handoff/``, made from that run's final database, unless a figure
names another run. The delivered base layout is R20b, which is R20 with two
cells resized by the hold stage's slew repair in the west strip, and the
ECO figures come from the ECO layout on R20, which the ECO on R20b repeats
with the same patch. These two differences were not measured again in the
views. The flow's final report of R20 gives a worst setup slack of 90.0 ps
at SS and a worst hold slack of 10.1 ps at FF, and the sessions that wrote
the timing models gave 90.0 ps and 8.1 ps. The whole sign-off of R20b gives
97.3 ps and 5.5 ps (``runs/r20_base_closure.rst``). A rebuild of the final
database can move the figures by tens of picoseconds (R19 moved the latest
``core_*`` output by 65 ps at SS), so the views of a rebuild must be
measured again and are then the reference.

Views
=====

.. list-table::
   :header-rows: 1
   :widths: 14 30 10 46

   * - View
     - File
     - Corner
     - How it is made
   * - Layout
     - ``yelm_vlsu.gds``
     -
     - A copy of the final GDS. The standard cells are merged from the kit's
       layout, and the SRAMs are empty cells (see below).
   * - Abstract
     - ``yelm_vlsu.lef``
     -
     - ``write_abstract_lef`` on the final database, after the keep-out's
       M1 to M4 obstructions are taken out of the session's copy
   * - Netlist
     - ``yelm_vlsu.v``
     -
     - ``write_verilog`` without tap and filler cells and without supply
       connections, the same netlist as the final stage's
   * - Constraints
     - ``yelm_vlsu_func.sdc``, ``yelm_vlsu_shift.sdc``
     - SS
     - ``write_sdc`` after ``constraints/func.sdc`` or ``shift.sdc`` is read
       on the final database with its clock tree, one session for each mode
   * - Timing model
     - ``yelm_vlsu_ss.lib``, ``yelm_vlsu_tt.lib``, ``yelm_vlsu_ff.lib``
     - each
     - ``write_timing_model`` in a session that has only that corner's
       libraries loaded, on freshly extracted parasitics, in functional mode
   * - Parasitics
     - ``yelm_vlsu_ss.spef``, ``yelm_vlsu_tt.spef``, ``yelm_vlsu_ff.spef``
     - each
     - ``extract_parasitics`` with the kit's rules, in the same session as
       the model

The corners are the kit's: SS at 0.63 V and 100 C, TT at 0.70 V and 25 C, FF
at 0.77 V and 0 C. The kit has one set of extraction rules, so the three SPEF
files hold the same parasitics and differ only in the rounding of a few
values. The logs of the sessions are kept in ``build/handoff/work/``.

The written constraints need nothing else to be read. The block's own files
take their port budgets from the mean clock arrival at the registers, which
the sign-off command's SDC procedures measure. ``write_sdc`` puts that down as
``-reference_pin`` on the register that the tree clocks nearest the mean, so
the budgets in the written files count from a named clock pin of the
netlist.

Timing models
=============

Each model is written from a copy of the functional constraints from which
every ``set_driving_cell`` line is filtered out at build time
(``build/handoff/work/model.sdc``). A driving cell on a clock port would
otherwise be counted into every arc of the model, and the tile would then
read hold at the block's ports as better than it is. The copy keeps the
clocks, the case analysis, the derates and the budgets. Each model is written
in a session with one corner loaded, because a model written with several
corners loaded takes the slow corner's clock-to-output at the fast corner too,
which hides hold misses at the tile.

Every arc counts from the block's pins. Clock-to-output runs from the edge at
``clk_core`` or ``clk_dma`` to the output pin, and the setup and hold of an
input are taken against the edge at the clock pin. The block's clock
insertion delay is therefore inside the arcs, and the models are meant for
propagated clocks at the tile. With ideal clocks the timer adds the block's
clock tree path to the checks once more. The minimum and maximum clock tree
paths of each clock pin give that insertion delay to the tile's tree
builder.

Three things differ from a plain cell model, and the tile's constraints must
allow for them:

* The models contain the block's on-chip variation (5% early and late, 10% on
  the SRAMs, which have a typical view only). Set the derate of the block's
  instance to 1.0 in the tile, or a global derate counts it twice (a late
  derate of 1.05 added 34.1 ps to the clock-to-output of ``core_stall`` in
  the SS model of R20).
* The models contain no clock uncertainty. The tile applies its own.
* ``scan_en`` is held at 0 in functional mode, so it has no arcs. In scan
  shift both clocks run at 10 ns (``yelm_vlsu_shift.sdc``), and the block's
  shift paths met setup with 6.4 ns to spare at SS, read flat on the views
  of R20 (the flow's shift report of R20 gives 6.3 ns).

The Liberty area of the cell is the area of its standard cells and SRAMs, not
the outline. The outline is in the abstract.

Clocks and latency
==================

``clk_dma`` is ``clk_core`` divided by two at the tile clock root and enters
on its own pin. Its rising edges must fall on every second ``clk_core``
rising edge at the block's pins, because paths between the two clocks are
timed as synchronous paths of one core period and the block has no
synchronizers. Inside the block the mean arrival of ``clk_core`` is 9.0 ps
later than that of ``clk_dma`` at SS, 9.9 ps at TT and 11.5 ps at FF in the
table below. The flow's clock report, read with the constraints' driving
cell on each clock port, gives 4.5 ps at SS and 9.7 ps at FF (run R20). The
tile should therefore aim each clock pin at its own mean.

The tile's tree must reach each clock pin early by the block's insertion
delay, so that the block's registers are clocked together with the tile's.
The table gives the block's insertion delay at each corner in ps, from the
clock pin to the registers. The mean is that of the registers' clock pins
(clock gates and SRAMs aside), read flat on the hand-off netlist and SPEF
with the written constraints, without a driver on the clock port and at a
sharp edge. The minimum and maximum are the clock tree paths of the Liberty
files at a sharp input edge. The minimum of ``clk_core`` is an SRAM clock
pin, which the block clocks up to about 65 ps before its registers on purpose
(205.7 ps against the mean of 271.0 ps at SS).

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Corner
     - ``clk_core`` mean
     - min
     - max
     - ``clk_dma`` mean
     - min
     - max
   * - SS
     - 271.0
     - 202.4
     - 305.9
     - 262.0
     - 248.9
     - 319.0
   * - TT
     - 202.0
     - 156.2
     - 231.4
     - 192.1
     - 182.9
     - 227.2
   * - FF
     - 164.0
     - 131.2
     - 190.3
     - 152.5
     - 144.9
     - 174.1

Port budgets
============

The block was built to these budgets. They count from the mean clock arrival
at the block's registers, so in the tile they count from the mean arrival at
the tile's registers once the two trees are balanced.

.. list-table::
   :header-rows: 1
   :widths: 30 12 16 16 26

   * - Ports
     - Edge
     - Input delay
     - Output delay
     - Clock
   * - ``core_*``
     - west
     - 470 ps
     - 530 ps
     - ``clk_core``, 1.176 ns
   * - ``dma_*``
     - east
     - 1.15 ns
     - 1.15 ns
     - ``clk_dma``, 2.352 ns
   * - ``scan_in``, ``scan_out``
     - south
     - 470 ps
     - 530 ps
     - ``clk_core`` for chains 0 to 11, ``clk_dma`` for 12 to 15

The models give the figures at the pins. The table lists the worst of each
port group and a few single ports, read with propagated clocks whose edge
reaches the block's clock pins at time zero, zero port delays and the block's
own loads (4 fF on ``core_*`` outputs, 8 fF on ``dma_*`` outputs). Setup and
hold are the time for which the data must be stable before and after the
clock edge at the pin (a negative setup means that the data can arrive after
that edge).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure (ps)
     - SS
     - TT
     - FF
   * - ``core_stall`` clock-to-output, late / early
     - 681.4 / 590.3
     - 477.3 / 416.0
     - 362.4 / 317.1
   * - ``dma_wr_ready`` clock-to-output, late / early
     - 623.6 / 521.4
     - 428.1 / 364.2
     - 317.8 / 271.2
   * - ``core_*`` outputs, latest / earliest
     - 707.1 / 405.5
     - 491.3 / 292.2
     - 369.0 / 225.0
   * - ``dma_*`` outputs, latest / earliest
     - 649.4 / 395.9
     - 443.5 / 281.7
     - 326.3 / 216.9
   * - ``core_ld0_ptr[0]`` setup / hold
     - 196.0 / 171.7
     - 97.7 / 134.4
     - 43.0 / 118.8
   * - ``core_*`` inputs, worst setup / hold
     - 216.9 / 210.3
     - 112.1 / 161.8
     - 56.0 / 136.2
   * - ``dma_*`` inputs, worst setup / hold
     - 324.2 / 214.2
     - 214.8 / 157.1
     - 154.2 / 124.9

For example, at SS a ``core_*`` input that meets its budget arrives 470 ps
after the mean register clock, which is 741 ps after the edge at the pin.
The worst setup at the pin needs it by 924 ps (1,176 ps less the worst setup
and the 35 ps uncertainty), which leaves 183 ps. The worst hold at the pin is
210 ps at SS, less than the 271 ps by which the tile clocks the pin early, so
a tile register that launches on the same edge changes the input only after
the block has taken it.

Pins, power and the keep-out
============================

.. list-table::
   :header-rows: 1
   :widths: 16 44 12 28

   * - Edge
     - Pins
     - Count
     - Layer
   * - west
     - ``core_*``
     - 2,145
     - M4
   * - east
     - ``dma_*``, south of the keep-out
     - 1,053
     - M4
   * - south
     - ``clk_core``, ``clk_dma``, ``scan_en``, ``scan_in``, ``scan_out``
     - 35
     - M5
   * - whole die
     - ``VDD``, ``VSS``
     - 13 straps each
     - M8

The supply pins are the block's M8 straps, 1.6 um wide, one ``VDD`` and one
``VSS`` strap in every 21.6 um, running east to west over the whole core. The
tile grid lands on them from M9. Nothing else of the block is on M8, and
nothing is on M9. The block's own static drop, measured from these pins, is
2.11% of the supply in the sign-off of run R19 (an estimate, see the
*Yelm-VLSU specification*), so the tile grid above the block has the rest of
the 3%. The views hold no power data, so this figure was not measured again
on R20. R20 keeps R19's power grid and SRAMs.

The keep-out is the 30 x 30 um at the northeast corner of the die (x from
139.128 to 169.128 um and y from 247.83 to 277.83 um). The block has no cells,
no pins and no wires on M1 to M4 there, and the abstract has no M1 to M4
obstruction there either, so the tile's process and thermal monitor can be
placed and wired there on those layers.
The outline in the abstract is still the whole rectangle, so the tile must
allow the monitor's instance to overlap the block's outline in that corner.
M5 to M8 are used by the block over the corner (signal wires and the M8
straps), and the abstract obstructs them there.

SRAMs in the GDS
================

The kit has no layout for ``fakeram_256x128``. The block's GDS therefore holds
each of the twelve SRAM instances as a reference to an empty cell of that
name, which sign-off reads as a black box of its LEF pins. The tile's GDS
merge must fill that cell with the SRAM's layout at the top level, or the mask
data has no memories. The SRAM's LEF and Liberty are the kit's own
(``fakeram_256x128.lef`` and ``fakeram_256x128.lib`` in the platform), and
the timing of the SRAM paths rests on its typical view with a 10% derate, so
it is an estimate.

Two revisions
=============

Both revisions are delivered. The ECO revision is the base layout of run R20b
with the DMA starvation guard patched in (*Yelm-VLSU specification*, section
Functional ECO revision).

.. list-table::
   :header-rows: 1
   :widths: 12 10 30 24 24

   * - Revision
     - Run
     - Command
     - Views
     - Made from
   * - base
     - R20b
     - ``make handoff``
     - ``build/handoff/``
     - ``build/final/``
   * - ECO
     - E1
     - ``make handoff REVISION=eco``
     - ``build/eco/handoff/``
     - ``build/eco/final/``

The outline, pins, constraints and clock tree of the two revisions are the
same. We compared the two sets of views as follows:

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Item
     - Compared
     - Result
   * - Outline and pins
     - ``yelm_vlsu.lef`` of both, everything before the obstructions, with
       ``diff``
     - Identical: the size, the 3,233 signal pins and the ``VDD`` and ``VSS``
       straps, each with the same shapes and layers
   * - Obstructions
     - The obstruction rectangles of both abstracts, layer by layer
     - M1 and M8 identical. 515 of the 17,882 metal rectangles differ, all
       on M2 to M7, and 231 of the 17,529 implant rectangles, spread over
       most of the core where the patch placed cells and routed nets again.
       Neither abstract has an M1 to M4 obstruction in the keep-out.
   * - Constraints
     - ``yelm_vlsu_func.sdc`` and ``yelm_vlsu_shift.sdc`` of both, with
       ``diff``
     - Identical, including the register that the port budgets count from
   * - Clock tree
     - The netlists, traced from ``clk_core`` and ``clk_dma`` through
       buffers, inverters and clock gates to every sink
     - The same 729 cells on the same nets, and 9,937 sinks in each. On one
       leaf net (``clknet_leaf_61_clk_core``) the four spare flops of the
       stall site are the guard's four registers in the ECO revision.
   * - Layout
     - ``yelm_vlsu.gds`` of both
     - One top cell of 169.128 x 277.83 um and twelve empty SRAM cells in
       each

The netlist, the SPEF and the GDS differ by the patch, and the timing models
differ as below.

Behaviour at the ports
----------------------

In the base revision DMA ranks below every core request, so loads that use
DMA's banks in every cycle hold a DMA request off for ever, and every later
DMA write, configuration packet and read waits behind it. In the ECO revision
a DMA request that is not granted in its first eight cycles (``p`` to
``p+7``) is granted in ``p+8``. In that cycle ``core_stall`` is high, no core
request is in AG and the bundle at the ports is not taken, even when no core
request lost a bank. The wait of a DMA request is therefore bounded, and the
guard takes at most one core cycle in ten. For the core this is an ordinary
stall, and the bundle is presented again in the next cycle. The *Yelm-VLSU
interface* (section DMA starvation and the guard) gives the cycles at the
ports.

Timing
------

We compared the timing models of the two revisions pin by pin at each
corner, under the top of `Checks of the views`_: clock-to-output late and
early at every output, setup and hold at every input at a sharp edge, and the
clock tree paths and the minimum period of each clock pin. Every ``dma_*``
figure, the setup and hold of the scan inputs and every clock tree path
agree within 0.2 ps. The table gives what differs, as ECO minus base in ps.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - SS
     - TT
     - FF
   * - ``core_stall`` clock-to-output, late / early
     - +4.6 / +5.4
     - +3.2 / +3.4
     - +2.3 / +2.4
   * - Other ``core_*`` outputs, largest change
       (``core_cf_rdata[232]``)
     - +2.1
     - +1.6
     - +1.1
   * - ``core_*`` input setup, largest change
     - +4.3
     - +3.7
     - +2.5
   * - ``core_*`` input hold, largest change
     - -3.1
     - -2.1
     - -1.6
   * - ``core_*`` inputs, worst setup / hold of the group
     - +2.5 / 0.0
     - +1.8 / 0.0
     - +1.2 / 0.0
   * - ``clk_core`` minimum period
     - +57.1
     - +13.2
     - 0.0

The largest input changes are at ``core_ld0_ptr[1]`` (setup at SS),
``core_cf_ptr[0]`` (setup at TT and FF) and ``core_ld1_imm[0]`` (hold). At
each corner 89 of the 601 ``core_*`` inputs and 43 to 52 of the 1,544
``core_*`` outputs change by 0.05 ps or more. The ECO model's ``core_stall``
at SS is 686.0 / 595.7 ps and its worst ``core_*`` input setup 219.4 ps.
The minimum period is the block's own worst register path: at SS it is
1,143.1 ps in the ECO model against 1,086.0 ps in the base, because the
ECO's worst setup slack at SS, from ``replay_q`` to the clock gate of pointer
entry 12, is 32.9 ps against 90.0 ps in the sessions that wrote the models.
Both stay below the 1,176 ps period.

Choosing a revision
-------------------

The tile takes one revision's GDS, abstract, netlist, timing models, SPEF
and constraints as one set, all from ``build/handoff/`` or all from
``build/eco/handoff/``. The views of one revision must never be mixed with
the other's. The abstract's pins and the constraints are the same, but the
GDS, netlist and SPEF differ by the patch's cells and wires, and the base
models miss the ECO's ``core_stall`` timing and minimum period.

With the base revision, firmware must leave cycles without a coefficient
read, and without loads on the banks that DMA needs, for DMA to make progress
(*Yelm-VLSU specification*, section DMA starvation in the base revision). The
ECO revision lifts that rule at the cost of the guard's stall.

Checks of the views
===================

We checked the base views of run R20 as follows:

* The abstract is 169.128 x 277.83 um and has the 3,233 signal pins of the
  netlist's ports, with the same names, and the two supply pins with 13 M8
  straps each. Every ``core_*`` pin (2,145) and every ``dma_*`` pin (1,053)
  is on M4 on the west and east edge, every clock and scan pin (35) on M5 on
  the south edge, and none is in the keep-out. The abstract has no M1 to M4
  obstruction over the keep-out, and it obstructs M5 to M8 there.
* Each timing model was read into OpenSTA under a small top that
  instantiates the block from its Liberty and ties every port to a top port.
  The clock-to-output figures above come from that top. The setup and hold
  figures are the models' constraint tables at a sharp edge on both pins,
  which that top gave too for the three ports we tried at SS. Every figure
  in the port table falls from SS to TT to FF.
* The abstract and the SS model were read into OpenROAD under the same top.
  The instance takes its 169.128 x 277.83 um outline and 3,235 pins from the
  abstract, and ``core_stall`` times at 681.4 ps as in OpenSTA.
* The netlist, the SPEF and the written functional constraints were read
  flat into OpenSTA. The worst setup slack at SS was 91.0 ps and the worst
  hold slack at FF 9.6 ps, against 90.0 and 8.1 ps in the sessions that
  wrote the models, which have no driver on the ports.
* The GDS is a copy of the final GDS. It has one top cell, ``yelm_vlsu``, of
  the die's size, and twelve instances of the empty SRAM cell.

The ECO views were compared with the base views as in `Two revisions`_, and
read the same ways. Their flat timing gave 32.9 ps of setup slack at SS and
9.6 ps of hold slack at FF, and under the top in OpenROAD ``core_stall``
timed at 686.0 ps.

Not checked: the views in a real tile (flat timing of the tile against its
timing with these models, the tile's DRC and LVS with the SRAM layout
merged), and the ``[[macro]]`` and ``levels`` checks of the sign-off command,
which need a tile configuration. The IR drop was not measured on R20 (see
`Pins, power and the keep-out`_).
