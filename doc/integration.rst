===========================
Yelm-VLSU integration notes
===========================

``yelm_vlsu`` goes into the DSP tile as one hard block of 169.128 x 277.83
um, with twelve SRAMs inside, signals on M1 to M7 and its supply pins on M8.
It faces the core on its west edge and the tile router on its east edge, and
its clocks and scan ports enter on the south edge. The ports themselves are
described in the *Yelm-VLSU interface* document. The block comes in three
revisions: the base revision, the ECO revision with the DMA starvation guard,
and the metal revision, which builds the same guard from the base layout's
spare cells on the metal and via masks alone. They have the same outline,
pins and clock tree, and the tile takes the views of one of them (`Two
revisions`_ and `Metal-only revision`_). For the SoC's faster bin, a speed
grade of the ECO revision's function, ``yelm_vlsu_1ghz``, is laid out anew
for ``clk_core`` at 1.000 ns in the same outline and pins (`1 GHz speed
grade`_).

``make handoff`` writes the views that the tile needs into
``build/handoff/``. They are made from the final database
(``build/final/yelm_vlsu.odb``) and its GDS. ``make handoff REVISION=eco``
writes the same files for the ECO revision into ``build/eco/handoff/``, from
the ECO layout (``build/eco/final/yelm_vlsu.odb``) and its GDS, and ``make
handoff REVISION=metal`` writes them into ``build/metal/handoff/`` from the
metal layout (``build/metal/final/yelm_vlsu.odb``) and its GDS. Each takes
about a minute and a half, in six short layout sessions of four threads each
(``HANDOFF_THREADS``).

Make brings the layout up to date first. A layout stage runs again only when
the content stamp of its inputs changes, and ``NUM_THREADS`` is part of every
stamp, so leave it at the value that built the layout (8, the default).
Given on make's command line, ``NUM_THREADS`` also overrides
``HANDOFF_THREADS``. The GDS merge and the two checks after global routing go
by file dates instead, and run again when a checkout gives
``scripts/merge_gds.py``, ``scripts/check_overflow.py`` or
``scripts/route_demand.tcl`` a later date than their outputs. That changes
no layout, but it rewrites files of the final and global route stages. The
views of R20b and E2 were made with every stamp current and with those
outputs held as they were (make's ``-o`` option).

The delivered layouts are those of release 1.4: run R22 (base), E3 (ECO),
K17 (metal) and G3 (1 GHz grade). ``make handoff`` wrote their views, and
the figures below that name R22, E3, K17 or G3 were read on them:

.. list-table:: Views of release 1.4 (``make handoff``, one session a corner)
   :header-rows: 1

   * - Figure
     - R22 (base)
     - E3 (ECO)
     - K17 (metal)
     - G3 (grade)
   * - ``clk_core`` minimum period, SS / TT / FF (ps)
     - 1,103.1 / 787.0 / 622.2
     - 1,145.4 / 817.3 / 645.6
     - 1,179.2 / 800.5 / 622.1
     - 950.1 / 680.5 / 553.3
   * - ``clk_dma`` minimum period, SS / TT / FF (ps)
     - 1,289.3 / 902.7 / 687.0
     - 1,289.3 / 902.7 / 687.0
     - 1,289.3 / 902.7 / 687.0
     - 1,240.5 / 846.2 / 622.0
   * - Model sessions: worst setup at SS, worst hold at FF (ps)
     - +72.9, +2.4
     - +30.6, +2.4
     - -3.2, +2.4
     - +49.9, +9.9
   * - Sign-off: worst setup at SS, worst hold at FF (ps)
     - +88.0, +6.6
     - +56.5, +6.6
     - +15.6, +6.6
     - +58.6, +6.1

The model sessions read hold with the ``set_driving_cell`` lines taken out,
so the ports switch with no slew; with them, ``make target-slacks`` reads
+4.7 ps at FF on R22 and E3 (``dma_wr_data[110]`` to
``u_dma.wr_skid_data[110]``), and sign-off reads the figures above. Every
other figure in these notes was read on the views of release 1.3 (R20b, E2,
K15 and G2) and has not been read again on the new layouts. Those layouts
were built from the same outline, pins, constraints and flow, but a new
layout moves such figures by tens of picoseconds (R19 moved the latest
``core_*`` output by 65 ps at SS), so a tile must measure the delivered
views again and take them as the reference.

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
files hold the same parasitics. In both revisions the TT and FF files differ
from the SS file in 524 and 748 of its 4.4 million lines, in the numbering
of internal nodes and the last digit of some coupling capacitances. The logs
of the sessions are kept in ``build/handoff/work/`` and
``build/eco/handoff/work/``.

The written constraints need nothing else to be read. The block's own files
take their port budgets from the mean clock arrival at the registers, which
the sign-off command's SDC procedures measure. ``write_sdc`` puts that down as
``-reference_pin`` on the register that the tree clocks nearest the mean, so
the budgets in the written files count from a named clock pin of the
netlist. In both modes and both revisions that pin is
``u_issue.g_agen[0].u_agen.held_address[0]$_DFF_P_/CLK`` for ``clk_core``
and ``u_dma.wr_skid_data[161]$_DFF_P_/CLK`` for ``clk_dma``.

Timing models
=============

Each model is written from a copy of the functional constraints from which
every ``set_driving_cell`` line is filtered out at build time. A driving cell
on a clock port would otherwise be counted into every arc of the model, and
the tile would then read hold at the block's ports as better than it is. The
copy keeps the clocks, the case analysis, the derates and the budgets. Each
model is written in a session with one corner loaded, because a model written
with several corners loaded takes the slow corner's clock-to-output at the
fast corner too, which hides hold misses at the tile.

Both conditions hold in the build as it stands. The Makefile's rule for
``build/handoff/work/model.sdc`` (``build/eco/handoff/work/model.sdc`` for
the ECO revision) removes the ``set_driving_cell`` lines of
``constraints/func.sdc`` with ``grep -v``, and the copies made for R20b and
E2 hold none. The Makefile then runs ``flow/handoff_corner.tcl`` once for
each corner with ``STAGE_CORNERS`` naming that corner alone, and
``flow/setup.tcl`` reads only that corner's 15 cell libraries and the SRAM's.
The session logs of R20b and E2 (``work/corner_ss.log``, ``corner_tt.log``
and ``corner_ff.log``) show each session reading its own corner's libraries
and no other.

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
  R20b's SS model, ``build/handoff/yelm_vlsu_ss.lib``, and 34.2 ps in E2's).
