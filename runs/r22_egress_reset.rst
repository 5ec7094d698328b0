============================================================
R21 to G3: the output data hold in core reset, laid out anew
============================================================

The west output data registers (``core_ld0_rdata``, ``core_ld1_rdata``,
``core_cf_rdata``) loaded at edge ``e+2`` of a core reset, the edge at which
the last stage of the core reset pipeline clears their ``rvalid``, against
the interface's Core bundle protocol (``rdata`` holds its last value while
``rvalid`` is low). The fix gives each data gate's enable the egress reset
(``valid && rst_n``), in ``vlsu_egress``, which every revision takes. The
runs below lay each revision out again on it: a new base, the ECO and metal
revisions on that base, and the 1 GHz grade. All ran at 8 threads, the
pinned count, in the working build on 2026-12-22.

Function
--------

``signoff run signoff/yelm_vlsu.toml --only
lock,design,bench,coverage,mutants``, with the locked testbench that checks
the hold in every cycle, core reset windows included: the base passed 15 of
15 bench items, 100% line and branch coverage, mutants 28 of 30 (all
modules) and 19 of 20 (control), survivors 15, 22 and 93; the ECO RTL
(``-D revision=eco``) gave the same. The new draw holds one mutant more in
the egress ahead of the pointer file's, so the survivor that the proof
``mutant21`` covered is mutant 22; mutant 21 is now ``u_cf_gate.enable``
stuck at 1, which the ``core_reset`` run catches. ``make prove-mutants``
proved mutants 15, 22, 93, 90 and 109 (seed 2) equivalent on the base RTL
(mutant 22 in 1,736 s, the others in 32 to 432 s) and on the ECO RTL
(mutant 22 in 662 s), and ``make prove-mutants-case`` rejected its four
failing cases in both.

R21: the base with the old spare table
--------------------------------------

``make final`` gave setup +66.3 ps at SS and hold +10.0 ps in the flow,
50,799 cells routed, SLVT 1.9%, no router violation. Its ECO patch (79
gates, 4 flops, 45 cells removed) read +30.0 ps at SS in the flow. The metal
patch, with the pending nets renamed to R21's netlist (``_14913_``,
``_14996_``, ``_13610_`` and ``_16062_`` are ``_14972_``, ``_15099_``,
``_13614_`` and ``_16425_``, each matched by its register support and by
function under random simulation of both synthesized netlists), took every
gate of the stall site (nand 8, nor 6, inv 6, aoi 4, oai 4) and spilled
twelve gates that it wanted there to the bridge site (run K17a, 57 gates, 7
flops, 868 um of wire). Its layout read -114.4 ps at SS in the flow on
``u_issue.stall_q`` and -53.3 ps on ``u_issue.replay_q``, with seven more
endpoints between -15.2 and -1.3 ps. Both worst paths start at
``replay_q``, pass the pushed mask of ``_16425_`` and then cross from the
bridge site's spares to the stall site's: five x1 spare stages took 425 ps
on ``stall_q``'s path, with slews of 208 and 241 ps on the two long hops.
Feeding that layout's routed slack back into the mapping
(``METAL_ROUTED_SLACK``) stopped at once, since the file named load groups
that the next patch did not have. A whole sign-off of R21 was started and
stopped before its timing checks, once the metal revision's miss was known.

R22: the stall site at 52 gates
-------------------------------

The stall site's table became nand 14, nor 10, inv 10, aoi 6, oai 8, mux 2
and buf 2 (52 gates, 4 flops), the other sites as before. ``make final``:

.. list-table:: Stages of R22 (SS setup, FF hold, ps)
   :header-rows: 1

   * - Stage
     - Setup
     - Hold
     - Pointer loop
     - Cells
     - SLVT / LVT (%)
   * - place
     - +52.2
     - +4.8
     - +52.2
     - 44,460
     - 11.5 / 6.6
   * - cts
     - +60.3
     - -46.9
     - +60.3
     - 44,842
     - 2.8 / 6.7
   * - grt
     - +60.5
     - -4.3
     - +60.5
     - 49,418
     - 2.8 / 6.8
   * - hold, final (extracted)
     - +72.9
     - +10.1
     - +72.9
     - 49,556
     - 2.8 / 6.8

