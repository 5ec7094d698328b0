Protocol models
===============

The ordering and replay rules of the cluster are checked in two small
Murphi models before the RTL that carries them is written. The message model
(``model/vlsu_messages.m``) follows the DMA channels, the tag protocol between
``vlsu_dma`` and ``vlsu_dma_bridge``, configuration packets, the core bundle
handshake and both resets. The pipeline model (``model/vlsu_pipeline.m``)
runs IN, AG and the replay latch cycle by cycle against the pointer file.
``make model`` builds them with rumur, compiles the generated C with
``cc -O2 -mcx16`` and runs each with four threads and a five-minute limit.
It is not part of CI. Idle fields (queue slots beyond the count, the bridge
slot when empty, the replay latch when clear) are undefined so that states
differing only in stale data are one state, and a read of such a field is an
error.

Message model
-------------

The DMA side and the bridge are separate actors whose rules interleave freely,
so every crossing may take any number of steps. The core side is one rule per
core cycle, which arbitrates the AG bundle against the bridge's bank request,
moves IN and the replay latch and sets ``core_stall``.

The sizes are the smallest at which requests collide:

.. list-table::
   :header-rows: 1

   * - Item
     - Size in the model
   * - DMA write queue, read queue, response buffer
     - one entry each
   * - DMA address
     - one 512-bit unit, on the bank group that the core loads
   * - Data
     - two values
   * - Core bundles
     - none, one load, or ld0 and ld1 on different rows of the same banks (one
       replay), on the DMA's bank group or on the other one
   * - Configuration packets
     - DMA channel priority only
   * - Resets
     - one core reset and one DMA reset per run, each alone, at any step

A state that meets a message it does not expect stops with an error: a
``dma_wr_done`` or a read response with nothing outstanding, a retire of a
head that was already retired, a configuration packet arriving while the
configuration register is full, IN overwritten while its bundle waits, or a
bundle taken while a replay is pending. The checks are:

- order: every ``dma_wr_done`` belongs to the oldest outstanding packet of
  the write channel, and at that moment its write is in memory or its
  configuration is in effect. No write takes effect ahead of an earlier
  configuration packet.
- data: a read returns the value of the last write to its address accepted
  before it, never that of a later one. A core load of
  a buffer that the core owns, one with no DMA write outstanding, returns the
  value the router last wrote there.
- liveness, as rumur defines it (from every reachable state a good state can
  still be reached): the bridge's bank request is granted, both channels
  drain and a pending configuration packet is applied.
- deadlock: no reachable state in which every rule leaves the state unchanged.

The same file builds four variants, chosen by two constants that the
Makefile rewrites:

- base revision, any core traffic, both resets;
- base revision under a streaming kernel, in which the core presents a load
  on the DMA's banks in every cycle and no reset comes. This run is expected
  to fail the property "DMA request eventually granted". The make target
  passes only when rumur reports that property as the one error found.
  Deadlock detection is off in this run, because the starved state is also a
  stuttering state;
- ECO revision under the same kernel. The guard counts core cycles in which
  the pending DMA request is not granted, and after eight it forces the
  request through. An invariant checks that no request waits more than eight
  cycles, and every liveness property must hold;
- ECO revision under any core traffic with both resets, with the same
  invariant and properties. This is the base variant with the guard on, so
  the guard also meets configuration packets, replays and either reset in
  mid-count.

In the model the guard's counter and force are one variable,
``guard_count``, which counts waiting cycles up to eight and forces the
grant while it stands at eight. In the forced cycle the loads on the DMA's
bank group lose and go again in the next cycle, while loads on the other
group go on. The hardware holds the whole bundle for that cycle instead
(*Yelm-VLSU specification*, section Functional ECO revision). Both give DMA
its banks in the ninth cycle and delay the loads that need them by one
cycle, which is what ownership, data, order and deadlock turn on. The exact
cycles, and the bundle held whole, are checked by the testbench against the
reference model (*Yelm-VLSU testbench*).