* The models contain no clock uncertainty. The tile applies its own.
* ``scan_en`` is held at 0 in functional mode, so it has no arcs. In scan
  shift both clocks run at 10 ns (``yelm_vlsu_shift.sdc``), and the block's
  shift paths met setup with 6.4 ns to spare at SS, read flat on the views
  of R20b and of E2 (``yelm_vlsu.v``, ``yelm_vlsu_ss.spef`` and
  ``yelm_vlsu_shift.sdc``). The flow's shift reports give 6.3 ns for both
  (``build/final/reports/shift/summary.txt`` and
  ``build/eco/final/reports/shift/summary.txt``).

The Liberty area of the cell is the area of its standard cells and SRAMs
(23,866.4 um2 in R20b's models and 23,872.9 um2 in E2's), not the outline of
46,989 um2. The outline is in the abstract.

Clocks and latency
==================

``clk_dma`` is ``clk_core`` divided by two at the tile clock root and enters
on its own pin. Its rising edges must fall on every second ``clk_core``
rising edge at the block's pins, because paths between the two clocks are
timed as synchronous paths of one core period and the block has no
synchronizers. Inside the block the mean arrival of ``clk_core`` is 9.0 ps
later than that of ``clk_dma`` at SS, 9.9 ps at TT and 11.5 ps at FF in the
table below. The flow's clock report, read with the constraints' driving
cell on each clock port, gives 4.5 ps at SS and 9.7 ps at FF for R20b
(``build/final/reports/clocks_slow.txt`` and ``clocks_fast.txt``) and the
same for E2 (``build/eco/final/reports/``). The tile should therefore aim
each clock pin at its own mean.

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

The table is read on R20b's views in ``build/handoff/``: the means on
``yelm_vlsu.v``, the SPEF of each corner and ``yelm_vlsu_func.sdc`` with its
two ``set_driving_cell`` lines on the clock ports removed, the minimum and
maximum on ``yelm_vlsu_ss.lib``, ``yelm_vlsu_tt.lib`` and
``yelm_vlsu_ff.lib``. E2's views give the same figures to within 0.1 ps.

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
the tile's registers once the two trees are balanced. They are those of
``constraints/func.sdc``, which the written ``yelm_vlsu_func.sdc`` of both
revisions carries.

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
that edge). The table is read on R20b's models
(``build/handoff/yelm_vlsu_ss.lib``, ``yelm_vlsu_tt.lib`` and
``yelm_vlsu_ff.lib``). E2's models differ from them by at most 6.3 ps on the
``core_*`` ports and 0.23 ps on the ``dma_*`` ports, as `Timing`_ gives.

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
the block has taken it. With E2's SS model the worst setup is 221.6 ps,
which leaves 178 ps, and the worst hold is again 210 ps.

Pins, power and the keep-out
============================

The pins are read on ``build/handoff/yelm_vlsu.lef`` of R20b. E2's abstract
has the same pins and straps (`Two revisions`_).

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
2.10% of the supply on the worst rail (``VSS``, 14.7 mV at bank 6's SRAM) in
the whole sign-off of run R20b (``runs/r20_base_closure.rst``). It is an
estimate (see the *Yelm-VLSU specification*), and the tile grid above the
block has the rest of the 3%. The same sign-off gives 78.8 mW for the block
at TT on the workload test. The views hold no power data, so neither figure
was read from them. The first ECO layout, E1, gave 2.10% and 78.8 mW in its
sign-off (``runs/e1_eco_guard.rst``), and E2 gave the same in its own
(``runs/e2_eco_held_wires.rst``). It keeps R20b's power grid and SRAMs.

The keep-out is the 30 x 30 um at the northeast corner of the die (x from
139.128 to 169.128 um and y from 247.83 to 277.83 um in the abstracts of
both revisions). The block has no cells, no pins and no wires on M1 to M4
there, and the abstract has no M1 to M4 obstruction there either, so the
tile's process and thermal monitor can be placed and wired there on those
layers.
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

Both revisions are delivered. The ECO revision is the base layout of run R22
with the DMA starvation guard patched in (*Yelm-VLSU specification*, section
Functional ECO revision). In run E3 the ECO stage added the guard's 65
gates, took the four spare flops of the stall site for its registers,
removed 40 cells, routed the changed nets with every other wire held (one
held net released and routed again with them) and added 27 repair cells
(``build/eco/final/reports/edits.txt``).

.. list-table::
   :header-rows: 1
   :widths: 12 10 30 24 24

   * - Revision
     - Run
     - Command
     - Views
     - Made from
   * - base
     - R22
     - ``make handoff``
     - ``build/handoff/``
     - ``build/final/``
   * - ECO
     - E3
     - ``make handoff REVISION=eco``
     - ``build/eco/handoff/``
     - ``build/eco/final/``

The outline, pins, constraints and clock tree of the two revisions are the
same. On release 1.3 the views of R20b in ``build/handoff/`` were compared
with those of E2 in ``build/eco/handoff/`` as follows:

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
     - M1 and M8 identical. R20b has 17,876 metal and 17,537 implant
       rectangles, E2 17,871 and 17,638. 319 metal rectangles, all on M2 to
       M7, and 345 implant rectangles are in one abstract only, all within
       x 7 to 115 um and y 150 to 214 um, where the patch placed its cells
       and routed its nets. Neither abstract has an M1 to M4 obstruction in
       the keep-out.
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

The timing models of the two revisions were compared pin by pin at each
corner, under the top of `Checks of the views`_: clock-to-output late and
early at every output, setup and hold at every input at a sharp edge, and the
clock tree paths and the minimum period of each clock pin. Every ``dma_*``
figure agrees within 0.25 ps (the largest change is +0.23 ps, the setup of
``dma_wr_data[29]`` at SS), the setup and hold of the scan inputs within
0.01 ps and every clock tree path within 0.02 ps. The table gives what
differs, as E2's models (``build/eco/handoff/yelm_vlsu_ss.lib``,
``_tt.lib`` and ``_ff.lib``) minus R20b's in ps.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - SS
     - TT
     - FF
   * - ``core_stall`` clock-to-output, late / early
     - +2.4 / +2.1
     - +1.6 / +1.7
     - +1.1 / +1.1
   * - Other ``core_*`` outputs, largest change
       (``core_cf_rdata[232]``)
     - +2.3
     - +1.8
     - +1.4
   * - ``core_*`` input setup, largest change
     - +6.3
     - +4.0
     - +1.8
   * - ``core_*`` input hold, largest change
     - +2.7
     - +1.7
     - +1.2
   * - ``core_*`` inputs, worst setup / hold of the group
     - +4.6 / 0.0
     - +2.9 / 0.0
     - +1.8 / 0.0
   * - ``clk_core`` and ``clk_dma`` minimum period
     - +0.1 / +0.1
     - +0.1 / +0.1
     - +0.1 / 0.0

