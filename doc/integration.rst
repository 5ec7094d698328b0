===========================
Yelm-VLSU integration notes
===========================

``yelm_vlsu`` goes into the DSP tile as one hard block of 169.128 x 277.83
um, with twelve SRAMs inside, signals on M1 to M7 and its supply pins on M8.
It faces the core on its west edge and the tile router on its east edge, and
its clocks and scan ports enter on the south edge. The ports themselves are
described in the *Yelm-VLSU interface* document.

``make handoff`` writes the views that the tile needs into
``build/handoff/``. They are made from the final database
(``build/final/yelm_vlsu.odb``) and its GDS, and the target depends on
nothing else, so it rebuilds no stage when the final database is up to date
(when it is not, make rebuilds it first, as for any other target). It takes
about a minute, in six short layout sessions of four threads each
(``HANDOFF_THREADS``).

The figures in these notes are read from the views of run R19, the final
database that passed sign-off. The flow's final report of that run gives a
worst setup slack of 67.0 ps at SS and a worst hold slack of 6.6 ps at FF,
and the sign-off gave 86.6 ps and 2.9 ps. A rebuild of the final database
can move the figures by tens of picoseconds (R19 moved the latest ``core_*``
output by 65 ps at SS), so the views of a rebuild must be measured again and
are then the reference.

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
  instance to 1.0 in the tile, or a global derate counts it twice (it added
  35 ps to the clock-to-output of ``core_stall`` at SS).
* The models contain no clock uncertainty. The tile applies its own.
* ``scan_en`` is held at 0 in functional mode, so it has no arcs. In scan
  shift both clocks run at 10 ns (``yelm_vlsu_shift.sdc``), and the block's
  shift paths met setup with 6.3 ns to spare.

The Liberty area of the cell is the area of its standard cells and SRAMs, not
the outline. The outline is in the abstract.

Clocks and latency
==================

``clk_dma`` is ``clk_core`` divided by two at the tile clock root and enters
on its own pin. Its rising edges must fall on every second ``clk_core``
rising edge at the block's pins, because paths between the two clocks are
timed as synchronous paths of one core period and the block has no
synchronizers. Inside the block both trees end at nearly the same mean
arrival, within 4 ps at SS and 5 ps at FF in the table below.

The tile's tree must reach each clock pin early by the block's insertion
delay, so that the block's registers are clocked together with the tile's.
The table gives the block's insertion delay at each corner in ps, from the
clock pin to the registers, read on the extracted parasitics without a
driver on the clock port. The minimum and maximum are the clock tree paths of
the Liberty files at a sharp input edge. The minimum of ``clk_core`` is an
SRAM clock pin, which the block clocks up to about 70 ps before its registers
on purpose.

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
     - 281
     - 213
     - 317
     - 285
     - 271
     - 305
   * - TT
     - 208
     - 162
     - 236
     - 207
     - 196
     - 223
   * - FF
     - 168
     - 131
     - 194
     - 163
     - 153
     - 176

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
     - 691.0 / 582.5
     - 484.3 / 411.4
     - 367.2 / 311.2
   * - ``dma_wr_ready`` clock-to-output, late / early
     - 604.8 / 522.0
     - 419.7 / 370.6
     - 316.0 / 280.0
   * - ``core_*`` outputs, latest / earliest
     - 771.1 / 416.0
     - 544.3 / 298.2
     - 414.8 / 232.3
   * - ``dma_*`` outputs, latest / earliest
     - 616.3 / 421.5
     - 426.2 / 298.5
     - 319.7 / 228.4
   * - ``core_ld0_ptr[0]`` setup / hold
     - 158.1 / 183.8
     - 77.4 / 143.4
     - 35.4 / 123.2
   * - ``core_*`` inputs, worst setup / hold
     - 214.7 / 196.1
     - 115.8 / 155.8
     - 63.1 / 135.8
   * - ``dma_*`` inputs, worst setup / hold
     - 328.4 / 211.3
     - 210.5 / 160.7
     - 145.7 / 131.6

For example, at SS a ``core_*`` input that meets its budget arrives 470 ps
after the mean register clock, which is 751 ps after the edge at the pin.
The worst setup at the pin needs it by 926 ps (1,176 ps less the worst setup
and the 35 ps uncertainty), which leaves 175 ps. The worst hold at the pin is
196 ps at SS, less than the 281 ps by which the tile clocks the pin early, so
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
the 3%.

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

Checks of the views
===================

We checked the views of run R19 as follows:

* The abstract has the 3,233 signal pins of the netlist's ports, with the
  same names, and the two supply pins. Every ``core_*`` pin is on the west
  edge, every ``dma_*`` pin on the east edge and every clock and scan pin on
  the south edge, and none is in the keep-out. The abstract has no M1 to M4
  obstruction over the keep-out.
* Each timing model was read into OpenSTA under a small top that instantiates
  the block from its Liberty and ties every port to a top port. The figures
  above come from that top. Every figure in the port table falls from SS to
  TT to FF.
* The abstract and the SS model were read into OpenROAD under the same top.
* The netlist, the SPEF and the written functional constraints were read
  flat into OpenSTA. The worst setup slack at SS was 68.8 ps and the worst
  hold slack at FF 6.6 ps, against 62.9 and 6.6 ps in the layout sessions
  that wrote the views.
* The GDS has one top cell, ``yelm_vlsu``, of the die's size, and twelve
  instances of the empty SRAM cell.

Not checked: the views in a real tile (flat timing of the tile against its
timing with these models, the tile's DRC and LVS with the SRAM layout merged),
and the ``[[macro]]`` and ``levels`` checks of the sign-off command, which
need a tile configuration. The ECO revision has no views yet. It will need
its own, made the same way from its own final database.
