=======================
Yelm-VLSU design review
=======================

The plan was checked against the requirements before any design work, by
working concrete cases through it and recomputing its budgets. Each finding
below has its failing case, the fix now in the *Yelm-VLSU specification* or
the reason why there is none, and the test or run that covers it.

Testbench runs are the ``+test=NAME`` runs of ``tb/yelm_vlsu_tb.sv``. The
protocol models are ``model/vlsu_messages.m`` (messages) and
``model/vlsu_pipeline.m`` (pipeline), run by ``make model``. Their results
are in the *Protocol models* document.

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
       on the same pointer, not yet run.
   * - DR-2
     - A DMA write to a buffer is accepted, then loses its banks to loads
       for a long time. The core is told the buffer is ready and reads old
       data, because acceptance is not landing.
     - serious
     - ``dma_wr_done`` pulses once for each write and configuration packet,
       in order, once it has taken effect. A buffer is handed over only after
       it. A DMA read never passes an earlier write to the same address.
     - ``+test=dma``: hand-off of a write starved by loads, and write then
       read of one unit under load pressure with either channel priority.
       Not yet run.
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
       revision's starvation, not yet run. The ECO revision's run comes with
       the ECO patch, not yet written.
   * - DR-4
     - A core reset alone clears a DMA request held in the bridge. The
       read's response never comes and every later response is one off, or
       a write is lost.
     - serious
     - ``vlsu_dma`` keeps every request until the core side retires it, and
       presents the oldest unretired one again after a core reset.
     - Message model with a core reset at any step: no error.
       ``+test=core_reset``: a core reset at every cycle offset of a DMA
       read and of a DMA write, not yet run.
   * - DR-5
     - A DMA reset alone leaves a starved read in the bridge, and the first
       read after the reset gets the old read's data.
     - serious
     - The bridge takes the DMA reset, drops requests not yet granted and
       the data of granted reads, and lets granted writes land.
     - Message model with a DMA reset at any step: no error, after the rule
       that a configuration packet held over the reset blocks later heads.
       ``+test=dma_reset``: a DMA reset while a read starves and while one is
       in the pipeline, then a read in the first cycle after the reset, not
       yet run.
   * - DR-6
     - M6 is the only horizontal layer over the macros. Column 3 carried
       about 2,640 wires against about 2,500 usable tracks, because DMA data
       crossed it twice, and M8 pins without M7 straps cut M6 with via
       stacks.
     - serious
     - The DMA bridge moves into the DMA strip (column 3 at about 2,100).
       M6 straps are sparse over the columns, M7 straps join M6 to M8, and
       16 um margins north and south give full-layer channels.
     - First global route: demand against capacity over each column and
       margin, in ``runs/``. Planned, not yet run.
   * - DR-7
     - An unaligned load takes five banks and a store four, so four requests
       in one cycle need both loads on the same aligned words. The
       throughput figure was not defined for any stream.
     - serious
     - The specification states the rule. The throughput figure is measured
       on that stream, and a realistic kernel reports its own figure. No
       store buffer, because it would change the ordering.
     - ``+test=workload`` (``requests_per_cycle``, ``load_latency_cycles``)
       and ``+test=kernel``. Not yet run.
   * - DR-8
     - ld0 and the store of one bundle name one pointer. ld0 commits, the
       store replays from its latched value and overwrites ld0's update.
     - minor
     - One writer for each pointer is chosen in IN, the highest-ranked
       predicated-on request that names it. Only it commits, when granted.
     - Pipeline model: no error, and "no lost update" fails on a copy in
       which every granted request commits. ``+test=hazards``, including a
       writer that itself replays, not yet run.
   * - DR-9
     - With a pipelined reset ``core_stall`` is still low in the cycle after
       reset is sampled, so a bundle is taken by logic in reset (and a DMA
       transfer alike).
     - minor
     - The stall and ready outputs are forced from the first reset register,
       placed at the port.
     - ``+test=core_reset`` and ``+test=dma_reset`` check that nothing is
       accepted during reset. Not yet run.
   * - DR-10
     - Forcing DMA after eight losses needs nine counter states, so four
       flops. An override inside the arbiters adds a gate to the AG loop,
       which a frozen database cannot close again.
     - minor
     - The force is registered and applied at the arbiters' request inputs.
       The base revision keeps 30 ps of setup slack at SS on the AG loop,
       and each spare site has at least four spare scan flops.
     - Timing report of the ECO run. Planned, not yet run.
   * - DR-11
     - A load at sample 16,380 wraps from row 255 to row 0 and reads samples
       0 to 27, and a store there overwrites them.
     - minor
     - The window check covers the first and the last sample and faults on
       a carry past the end of sample or coefficient memory.
     - ``+test=faults``, window and end-of-memory edges. Not yet run.
   * - DR-12
     - The sign-off power adds its macro figure to each SRAM's own Liberty
       power (about 2.4 mW), so 5 mW there counted each SRAM at about
       7.4 mW.
     - minor
     - The macro figure is 2.6 mW, so each SRAM counts at 5 mW.
     - Macro power in the sign-off power report. Planned, not yet run.
   * - DR-13
     - Column 2 was drawn 16 um wide for a 16.72 um macro. The output unit
       listed fewer cells than flops, and the one-hot index needs 64 ingress
       flops, not 20.
     - minor
     - The floorplan and unit tables were derived again. ``PTR_DEPTH`` is
       set from the cell count, with the AG slack reported beside it.
     - Cell count of the first synthesis. A trial synthesis at
       ``PTR_DEPTH`` = 16 gave 32,012 cells, and the synthesis that fixes the
       depth has not yet run.
   * - DR-14
     - The cell ceiling of 100,000 in the sign-off limits is twice the
       planned 50,000.
     - rejected
     - Every cell count in the requirements is an estimate, and ASAP7 counts
       have come out well above such plans. The ceiling is not the size
       target. ``PTR_DEPTH`` aims at 50,000, and the count is reported
       against 50,000.
     - None needed.
