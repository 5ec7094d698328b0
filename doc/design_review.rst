=======================
Yelm-VLSU design review
=======================

The plan was checked against the requirements before any design work, by
working concrete cases through it and recomputing its budgets. Each finding
below has its failing case, the fix now in the *Yelm-VLSU specification* or
the reason why there is none, and the test or run that covers it.

Testbench runs are the ``+test=NAME`` runs of ``tb/yelm_vlsu_tb.sv``. All
ten of them (workload, kernel, random with seeds 1 and 2, modes, faults, dma,
hazards, core_reset and dma_reset) pass in Verilator and in the four-state
simulator, with 100% line and branch coverage. The protocol models are
``model/vlsu_messages.m`` (messages) and ``model/vlsu_pipeline.m``
(pipeline), run by ``make model``. Their results are in the *Protocol
models* document. Runs named S1, P1 and R1 to R16 are those of the *Runs*
records.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
   * - DR-1
     - A pointer configuration write is pending while a bundle on the same
       pointer replays, so the write and a post-increment hit one entry in
       one cycle and one is lost. A replayed store can even write the entry
       back from its stale latched value.
     - serious
     - ``core_stall`` stays high while a configuration write is pending, and
       the write is applied only in a cycle with IN empty and no replay
       pending.
     - Pipeline model with the configuration write as an actor: no error,
       and it fails on a copy that applies the write at any time.
       ``+test=hazards`` sweeps the packet's arrival over a two-round replay
       on the same pointer, and passes. The random runs mix packets with
       replays and pass.
   * - DR-2
     - A DMA write to a buffer is accepted, then loses its banks to loads
       for a long time. The core is told the buffer is ready and reads old
       data, because acceptance is not landing.
     - serious
     - ``dma_wr_done`` pulses once for each write and configuration packet,
       in order, once it has taken effect. A buffer is handed over only after
       it. A DMA read never passes an earlier write to the same address.
     - ``+test=dma`` passes: hand-off of a write starved by loads, write
       then read of one unit under load pressure with either channel
       priority, and the model's counterexample as case
       ``read_behind_write``.
   * - DR-3
     - An FIR loop reads coefficients every cycle while DMA refills the other
       page. Every coefficient write loses, and the in-order write channel
       blocks behind it. A guard in the sample-bank arbiters alone would
       never fire for it.
     - serious
     - The ECO guard is one counter beside the DMA request and forces every
       bank the request needs, coefficient banks included. The base
       revision's starvation is stated in the interface specification.
     - Message model: grant liveness fails on the base revision under a
       streaming kernel, as expected, and holds with the ECO guard, which
       bounds the wait at eight cycles. ``+test=dma`` shows the base
       revision's starvation under a coefficient read in every bundle, and
       passes. The ECO revision's run comes with the ECO patch, which is not
       yet written.
   * - DR-4
     - A core reset alone clears a DMA request held in the bridge. The
       read's response never comes and every later response is one off, or
       a write is lost.
     - serious
     - ``vlsu_dma`` keeps every request until the core side retires it, and
       presents the oldest unretired one again after a core reset.
     - Message model with a core reset at any step: no error.
       ``+test=core_reset`` passes: a core reset of 1, 3 or 10 cycles at
       every cycle offset of a DMA read and of a DMA write, then a load of
       every unit written.
   * - DR-5
     - A DMA reset alone leaves a starved read in the bridge, and the first
       read after the reset gets the old read's data.
     - serious
     - The bridge takes the DMA reset, drops requests not yet granted and
       the data of granted reads, and lets granted writes land.
     - Message model with a DMA reset at any step: no error, after the rule
       that a configuration packet held over the reset blocks later heads.
       ``+test=dma_reset`` passes: a DMA reset while a read starves and
       while one is in the pipeline, then a read in the first cycle after
       the reset, and the model's counterexample as case
       ``config_over_dma_reset``.
   * - DR-6
     - M6 is the only horizontal layer over the macros. Column 3 carried
       about 2,640 wires against about 2,500 usable tracks, because DMA data
       crossed it twice, and M8 pins without M7 straps cut M6 with via
       stacks.
     - serious
     - The DMA bridge moves into the DMA strip (column 3 at about 2,100).
       M6 straps are sparse over the columns, M7 straps join M6 to M8, and
       margins north and south give full-layer channels (16 um in the plan,
       about 8 to 11 um since the floorplan change below).
     - Global route of run R16, demand against free tracks without
       derating. M6 over the SRAMs of columns 1 to 4 carries 2,253, 2,707,
       2,021 and 978 of 3,868 tracks (58.2%, 70.0%, 52.2%, 25.3%). The
       margins carry 104, 10, 8 and 10 of 531 tracks north and 199, 277, 233
       and 198 of 553 south, all layers. The final global route has zero
       overflow and the detailed route zero violations.
   * - DR-7
     - An unaligned load takes five banks and a store four, so four requests
       in one cycle need both loads on the same aligned words. The
       throughput figure was not defined for any stream.
     - serious
     - The specification states the rule. The throughput figure is measured
       on that stream, and a realistic kernel reports its own figure. No
       store buffer, because it would change the ordering.
     - ``+test=workload`` passes with ``requests_per_cycle`` 4.000 and
       ``load_latency_cycles`` 5, and the sign-off goals check passed on
       them. ``+test=kernel`` passes and reports
       ``kernel_requests_per_cycle`` 1.890.
   * - DR-8
     - ld0 and the store of one bundle name one pointer. ld0 commits, the
       store replays from its latched value and overwrites ld0's update.
     - minor
     - One writer for each pointer is chosen in IN, the highest-ranked
       predicated-on request that names it. Only it commits, when granted.
     - Pipeline model: no error, and "no lost update" fails on a copy in
       which every granted request commits. ``+test=hazards`` passes,
       including every writer pair on one pointer and a writer that itself
       replays.
   * - DR-9
     - With a pipelined reset ``core_stall`` is still low in the cycle after
       reset is sampled, so a bundle is taken by logic in reset (and a DMA
       transfer alike).
     - minor
     - The stall and ready outputs are forced from the first reset register,
       placed at the port.
     - ``+test=core_reset`` and ``+test=dma_reset`` check that nothing is
       accepted during reset, and an access in the first cycle after it.
       Both pass.
   * - DR-10
     - Forcing DMA after eight losses needs nine counter states, so four
       flops. An override inside the arbiters adds a gate to the AG loop,
       which a frozen database cannot close again.
     - minor
     - The force is registered, and it keeps the core requests out of AG
       in the forced cycle, so no gate is added to the AG loop (see `Review
       of the ECO plan`_, ER-4). The base revision keeps 30 ps of setup
       slack at SS on the AG loop, and each spare site has at least four
       spare scan flops.
     - Timing report of the ECO run, not yet run because the ECO run has
       not started. The base revision holds its reserve, with +73.9 ps of
       setup slack on the AG loop at SS at sign-off (run R16).
   * - DR-11
     - A load at sample 16,380 wraps from row 255 to row 0 and reads samples
       0 to 27, and a store there overwrites them.
     - minor
     - The window check covers the first and the last sample and faults on
       a carry past the end of sample or coefficient memory.
     - ``+test=faults`` passes, with the window and end-of-memory edges.
   * - DR-12
     - The sign-off power adds its macro figure to each SRAM's own Liberty
       power (about 2.4 mW), so 5 mW there counted each SRAM at about
       7.4 mW.
     - minor
     - The macro figure is 2.6 mW, so each SRAM counts at 5 mW.
     - Sign-off power report of run R16: 78.71 mW in total at TT on the
       workload. The macro figure for each SRAM is the locked 2.6 mW on top
       of its Liberty power, so each SRAM counts at about 5 mW. The static
       drop check passed in the same run.
   * - DR-13
     - Column 2 was drawn 16 um wide for a 16.72 um macro. The output unit
       listed fewer cells than flops, and the one-hot index needs 64 ingress
       flops, not 20.
     - minor
     - The floorplan and unit tables were derived again. ``PTR_DEPTH`` is
       set from the cell count, with the AG slack reported beside it.
     - Run S1 at depths 8, 16, 20 and 24 gave 29,148 to 34,050 cells, so
       ``PTR_DEPTH`` is 24, about 16,000 cells under the estimate, with no
       logic added to reach the size. The AG loop had +61.9 ps after
       placement at depth 24 (run P1).
   * - DR-14
     - The cell ceiling of 100,000 in the sign-off limits is twice the
       planned 50,000.
     - rejected
     - Every cell count in the requirements is an estimate, and ASAP7 counts
       have come out well above such plans. The ceiling is not the size
       target. ``PTR_DEPTH`` aims at 50,000, and the count is reported
       against 50,000.
     - None needed. Run S1 reports 34,050 cells against 50,000, and the
       sign-off size check passed at 34,021 of 100,000 (run R16).

