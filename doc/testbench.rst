===================
Yelm-VLSU testbench
===================

The testbench ``tb/yelm_vlsu_tb.sv`` drives ``yelm_vlsu`` at its ports and
checks every output against the reference model ``model/vlsu_ref_model.sv``,
both written from the *Yelm-VLSU specification* and the *Yelm-VLSU
interface*. It also checks in every cycle, core reset windows included, that
each ``rdata`` holds its last returned value while its ``rvalid`` is low. One source serves both revisions. The define ``ECO_REVISION``,
which the ECO revision's design description gives to the bench, switches the
starvation guard on in the model, and the few checks that differ between the
revisions read the model's switch. Sign-off runs the bench in Verilator, once
for each ``+test=NAME`` entry of the design description.

Runs
====

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Run
     - Stimulus
     - Revisions
   * - ``workload``
     - Both loads on one aligned stream, the store on the other four banks and
       a coefficient read in every bundle. Prints the throughput and latency
       figures.
     - both
   * - ``kernel``
     - FIR filter: sliding unaligned load, coefficient read per tap, a store
       per output
     - both
   * - ``random``, seeds 1 and 2
     - Random bundles with conflicts, faults and replays, DMA traffic and
       configuration packets alongside
     - both
   * - ``modes``, ``faults``, ``hazards``
     - The update modes, the fault conditions, and requests that meet on one
       bank, address or pointer
     - both
   * - ``dma``
     - The DMA port: data, order, configuration, hand-off, channel priority,
       starvation, back-pressure
     - both
   * - ``core_reset``, ``dma_reset``
     - Each reset alone in mid-traffic, and the first access after it
     - both
   * - ``guard``
     - The starvation guard cases below. In the base revision the same
       stimulus shows DMA held off.
     - both

How the guard is checked
========================

A DMA request that is accepted while the DMA side holds no other request is
presented from the cycle ``p`` that the interface gives (the cycle after its
acceptance edge). The testbench tells the model, and from ``p`` on the model
arbitrates that request in every cycle as the banks do. It is granted in the
first cycle in which no core request needs its banks, or, in the ECO revision,
in ``p+8``. The model then raises ``core_stall`` for ``p+8`` at the end of
``p+7``, keeps the bundle in IN or the replay where it is, and grants nothing
to the core in ``p+8``. A write lands at its grant, so a load granted before
it must return the old data and one granted after it the new data. This
holds in both revisions, and it is exact: ``core_stall``, every ``rvalid``,
fault and data word is checked in every cycle.

A request accepted behind another is presented at a cycle that the interface
leaves open. In the base revision that is invisible to the core. In the ECO
revision a forced grant of such a request shows as a stall that the model did
not expect, in the forced cycle itself. The testbench then steps the last
cycles again with the forced cycle placed in each of the last seven in turn,
for every such request whose banks the core needed in each of the eight
cycles before it, and keeps the explanation under which every recorded output
matches. A later mismatch can still take it back. Each run prints how many
forced grants the model placed itself and how many it found this way.

What this leaves unchecked is listed under `Weaknesses`_.

Guard cases
===========

Every case runs in both revisions, with the checks of its revision. ``p`` is
the first cycle in which the request is presented. Loads in every cycle hold
sample banks 0 to 3 unless the case says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Case
     - ECO revision
     - Base revision
   * - ``guard_loads``
     - Write to unit 10 against loads that walk units 10 and 12 by modulo
       wrap. ``core_stall`` high in ``p+8`` only, no ``ld0`` return in
       ``p+12``, the held load returns in ``p+13`` with the new data, its
       pointer update is committed once, ``dma_wr_done`` while the loads
       run.
     - No stall, no ``dma_wr_done`` while the loads run. The write lands
       after them.
   * - ``guard_coefficients``
     - A coefficient read in every cycle walks rows 0 to 67 (modulo wrap,
       wrap 67) against a coefficient write. Five rounds place ``p+8`` on
       counts 63 to 67, the wrap among them, so the held read takes its
       pointer in ``p+9``. Stall in ``p+8`` only, no return in ``p+12``, five
       forced grants.
     - No stall, no ``dma_wr_done`` while the reads run.
   * - ``guard_clear``
     - (a) The write waits ``k`` cycles (``k`` = 0 to 7) and is granted in a
       single empty bundle without a stall. A second write behind it must
       wait a full eight cycles of its own: one stall, no earlier than ten
       cycles after the first grant. (b) A write granted in the gap
       completes, and the next write alone stalls the core in its ``p+8``
       exactly.
     - No stall.
   * - ``guard_core_reset``
     - The write waits ``k`` cycles (2, 4, 6) and a one-cycle core reset
       comes. A bundle is taken in the first cycle after the reset, and
       loads on the cleared pointers, which fault but still need banks 0 to
       3, follow in every cycle. The write, presented again, may have its
       forced cycle only eight or more cycles after the reset ends. A second
       write alone then stalls the core in its ``p+8`` exactly.
     - No stall.
   * - ``guard_dma_reset``
     - The write waits ``k`` cycles (0, 2, 4) and a one-cycle DMA reset drops
       it. A second write presented through the reset is accepted at the
       first edge with the readies high and stalls the core in its ``p+8``
       exactly.
     - No stall.
   * - ``guard_store_and_loads``
     - Both loads read samples 337 to 368 and the store writes words 38 to
       41, so every bundle needs banks 0 to 3 in both of its AG cycles. In
       one round ``p+8`` meets a fresh bundle, which waits in IN with all
       three requests (stalls in ``p+8`` and ``p+10``, none in ``p+9``). In
       the other it meets the store's replay round, which moves to ``p+9``
       (stalls in ``p+8`` and ``p+9``). Unit 10 read back holds the store's
       words over the forced write's.
     - Unit 10 read back holds the DMA write, which lands after every store.
   * - ``guard_config``
     - (a) A read waits and a configuration packet reaches the core side.
       The core stalls until IN is empty, the read is granted in that cycle
       without the force, and no forced grant follows. (b) A write is forced
       through with a packet behind it: stall in ``p+8``, then the packet is
       applied.
     - (a) The same. (b) No stall for the write.