The largest input changes are at ``core_ld0_ptr[4]`` (setup at SS and TT),
``core_cf_ptr[3]`` (setup at FF) and ``core_st_ptr[4]`` (hold at every
corner). 111 of the 601 ``core_*`` inputs change by 0.05 ps or more at SS
and 88 at TT and FF, and 23 of the 1,544 ``core_*`` outputs at SS and 22 at
TT and FF. The ECO model's ``core_stall`` at SS is 683.8 / 592.4 ps and its
worst ``core_*`` input setup 221.6 ps (``core_cf_ptr[3]``, as in the base).
The minimum period is the block's own worst register path: at SS it is
1,086.1 ps in the ECO model against 1,086.0 ps in the base, because the
worst setup slack at SS is 90.0 ps in the sessions that wrote both models.
The flow's reports give that slack to the pointer loop in both revisions
(``build/eco/final/reports/timing.txt``). Read flat, E2's worst path at SS
runs from ``u_ingress.in_select[37]`` to the bank write enable
``u_issue.ma_bank_we[5]`` with 90.8 ps, against 91.0 ps for R20b's worst,
into ``u_issue.u_ptrfile.addr_q[22][6]``. Both stay below the 1,176 ps
period.

Choosing a revision
-------------------

The tile takes one revision's GDS, abstract, netlist, timing models, SPEF
and constraints as one set, all from ``build/handoff/`` or all from
``build/eco/handoff/``. The views of one revision must never be mixed with
the other's. The abstract's pins and the constraints are the same, but the
GDS, netlist and SPEF differ by the patch's cells and wires, and the base
models miss the ECO's ``core_stall`` timing (up to 2.4 ps later) and its
input setup (up to 6.3 ps longer).

With the base revision, firmware must leave cycles without a coefficient
read, and without loads on the banks that DMA needs, for DMA to make progress
(*Yelm-VLSU specification*, section DMA starvation in the base revision). The
ECO revision lifts that rule at the cost of the guard's stall.

Metal-only revision
===================

The metal revision (``REVISION=metal``) has the ECO revision's function,
from the same ECO RTL, but builds the guard from the spare cells of R20b's
layout and from new wires, so that only the metal and via masks change
(*Yelm-VLSU specification*, section Metal-only ECO revision). No cell is
added, resized or moved, fillers included, and seven tie cells whose loads
the patch took stay in place unconnected. The figures of this
section come from run K15, the metal stage on R20b with the patch of
commits ``4955d4a`` and ``166941a``, and from its views in
``build/metal/handoff/``, unless a figure names another source. K15 is the
final layout of the third attempt at the setup that run K1 of release 1.1
missed (*Yelm-VLSU specification*, section Metal-only ECO revision, Third
attempt). Its stage took 63 spare gates and seven spare flops, changed 190
pins on spares, moved 15 loads, removed the 8 nets that the edits left with
a driver alone, and routed 110 nets with every other wire held and no route
violation (``build/metal/final/reports/edits.txt``).

Four of the seven flops hold the guard's registers. The other three are
register copies of the guard's mask, which take the mask a clock early
and drive it from the stall site beside the loads that it masks
(`Register copies, reset and scan`_). Three masked ``pending`` nets take
their mask on their drivers' early inputs, so the mask no longer crosses the
block from the DMA request's valid register as it did in run K1.

The flow's reports on extracted wires give a worst setup slack of -14.1 ps
at SS, with a TNS of -34.3 ps, where R20b has +90.0 ps
(``build/metal/final/reports/timing.txt``). The worst path is also the
pointer loop's. It starts at the copy of the mask's complement
(``spare_stall_flop1``, which drives seven pins), passes two spare stages
of the stall site and the pointer loop's logic, and ends at the pointer
entry register ``u_issue.u_ptrfile.addr_q[6][1]``
(``build/metal/final/reports/func_slow/setup.txt``). Hold keeps +9.8 ps at
FF against +9.9 ps for R20b, and in scan shift the worst setup and hold are
R20b's. Run K1 had -179.4 ps at SS, with a TNS of -30,412.6 ps.

Sign-off passes run K15: its whole sign-off with ``--record`` ended
``SIGNOFF PASS`` in both modes, 29 checks, with setup +33.6 ps at SS on the
same endpoint and hold +5.4 ps at FF, frozen placement and base layers
unchanged (``runs/k15_metal_copies.rst``). Sign-off's own extraction and
timing read that path 47.7 ps better than the flow's, which wrote the
views below; the views therefore carry the flow's figure, and a flat
timing of the tile on them reads the block's ``clk_core`` paths as the flow
does.

The views of run K15 were made by ``make handoff REVISION=metal
NUM_THREADS=4``. Make's ``-o`` held the metal layout's database
(``build/metal/final/yelm_vlsu.odb``) and the patch's description
(``build/metal/patch/metal.json``) as they were, so no stamp was recomputed,
neither the patch nor the stage ran again, and the GDS is the stage's own,
copied. The run took 70 s. The sessions that wrote the timing models gave a
worst setup slack of -14.1 ps at SS and a worst hold slack of 8.1 ps at FF
(``build/metal/handoff/work/corner_ss.log`` and ``corner_ff.log``), against
90.0 and 8.1 ps for R20b and E2.

Changed masks
-------------