Left out of the message model: the coefficient read (a coefficient read
against a coefficient write behaves as a load against a sample write), core
stores (by the ownership rule only DMA
writes a buffer that DMA owns, and for starvation a store behaves as a load),
pointer and coefficient page packets (their ordering against the pipeline is
the pipeline model's job), queue depths above one, and exact cycle counts of
the reset pipes and the crossings. The one timing fact the model relies on is
that a DMA reset lasts long enough for the bridge to see it before
``vlsu_dma`` leaves reset (one clk_dma cycle is two core cycles, the crossing
takes one).

Pipeline model
--------------

Two generators (generator 0 ranks as a load, generator 1 as a store) use two
pointers, two address values and two banks. A request's bank is its address
modulo two, so two requests on one pointer always collide and the lower one
replays. Every cycle the core may offer any bundle (each generator idle,
predicated off, or on either pointer with mode none or post-increment by one),
a configuration packet for either pointer may arrive and a DMA request for
either bank may arrive. The stalls and bypasses are those of the plan and
nothing else: ``core_stall`` high after a cycle that leaves a replay or a
pending configuration packet, the pointer read in the bundle's first AG cycle,
commit at the end of the grant cycle, the writer chosen in IN, and the
configuration write applied only in a cycle with IN empty and no replay.

The bundle held at the port while ``core_stall`` is high is chosen when it is
taken, which is equivalent because the core may offer any bundle. The port
handshake itself is checked in the message model.

A reference pointer file applies each whole bundle at once, in order, when
the bundle enters AG. The checks are:

- bundles reach AG in the order they were taken;
- every granted request uses the address that the reference held when its
  bundle entered AG;
- at most one request of a bundle writes a pointer, and with no replay
  pending the pointer file equals the reference (no lost update);
- a configuration write never lands in a cycle with a commit;
- liveness: a replay finishes, a pending configuration packet is applied.

Left out of the pipeline model: ld1 and the coefficient generator (a third
and fourth requester add only more replay rounds), faults (a faulting writer
does not commit, which the reference would mirror), modes other than none
and post-increment, and the ECO force. The force holds IN and the replay
latch for one cycle with no pointer read and no commit. IN waiting behind a
replay is in the model, but a replay round in which nothing is granted is
not, and the testbench checks that case instead.

Results
-------

One ``make model`` run on this machine with rumur 2025.02.02 and four threads,
on commit ``13d2873`` and beside other jobs on the machine, took 389 s in all,
compile included. Every model stays under the five-minute limit on its own:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - States
     - Rules fired
     - Time
   * - Message model, base revision
     - no error
     - 2,828,967
     - 20,965,358
     - 83 s
   * - Message model, base revision, streaming kernel
     - grant liveness fails, as expected
     - 30,587
     - 112,372
     - 0 s
   * - Message model, ECO revision, streaming kernel
     - no error
     - 101,115
     - 331,940
     - 3 s
   * - Message model, ECO revision, any core traffic and both resets
     - no error
     - 7,238,767
     - 51,238,808
     - 208 s
   * - Pipeline model
     - no error
     - 56,160
     - 6,065,280
     - 45 s

The ECO invariant "guard bounds the wait" was seen to fail on a broken copy
of the model (not kept) in which the force never comes: under the streaming
kernel it stopped after 953 states.

Every check in the pipeline model was also seen to fail on a broken copy of
the model (these copies are not kept): with every granted request
committing, the invariant "no lost update" fails, and with the configuration
write applied regardless of IN and the replay latch, the assertion
"configuration write meets a commit" fails. Removing the configuration
stall is not caught, because rumur's liveness only asks that the packet can
still be applied, and a core that leaves a gap lets it in.

Counterexamples and the rules they gave
---------------------------------------

**Configuration packet left over from a DMA reset.** The router sends a
priority packet, the bridge copies it to the core side, and the DMA reset
comes while it waits for IN to drain. The reset empties the DMA queues, but
the packet on the core side is still applied. After the reset the router
sends another packet and the bridge takes the new head while the old one is
still pending. The model stopped with "configuration register already holds
a packet". A data write at the new head would in the same way land ahead of
the older packet (not run separately, since the first error ends the run). Trace::

  router sends priority packet (0)
  bridge takes write head            config pending, tag 0
  DMA reset asserted                 write queue empty
  bridge follows dma_in_reset        packet marked as left over
  DMA reset released
  router sends priority packet (0)   new head, tag 0
  bridge follows dma_in_reset        bridge out of reset
  bridge takes write head            error

Rule: the bridge takes no write-channel head while a configuration packet is
pending on the core side, including one left over from before a DMA reset.
Testbench case: hold a configuration packet behind a replay, assert the DMA
reset, and send a configuration packet and a write in the first cycles after
the reset ends. The older packet must take effect first.

**Read head withdrawn.** A read to unit 0 is accepted and taken by the
bridge, then a write to unit 0 is accepted. ``rd_head_valid`` falls, because
``vlsu_dma`` holds a read behind any queued write to its address, while the
bridge is still working on the read. Rule: once the bridge has taken a head
it keeps it until it retires it, whatever the head's valid does, and
``vlsu_dma`` pops a head when its tag is retired without looking at its own
valid. The read then returns the data from before the later write.
Testbench case: a read that waits on banks held by loads, then a write to the
same unit, then the loads stop.

**Write passes an earlier read.** The first version of the model allowed a
read to return the data of a write accepted after it. With that allowance
taken out, the model found the write overtaking the read: the router sends a
read of unit 0 and then a write of unit 0, and the bridge, with write
priority, takes the write head first. ``vlsu_dma`` then held the read behind
the queued write, so the read returned the new data. Trace::

  router sends read (0)
  router sends write (0, 1)
  bridge takes write head            write first by priority
  bridge retires write, dma pops write head
  bridge takes read head
  bridge retires read, dma pops read head
  router takes response              read returns wrong data

Rule: reads and writes of one address keep their acceptance order in both
directions. Each queued request counts the requests of the other channel
accepted before it with its address, and its head is offered to the bridge
only when that count is zero. The message numbers above are from the model
with this rule. Testbench case ``dma_write_after_read``: a read held in the
queue by a full response buffer, by an earlier read on loaded banks and by
the banks themselves, each with a write to its unit behind it, under both
channel priorities.

**Starvation in the base revision.** The router writes unit 0, the bridge
takes the head, and from then on the core presents a load on sample banks
0-3 in every cycle. The bridge's request loses every cycle and no state with
the request granted can be reached, so ``dma_wr_done`` never comes and the
write channel stays blocked. With the ECO guard the same kernel sees the
write granted in the ninth cycle and the load one cycle later. Testbench case
``guard_loads``, in both revisions: a load stream on banks 0 to 3 with a DMA
write to unit 10 (base: no ``dma_wr_done`` while the stream runs; ECO:
``dma_wr_done`` while it runs, and one stall cycle, in the forced cycle).

**Writer rule and configuration timing (from the broken copies).** With
every granted request committing, ld0 (pointer 0, post-increment) and the
store (pointer 0, no update) collide, ld0 commits, the store replays and
writes back the value it latched, so the increment is lost. This is the case
behind the single-writer rule. With the configuration write applied whenever
it is pending, a store on pointer 0 commits in the same cycle as a packet for
pointer 0. Both are bench cases already listed for the writer rule and for the
configuration write.

Decisions made to write the models
----------------------------------

- When the bridge sees the DMA reset, it drops its bank request. A write that
  was already granted has landed, but its retire is dropped too, so that its
  old tag can never match a head presented after the reset.
- ``vlsu_dma`` stays in reset until the bridge has seen ``dma_in_reset``,
  which the reset length guarantees, so ``ret_valid`` is clear before the
  first new head.
- While the core side is in reset the DMA readies are low. A head that was
  retired but not popped when the core reset came is executed again after it.
- The ECO guard counter clears on a grant, on either reset and whenever no
  request is pending.