Floorplan change
================

The first synthesis came out at 34,050 cells, and the plan's outline with
16 um margins north and south of the SRAM columns would then be about 1.8:1
at 48% utilization, against the required 1.6:1. The outline was changed to
1.65:1 at 48%, with the columns kept at 256.8 um and the north and south
margins shrunk to what remains (about 8 to 11 um). The change was checked
like the plan before it was accepted, and the findings are below. The
floorplan itself is described in the *Yelm-VLSU specification*, section
Floorplan.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
   * - FR-1
     - Column 1's M6 crossings sit almost all in its south half. Zero
       overflow was reached by taking the router's derating off M5 to M7,
       not by less demand, so the router may see more capacity than there
       is.
     - serious
     - Open. The demand report now splits each column by SRAM. On the
       global route of run R20 the wires over column 1 take 80% of M6's
       free tracks over its south SRAM, 51% over the middle one and 30%
       over the north one, and every 10 um band from 60 to 120 um is full,
       so the finding stands. The detailed router stopped three times on
       that crowding (1,624, 454 and 122 violations left, most over banks
       2 and 1) and reached zero in a fourth call, which the route stage
       now makes while the count falls. A 0.25 cut of M6 over the columns
       in global routing, to spread the crossings north, left 2,801 tracks
       of overflow and was taken back. The west pins already take 75% of
       that edge's slots (FR-10), so spreading them has little room.
       Placing the registers at both ends of these wires by region, spread
       along the column, has not been tried.
     - Run R20: the demand table, the overflow check and the detailed
       route's calls in its log.
   * - FR-2
     - The review computed the SRAM origins in core coordinates and found
       every SRAM pin half an M4 pitch off its track.
     - rejected
     - The M4 tracks start at 0.012 um in die coordinates, and the origins
       (10.80, 97.20 and 183.60 um in die coordinates) put every pin centre
       on a track. The proposed shift would have put all 3,204 pins off
       track. The flow now derives the SRAM grid from the rows, the M4
       tracks and the pin offsets, and the floorplan check asserts every pin
       on a track. The 190 M4.S.2 markers of the first whole sign-off run lay
       inside the SRAM's own abstract (a signal pin 24 nm from an M4 supply
       strap of the same LEF), judged because the GDS merge had drawn the
       abstract's pins. The SRAM is now merged as an empty cell, as a black
       box should be.
     - ``scripts/check_floorplan.tcl`` item ``macro_pins`` and its bad case.
       Run R18: the drc check finds no marker beyond the stock rules.
   * - FR-3
     - A figure of the change did not reproduce. The plan's outline at 48%
       with the depth-24 count is about 1.8:1, not 1.85:1, which was the
       figure at depth 16. The DMA strip width was questioned too, but
       measured in the layout from column 4 to the east edge of the core it
       is 31.93 um, as the change gave.
     - minor
     - The specification gives the figures of the layout at depth 24.
     - Run R8 floorplan and run P1.
   * - FR-4
     - East pins in the 30 um of the east edge beside the keep-out would
       sit inside it.
     - minor
     - Already held. The pin placement leaves that stretch of the edge out.
     - ``scripts/check_floorplan.tcl`` asserts that no pin lies in the
       keep-out.
   * - FR-5
     - Cells could be left stranded in the 2.4 um gaps between the macros
       of a column.
     - rejected
     - The macro halo removes every row in the gaps, so no cell is placed
       there.
     - None needed.
   * - FR-6
     - The outline's area, utilization, aspect or grid does not add up.
     - rejected
     - Recomputed: 5,242 um^2 of cells and 16,854 um^2 of macros at 48%
       need 46,033 um^2, and the core of 1,021 rows of 3,092 sites is
       166.968 x 275.670 um, which is 46,028 um^2 at 1.65:1.
     - Run R8 floorplan.
   * - FR-7
     - With smaller margins, M6 and the margins together lack the capacity
       for the traffic over a column.
     - rejected
     - The plan's wire count for a column is 57% of its M6 and margin
       capacity at stock derating.
     - None needed. The measured demand is in the cover of DR-6.
   * - FR-8
     - The narrower outline pushes the keep-out against column 4 and leaves
       the DMA strip too little area.
     - rejected
     - The keep-out still clears column 4 and its halo, and the DMA logic
       takes under 16% of the strip.
     - ``scripts/check_floorplan.tcl`` keep-out items.
   * - FR-9
     - Channel B has no room left for hold buffers at the coefficient
       banks.
     - rejected
     - Recomputed, the hold buffers need about 8% of channel B.
     - None needed.
   * - FR-10
     - The shorter west edge cannot hold the core pins.
     - rejected
     - The 2,145 west pins take 75% of the 2,871 M4 slots at two-track
       spacing.
     - ``scripts/check_floorplan.tcl`` pin sides.
   * - FR-11
     - Channel A loses the density headroom for spare cells, and the AG
       loop its 30 ps reserve.
     - rejected
     - Channel A is about 42% filled. The AG loop has +57.0 ps of setup
       slack at the final flow run and +73.9 ps at sign-off.
     - Run R16.

Second review of the plan
=========================

A second reading of the plan against the requirements gave four cases, each
worked through the plan without a run. Each was then turned into a bench case
or an assertion and run on the design. Three were already answered by rules
in the specification, and the fourth was a real fault of the DMA unit.