``make REVISION=metal metal-masks-gds`` compares R20b's GDS
(``build/final/yelm_vlsu.gds``) with run K15's
(``build/metal/final/yelm_vlsu.gds``, the file that the hand-off copies)
layer by layer, as the XOR of the two flattened top cells, and fails on any
change outside M1 to M7 and V1 to V6. On run K15 it passed in 302 s on four
threads (``build/metal/checks/masks_gds.txt``). Of the 41 layers of the two
files, 12 change, the vias V1 to V6 and the metals M2 to M7, and they are
the masks that the metal revision orders:

.. list-table:: Changed masks, ``make REVISION=metal metal-masks-gds`` on run K15
   :header-rows: 1
   :widths: 16 28 28 28

   * - Layer
     - Added (um2)
     - Removed (um2)
     - XOR shapes
   * - V1
     - 0.073
     - 0.055
     - 395
   * - M2
     - 2.937
     - 0.729
     - 406
   * - V2
     - 0.136
     - 0.040
     - 542
   * - M3
     - 6.579
     - 1.500
     - 420
   * - V3
     - 0.120
     - 0.032
     - 352
   * - M4
     - 7.522
     - 1.924
     - 303
   * - V4
     - 0.115
     - 0.042
     - 273
   * - M5
     - 9.240
     - 2.974
     - 236
   * - V5
     - 0.134
     - 0.032
     - 216
   * - M6
     - 22.142
     - 3.308
     - 153
   * - V6
     - 0.086
     - 0.015
     - 99
   * - M7
     - 2.140
     - 0.483
     - 49

