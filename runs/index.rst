====
Runs
====

One row for each run that decided something. Timing is at the slow corner
(SS) in func mode unless a column says otherwise. Figures before detailed
routing rest on estimated parasitics; figures at the final stage are
extracted. SRAM timing rests on the kit's typical-only model, so every SRAM
path figure is an estimate. Cell counts include physical cells where the
stage has them.

.. list-table::
   :header-rows: 1
   :widths: 12 14 9 8 9 9 9 12 28

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - S1
     - synthesis, depth 8 to 24
     - +2 (estimate)
     - 0
     - n/a
     - n/a
     - n/a
     - 5,242 at depth 24
     - ``s1_sizing.rst``
   * - P1
     - global placement, depth 16
     - +34.7
     - 0
     - n/a
     - n/a
     - n/a
     - 6,238
     - ``p1_first_placement.rst``
   * - R1
     - global placement, 1.65:1 outline, depth 16
     - +94.3
     - 0
     - n/a
     - n/a
     - n/a
     - 6,218
     - ``r1_outline_and_route.rst``
   * - R5
     - first global route, platform derating
     - n/a
     - n/a
     - n/a
     - 1,591
     - n/a
     - n/a
     - ``r1_outline_and_route.rst``
   * - R3
     - clock tree, SRAMs on leaf nets (failed)
     - -150.7
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``c1_clock_trees.rst``
   * - R9
     - global route, depth 24, closures and margin blockages
     - +55.6
     - 0
     - +10.8
     - 0
     - n/a
     - n/a
     - ``r1_outline_and_route.rst``
   * - R13
     - routed GDS (first), partial sign-off
     - +76.2 (sign-off)
     - 0
     - +9.8 (sign-off)
     - 0
     - 0 (router)
     - 7,418
     - ``c1_clock_trees.rst``
   * - R16
     - routed GDS, whole sign-off
     - +73.9 (sign-off)
     - 0
     - +4.2 (sign-off)
     - 0
     - 190 (deck, M4.S.2)
     - 7,412
     - ``r16_first_signoff.rst``
   * - R18
     - routed GDS, SRAM merged as a black box, hold margin 21 ps
     - +75.6 (sign-off)
     - 0
     - +8.8 (sign-off)
     - 0
     - 0 beyond stock rules
     - 7,517
     - ``r18_black_box_and_hold.rst``
   * - R18 whole
     - whole sign-off, both modes, ``--record``
     - +75.6
     - 0
     - +8.8
     - 0
     - 0 beyond stock rules
     - 7,517
     - ``r18_black_box_and_hold.rst``; 28 checks passed, record failed on its stale pending row
   * - R19 first route
     - routed GDS of the DMA order fix, outline sized from the netlist (3,096 sites)
     - +82.9 (flow)
     - 0
     - +6.2 (flow)
     - 0
     - 0 (router)
     - 7,536
     - ``r19_dma_order.rst``; clock means 13.3 ps apart at SS, outline not the frozen one
   * - R19
     - routed GDS on the frozen outline, clock trim after routing
     - +67.0 (flow)
     - 0
     - +6.6 (flow)
     - 0
     - 0 (router)
     - 7,563
     - ``r19_dma_order.rst``
   * - R19 whole
     - whole sign-off, both modes, ``--record``
     - +86.6
     - 0
     - +2.9
     - 0
     - 0 beyond stock rules
     - 7,563
     - ``r19_dma_order.rst``; SIGNOFF PASS, 28 checks passed
   * - R19 make signoff
     - ``make signoff`` on commit ``203afda``, nothing rebuilt
     - +86.6
     - 0
     - +2.9
     - 0
     - 0 beyond stock rules
     - 7,563
     - ``r19_dma_order.rst``; SIGNOFF PASS, 29 checks passed, record included
   * - R20 route
     - detailed route, first call
     - n/a
     - n/a
     - n/a
     - 0
     - 1,624 (router)
     - n/a
     - ``r20_base_closure.rst``; spare cells and hold stage; the router stopped on crowded M6 over column 1
   * - R20
     - routed GDS, router called again while its count fell, hold stage on extracted wires
     - +90.0 (flow)
     - 0
     - +10.1 (flow)
     - 0
     - 0 (router)
     - 7,355
     - ``r20_base_closure.rst``
   * - R20 whole
     - whole sign-off, both modes
     - met (figure not kept)
     - 0
     - met (figure not kept)
     - 0
     - 0 beyond stock rules
     - 7,355
     - ``r20_base_closure.rst``; SIGNOFF FAIL on electrical (3 pins over the slew limit at SS); stopped before its last timing items
   * - R20b
     - R20 with slew and load repaired in the hold stage (2 cells resized)
     - +90.0 (flow)
     - 0
     - +10.1 (flow)
     - 0
     - 0 (router)
     - 7,355
     - ``r20_base_closure.rst``
   * - R20b whole
     - whole sign-off, both modes, ``--record``
     - +97.3
     - 0
     - +5.5 (FF)
     - 0
     - 0 beyond stock rules
     - 7,355
     - ``r20_base_closure.rst``; SIGNOFF PASS, 28 checks passed
   * - E1
     - ECO stage on R20b: 51 gates, 4 spare flops, incremental route
     - +32.3 (flow)
     - 0
     - +9.9 (flow)
     - 0
     - 0 (router)
     - 7,358
     - ``e1_eco_guard.rst``
   * - E1 whole
     - whole sign-off of the ECO revision, both modes, ``--record``
     - +61.3
     - 0
     - +6.4 (FF)
     - 0
     - 0 beyond stock rules
     - 7,358
     - ``e1_eco_guard.rst``; SIGNOFF PASS, 29 checks passed, frozen included
   * - E2
     - ECO stage on R20b as E1, the patch routed with every other wire
       held, 42 repair buffers
     - +90.0 (flow)
     - 0
     - +9.9 (flow)
     - 0
     - 0 (router)
     - 7,362
     - ``e2_eco_held_wires.rst``; ``make check-eco`` passes all six items
   * - E2 whole
     - whole sign-off of the ECO revision, both modes, ``--record``
     - +97.3
     - 0
     - +5.3 (FF)
     - 0
     - 0 beyond stock rules
     - 7,362
     - ``e2_eco_held_wires.rst``; SIGNOFF PASS, 29 checks passed, frozen
       included

   * - K0 (named M0 until release 1.1)
     - metal stage on R20b, first mapping onto the spares (63 gates, 4
       spare flops), changed nets routed with every other wire held
     - -304.9 (flow)
     - -53,508
     - +9.9 (flow)
     - 0
     - 0 (router)
     - 7,355
     - ``k1_metal_guard.rst``; recorded there as the mapping's first layout
   * - K1 (named M1 until release 1.1)
     - metal stage, mapping led by measured layouts (66 gates, 4 spare
       flops)
     - -179.4 (flow)
     - -30,413
     - +9.8 (flow)
     - 0
     - 0 (router)
     - 7,355
     - ``k1_metal_guard.rst``; ``make check-metal`` passes every item
   * - K1 whole
     - whole sign-off of the metal revision, both modes, ``--record``
     - -144.3
     - -16,490
     - +5.7 (FF)
     - 0
     - 0 beyond stock rules
     - 7,355
     - ``k1_metal_guard.rst``; SIGNOFF FAIL on slack alone, 28 checks passed, frozen with placement and base layers included
   * - K2
     - metal stage, third attempt: copies of the four masked pending nets
       and of the mask on spare flops
     - -368.1 (flow)
     - -1,560
     - not read
     - 0
     - 0 (router)
     - 7,355
     - ``k15_metal_copies.rst``; the data side passes, the copies' data
       inputs at the loop's end miss; K3 (the copies on the stall site)
       -364.7
   * - K4
     - a copy of the mask, the pending nets taken whole, held outputs as
       an OR
     - -91.2 (flow)
     - -4,331
     - not read
     - 0
     - 0 (router)
     - 7,355
     - ``k15_metal_copies.rst``
   * - K5
     - the masks pushed onto the pending drivers' early inputs, one gate
       for all pins of a value
     - -200.8 (flow)
     - -34,217
     - not read
     - 0
     - 0 (router)
     - 7,355
     - ``k15_metal_copies.rst``; a x1 gate across the block: gates of their
       own per pin from K6 (-68.4)
   * - K7
     - ``_16062_``'s held term pushed; no register output as a source
     - -44.6 (flow)
     - -197
     - not read
     - 0
     - 0 (router)
     - 7,355
     - ``k15_metal_copies.rst``
   * - K9
     - copies of a shared feeder, mapped on their own
     - -16.5 (flow)
     - -28
     - not read
     - 0
     - 0 (router)
     - 7,355
     - ``k15_metal_copies.rst``; K8 (mapped with the rest) -119.5
   * - K12
     - K9 with a second copy of the mask
     - -14.2 (flow)
     - -29
     - not read
     - 0
     - 0 (router)
     - 7,355
     - ``k15_metal_copies.rst``; sign-off slack +24.4, transition 352 ps
       over the limit; K10, K11 and K13 lost against the run before
   * - K14
     - the review's fixes (a copy's redundant input held constant, a
       buffer after a slow spare gate, no register output read)
     - -128.7 (flow)
     - -3,671
     - not read
     - 0
     - 0 (router)
     - 7,355
     - ``k15_metal_copies.rst``
   * - K15
     - K14 without the last rule: release 1.2's metal layout (63 gates, 7
       spare flops, three of them copies of the mask)
     - -14.1 (flow)
     - -34
     - +9.8 (flow)
     - 0
     - 0 (router)
     - 7,355
     - ``k15_metal_copies.rst``; ``make check-metal`` and the project's
       metal checks pass
   * - K15 whole
     - whole sign-off of the metal revision, both modes, ``--record``
     - +33.6
     - 0
     - +5.4 (FF)
     - 0
     - 0 beyond stock rules
     - 7,355
     - ``k15_metal_copies.rst``; SIGNOFF PASS, 29 checks passed, frozen
       with placement and base layers included
   * - K16a to K16g
     - metal stage on R20b, trials against the flow's timing of K15 (the
       copies' far readers split, the replay register's loads moved); none
       closed, K15 kept
     - -12.5 best (K16c)
     - n/a
     - n/a
     - 0
     - 0 (router)
     - 7,355
     - ``k16_metal_views.rst``; flow and sign-off compared stage by stage
       on K15 and R20b