Each bench case prints a line that starts with its name. In
``misaligned_store_window`` a store at sample 100 through a window of 100 to
163 and a coefficient read at 48 fault with no write and no commit, and
aligned accesses through the same windows are the controls. In
``dma_write_after_read`` a read of a unit accepted before a write to it
returns the old data while it waits for room in the response buffer, behind
another request, or behind loads on its banks, under either channel priority,
and a read and a write taken at one edge return the new data. In
``dma_done_after_reset`` a DMA reset of one to three ``clk_dma`` cycles, from
five core cycles before a write's grant to four after it, is followed by
exactly one ``dma_wr_done``, for the next write to the unit and only once it
has landed. In ``reset_release`` the stall and the readies are released at
exactly ``h+3`` and ``h+2`` after one-cycle resets, and the first bundle and
the first DMA transfers complete. On the RTL from before the fix of SR-4,
``dma_write_after_read`` failed with the read answered by the later write's
data, and so did the hazards run and both random runs once the reference
model held the order. Every other case passed on that RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
   * - SR-1
     - The window check looks only at the first and last sample. A store at
       sample 100 through a window of samples 100 to 163 passes it, but the
       banks address whole words, so it would write samples 96 to 127 and
       overwrite four samples of the neighbouring buffer. A coefficient read
       off a 32-sample boundary has the same problem.
     - serious
     - Already held. A store with ``a[2:0] != 0`` and a coefficient read
       with ``a[4:0] != 0`` fault, with no access and no commit.
     - ``+test=faults``, case ``misaligned_store_window``.
   * - SR-2
     - A DMA write granted just before a one-cycle DMA reset lands after it.
       If its ``dma_wr_done`` could still pulse, a router that was reset too
       would take it for its first new write, which loads may still be
       holding off, and hand the buffer over too early.
     - serious
     - Already held. The bridge drops the retire of every write granted
       while the DMA side is in reset, and the DMA side stays in reset for
       at least two ``clk_dma`` cycles, so a granted write lands without
       ``dma_wr_done``.
     - ``+test=dma_reset``, case ``dma_done_after_reset``.
   * - SR-3
     - If stall and the readies were released by the first reset register,
       a transfer taken at that edge would meet logic still held by the
       later reset stages and be lost.
     - serious
     - Already held. ``core_stall`` and the DMA readies come from registers
       that are reset while any stage of their domain's reset pipeline is
       low, so they are released one edge after the last stage.
     - ``+test=core_reset`` and ``+test=dma_reset``, case
       ``reset_release``, and the assertions of
       ``tb/vlsu_reset_checks.sv`` bound to the reset registers in those
       two runs (``make reset-checks``, with a failing case for each
       assertion).
   * - SR-4
     - A DMA read of a unit waits in the queue, and a later write to the
       same unit is presented first because the write channel has
       priority. The read returns the new data and the old contents are
       lost.
     - serious
     - Fixed. Reads and writes of one address now keep their acceptance
       order in both directions, and a pair accepted at one edge counts the
       write as the earlier. The message model checks the order in both
       directions.
     - ``+test=dma``, case ``dma_write_after_read``, and the message model.

Review of the ECO plan
======================

The plan of the functional ECO revision was checked in the same way before
its RTL change was accepted, from the requirements, the specification and the
interface document alone. Its first design masked the core requests at the
arbiters' request inputs and let the displaced requests replay. ER-1 showed
that this needs a replay path that the base netlist does not have, so the
guard was designed again: a forced cycle keeps the whole core side out of AG
for one cycle (*Yelm-VLSU specification*, section Functional ECO revision).
The table gives each fault found and how the design now in the specification
answers it.

The bench cases named below are those of the run ``+test=guard``, which
passes in both revisions (*Yelm-VLSU testbench*). The simulation traces
named below are directed runs of the ECO RTL, made to check the cycles of
the interface document, and are not part of the testbench. The random
simulation compares the two synthesized netlists on 512 vectors with the
registers paired by name.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
   * - ER-1
     - Load 0 and the coefficient read never lose a bank in the base, so
       synthesis tied ``waiting_q[0]`` and ``waiting_q[3]`` low and removed
       their stall, replay and commit terms. A force that displaced them
       would need all of that, about 40 flops a lane, built again in the
       layout.
     - serious
     - Redesigned. In the forced cycle no core request is in AG: IN keeps its
       bundle, a replay keeps its latch and waiting bits, nothing commits and
       ``core_stall`` is high. No core request ever loses a bank to the
       force, so only the ld1 and store lanes, which the base has, ever
       replay.
     - Base netlist: both bits on the tie-low net. ``make equiv
       REVISION=eco`` passes and the same netlist differs from the base RTL
       at ``core_stall``. Traces of ld0 and of the coefficient read against
       a DMA write in every cycle. Cases ``guard_loads`` and
       ``guard_coefficients`` pass.
   * - ER-2
     - Copying every ECO net without a functional match copies the whole
       changed cone (row registers, MA registers, commits), about 450 to 600
       instances against the limit of 400.
     - serious
     - The patch is a rectification at the nets where the change enters:
       the eight ``pending`` nets, the hold inputs of ``waiting_q`` and
       ``replay_q``, the next value of ``stall_q`` and the consume input of
       IN. The base gates behind them stay.
     - Random simulation: copying would take 2,057 cells (683 registers with
       a new next state), and with those nets re-driven every register and
       output of the base netlist equals the ECO netlist's. The instance
       count of the real patch comes from ``make check-eco`` (budget), not
       yet run on it.
   * - ER-3
     - The estimate left out the 96 row register inputs, the ld0 and cf
       stall and commit terms and the inverters that the QN-only flops need,
       about 187 gates against 60 to 90.
     - serious
     - With the bundle held, no row select, arbiter or grant term changes.
       The estimate is about 30 to 35 gates and four flops, with the stall
       terms and the three inverters counted.
     - ECO synthesis: the counter and force are 8 cells. The real patch's
       count: ``make check-eco``, not yet run on it.
   * - ER-4
     - The AND at each request input adds one gate of about 70 ps to the
       pointer loop, against 57.0 ps of slack in the flow.
     - serious
     - The force now enters at ``pending``, which comes from registers and
       meets the late bank decode only at the needs and the grants, so no
       gate is added on the loop's critical path. The stall term adds one
       gate into ``stall_q`` alone. The ECO stage repairs only the patch's
       own paths.
     - Planned: the pointer loop slack of the ECO layout in the timing table
       of ``make eco``, against +85.5 ps in the flow's report and at least
       +86.6 ps at sign-off for the base (run R19).
   * - ER-5
     - A spare flop hung on a leaf behind a clock gate would count only in
       enabled cycles, so the force never comes, and the named checks pass.
     - serious
     - The flops must be on ungated ``clk_core`` leaves. The ECO stage takes
       spare flops only from leaves that buffers and inverters reach from
       the ``clk_core`` port, or else hangs a new scan flop on such a leaf.
     - The stage's choice of leaves. ``make eco-equiv`` proves clock gates
       as enables, so a gated counter fails it. ``make check-eco``
       (``flop_clock``) rejects a new or taken-over flop with a clock gate
       between it and ``clk_core``, and ``make check-eco-case`` must see a
       new flop on a leaf behind a clock gate rejected. On the ECO layout of
       the R20 base the four registers sit on ``clknet_leaf_61_clk_core``,
       which no clock gate drives, and the item passes.
   * - ER-6
     - The incremental route can reroute a ``clk_core`` leaf net in channel
       A, and every frozen check still passes.
     - minor
     - The stage destroys only the wires of the nets it touched, but the
       router may still move other wires to make way. The ECO check traces
       every clock net from both clock ports and compares its pins and
       routed segments with the base DEF. It fails on any change other than
       a taken-over spare under its register's name or a new flop joining a
       leaf whose base segments all stay. Since run E2 the stage routes its
       changed nets in a session of their own from the DEF, with every other
       routed net, the clock nets among them, held as special wires
       (``flow/eco_route.tcl``), and copies only the changed nets' wires
       back.
     - ``make check-eco`` (``clock_wires``), and ``make check-eco-case``,
       which must reject a moved segment on a clock leaf net. On the ECO
       layout of the R20 base the check compares 731 clock nets (551 of
       ``clk_core``, 180 of ``clk_dma``) and fails on two that the stage did
       not edit. Bank 1's SRAM clock net ``sram_clock_net_314093`` lost 7
       base segments and gained 8 (its M5 drop to the SRAM pin moved 48 nm
       in x and its M7 trunk ends 0.32 um lower). The leaf
       ``clknet_leaf_4__10759_`` behind bank 1's read gate kept its wires
       and gained one M3 patch. On run E2's layout the item passes: all
       731 clock nets keep the base's pins and wires, and only the 76 base
       nets whose pins the patch changes differ from the base (E1: 390). The
       route may release held signal nets that its violations name, never a
       clock net; on run E3 (base R22) it released one, and the item passes
       over all 631 clock nets.
   * - ER-7
     - The power grid row named a check without saying what it compares, and
       sign-off's grid and ir checks pass on a changed but valid grid.
     - minor
     - The ECO check compares every special net's wiring with the base DEF,
       statement for statement.
     - ``make check-eco`` (``supply``), and ``make check-eco-case``, which
       must reject a shifted supply strap.
   * - ER-8
     - The placement text put the counter's gates 50 to 80 um from their
       flops, and the spare placement allows 30 um while its check fails
       25 um.
     - minor
     - The counter's gates go beside the counter's flops at the bridge site,
       and the force flop with every issue-side gate beside the stall logic
       in channel A. The ECO stage takes a spare flop within 40 um of its
       wanted place. The spare sites' own 30 and 25 um still differ.
     - ``make check-floorplan`` (``spare_places``) on the base layout.
   * - ER-9
     - The plan used four flops against the requirement's three without a
       reason.
     - minor
     - Stated: eight counted waiting cycles and the forced one are nine
       states, and no existing register marks the first cycle of a
       presentation.
     - None needed. ECO synthesis has 9,188 flops, the base's 9,184 and the
       guard's four.
   * - ER-10
     - After the ECO takes spares, the spare count of the floorplan check
       fails on the ECO layout.
     - minor
     - The check now reads the spare flops that the ECO stage took over from
       the stage's edits report, which names each spare and its register,
       and counts a listed spare as used under the register's name. The
       register must keep the spare's place and orientation, clock leaf and
       chain neighbours in the base DEF. A spare missing without a line in
       the report still fails.
     - ``make check-floorplan`` on the base layout, and ``make check-routed
       REVISION=eco`` on the ECO layout, now among the ECO revision's checks
       in ``make signoff``. On run E1's layout every spare item passes with
       the stall site's four flops taken over.
       ``make check-spares-eco-case`` must see rejected a copy of the ECO
       layout with a bridge spare flop renamed off the report and three
       taken spares moved 2 um, on another leaf and elsewhere in the chains,
       and the ECO layout itself against the report without one spare's
       line.
   * - ER-11
     - The reset terms of the counter and force do nothing that the waiting
       rule does not do one edge later.
     - minor
     - Kept. The force flop's next value also sets the stall, and without
       the terms a reset seen in ``p+7`` would stall the core in ``p+8`` for
       a force that finds no request. They also make the four registers
       known from the first reset edge.
     - Trace of a DMA reset seen in ``p+7``: no stall and no force in
       ``p+8``. The reset-unknown run on the ECO RTL and on its synthesized
       netlist: no unknown control output. Cases ``guard_dma_reset`` and
       ``guard_core_reset`` pass. The clear on a core reset does not show at
       the ports, which the case only bounds.