The router ended with 0 violations. The clock trees' means are 0.8 ps apart
at SS and 1.0 ps at FF (``clk_core`` 282.6 and 166.8 ps, skew 39.6 and 27.2
ps). ``make target-slacks``: func SS setup ``clk_core`` +79.2, ``clk_dma``
+336.9, west inputs +156.1, west outputs +119.5, east inputs +479.7, east
outputs +753.8 ps; func FF hold ``clk_core`` +10.0 and ``clk_dma`` +4.7 ps
(``dma_wr_data[110]`` to ``u_dma.wr_skid_data[110]``). The spare check
reads arbiter 48, stall 52 and bridge 24 gates with 4 flops each, 8.1, 7.2
and 20.2 um from their registers (at most 25).

E3: the ECO revision on R22
---------------------------

The ECO stage added 65 gates, took the stall site's 4 spare flops, added 27
repair cells and removed 40 cells (92 instances added or moved, at most
400). The route with every other wire held left 10 violations at (55.8,
189.1) um on M2, a short among them, between patch nets and held nets, and
extraction stopped the stage. The route now releases the held signal nets
that the router's violation report names and routes again with them: one
pass released ``_15157_`` and ended with 0 violations. Three repair rounds
on extracted wires took the patch's paths from -5.1 to +30.6 ps; the flow
reads +30.6 ps at SS on the pointer loop and +4.7 ps of hold at FF (the
base's east input). ``make check-eco`` passed every item, its clock item
over 631 clock nets.

K17: the metal revision on R22
------------------------------

The patch took 55 spare gates and 7 spare flops (arbiter 15 gates and 4
flops, stall 40 gates and 3 flops, bridge none; 2 spills, both because the
placement found less wire at the stall site), moved 15 load pins, left 7
nets with a driver alone (four of them spare tie nets) and needs 642 um of
wire. Its route had 0 violations. The flow reads -3.2 ps at SS on
``u_issue.stall_q`` and -2.2 ps on the mask's copies, +72.9 ps on the
pointer loop, and hold +4.7 ps at FF (K15 read -14.1 ps on R20b). The metal
checks passed: no cell added, moved or resized (613,016 instances by name,
master, place and orientation), 631 clock nets as in the base, twelve masks
changed (V1 to V6, M2 to M7), the copies' proofs and their failing cases,
equivalence, scan shift and the reset checks.

G3: the 1 GHz grade
-------------------

``make REVISION=1ghz final`` from the ECO RTL with R21's pins (the base's
pins do not change between R21 and R22; the grade's floorplan rebuilt from
R22's DEF came out byte for byte the same, and so did its final DEF):

.. list-table:: Stages of G3 (SS setup at 1.000 ns, FF hold, ps)
   :header-rows: 1

   * - Stage
     - Setup
     - Hold
     - Cells
     - SLVT / LVT (%)
   * - place
     - -23.8
     - +5.5
     - 45,761
     - 16.9 / 9.2
   * - cts
     - +51.0
     - -50.8
     - 46,054
     - 5.6 / 9.9
   * - grt
     - +32.3
     - -47.2
     - 53,136
     - 5.8 / 10.1
   * - hold, swap, final (extracted)
     - +49.9
     - +12.0
     - 53,894
     - 5.7 / 9.9

The swap stage found no endpoint below 20 ps and swapped nothing. ``make
REVISION=1ghz target-slacks``: func SS setup ``clk_core`` +57.7, ``clk_dma``
+194.7, west inputs +62.3, west outputs +118.9, east inputs +277.7, east
outputs +611.8 ps; func FF hold +12.1 ps.

Sign-off
--------

``make signoff-1ghz NUM_THREADS=8 SIGNOFF_1GHZ_FLAGS=--record`` ran on a
clone of commit ``4ecf6e1`` whose ``build/`` was a copy of the working
build's (R21's base and G3), 02:48 to 03:22, beside R22's layout in the
working build: ``SIGNOFF PASS yelm_vlsu_1ghz: 28 passed``; the lock check
was not applicable there, because the clone's folder has no locked limits
beside it. Setup +58.6 ps at SS (``core_cf_ptr[4]`` to
``u_ingress.in_writer[3]``), hold +6.1 ps at FF in both modes (a scan path
into ``u_egress.core_cf_rdata[480]``), shift setup +6,261.6 ps, IR drop
2.47% (VSS) and 2.42% (VDD), 93.34 mW at TT, port skew 20.7 and 12.3 ps at
SS, ports, pins, pin order and outline unchanged.