The cases in the other runs that showed starvation in the base revision
(hand-off, write then read under loads, channel priority, coefficient write
behind coefficient reads, ``read_behind_write``, ``dma_write_after_read`` and
``dma_done_after_reset``) check in the ECO revision that the held request is
forced through while the core still holds its banks. In ``read_behind_write``
and ``dma_write_after_read`` (c) the later write follows the read after two
cycles instead of eight, so that it still meets the read waiting.
``dma_done_after_reset`` shortens the loads before the gap to twelve bundles,
so that the first write is still waiting at the gap, and allows the one stall
of the second write's forced cycle.

Results
=======

Both revisions ran ``signoff run signoff/yelm_vlsu.toml --only
lock,design,bench,coverage,mutants`` on the tree of commit ``7586b3a`` (the
RTL with the egress reset fix), the ECO revision with ``-D revision=eco`` on
the patched RTL of the ECO patch of that commit. Every check passed.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Base revision
     - ECO revision
   * - Bench runs passing
     - 11 of 11
     - 11 of 11
   * - Simulated time of the eleven runs, as the command reports it
     - 0.85 s
     - 1.56 s
   * - Requests per cycle, load latency (``workload``)
     - 4.000, 5 cycles
     - 4.000, 5 cycles
   * - Kernel requests per cycle
     - 1.89
     - 1.89
   * - Line and branch coverage
     - 100%, 100% (423 lines, 175 branches)
     - 100%, 100% (430 lines, 180 branches)
   * - Mutants, all modules
     - 28 of 30 caught
     - 28 of 30 caught
   * - Mutants, control logic
     - 19 of 20 caught
     - 19 of 20 caught
   * - Survivors
     - 15, 22, 93
     - 15, 22, 93

The ``guard`` run of the ECO revision placed 23 forced grants itself and
found 8 from the outputs (the second writes of ``guard_clear`` (a)). The
random runs placed 85 and 66 forced grants, the ``dma`` run placed 12 and
found 14, ``hazards`` found 8 and ``dma_reset`` placed 30 and found 12.

On the base revision ``signoff run signoff/yelm_vlsu.toml --only gatesim``
(commit ``45ec7e5``) passed every run on the synthesized and on the final
netlist, from three random starts and from all ones (22 of 22 items). The
ECO revision's netlists were not simulated with this bench.

The ``guard`` run was also seen to fail on three changed copies of the ECO
RTL, built outside the repository and not kept: the force decided after
seven waiting cycles instead of eight (failed in ``guard_loads``), a wait
that does not clear while no request is presented (failed from the first
cycles of the run), and a wait that also counts the MA cycle of a grant
(``guard_loads`` saw a second stall in ``p+10``).

Mutants
-------

The default draw gives both revisions the same mutants, and the same three
survive (15, 22 and 93). None of them can be killed by a test in either
revision. Why, and the proof of mutant 93, are in the *Yelm-VLSU design
review*, section Surviving mutants.

Weaknesses
==========

* A forced grant of a request presented at an open cycle is found from the
  outputs, not predicted. A grant that changes no output is not seen, and
  of two explanations that agree for seven cycles the search keeps the
  first.
* In the ECO revision the random runs send one DMA transfer at a time, and
  none while a configuration packet is under way, so that every request is
  presented at the cycle that the interface gives and the model places each
  forced grant itself. With several requests queued, the search above
  sometimes kept the wrong one of two explanations past its seven cycles,
  and an unexpected stall can come from a forced grant or from a packet. The
  queues against the guard are left to the ``dma``, ``dma_reset`` and
  ``hazards`` runs and to the message model (*Protocol models*), and the
  guard against a packet to ``guard_config`` and the message model. The
  base revision's random runs keep their stimulus.
* The guard's clear on a core reset does not show at the ports. The bridge
  empties in the reset, so the wait clears anyway in the cycles with no
  request presented, and the DMA side presents its request again at an open
  cycle. ``guard_core_reset`` checks only that the forced grant comes no
  earlier than a fresh wait allows.
* Near a DMA reset the testbench withdraws the presented request in the DMA
  cycle that drives the reset, while the bridge drops it only when
  ``dma_in_reset`` reaches the core side, a few cycles later. A forced grant
  in between is found from the outputs. ``guard_dma_reset`` therefore drives
  its resets at most five cycles into the wait.