The cases that the review found to hold (ER-12 to ER-25) were worked again
against the redesigned guard, in traces of the ECO RTL where they turn on
cycles. They still hold, and they are simpler: a bundle caught by the force is
not displaced but waits one cycle whole, so its loads return one cycle later
in grant order, and each forced grant costs exactly one extra stall cycle,
also when it falls on a replay round (cases ``guard_store_and_loads``,
``guard_clear`` and ``guard_config``, which pass).

Review of the metal-only ECO plan
=================================

The plan of the metal revision (*Yelm-VLSU specification*, section
Metal-only ECO revision, with the mapping of commit ``d9018a3`` and the first
metal layout of the stage of commit ``62f9f55``) was checked against the
requirements, the specification and the records of runs E1 and E2, apart
from the work that made it. The concrete cases named below were worked on the
first routed metal layout (called K0 here: the mapping of
``d9018a3``, routed and extracted, in the flow's own timing sessions, one
corner a session) and on R20b, with the metal-only ECO check and the scan
shift simulation run on K0. Sign-off was not run in the review. The table gives
each finding, its failing case, what was done, and what covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
   * - MR-1
     - The forced cycle's path from ``u_dma_bridge.dma_req_valid`` through
       the spares into ``pending`` misses setup at SS by far more than the
       plan's estimate. K0: pointer loop -212.8 ps (``addr_q[6][1]``, plan
       -136.2), worst -304.9 ps (``dma_req_valid`` to ``replay_q``, plan
       -164.4), 593 endpoints failing. The worst path crosses the patch three
       times, eight x1 spare stages of 686 ps in all: the source reaches the
       arbiter site after 34 um and the stall site after 37 more, a BUFx2
       drives the mask to 16 pins (25.1 fF, 114.7 ps), and the full stall
       site sends one mask to the bridge site, 25 um from its 11 loads
       (49.5 um routed, 130.1 ps, 280 ps slew).
     - major
     - No cell may be added, so the spares fall short on distance and drive,
       not on count or kind. Measured layouts then led the mapping: the DMA
       request's valid register is read only through its inverted copy, the
       mask gets a buffer of its own for each other site, and a gate shared by
       a moved net's last gate and other gates is copied. The patch paths'
       worst went from -304.9 ps (K0) to -179.4 ps (K1, the final mapping)
       at SS in the flow, the loop to -175.8 ps. The shortfall is recorded with its best
       figure and a spare plan for a next base (specification, Metal-only ECO
       revision).
     - ``make metal`` (flow timing, base against metal, every mode and
       corner), and sign-off's slack on the metal layout (run K1,
       ``runs/k1_metal_guard.rst``).
   * - MR-2
     - The mapping's per-output delay table does not add crossings in series
       and ranked the 80 trials: at ``replay_q``'s data input it gave
       +129.7 ps where the routed K0 has -304.9 ps. Routed nets run 1.6 times
       their half-perimeter (``metal_n42`` 49.5 against 30.5 um) because the
       held wires push them aside.
     - minor
     - The routed figure, not the estimate, is the shortfall in the
       specification and the run record. The final mapping is fixed by
       measured layouts (``METAL_MAPPING`` in ``scripts/metal.mk``), not by the
       estimate, which missed the routed figures by 70 to 170 ps.
     - The run record sets the estimate of the chosen mapping beside its
       routed figure.
   * - MR-3
     - ``make metal-equiv`` first read the layout's netlist with the spare
       flops under their own names, on which the equivalence checker finds no
       partner for the guard's registers and ends undecided. The renamed copy
       that the mapping writes comes from the base netlist, not from the
       layout, so it says nothing about what the stage built.
     - major
     - ``scripts/metal_register_names.py`` writes a copy of the layout's own
       netlist with exactly the four spare flops of the patch's list under
       their registers' names, and both proofs read it. Sign-off's equiv and
       rtl pair the spare names by themselves.
     - ``make metal-equiv`` (equivalent to the ECO RTL) and ``make
       metal-equiv-base-fails`` (differs from the base RTL), and sign-off's
       equiv and rtl on the metal layout (both passed on K0).
   * - MR-4
     - The stage's hold figure for the patch (+20.5 ps) was a base scan hop
       into a taken spare flop's scan input, since it timed through every pin
       of the used cells. The shortest register-to-register path through the
       patch has +79.7 ps at FF. New neighbours couple onto held clock wires:
       eight clock nets gain up to 1.0 fF, their sinks' arrivals at FF move by
       up to 0.75 ps.
     - minor
     - The stage now times the patch through the used gates' outputs and the
       taken flops' data inputs (+79.7 ps at FF on K0). The clock coupling is
       judged by sign-off's hold and clocks on the metal layout, beside E2's.
     - The hold rows of ``make metal``'s timing table, and sign-off's slack
       and clocks on the metal layout.
   * - MR-5
     - The taken spare flops' scan position and clock leaf: chains unchanged,
       QN-only flops as every scan flop of the base, four flops on the
       ungated ``clknet_leaf_61_clk_core``.
     - note
     - None needed: the chains and leaves are the base's, and the frozen
       check needs no except.
     - ``make check-metal`` (``flop_clock``, ``scan_chains``) and ``make
       metal-scan-shift`` (16 chains, 9,196 flops, passed on K0).
   * - MR-6
     - No unknown-value simulation ran on the metal netlist, and under
       ``REVISION=metal`` the bench would have run without the ECO
       revision's define, against the base reference model.
     - minor
     - ``make xcheck-metal`` simulates the metal layout's netlist from
       unknown; the simulation file lists give the ECO define to ``metal``
       too. The reset release assertions bind into the RTL's hierarchy and
       run on the ECO RTL that the metal revision implements, not on its
       netlist.
     - ``make xcheck-metal`` and ``make reset-checks REVISION=metal`` in
       ``make signoff-metal``. No failing case of the metal netlist's
       simulation was made; the RTL's (``make xcheck-case``) stands.
   * - MR-7
     - Seven nets were left with a driver and no load (three spare tie nets,
       the base's tie nets of ``waiting_q[0]`` and ``[3]``, two dead cells'
       outputs), a kind of net that R20b has none of. A tie net of the stall
       site holds 24 pins, not the plan's 23.
     - minor
     - The stage takes the driver off each such net and removes it, as the
       base leaves a spare's output on no net. The dead cells keep their
       inputs on live nets (0.5 to 0.7 fF each): moving them would add wire on
       the loop.
     - The stage's report lists the removed nets (seven on K0's mapping).
   * - MR-8
     - A gate whose nearest site is full goes to any other site without a
       word (the ``_14996_`` mask went from the full stall site to the bridge
       site). The shortfall path has no failing case, and the floorplan
       check counts used spares as free.
     - minor
     - Release 1.2: the mapping's report lists each spill, a gate on a spare
       away from the site nearest its place, and says whether that site was
       short of the kind or the placement found less wire elsewhere (K15: 13
       spills, 6 of them short). The routed check of the metal layout counts
       the spares that the patch's description takes as used and fails on a
       taken spare left off the list or a listed spare that is damaged or
       absent. No spill limit was set: the runs judged spills by their
       routed timing.
     - ``make metal-shortfall-case`` (the stall site's NAND2 spares held
       back must give a reported spill from that site; no NAND2-capable
       spare at any site must end the mapping with exit 2 and a SHORTFALL
       line, and write no netlist); ``make check-spares-metal-case``.
   * - MR-9
     - A site is anchored at the centroid of registers matched by name: the
       stall site's six registers spread over 72 um, and the guard's masked
       loads at about (57, 186) were never part of the anchor.
     - minor
     - For a next base: anchor each site on the cells a fix would change
       (specification, Metal-only ECO revision, spare plan).
     - None in this base.
   * - MR-10
     - The guard's four flops stay on the stall site's spares, where run E1
       took them, while the mapping put their logic at the arbiter site: 327 um
       of wire, 18% of the routed new wire, with +252 to +284 ps of setup on
       their data inputs.
     - note
     - Kept: their paths have slack, and the same four flops keep the ECO
       revision's scan order.
     - ``make check-metal`` and the stage's timing report.
   * - MR-11
     - The changed masks are counted from DEF shapes: every layer from M1 to
       M7 and V1 to V6. The M1 count is via enclosures only; no wire is drawn
       on M1.
     - note
     - The check's ``masks`` item lists the layers; a comparison of the two
       GDS layer by layer was not made.
     - ``make check-metal`` (``masks``).
   * - MR-12
     - Antennas on the new wires (up to 69 um, to x1 gate inputs) are not
       judged: the kit has no antenna rules, and a metal-only change can add
       no diode.
     - note
     - Written down as unchecked in the integration notes.
     - None available.

