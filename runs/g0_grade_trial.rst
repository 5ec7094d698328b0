=============================================
G0: trial of the 1 GHz grade, through the tree
=============================================

G0 is the first layout of the ECO RTL at 1.000 ns: synthesis with the
grade's constraints (``constraints/func_1ghz.sdc`` and ``shift_1ghz.sdc``),
then floorplan, scan, placement and the clock-tree stage of the 850 MHz flow
as it stood at commit ``c5c2510``, 4 threads, in a scratch build outside the
repository. The specification's plan for the grade (section 1 GHz speed
grade) rests on its figures. G0 has R20b's pins; G0a is the same netlist
with the pins that the flow places itself.

Build
-----

The Makefile refused the layout stages under ``REVISION=eco`` then, so the
trial ran them under ``REVISION=base`` with ``RTL_FILES`` set to the ECO RTL
of ``make eco-rtl``, ``FUNC_SDC`` and ``SHIFT_SDC`` set to the grade's files
and ``BUILD`` set to the scratch folder. Synthesis took 18 s, floorplan to
placement 37 s and the clock-tree stage 46 s. The flow places pins in the
floorplan stage and again after the first global placement, and both
follow the netlist: in G0a 3,227 of the 3,233 pins differ from R20b's. For
G0, copies of ``flow/run_floorplan.tcl`` and ``flow/run_place.tcl`` put
every pin back from R20b's final DEF and left out the second placement of
pins, and the PINS section then equalled R20b's. The grade's own flow
(``make REVISION=1ghz``) now does both in the tree, so G0 and G0a are
described here and not rebuilt by it.

Figures
-------

Slack at SS by class in ps, from the worst path to each endpoint, on the
flow's placement estimates (G0, with G0a in brackets, and R20b's flow at
850 MHz for comparison):

.. list-table::
   :header-rows: 1

   * - Class
     - Placement
     - Tree built, before repair
     - End of the tree stage
     - R20b, end of the tree stage
   * - AG pointer loop
     - +10.1 (+49.8)
     - -12.8 (+1.8)
     - +52.8 (+56.5)
     - +76.9
   * - Arbiters to the MA registers
     - +40.7 (+57.2)
     - +3.9 (+39.6)
     - +66.1 (+64.8)
     - +94.2
   * - MA registers to the SRAM pins
     - +37.2 (+30.9)
     - -44.5 (-34.6)
     - +76.1 (+103.5)
     - +120.7
   * - Read registers through the rotators
     - +19.2 (+51.6)
     - -21.9 (+15.4)
     - +65.4 (+70.6)
     - +162.6
   * - Crossings
     - +60.3 (+108.1)
     - +8.3 (+73.9)
     - +97.2 (+83.7)
     - +294.0
   * - DMA port
     - +401.5 (+425.1)
     - +367.8 (+584.1)
     - +486.1 (+343.8)
     - +514.9

G0 had 34,954 cells after synthesis and 46,459 at the end of the tree
stage (SLVT 7.2%, LVT 9.5%), against 44,368 (SLVT 1.8%) for R20b. G0 and
G0a differ by 6 to 48 ps on the classes above, so one placement cannot rank
close classes.

Three findings fed the plan and the grade's flow. The pins need R20b's DEF
(above). The trees' means at FF came out 16.2 ps apart in G0 and 10.7 ps in
G0a at the tree stage, against the own limit of 10 ps. The floorplan check
failed ``spare_places``, with the arbiter site's spares 29 to 34 um from
their registers' centre against 25 um.

G0 routed
---------

The plan's review (*Yelm-VLSU design review*, section Review of the 1 GHz
grade's plan) took G0 on through the flow's global route, detailed route and
hold stages, in a scratch folder. The route took four router calls to 0
violations. On the extracted layout the pointer loop reads +58.9 ps and the
rotators, the worst class, +28.8 ps. Hold at FF reads +10.08 ps in both
modes after 6,013 hold buffers, 191 of them at SRAM inputs. The trees'
means are 1.2 ps apart at SS and 12.4 ps at FF. No GDS was written and no
sign-off ran.

Not checked
-----------

No IR drop analysis was run, the levers of the plan were measured on the
tree stage's database and not routed, and G0 kept the 850 MHz spare sites.