.. list-table:: 1 GHz speed grade
   :header-rows: 1
   :widths: 12 14 9 8 9 9 9 12 28

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - G0
     - ECO RTL at 1.000 ns with R20b's pins, end of the clock-tree stage
       (routed later by the plan's review)
     - +52.8 (+28.8 routed)
     - 0
     - +10.08 (FF, routed)
     - 0
     - 0 (router)
     - 7,010
     - ``g0_grade_trial.rst``
   * - G0a
     - the same with the flow's own pins, end of the clock-tree stage
     - +56.5
     - 0
     - n/a
     - n/a
     - n/a
     - 6,963
     - ``g0_grade_trial.rst``

   * - G1
     - first full pass: routed GDS at 4 threads, whole sign-off
     - +49.5 (sign-off)
     - 0
     - +5.0 (FF, sign-off)
     - 0
     - 0 (router)
     - 7,479
     - ``g1_grade_first_pass.rst``; every judged check passed but
       ``record`` (no ``--record`` run yet)
   * - G2
     - full pass at the next base's spare sites, hold margin 12 ps, setup
       swap stage; routed GDS at 8 threads, whole sign-off on a fresh clone
     - +56.9 (sign-off), +38.0 (flow)
     - 0
     - +7.8 (FF, sign-off, both modes)
     - 0
     - 0 (router, third call)
     - 7,444
     - ``g2_grade_full_pass.rst``; SIGNOFF PASS, 29 checks with
       ``--record``, then 30 with the record check

   * - R21
     - base from the RTL with the egress reset fix, the old spare table
     - +66.3 (flow)
     - 0
     - +10.0 (flow)
     - 0
     - 0 (router)
     - 7,416
     - ``r22_egress_reset.rst``; its sign-off stopped before any figure
   * - K17a
     - metal stage on R21, the pending nets renamed to R21's netlist
     - -114.4 (flow)
     - -211.1
     - +7.6 (flow)
     - n/a
     - 0 (router)
     - 7,416
     - ``r22_egress_reset.rst``; stall site's spares used up, 14 spills
   * - R22
     - base as R21 with the stall site at 52 spare gates
     - +72.9 (flow)
     - 0
     - +10.1 (flow)
     - 0
     - 0 (router)
     - 7,315
     - ``r22_egress_reset.rst``
   * - R22 whole
     - whole sign-off, both modes, ``--record`` (``make signoff``)
     - +88.0
     - 0
     - +6.6 (FF)
     - 0
     - 0 beyond stock rules
     - 7,315
     - ``r22_egress_reset.rst``; SIGNOFF PASS, 28 checks passed
   * - E3
     - ECO stage on R22, held-wire route with one held net released
     - +30.6 (flow)
     - 0
     - +4.7 (flow)
     - 0
     - 0 (router)
     - 7,320
     - ``r22_egress_reset.rst``; ``make check-eco`` passes all six items
   * - E3 whole
     - whole sign-off of the ECO revision, both modes, ``--record``
     - +56.5
     - 0
     - +6.6 (FF)
     - 0
     - 0 beyond stock rules
     - 7,320
     - ``r22_egress_reset.rst``; SIGNOFF PASS, 29 checks passed, frozen
       included
   * - K17
     - metal stage on R22, K15's method
     - -3.2 (flow)
     - -7.6
     - +4.7 (flow)
     - n/a
     - 0 (router)
     - 7,315
     - ``r22_egress_reset.rst``
   * - K17 whole
     - whole sign-off of the metal revision, both modes, ``--record``
     - +15.6
     - 0
     - +6.6 (FF)
     - n/a
     - 0 beyond stock rules
     - 7,315
     - ``r22_egress_reset.rst``; SIGNOFF PASS, 29 checks passed, frozen
       placement and base layers included
   * - G3
     - the grade from the ECO RTL with the egress fix; whole sign-off,
       ``--record``
     - +58.6 (sign-off), +49.9 (flow)
     - 0
     - +6.1 (FF, sign-off, both modes)
     - 0
     - 0 (router)
     - 7,604
     - ``r22_egress_reset.rst``; SIGNOFF PASS, 28 checks (lock not
       applicable in the clone that ran it)

The grade's runs are named G0, G1 and so on.

The metal revision's runs are named K0, K1 and so on, since no layer name
of the kit starts with K.

A run with ``--record`` writes its figures to ``runs/signoff.csv`` and has
no record check (28 checks passed for the base, 29 for the ECO and the metal
revision); a later run of the same layout without it compares its figures
with that file and counts the record check too (29, 30 and 30).

Releases
--------

A release is named by its commit on ``main``; a tag made in a working copy
is not carried with the repository. ``git checkout COMMIT && make signoff``
rebuilds and signs off the revisions of that commit from an empty
``build/`` (the base and ECO revisions before release 1.2, all three from
it on).

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Release
     - Commit
     - Layouts and verdicts
   * - 1.0
     - ``87e21ac``
     - base R20b (SIGNOFF PASS), ECO E1 (SIGNOFF PASS, the project's ECO
       check failing its clock wiring item)
   * - 1.0.1
     - ``5f2849c``
     - base R20b and ECO E2; ``make signoff`` on a fresh clone passed both
       (SIGNOFF PASS, 29 and 30 checks, 129 minutes on 8 threads)
   * - 1.1
     - ``d5b7710``
     - base R20b and ECO E2 as in 1.0.1; metal K1 (not signed off: setup at
       SS -144.3 ps)
   * - 1.2
     - ``5fd6412``
     - base R20b and ECO E2 as in 1.0.1; metal K15 (SIGNOFF PASS, 29 checks
       with ``--record``); ``make signoff`` on a fresh clone built and signed
       off all three (SIGNOFF PASS, 29, 30 and 30 checks, every figure as
       recorded, 217 minutes on 8 threads)
   * - 1.2.1
     - ``348d3a8``
     - the three revisions of 1.2, layouts unchanged; the metal revision's
       flow and sign-off timing compared (``k16_metal_views.rst``), its
       views stated as short of 850 MHz, the metal check's clock item
       judging the patch's list. ``make signoff-metal`` and ``make handoff
       REVISION=metal`` on a fresh clone: SIGNOFF PASS, 30 checks, every
       figure as recorded, patch, layout and views byte for byte as K15's
       (99 minutes on 8 threads)
   * - 1.3
     - ``df24653``
     - the three revisions of 1.2, layouts unchanged, and the 1 GHz grade
       G2 (SIGNOFF PASS, 29 checks with ``--record``). ``make
       signoff-1ghz`` on a fresh clone built the base and the grade and
       signed the grade off (111 minutes on 8 threads); ``make signoff`` of
       the three 850 MHz revisions on another fresh clone, its layouts
       built beforehand: SIGNOFF PASS, 29, 30 and 30 checks, every figure as
       recorded (160 minutes on 8 threads)
   * - 1.4
     - ``6dc97a0``
     - the output data hold through a core reset in every revision: base
       R22, ECO E3, metal K17 and grade G3, each laid out again and signed
       off with ``--record`` (SIGNOFF PASS: 28, 29, 29 and 28
       checks). A fresh clone of ``6dc97a0`` with ``build/``
       empty rebuilt the four layouts byte for byte (final DEFs) in 30
       minutes; with the records pulled in, ``make signoff`` and ``make
       signoff-1ghz`` there passed (29, 30, 30 and 30 checks, the record
       check 20 of 20 in each; 78 and 30 minutes on 8 threads)