Surviving mutants
=================

The sign-off mutant check's default draw, on the RTL with the egress reset
fix (``signoff run signoff/yelm_vlsu.toml --only
lock,design,bench,coverage,mutants``, and with ``-D revision=eco``, on the
tree of commit ``7586b3a``), leaves three survivors in each revision, within
its bars: 15, 22 and 93, with 28 of 30 caught over all modules and 19 of 20
in control logic. The draw takes each mutant from the text of its
expression, and the ECO patch changes neither the pointer file nor the
generators, so the survivors are the same changes in both revisions. Mutant
22 is the change that the draws before the egress fix numbered 21: the fix
added mutant 21 (``u_cf_gate.enable`` stuck at 1), which the ``core_reset``
run catches. A second draw on the ECO revision (``--only mutants --seed
2``, same commit) caught 30 of 30 and 18 of 20, with survivors 90 and 109.
No draw so far has hit the guard's own logic. The ``guard`` run was seen to
fail on three hand-made changes of it instead (*Yelm-VLSU testbench*,
section Results).

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Mutant
     - Change
   * - 15
     - Bit 6 of the coefficient generator's held count
       (``g_agen[3].u_agen.held_next_count``) reads as 0, both where a replay
       commits it and where the register keeps its value
   * - 22
     - Entry 16's count resets to 1 instead of 0
   * - 93
     - Entry 20's count keeps its value over a core reset
   * - 90 (seed 2)
     - Load 0's held count loads in every cycle, not only in a bundle's first
       AG cycle
   * - 109 (seed 2)
     - Bit 1 of the reset value of the wait count of the DMA read queue's
       second slot (``u_dma.rd_skid_wait``) inverted, so that the count
       resets to 2

No testbench run kills them, and the proofs below show that none can while
``scan_en`` is low.

Mutants 22 and 93 change the reset value of one entry's count. After a core
reset the entry holds the reset window, whose last start address is
negative, so every access through it faults and writes its old address and
count back. The count is read again only after a configuration write to the
entry, which clears it, and a configuration write waits for a cycle with IN
empty and no replay (DR-1), so it never meets a commit to the same entry.