M1 does not change, nor does any layer below it, V7, M8 or any pin or label
layer. ``make REVISION=metal check-metal``, which compares the DEF files
(``build/metal/final/yelm_vlsu.def`` against R20b's copy in
``build/metal/base/``), also passed all its items on run K15. It found every
one of the 611,704 instances, fillers and taps included, under its base
name, master, place and orientation, the supply wiring and the wires of all
731 clock nets as in the base, and the 16 scan chains in their base order.
Its shape count lists M1 as well (225 via pads added, 170 removed), because
it counts the lower pad of every V1 via. Those pads lie within M1 shapes
that both layouts have (the cells' pins), so the M1 mask is the same, as the
GDS comparison shows.

Its clock item judges the seven spare flops that the patch's description
lists: the guard's four on ``clknet_leaf_58_clk_core`` and the three copies
on ``clknet_leaf_61_clk_core``, each ungated.

Metal views against the base and ECO views
------------------------------------------

The views of run K15 in ``build/metal/handoff/`` were compared with those of
R20b in ``build/handoff/`` and of E2 in ``build/eco/handoff/`` as the ECO
views were compared (`Two revisions`_):

.. list-table::
   :header-rows: 1
   :widths: 20 32 48

   * - Item
     - Compared
     - Result
   * - Outline and pins
     - ``yelm_vlsu.lef`` of the three, everything before the obstructions
     - Identical: the size, the 3,233 signal pins and the ``VDD`` and ``VSS``
       straps
   * - Obstructions
     - The obstruction rectangles of the abstracts, layer by layer
     - Against R20b, M1, M8 and the implant layers are identical (17,537
       implant rectangles in each). R20b has 17,876 metal rectangles and run
       K15 17,878. 338 metal rectangles, all on M2 to M7, are in one abstract
       only (168 in R20b's, 170 in run K15's), all within x 1.2 to 136.1 um
       and y 130.5 to 232.3 um. Against E2, 435 metal and 345 implant
       rectangles are in one abstract only, the implants being E2's added and
       removed cells. No abstract has an M1 to M4 obstruction in the
       keep-out.
   * - Constraints
     - ``yelm_vlsu_func.sdc`` and ``yelm_vlsu_shift.sdc`` of the three
     - Identical, including the register that the port budgets count from
   * - Clock tree
     - The netlists, traced from ``clk_core`` and ``clk_dma`` to every sink
     - The same 729 cells on the same nets and 9,937 sinks in each. Against
       R20b every sink has the same name. Against E2 one leaf differs: on
       ``clknet_leaf_61_clk_core`` E2 has the guard's four registers under
       their own names where run K15 has ``spare_stall_flop0`` to ``flop3``.
   * - Layout
     - ``yelm_vlsu.gds``
     - One top cell of 169.128 x 277.83 um and twelve empty SRAM cells
   * - Area
     - The Liberty area of the SS models
     - 23,866.4 um2, as R20b (E2 23,872.9 um2)

The netlist, the SPEF and the GDS differ by the new connections and wires.
The insertion delays of `Clocks and latency`_ are the same to 0.1 ps, read
on run K15's views in the same way. New wires run beside some clock nets. In
the SS parasitics, 36 of the 672 ``clknet`` nets differ from R20b's by
0.005 fF or more, from -0.32 to +0.84 fF (``clknet_0__10758_``). Read flat
on the views at SS, the clock reaches 927 of the 9,208 register clock pins
0.1 to 1.2 ps later than in R20b and 365 pins 0.1 to 0.4 ps earlier.

Ports and timing of the metal revision
--------------------------------------

At the ports the metal revision behaves as the ECO revision (`Behaviour at
the ports`_), and its port timing stays within a few picoseconds of the ECO
revision's. The timing models of run K15 were compared with R20b's and E2's
pin by pin at each corner, as for E2 (`Timing`_). Against R20b, every
``dma_*`` figure agrees within 0.13 ps, the scan inputs within 0.01 ps,
``clk_dma``'s minimum period within 0.01 ps, and every clock tree path
exactly. The tables give the rest, as run K15's models
(``build/metal/handoff/yelm_vlsu_ss.lib``, ``_tt.lib`` and ``_ff.lib``)
minus R20b's (``build/handoff/``) and minus E2's (``build/eco/handoff/``),
in ps.

.. list-table:: Run K15's models minus R20b's
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - SS
     - TT
     - FF
   * - ``core_stall`` clock-to-output, late / early
     - +0.4 / +0.6
     - +0.3 / +0.4
     - +0.2 / +0.3
   * - Other ``core_*`` outputs, largest change
       (``core_cf_rdata[232]``)
     - +2.3
     - +1.6
     - +1.1
   * - ``core_*`` input setup, largest increase / decrease
     - +3.4 / -1.4
     - +2.5 / -0.9
     - +1.7 / -0.7
   * - ``core_*`` input hold, largest increase / decrease
     - +1.1 / -2.5
     - +0.7 / -1.9
     - +0.5 / -1.3
   * - ``core_*`` inputs, worst setup / hold of the group
     - +0.21 / +0.11
     - +0.16 / +0.06
     - +0.11 / +0.02
   * - ``clk_core`` minimum period
     - +104.1
     - +41.3
     - +0.3

.. list-table:: Run K15's models minus E2's
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - SS
     - TT
     - FF
   * - ``core_stall`` clock-to-output, late / early
     - -2.0 / -1.5
     - -1.4 / -1.3
     - -0.9 / -0.8
   * - Other ``core_*`` outputs, largest increase / decrease
     - +1.3 / -0.7
     - +0.8 / -0.6
     - +0.6 / -0.5
   * - ``core_*`` input setup, largest increase / decrease
     - +4.2 / -5.8
     - +2.6 / -3.7
     - +1.6 / -1.7
   * - ``core_*`` input hold, largest increase / decrease
     - +2.3 / -3.0
     - +0.7 / -2.0
     - +0.5 / -1.4
   * - ``core_*`` inputs, worst setup / hold of the group
     - -4.40 / +0.10
     - -2.76 / +0.06
     - -1.72 / +0.02
   * - ``dma_*`` figures, largest change
     - -0.24
     - -0.16
     - -0.10
   * - ``clk_core`` minimum period
     - +104.0
     - +41.3
     - +0.2

Against R20b the largest setup increase is at ``core_cf_ptr[2]`` and the
largest decrease at ``core_st_imm[0]`` at every corner. Run K15's
``core_stall`` at SS is 681.8 / 591.0 ps, and the worst ``core_*`` input
setup is 217.2 ps (``core_cf_ptr[3]``, as in the base and in E2). 599 of
the 601 ``core_*`` inputs change by 0.05 ps or more at SS, 533 at TT and 210
at FF, nine in ten of them by 0.3 ps or less, and 10 of the 1,544
``core_*`` outputs at SS and FF and 11 at TT. Against E2, ``core_stall`` is
up to 2.0 ps earlier and the worst input setup 4.4 ps shorter at SS, and
the largest ``dma_*`` change is the setup of ``dma_wr_data[29]``, which E2
moved by +0.23 ps against R20b. The clock tree paths of both clocks agree
with E2's within 0.02 ps.

The metal revision's views do not meet 850 MHz at SS. The minimum period is
the block's own worst register path, and at SS it is 1,190.1 ps in run K15's
model against 1,086.0 ps in R20b's and 1,086.1 ps in E2's: the 1,176 ps
period plus the 14.1 ps by which the flow's worst path misses. Under the
small top of `Checks of the views`_, OpenSTA reports the ``clk_core`` pin of
run K15's SS model 14.08 ps short of a 1,176 ps period
(``report_check_types -min_period``), where run K1's model was 179.45 ps
short. A tile that times run K15's SS model at 850 MHz therefore sees the
miss at the clock pin, not at the data ports. At TT (822.2 ps) and FF
(629.0 ps) the minimum period is below 1,176 ps.

Sign-off passes the same path by 33.6 ps. The 47.7 ps between the two
come from the timer and the extraction that write the views, and neither
is wrong for its own model (``runs/k16_metal_views.rst``):

* The flow's timer times a gate whose inputs carry one net as if those
  inputs switch together, where sign-off's OpenSTA takes each Liberty arc
  alone. Three base gates on the path have such inputs, and they cost
  20.2 ps (12.8 ps at ``_40079_`` alone).
* The flow's extraction reads 5 to 9% more capacitance than sign-off's on
  the path's nets of 1 fF and more, and more than sign-off's on nearly
  every other net of the block (5.1% in total). On the patch's x1
  spares and long wires that costs 27.2 ps.

On R20b's worst path the same two cost 0.9 and 6.3 ps, which is why the base
views agree with sign-off. A transistor-level check of two of the three gates
sides with the flow at one and with sign-off at the other, and leaves the
path at about +20 ps on sign-off's extraction and -7 ps on the flow's. Which figure the tile sees depends on how it
times the block:

.. list-table::
   :header-rows: 1

   * - Timing of the block at the tile
     - Worst setup at SS
   * - From the SS model, ``yelm_vlsu_ss.lib``
     - -14.1 ps (1,190.1 ps minimum period)
   * - Flat in OpenSTA from ``yelm_vlsu.v`` and ``yelm_vlsu_ss.spef``
     - +6.4 ps
   * - Flat from the GDS, with sign-off's extraction
     - +33.6 ps

The tile times the block from its models, so it sees the first. No change of
wires alone closed the 14.1 ps: the trials K16a to K16g reached -12.5 ps at
best, because the stall site's spares are used up. Read flat on the views,
the worst setup slack at SS is +6.4 ps into the same register, from the same
copy, with no failing endpoint. The flat read takes the written constraints
with their driving cells, while the model sessions take none, and for run K1
the two reads differed by 12.5 ps (-166.9 against -179.4 ps).

Register copies, reset and scan
-------------------------------

The metal revision has three registers that no other revision has: copies
of the guard's mask on the stall site's spare flops. Each is registered from
the next values of the guard's force register and the grant register, so
that after every ``clk_core`` edge with ``scan_en`` low its output equals
the mask that the ECO revision computes from its registers, NOT
(``dma_req_force`` AND ``dma_req_valid`` AND NOT ``ma_dma_grant``), or its
complement (*Yelm-VLSU specification*, section Metal-only ECO revision,
Register copies). ``make metal-prove-copies`` proved this for the three
copies of run K15's netlist in 37 to 39 s each
(``build/metal/checks/copies.txt``).

.. list-table:: Register copies and the guard's registers, run K15 (``edits.txt`` and ``metal.json``)
   :header-rows: 1
   :widths: 26 42 32

   * - Spare flop
     - Holds
     - Clock leaf
   * - ``spare_stall_flop0``
     - Copy of the mask, for the patch's own gates
     - ``clknet_leaf_61_clk_core``
   * - ``spare_stall_flop1``
     - Copy of the mask's complement
     - ``clknet_leaf_61_clk_core``
   * - ``spare_stall_flop2``
     - Second copy of the mask, for the pushed masks
     - ``clknet_leaf_61_clk_core``
   * - ``spare_arbiter_flop0``
     - ``u_dma_bridge.wait_count[2]``
     - ``clknet_leaf_58_clk_core``
   * - ``spare_arbiter_flop1``
     - ``u_dma_bridge.wait_count[0]``
     - ``clknet_leaf_58_clk_core``
   * - ``spare_arbiter_flop2``
     - ``u_dma_bridge.wait_count[1]``
     - ``clknet_leaf_58_clk_core``
   * - ``spare_arbiter_flop3``
     - ``u_dma_bridge.dma_req_force``
     - ``clknet_leaf_58_clk_core``

In functional mode the copies ask nothing of the tile. A spare flop has no
reset pin, so before the first ``clk_core`` edge after power-up the copies
are unknown, as the guard's registers are in the ECO revision, whose flops
are spare flops too. The registers that the copies follow clear while
``rst_n`` is low, so one clock edge in reset opens every copy's mask, and
the block needs no reset beyond what the *Yelm-VLSU specification* gives
(section Resets). The copies' proofs hold from any state, reset asserted
or not (``make metal-prove-copies``, ``build/metal/checks/copies.txt``), and
sign-off's gate-level runs of the bench cover the reset sequences on the
netlist.

Scan is where the metal revision differs from the ECO revision for the
tile's test. Each taken flop keeps its spare's place in its chain, its clock
leaf and its scan enable, so the chains are R20b's (``make check-metal``),
but the places of the guard's registers are not those of the ECO revision.
E2 put the guard's registers on the stall site's four spare flops, and run
K15 puts them on the arbiter site's four and the copies on the stall
site's. The table gives the eight places, counted from 0 at the chain's
scan input as in the scan shift check's chain list
(``build/metal/checks/scan_shift/chains.svh``), and read from each
netlist.

.. list-table:: Scan places of the guard's spare flops (registers of ``u_dma_bridge``)
   :header-rows: 1
   :widths: 14 28 29 29

   * - Chain, place
     - Spare flop
     - ECO revision, run E2
     - Metal revision, run K15
   * - 7, 446
     - ``spare_stall_flop2``
     - ``wait_count[1]``
     - Second copy of the mask
   * - 7, 447
     - ``spare_stall_flop0``
     - ``wait_count[2]``
     - Copy of the mask
   * - 8, 179
     - ``spare_stall_flop1``
     - ``wait_count[0]``
     - Copy of the mask's complement
   * - 8, 180
     - ``spare_stall_flop3``
     - ``dma_req_force``
     - Free spare
   * - 9, 336
     - ``spare_arbiter_flop2``
     - Free spare
     - ``wait_count[1]``
   * - 9, 337
     - ``spare_arbiter_flop0``
     - Free spare
     - ``wait_count[2]``
   * - 10, 261
     - ``spare_arbiter_flop1``
     - Free spare
     - ``wait_count[0]``
   * - 10, 262
     - ``spare_arbiter_flop3``
     - Free spare
     - ``dma_req_force``

A copy shifts like any scan flop, but in the first capture cycle after a
shift it holds the value that was shifted into it, not the mask, and the
copies of the mask and of its complement can then disagree, a state that no
revision has in function. From the first clock edge with ``scan_en`` low
they follow their registers again. Test patterns for the metal revision must
therefore be generated from its own netlist (``yelm_vlsu.v`` of these
views), with each copy loaded so that its output equals its reference, the
mask (for ``spare_stall_flop1`` its complement) computed from the values
loaded into ``dma_req_force``, ``dma_req_valid`` and ``ma_dma_grant``. The
patch's description lists each copy's reference
(``build/metal/patch/metal.json``). Patterns of the ECO revision do not
carry over, both for the places above and for the copies. The project's scan
check only shifts (``make metal-scan-shift``, 16 chains and 9,196 flops
passed on run K15's netlist, ``build/metal/checks/scan_shift``). No capture
was simulated and no test patterns were made for the metal revision.

Choosing eco or metal
---------------------

Both carry the guard and behave the same at the ports. The tile takes the
views of one revision as one set, all from ``build/eco/handoff/`` or all
from ``build/metal/handoff/``, and never mixes them with another revision's.
The pins and the constraints of the three revisions are the same, but the
GDS, netlist, SPEF and timing models differ, only run K15's SS model has a
minimum period above 1,176 ps, and scan patterns are made for each revision
from its own netlist.

Take ``eco``, the all-layer revision, wherever new masks on every layer can
be made. It is signed off: its layout, run E2, passed the whole sign-off in
both modes with 97.3 ps of setup slack at SS, as the base
(``runs/e2_eco_held_wires.rst``). Its stage adds 51 gates and 42 repair
cells and removes 24 cells (``build/eco/final/reports/edits.txt``), so every
layer of the block changes, the layers below M1 included.

Take ``metal``, the metal-only revision, where the block's masks up to M1
are already made as R20b's. It changes the twelve masks V1 to V6 and M2 to
M7 and no other (`Changed masks`_), and it is signed off at 850 MHz (run
K15, +33.6 ps of setup at SS in sign-off). Its views do not meet 850 MHz:
the SS timing model gives a ``clk_core`` minimum period of 1,190.1 ps, 14.1
ps more than the 1,176 ps of the specification's 850 MHz (run K1: 1,355.5
ps), and a tile that times the block from these models reads that path
short by the same amount (`Ports and timing of the metal revision`_).

1 GHz speed grade
=================

``yelm_vlsu_1ghz`` is the block for the SoC's faster bin: the function of
the ECO revision, starvation guard included, laid out anew for ``clk_core``
at 1.000 ns (*Yelm-VLSU specification*, section 1 GHz speed grade). Its
outline, pins, pin order and keep-out are R20b's, so that the tile takes
either grade in the same place. ``make handoff REVISION=1ghz`` writes its
views into ``build/1ghz/handoff/`` from the grade's final database
(``build/1ghz/final/yelm_vlsu.odb``) and its GDS, with the same files and
the same sessions as the 850 MHz revisions (`Views`_). The figures in this
section are read from the views of run G2 (``runs/g2_grade_full_pass.rst``).

The tile takes the grade's views as one set and never mixes them with those
of an 850 MHz revision. Every view but the abstract's pins differs: the
netlist, GDS and SPEF come from another placement and route, and the models
and constraints from other clocks.

What differs from the 850 MHz views:

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Item
     - 850 MHz revisions
     - 1 GHz grade
   * - Function
     - base: no starvation guard; eco and metal: the guard
     - the guard, from the ECO RTL, synthesized anew
   * - ``clk_core`` / ``clk_dma``
     - 1.176 / 2.352 ns
     - 1.000 / 2.000 ns, ``clk_dma`` still ``clk_core`` divided by two at
       the tile clock root
   * - West budgets, ``core_*`` and scan ports of chains 0 to 11
     - 470 ps in, 530 ps out
     - 400 ps in, 450 ps out
   * - East budgets, ``dma_*``
     - 1.15 ns in and out
     - 0.98 ns in and out
   * - Scan ports of chains 12 to 15 (``clk_dma``)
     - 470 ps in, 530 ps out
     - 400 ps in, 450 ps out
   * - Constraints
     - ``constraints/func.sdc``, ``shift.sdc``
     - ``constraints/func_1ghz.sdc``, ``shift_1ghz.sdc``; the written
       ``yelm_vlsu_func.sdc`` and ``yelm_vlsu_shift.sdc`` carry them
   * - Abstract
     - 169.128 x 277.83 um, 3,233 signal pins and two supply pins
     - the same outline and 3,235 pins, with the same names, layers and
       shapes as R20b's (``make REVISION=1ghz check-pins`` holds them
       against R20b's final DEF)
   * - Threshold flavours
     - 1.7% SLVT (R20b)
     - 7.9% SLVT and 9.4% LVT of 51,339 cells
   * - Sign-off of the layout
     - R20b: setup +97.3 ps at SS, hold +5.5 ps at FF
     - G2: setup +56.9 ps at SS, hold +7.8 ps at FF in both modes
       (``runs/g2_grade_full_pass.rst``)
   * - Scan
     - 16 chains
     - 16 chains of 9,200 flops in all, the same ports; patterns are made
       from the grade's own netlist

Uncertainty, derates and the driving cells are as at 850 MHz: 35 ps of setup
uncertainty on ``clk_core``, 70 on ``clk_dma``, 8 ps of hold on both, 5%
early and late, 10% on the SRAMs.

Minimum period
--------------

The grade's own SS model (``build/1ghz/handoff/yelm_vlsu_ss.lib``) gives
``clk_core`` a minimum period of 962.0 ps, 38.0 ps inside the 1.000 ns. The TT and FF
models give 682.3 and 550.6 ps. For ``clk_dma`` they give 1,389.6, 952.6
and 709.4 ps against 2.000 ns. The ``clk_core`` figure at SS equals the
period less the worst setup slack of the session that wrote the model
(+38.0 ps), as R20b's does (1,086.0 ps, 1,176 ps less +90.0 ps); the
``clk_dma`` figures do not follow its own worst slack in that way, and are
not explained here.

Insertion delays
----------------

The grade's trees end up to 20 ps later than R20b's at SS. The table is read as the one
in `Clocks and latency`_: the means flat on the grade's hand-off netlist,
each corner's SPEF and its written functional constraints with the driving
cells on the clock ports removed; the minimum and maximum from the clock
tree paths of its Liberty files at a sharp input edge. Figures in ps, with
R20b's in brackets.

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
     - 278.5 (271.0)
     - 219.1 (202.4)
     - 308.5 (305.9)
     - 282.0 (262.0)
     - 266.6 (248.9)
     - 338.0 (319.0)
   * - TT
     - 206.9 (202.0)
     - 165.5 (156.2)
     - 231.4 (231.4)
     - 209.8 (192.1)
     - 199.0 (182.9)
     - 244.5 (227.2)
   * - FF
     - 167.6 (164.0)
     - 134.4 (131.2)
     - 187.8 (190.3)
     - 168.5 (152.5)
     - 159.2 (144.9)
     - 190.2 (174.1)

Unlike R20b's, the grade's two means lie within 3.5 ps of each other at
every corner without a driver on the clock ports (``clk_dma`` slightly the
later), and the flow's clock report, read with the driving cells, gives
1.6 ps at SS and 1.3 ps at FF (``build/1ghz/final/reports/clocks_slow.txt``
and ``clocks_fast.txt``). The tile aims each clock pin at its own mean, as
for the 850 MHz revisions.

Hold at the ports
-----------------

The flow's final timing on extracted wires gives +38.0 ps of setup at SS
and +11.8 ps of hold at FF, with hold repaired to 12 ps on the routed
layout, and the whole sign-off gives +56.9 and +7.8 ps (its worst hold is a
crossing inside the DMA unit). The sessions that wrote the models read
+38.0 ps at SS and +3.4 ps at FF: they run from the constraints without
``set_driving_cell``, so the inputs switch with no slew, and the worst
input hold falls there. With the written functional constraints as they
are, read flat with FF alone loaded, the worst hold is +9.1 ps on the west
input group (``core_st_data[418]`` to ``u_store_align.in_data[418]``). A
tile that drives the ``core_*`` inputs with sharper edges than the
constraints' BUFx2 has less input hold than that, down to the 3.4 ps of the
model sessions; the models themselves carry the hold requirement at the
pins (below).

Port figures
------------

Read as the table in `Port budgets`_ (propagated clocks with their edge at
the block's pins at time zero, zero port delays, 4 fF on ``core_*`` and 8 fF
on ``dma_*`` outputs), on the grade's models in ``build/1ghz/handoff/``,
with ``clk_core`` at 1.000 ns and ``clk_dma`` at 2.000 ns. The same script
on R20b's models gives R20b's table to within 0.1 ps. Figures in ps.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure (ps)
     - SS
     - TT
     - FF
   * - ``core_stall`` clock-to-output, late / early
     - 563.1 / 529.8
     - 413.7 / 383.5
     - 331.9 / 300.1
   * - ``dma_wr_ready`` clock-to-output, late / early
     - 676.5 / 616.1
     - 465.4 / 427.4
     - 347.0 / 317.2
   * - ``core_*`` outputs, latest / earliest
     - 665.9 / 404.7
     - 462.0 / 291.4
     - 355.1 / 227.9
   * - ``dma_*`` outputs, latest / earliest
     - 676.5 / 416.4
     - 465.4 / 300.9
     - 347.0 / 233.3
   * - ``core_ld0_ptr[0]`` setup / hold
     - 66.2 / 165.4
     - 26.7 / 130.2
     - 7.7 / 114.0
   * - ``core_*`` inputs, worst setup / hold
     - 123.1 / 210.9
     - 62.5 / 163.4
     - 31.5 / 138.4
   * - ``dma_*`` inputs, worst setup / hold
     - 269.5 / 234.8
     - 175.3 / 176.2
     - 131.0 / 143.1

For example, at SS a ``core_*`` input that meets its 400 ps budget arrives
678.5 ps after the edge at the pin (400 ps after the mean register clock of
278.5 ps). The worst setup at the pin needs it by 841.9 ps (1,000 ps less
123.1 ps and the 35 ps uncertainty), which leaves 163.4 ps. The worst hold
at the pin is 210.9 ps, less than the 278.5 ps by which the tile clocks the
pin early.

Checks of the views
===================

The base views of run R20b were checked as follows:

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
  which that top gave too for the three ports tried at SS
  (``core_cf_ptr[3]``, ``core_st_data[251]`` and ``dma_wr_valid``). Every
  figure in the port table falls from SS to TT to FF, in E2's models too.
* The abstract and the SS model were read into OpenROAD under the same top.
  The instance takes its 169.128 x 277.83 um outline and 3,235 pins from the
  abstract, and ``core_stall`` times at 681.4 ps as in OpenSTA.
* The netlist, the SPEF and the written functional constraints were read
  flat into OpenSTA. The worst setup slack at SS was 91.0 ps and the worst
  hold slack at FF 9.6 ps, against 90.0 and 8.1 ps in the sessions that
  wrote the models, which have no driver on the ports.
* The netlist is the final stage's (``build/final/yelm_vlsu.v``), byte for
  byte. The GDS is a copy of the final GDS. It has one top cell,
  ``yelm_vlsu``, of the die's size, and twelve instances of the empty SRAM
  cell.

The ECO views of E2 were compared with the base views as in `Two
revisions`_, and read the same ways. Their flat timing gave 90.8 ps of setup
slack at SS and 9.6 ps of hold slack at FF, and under the top in OpenROAD
``core_stall`` timed at 683.8 ps. Their netlist and GDS are those of
``build/eco/final/``, byte for byte. The ECO stage ran again after that GDS
was written and gave the same netlist, and a GDS streamed from its new DEF
has the same shapes (KLayout's layout comparison), so that GDS was kept.

The metal views of run K15 were compared with the base and ECO views as in
`Metal-only revision`_, and read the same ways. Their flat timing gave
+6.4 ps of setup slack at SS and 9.6 ps of hold slack at FF, and in scan
shift 6,439.8 ps of setup slack at SS and 11.2 ps of hold slack at FF. Every
figure in the port table falls from SS to TT to FF in run K15's models too.
Under the top in OpenROAD the instance takes its 169.128 x 277.83 um outline
and 3,235 pins from run K15's abstract, and ``core_stall`` times at 681.8 ps.
A late derate of 1.05 adds 34.1 ps to ``core_stall`` in run K15's SS model,
as in R20b's. The netlist and GDS are those of ``build/metal/final/``, byte
for byte. Release 1.2.1's ``make handoff REVISION=metal`` on a fresh clone
wrote every view byte for byte as these, but for the dates in the GDS
headers.

The grade's views of run G2 were read the same ways. The abstract has the
same outline and the same 3,235 pins with the same names, layers and shapes
as R20b's (``make REVISION=1ghz check-pins`` on the final DEF against
R20b's). Their flat timing gave +38.5 ps of setup slack at SS and +9.1 ps of
hold slack at FF in functional mode, and +12.5 ps of hold at FF in scan
shift. Every figure in the grade's port table falls from SS to TT to FF. The
netlist and GDS are those of ``build/1ghz/final/``; the release clone's
``make handoff REVISION=1ghz`` gave the same model figures as the working
build's.

Scan shift in OpenSTA. Read flat in OpenSTA with the written
``yelm_vlsu_shift.sdc``, the block leaves endpoints unconstrained: 12,629 on
R20b's views and 13,154 on the grade's. With ``scan_en`` held at 1 by case
analysis, OpenSTA passes no clock edge through the block's clock gates
(ICGx1 with SE at 1), so the registers behind them are untimed, and so is
every port whose budget counts from such a register: the ``dma_*`` ports on
R20b's views (``u_dma.wr_skid_data[161]`` is behind a gate) and every port
on the grade's (``u_dma_bridge.rd_ret_data[131]`` and
``u_dma.dma_rsp_data[163]``). Functional mode leaves no endpoint
unconstrained. The sign-off command times these paths in shift (R20b: setup
+6,319.8 ps at SS and hold +5.6 ps at FF; G2: +6,347.3 and +7.8 ps). A tile
that times scan shift in OpenSTA should count the block's shift budgets
from an ungated register of the same clock instead (on the grade,
OpenROAD's read of ``constraints/shift_1ghz.sdc`` chooses
``u_dma_bridge.dma_req_banks[1]`` and ``u_dma.rd_skid_valid``), and take the
registers behind the gates from the sign-off figures. The earlier statement
that the shift paths of R20b and E2 met setup with 6.4 ns to spare read
flat covers only the endpoints that OpenSTA times.

Not checked: the views in a real tile (flat timing of the tile against its
timing with these models, the tile's DRC and LVS with the SRAM layout
merged), and the ``[[macro]]`` and ``levels`` checks of the sign-off command,
which need a tile configuration.

Not checked on run K15: antennas on the new wires are not judged, because
the kit has no antenna rules (its technology LEF has none). No capture cycle
was simulated and no test patterns were made on the metal netlist. These
notes give no IR drop, power, DRC or LVS figures for run K15.