``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record`` in the working build,
from 03:22, after the grade's sign-off had ended, on the layouts above
(commit ``acf76df``'s build inputs; later commits change no build input of
them). It ran the own checks of the base and ECO revisions, which passed,
then the command on each:

* ``SIGNOFF PASS yelm_vlsu-base: 28 passed`` (ended 03:52): setup +88.0
  ps at SS (``u_ingress.in_select[34]`` to
  ``u_issue.u_ptrfile.addr_q[17][0]``, the pointer loop), hold +6.6 ps at
  FF in both modes (``dma_wr_data[375]`` to ``u_dma.wr_head_data[375]``),
  +25.3 ps at SS; shift setup +6,281.5 ps; IR drop 2.10% (VSS) and 2.05%
  (VDD); 79.03 mW at TT; port skew 25.0 and 12.4 ps at SS.
* ``SIGNOFF PASS yelm_vlsu-eco: 29 passed`` (ended 04:18), frozen included (ports,
  pins, pin order, outline and the clock tree with the stall site's spare
  flops excepted, each exception matching a change): setup +56.5 ps at SS
  (``u_dma_bridge.dma_req_force`` to ``u_issue.u_ptrfile.addr_q[16][4]``),
  hold +6.6 ps at FF on the base's east input, shift setup +6,281.6 ps, IR
  drop 2.10%, 79.04 mW at TT.
* ``SIGNOFF PASS yelm_vlsu-metal: 29 passed`` (ended 04:52), after the
  metal checks, frozen placement and base layers included (no cell added,
  resized or moved; 6 cells with no pin on a net counted as removed; 108
  nets rerouted): setup +15.6 ps at SS (``u_core_reset.stage_n[2]`` to the
  mask copy ``spare_stall_flop0``), hold +6.6 ps at FF on the base's east
  input, shift setup +6,281.6 ps, IR drop 2.10%, 79.04 mW at TT.

``make signoff`` then printed ``signoff: the three revisions passed, the
project's checks too``.

The figures went to ``runs/signoff.csv``.

Pictures
--------

``make picture`` drew R22's final layout (``doc/images/layout_final.png``
and ``layout_floorplan.png``), and ``make picture
PICTURE_DEF=build/1ghz/final/yelm_vlsu.def PICTURE_DIR=build/1ghz/pictures``
drew G3's (``doc/images/layout_1ghz.png`` and ``layout_1ghz_large.png``).

Fresh clone
-----------

A clone of commit ``6dc97a0`` (release 1.4) with ``build/`` empty built the
four layouts at 8 threads (``make final``, ``make REVISION=eco eco`` and
``eco-patch``, ``make REVISION=base gds``, ``make REVISION=metal metal``,
``make REVISION=1ghz final``; 04:19 to 04:49), each final DEF byte for byte
as the working build's. After commit ``09c6231`` (the records above and
documents) was pulled into it, ``make signoff NUM_THREADS=8`` ran from 04:55
to 06:13: the own checks of the three revisions passed, and the command
ended ``SIGNOFF PASS yelm_vlsu-base: 29 passed``, ``SIGNOFF PASS
yelm_vlsu-eco: 30 passed`` and ``SIGNOFF PASS yelm_vlsu-metal: 30 passed``,
then ``signoff: the three revisions passed, the project's checks too``.
``make signoff-1ghz NUM_THREADS=8`` followed (06:13 to 06:43): ``SIGNOFF
PASS yelm_vlsu_1ghz: 30 passed`` and ``signoff-1ghz: the 1 GHz grade
passed, the project's checks too``. The record check passed 20 of 20 items
in each of the four runs, so every recorded figure came out again.