Mutants 15 and 90 change held values that are never read. Load 0 ranks first
on the sample banks and the coefficient read on the coefficient banks, so
neither loses a bank or waits in a replay (``waiting_q[0]`` and
``waiting_q[3]`` stay low). A generator's held values are read only in a
replay, and only a pending request commits. The reworked ECO guard keeps
this. A forced cycle holds the whole core bundle out of AG instead of taking
banks from single requests, so load 0 and the coefficient read are held in
IN with their bundle and read their pointers again in the bundle's next first
AG cycle. In the ECO revision the coefficient read still never
replays, so mutant 15 is out of reach in both revisions, and it is proved
equivalent rather than killed. The ``guard_coefficients`` case (a coefficient
read every cycle at counts 63 to 67 against coefficient DMA writes) cannot
kill it either, because the forced cycle holds the read in IN.

Mutant 109 is in the DMA unit. The skid slot's wait count leaves the slot
only with a read, when the read moves to the head and takes the count along.
An empty slot's count only counts down in place. A read that enters the
slot loads the count from the order check, and a DMA reset empties the slot
on the same edge that resets the count. The reset value therefore never
reaches the head, and no test can see it at the ports. The DMA unit is the
same in both revisions.

``make prove-mutants`` proves mutants 15, 22, 93, 90 (seed 2) and 109
(seed 2) sequentially equivalent to the RTL, four at a time on one thread
each, and ``make prove-mutants REVISION=eco`` does the same on the ECO RTL
(``build/eco/rtl``). Each proof applies its patch from
``tests/cases/mutants`` to a copy of the RTL and builds a miter of the IN and
AG stages of both copies (``vlsu_ingress``, and ``vlsu_issue`` with the
pointer file and the address generators) with Yosys. The rest of the block
is cut out: what it drives into these stages becomes inputs shared by the two
copies, and what the stages drive into it is compared in every cycle, valid
or not. Since the rest is the same in both copies, equal outputs of the
stages give equal ports. In the ECO revision the bridge is cut out with the
rest, so the guard's force and its next value are free inputs, which covers
whatever the guard does. The proof of 109 takes the DMA unit alone instead
(``vlsu_dma`` with its reset register and clock gates), and every input of
the unit is free, the DMA reset and the bridge's retire lines included. Here
too the rest of the block is the same in both copies, so equal outputs of the
unit give equal ports. Every register of the stages or the unit is compared
as well, except the few that the mutant may change. These are held by a
relation bound into ``vlsu_issue`` (``vlsu_dma`` for 109) from
``scripts/mutant_proof``. SymbiYosys (smtbmc with Yices) then proves the
miter by induction of one step. The relations' facts are assertions of the
miter, so they are proved with it, not assumed.

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - Mutant
     - Registers not compared
     - Relation
   * - 22, 93
     - The entry's count, the four generators' held counts
     - ``count_relation.sv``, for entry 16 or 20: the count may differ only
       while the entry holds its reset window, and a held count only when its
       replay commits nowhere, or into the entry while it holds that window.
       Two facts of the ingress registers close the induction: a writer is a
       valid request, and it selects one entry at most.
   * - 15, 90
     - The coefficient generator's held count (15) or load 0's (90)
     - ``replay_relation.sv``: load 0 and the coefficient read never wait in
       a replay, and no two generators' commit selects overlap, neither the
       writers' selects in IN nor the held selects. Without the second fact
       a replay's commit would also take in the bits of a held count whose
       own request is not pending.
   * - 109 (seed 2)
     - The DMA read queue's skid wait count (``rd_skid_wait``)
     - ``skid_relation.sv``: the two copies' counts are equal whenever the
       skid slot holds a read (``rd_skid_valid``). No other fact is needed,
       because a read that enters the slot loads the count and a DMA reset
       empties the slot.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Mutant
     - Revision
     - Result and time
   * - 15
     - base
     - Proved, 172 s
   * - 15
     - ECO
     - Proved, 203 s
   * - 22
     - base
     - Proved, 1736 s
   * - 22
     - ECO
     - Proved, 662 s
   * - 93
     - base
     - Proved, 432 s
   * - 93
     - ECO
     - Proved, 261 s
   * - 90 (seed 2)
     - base
     - Proved, 162 s
   * - 90 (seed 2)
     - ECO
     - Proved, 220 s
   * - 109 (seed 2)
     - base
     - Proved, 32 s
   * - 109 (seed 2)
     - ECO
     - Proved, 33 s

The figures come from one run of ``make prove-mutants prove-mutants-case``
and one of ``make REVISION=eco prove-mutants prove-mutants-case``, on the
tree of commit ``7586b3a`` (the RTL with the egress reset fix). Times are on
one thread, miter build included, with other proofs and layout jobs running
beside them. Both runs rejected the four failing cases below, each also
with a traced difference. The proofs
assume the following in both revisions.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Value
   * - Inputs
     - All free in every cycle, the two reset stages of the core domain
       included (for 109 the DMA reset and the unit's reset register), apart
       from ``scan_en``
   * - ``scan_en``
     - Held low, as in functional mode. With ``scan_en`` high every clock
       gate opens, entry 20 (93) or 16 (22) can take a window from the
       configuration data register without its count being cleared, and the
       two differ. The proofs of 15, 90 and 109 hold ``scan_en`` low as
       well. Whether 15 and 90 also hold with it high was not run. For 109
       one run outside the target left ``scan_en`` as a free input of the
       miter (a copy of the proof script without the two lines that tie it
       low, base RTL, commit ``21ff4b7``), and it was proved in 75 s. The
       skid count is not behind a clock gate, and the unit's gates open alike
       in both copies.
   * - Start
     - Both copies in the same state. The base case is checked from the
       all-zero state. The induction step holds for every state in which the
       copies agree outside the relation and the relation's facts hold,
       which is every state after a core reset (a DMA reset for 109),
       whatever the power-up values.
   * - Clock gates
     - The kit cell is modeled as a latch and an AND and then taken as an
       enable of the registers behind it, which is exact for a
       single-clock stage

``make prove-mutants-case`` (and ``REVISION=eco``) runs each relation on a
change that it must not hide. Each run must see the induction step fail, and
a search of six cycles from the all-zero state must find the difference. The
figures below come from the same two runs as the proofs above (tree of
commit ``7586b3a``); the cycle is the step of the search at which the
difference shows.

.. list-table::
   :header-rows: 1
   :widths: 24 38 19 19

   * - Case, relation
     - Change
     - Base
     - ECO
   * - Mutant 25, count relation on entry 20 (for 93)
     - Bit 2 of the fourth generator's term in entry 20's committed count
       inverted (numbered 24 in the draws before the egress fix), killed by
       the testbench in both revisions
     - Induction fails (29 s), a difference in cycle 2 (21 s)
     - Induction fails (42 s), a difference in cycle 2 (23 s)
   * - ``entry16_commit``, count relation on entry 16 (for 22)
     - Mutant 25's change moved to entry 16
     - Induction fails (61 s), a difference in cycle 2 (22 s)
     - Induction fails (32 s), a difference in cycle 2 (23 s)
   * - ``load_held_count``, replay relation (for 15 and 90)
     - Mutant 15's fault on bit 0 of both load generators' held counts.
       Load 1 replays, so the fault shows.
     - Induction fails (58 s), a difference in cycle 3 (89 s)
     - Induction fails (71 s), a difference in cycle 3 (62 s)
   * - ``skid_wait_load``, skid relation (for 109)
     - Bit 1 of the wait count that a read takes into the skid slot
       inverted. The count is read when the read moves to the head.
     - Induction fails (16 s), a difference in cycle 5 (2 s)
     - Induction fails (13 s), a difference in cycle 5 (2 s)

Review of the third metal-only attempt
======================================

The third attempt at the metal revision's setup (*Yelm-VLSU specification*,
section Metal-only ECO revision, Third attempt) was checked against the
requirements apart from the work that made it, on the plan's draft, the
mapping of run K9 (its description, report and worst paths at SS) and the
code that builds it. K9's layout netlist had been rebuilt by then, so the
review applied K9's description to the routed base netlist (``metal_patch.py
--check``) for its runs. On that netlist it ran the self-check, the copy
proofs, the equivalence check with the copies replaced by their references,
the unknown-value run after reset, the scan shift and the bench's guard,
core_reset and dma_reset runs (seed 1), and it planted faults into copies of
the description and the netlist. No sign-off check and no routed timing of
its proposals was run in the review; what was done about each finding, and
the runs that cover it, were added afterwards.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
   * - MC-1
     - The mask copy's data input reads the force flop's next value,
       ``dma_req_valid``'s data input and ``dma_granted``, which reads the
       pending nets that the copy masks: the loop runs through the copy, and
       in K9 it is the worst path (copy data inputs -16.5 and -11.7 ps at SS,
       the whole TNS). The valid term is redundant in every state (the force
       flop's next value is high only while the request waits).
     - major
     - A next value that the copy does not depend on is held constant in
       its cone (``simplify_cone``), so the copies read the force flop's
       next value and ``dma_granted`` alone. The loop itself stays: the ECO
       RTL has it through ``ma_dma_grant``.
     - K15's data inputs of the copies: +9.4, +22.7 and +9.4 ps at SS in
       the flow; ``make metal-prove-copies`` on K15.
   * - MC-2
     - ``spare_stall_oai2`` (K9; ``spare_stall_nand4`` in K12) drives bit 3's
       masked select across the block at 364 to 366 ps of transition at SS,
       over the 320 ps limit. Sign-off's ``electrical`` failed on K12 with
       352 ps at ``_40761_/A1``.
     - major
     - The mapping estimates each patch gate's output transition and puts a
       spare buffer after a gate estimated over 180 ps (``--max-slew-ps``);
       the threshold is set from K12, where a gate estimated at 266 ps
       reached 366 ps routed.
     - Sign-off's ``electrical`` on the final layout.
   * - MC-3
     - The mapping's estimate has no required time at a taken flop's data
       input, so the copies' paths, K9's worst, never entered the ranking.
     - minor
     - Not changed: the mapping is fixed by routed runs, not by the
       estimate, and the stage times every taken flop's data input on the
       extracted layout (``edits.txt``). Open.
     - ``make metal`` (the stage's patch paths).
   * - MC-4
     - Sign-off's ``equiv`` and ``rtl`` compare register by register; a copy
       has no register in the ECO netlist or RTL. On K12 both failed: 683
       registers' next states differ through the three copies, which have no
       partner.
     - major
     - The metal revision's ``files.synth`` is the patch's own netlist, the
       netlist after the step that registers the mask, and ``[[retimed]]``
       names the three registers whose AND moved across them, as the
       command provides. With that, ``rtl`` rests the copies' fan-out on its
       random runs, not on proofs; the project's own proofs (the copy proofs
       and the equivalence of the netlist with the copies replaced by their
       references) are formal.
     - Sign-off's ``equiv`` and ``rtl`` on the final layout; ``make
       metal-prove-copies`` and ``make metal-equiv``.
   * - MC-5
     - The plan claimed that the reset release assertions cover the copies;
       under REVISION=metal they run on the ECO RTL and never read the
       netlist.
     - minor
     - The specification cites the copy proofs (from any state, reset
       asserted or not) and sign-off's gate-level runs of the bench. A
       project target that ran the bench's guard, core_reset and dma_reset
       tests on the metal netlist was written and taken out again: that is
       sign-off's own gate-level check, which the project does not copy.
     - ``make metal-prove-copies`` and its failing case; sign-off's
       ``gatesim``.
   * - MC-6
     - The copy through the reset cases: a held core reset, a one-cycle
       reset pulse, a DMA reset alone, the first access after each.
     - note
     - None needed: the copy equals the mask in every functional cycle; the
       cycles not covered are those before the first clock edge (the ECO's
       mask is as unknown) and the first capture after a scan shift.
     - The copy proofs; the bench's reset runs on the netlist.
   * - MC-7
     - A copy's data input on a wrong net: the project's equivalence check
       passes (it takes the copy out), the self-check sees only the patch's
       description, and the proof only noted a data input that differs from
       the description. A fault that shows only after a DMA reset edge
       passes the dma_reset and core_reset runs.
     - major
     - The copy proof fails when the layout's data input differs from the
       description's, and its failing case plants, besides the neighbouring
       net, a reset-only fault (the gates behind the copy's data input with
       their reset-only inputs tied to their released values, same net
       name) and a buffered data input (right function, other net).
     - ``make metal-prove-copies-case``: on K15 each plant is rejected on
       ``spare_stall_flop1`` (the reset-only one by a counterexample with
       the DMA reset asserted) while the other copies are proved.
   * - MC-8
     - In the first capture after a scan shift the copies hold shifted bits
       and can disagree with each other; patterns made from the ECO netlist
       do not carry over. The guard's registers moved to the arbiter site's
       flops, so the metal revision's scan order is not the ECO revision's.
     - minor
     - The specification gives the copies' and the guard's scan places and
       says that patterns come from the metal netlist, with each copy loaded
       with its reference's value. No capture or ATPG check exists. Open.
     - None.
   * - MC-9
     - Taking pending nets whole, pushing masks, dropping load groups and
       the OR forms rest on random signatures until the equivalence runs;
       the recorded proofs belonged to another description.
     - minor
     - Only ``make metal-equiv`` and ``make metal-prove-copies`` on the
       layout's own netlist prove these choices, and both are recorded for
       the final layout.
     - Both, on K15 (run record).
   * - MC-10
     - 14 of 23 "dead" cells of K9 drive live loads.
     - minor
     - Listed as reused cells, apart from the dead ones.
     - ``metal.txt``: 9 dead, 14 reused (K15).
   * - MC-11
     - ``_15608_`` in the take-all list has no load group, and nothing said so.
     - minor
     - Such a net fails the script; ``_15608_`` left the list.
     - ``metal_patch.py`` (error on the case).
   * - MC-12
     - A copy of a register on a gated or other clock would pass the
       self-check.
     - minor
     - A copy whose registers are not on ``clk_core`` through buffers alone
       is refused.
     - ``metal_patch.py``, ``next_state``.
   * - MC-13
     - The plan's draft left out most methods of K9, and K9 could not be
       rebuilt from the tree; the description's new keys were undocumented
       under an unchanged format name.
     - minor
     - The specification describes every method and the script's header
       documents the new keys under ``yelm-metal-patch 2``. The final
       settings are ``scripts/metal.mk``'s; runs K2 to K14 are described by
       their changes, and the tree as it stands does not rebuild them, since
       the script changed between them.
     - The specification and the run record.
   * - MC-14
     - The force register has no functional reader left; only the next
       scan input reads it.
     - note
     - Kept as the ECO RTL's register and the proofs' reference; the
       records say so.
     - None needed.

Review of the 1 GHz grade's plan
================================

The plan and targets of the speed grade (*Yelm-VLSU specification*, section
1 GHz speed grade, as first written) were checked against the requirements
and the grade's locked limits, apart from the work that made them, with five
cases: the pointer loop at SS with OCV at 1.000 ns, hold at FF after the
threshold swaps in both modes, the east port at 0.98 ns, the two clock
trees' means at FF, and scan-shift hold with the faster cells. The review
took trial G0 (R20b's pins) on through the flow's global route, detailed
route and hold stages (0 router violations, no GDS), read the grade flow's
first routed pass as it stood, and applied R20b's flow-to-sign-off offsets
where a sign-off figure was wanted; it ran no sign-off. The loop's routed
slack came out at +58.9 ps on G0 and +65.6 ps on the first pass, inside the
plan's +37 to +67 ps. The east port had no fault (inputs +342.2 ps setup,
+12.0 ps hold; outputs +540.7 and +41.1 ps), nor had scan-shift hold
(+10.08 ps at FF in the flow, as in functional mode).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
   * - GR-1
     - The target puts the spares at the sites of the spare plan for a next
       base, but the flow and the floorplan check build and count the
       850 MHz sites (arbiter, stall, bridge). On G0 routed the check fails
       ``spare_places`` (33.6, 34.1 and 28.7 um against 25), and the planned
       channel A site falls among 457 cells of the loop's near-critical
       paths within 40 x 40 um.
     - serious
     - The grade takes a spare table of its own, as the next base's plan
       gives it (``flow/1ghz/spares.tcl``), and its floorplan check judges
       it, kinds and drives included. On a placement of the grade the loop
       read the same with the clusters in (+32.6 ps, 66 endpoints under
       50 ps), though 931 of its near-critical cells lie within 40 x 40 um
       of the pending site. Full pass G2 placed the spares at the new sites
       and passed the floorplan and routed checks (16.7, 0.5, 1.7 and 4.3
       um from their registers routed, against 25).
     - ``make REVISION=1ghz check-floorplan`` with the grade's table and
       ``make check-spares-grade-case`` (a wrong kind and a misplaced site).
   * - GR-2
     - The plan states the 10 ps limit on the trees' means at FF but no
       method. G0 through the flow ends 1.2 ps apart at SS and 12.4 ps at
       FF; the route stage's trim reads SS alone. Balance buffers of LVT
       alone track the corners but land 17.9 and 16.8 ps apart on G0, since
       each step is about 25 ps. The grade flow's first pass passes (2.3
       and 1.1 ps) on one run.
     - major
     - LVT balance buffers (the grade's settings), a balance step that
       measures the trees as the clock report does, and a trim that reads SS
       and FF and keeps the larger difference lowest. The first item is in
       the grade flow; the other two are open. On G2 the trim at SS took
       the means from 17.5 to 1.8 ps apart on the extracted wires, and the
       final clock reports read 1.6 ps at SS and 1.3 ps at FF: the limit
       holds on that layout, by measurement, not by method.
     - The clock reports at SS and FF on every full pass of the grade.
   * - GR-3
     - The skew levers for the rotators (a late clock on the ``u_egress``
       registers, 179 ps of room) and the loop (an early ``in_select``
       clock, 20 to 60 ps) act on port registers, which sign-off holds
       within 5% of the period of their clock's mean, 50 ps at 1.000 ns.
       The egress registers already sit 37.5 ps after the mean on G0, so
       that lever has about 12 ps.
     - major
     - Port-register offsets count in every skew room. The rotators take
       the launch side (``rt_offset``) or the SLVT swap of their 121
       near-critical cells (+73 ps in the trial) instead; the late-egress
       lever leaves the plan.
     - Sign-off's port skew items and the clock report's ``port_off`` on
       each attempt's layout.
   * - GR-4
     - The plan counts about 160 hold buffers at the SRAM inputs; routed, G0
       needs 191 and the first pass 192, and 6,013 and 5,601 in all (R20b
       4,564). Worst hold at FF is +10.08 ps in the flow, as R20b's, which
       sign-off read 4.6 ps lower.
     - minor
     - The hold budget is the hold stage's 10 ps less the measured
       flow-to-sign-off gap, with the buffer counts of the full pass; the
       grade keeps the routed hold margin at 10 ps or more. After G1's
       sign-off read +5.013 ps against the flow's +10.1 ps (5.1 ps lower),
       the routed margin is 12 ps (``flow/1ghz/settings.tcl``); G2's flow
       ends at +11.8 ps at FF with 4,524 hold buffers.
     - Sign-off's hold at FF in both modes on the first full pass, at
       least +5 ps.
   * - GR-5
     - Nothing caps the SLVT share. The 150 ps repair margin reached 21.6%
       at the tree stage, and the grade's global route stage added 3.0
       points on G0, so the share could reach 24.6% against 25%.
     - minor
     - A cap in the grade's repair (SLVT masters barred above about 22%, or
       SLVT for the classes' cells alone), and the routed estimate taken
       from the global route stage. The cap is not built. The share was
       measured instead: on G2 15.9% at placement, 9.7% after the tree,
       7.9% at global route and 7.9% routed, 29 cells of it from the setup
       swap stage.
     - The routed check's SLVT share on each stage of attempt 1.
   * - GR-6
     - The estimates follow R20b stage by stage, but the grade does not: the
       first global route costs the loop 96 ps on G0 (R20b 44.7), and the
       crossings, estimated at -2 to -88 ps, measured +98.7 ps routed. No
       crossing budget is given at 1 GHz.
     - minor
     - The estimate table gives way to the first full pass's measured
       chain by class and stage; closure is judged on the extracted route;
       the crossings get their budget (1,000 - 70 - 90 - 20 = 820 ps).
     - The first full pass's stage reports by class.
   * - GR-7
     - A placement region (20 to 40 ps) and the early ``in_select`` clock
       are estimates with no run behind them, and run P1 showed a region
       costing timing. Attempt 2 rests on the first.
     - minor
     - A placement of the grade with the planned region, read by class,
       before attempt 2 is planned on it.
     - That run's record.
   * - GR-8
     - Column 1's M6 (FR-1) is not in the plan. On G0 the demand over column
       1 is 65.0% (R20b 54.5%) and over column 2 78.0% (68.9%), and the
       detailed route took four calls.
     - minor
     - The demand over columns 1 and 2 and the router's call count are read
       on every full pass, with no SRAM row over 85%. G1: 75.8% over column
       1's first SRAM, one router call. G2: 75.4% over column 1's first
       SRAM, 73.4% over column 2's, no overflow, three router calls (430,
       132, then 0 violations).
     - The grade's global route demand report and route log.
   * - GR-9
     - The grade's trees end 16 to 41 ps later than R20b's (G0 318.0 and
       316.9 ps at SS), and the plan gives the tile no insertion delays.
     - minor
     - The grade's insertion delays at SS and FF go into the plan and the
       integration notes, beside R20b's. They are in the *Yelm-VLSU
       integration notes*, section 1 GHz speed grade, at SS, TT and FF, read
       on G2's views.
     - The grade's hand-off models and final clock reports.
   * - GR-10
     - The plan's figures rest on trials G0 and G0a, which had no run
       record.
     - minor
     - The trial's record (``runs/g0_grade_trial.rst``).
     - ``runs/index.rst``.
