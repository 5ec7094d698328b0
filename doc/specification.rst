========================
Yelm-VLSU specification
========================

Yelm-VLSU is the vector load/store and data-memory cluster of one VLIW DSP
core in the 5G baseband SoC. Each of the 24 cores holds one copy. It is built
as one flat hard block, ``yelm_vlsu``, in ASAP7 for 850 MHz at SS, 0.63 V,
100 C, and it holds twelve 256x128 single-port SRAMs and 34,050 standard
cells at synthesis, against an estimate of about 50,000.

Every core cycle the core presents a bundle of up to four requests: two
512-bit vector loads (32 samples of 16 bits) at any sample alignment, one
512-bit store aligned to 128 bits, and one aligned 512-bit coefficient read.
They are served from eight sample banks (16,384 samples, 32 KB) and four
coefficient banks (8,192 samples, 16 KB). On the east side the tile router
reads and writes the same memories over a 512-bit DMA port on the half-rate
clock ``clk_dma``, and it configures the block over the same port.

Addresses come from a pointer file of ``PTR_DEPTH`` entries. The depth may be
8 to 24 and is set to 24, the depth nearest 50,000 cells in the first
synthesis (run S1). Each entry costs about 275 cells, so even at 24 the block
stays about 16,000 cells under the estimate, and no logic was added to reach
it. Each request names a pointer and an update mode. The access uses the
pointer's current address, and the updated address (post-modify, modulo wrap
or block skip) is written back in the same cycle, so back-to-back requests on
one pointer issue every cycle. Every address is checked against its pointer's
window.

A load presented in cycle ``t`` returns its data in cycle ``t+5`` when it
meets no bank conflict. When requests collide on a bank, the losing request is
replayed in the next cycle and the core stalls for that cycle.

The ports, registers and the outcome of every collision are specified in the
*Yelm-VLSU interface* document. This document covers the function, the
pipeline, the clocks and resets, the floorplan and the derivation of its sizes.
Runs named here (S1, P1, R8, R16, R19) are those of the *Runs* records.

Pipeline
========

The pipeline has six stages. The cycles below are those of a bundle that is
taken in cycle ``t`` and meets no conflict.

.. list-table::
   :header-rows: 1
   :widths: 8 10 82

   * - Stage
     - Cycle
     - Work
   * - IN
     - t
     - The bundle is at the west ports. When ``core_stall`` is low, the
       request fields and the store data are registered at the end of the
       cycle, and each pointer index is decoded to a one-hot select.
   * - AG
     - t+1
     - Pointer read, address, bank decode, conflict check, grant per bank,
       squash, window check, and commit of the updated pointer at the end of
       the cycle. Granted bank requests are registered.
   * - MA
     - t+2
     - The registered bank requests drive the SRAM pins. Store data is aligned
       to its banks and muxed with DMA write data. The SRAMs sample at the end
       of the cycle, so a store lands then.
   * - MR
     - t+3
     - SRAM read data is captured in the read registers beside the
       rotators. The kit's SRAM model has a typical view only (218 ps clock
       to output), so SRAM timing is an estimate and is derated twice as
       much as the cells.
   * - RT
     - t+4
     - Word select and sample rotation for each load. Results go into the
       west output registers.
   * - OUT
     - t+5
     - Load and coefficient data, valid flags and faults are at the ports.

The latency budget is used in full, so no stage can be split.

A bundle taken in cycle ``t`` has its first AG cycle ``a = t+1``, or later
when the bundle ahead of it is still replaying and it waits in IN. Each
request is then granted in some AG cycle ``g >= a``, and every event after AG
follows ``g``. With no conflict in either bundle, ``a = g = t+1`` and a load
returns in ``t+5``.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Event
     - Cycle
   * - Bundle at the ports, taken because ``core_stall`` is low
     - t
   * - Pointer read for every request of the bundle
     - a
   * - Grant, and commit of the writer's pointer update
     - g, at the end
   * - ``core_stall`` high because a request of the bundle lost
     - g+1 for every lost cycle
   * - SRAM access, store written
     - g+1, at the end
   * - Read data captured
     - g+2, at the end
   * - ``core_ld0_rvalid``, ``core_ld1_rvalid``, ``core_cf_rvalid`` or
       ``core_fault``
     - g+4
   * - A DMA write granted in AG lands
     - g+1, at the end

The pointer loop is the AG stage. It starts at the pointer entry registers
and runs through the one-hot read, bank decode, conflict check, the twelve
arbiters, the grant and squash of each request, and the choice between the
old and the new pointer value at the entry's input. The new value is computed
in parallel with arbitration, and the grant only selects it. The pointer file
is written at the end of AG and read in the next AG, so an update reaches all
four generators in the next cycle without a separate bypass path. The window
check also runs in parallel and stays off the arbitration path.

Stall and replay
----------------

``core_stall`` is a registered output. When it is high in cycle ``k``, the
bundle at the ports in cycle ``k`` is not taken, and the core presents it
again in the next cycle. When it is low, the bundle is registered into IN at
the end of the cycle, even an empty one.

A bundle whose requests are not all granted in AG stays in AG. Its losing
requests are held in a replay latch together with the pointer values read in
the bundle's first AG cycle, and they compete again in the next cycle.
``core_stall`` is high in that cycle. The next bundle waits in IN meanwhile,
so bundles never pass each other, and each replay round costs one stall
cycle. Requests that were already granted do not compete again.

For example, bundle B holds two loads that read different rows of sample
bank 2, and bundle C follows it.

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 28

   * - Cycle
     - Ports
     - AG
     - Outputs
   * - t
     - B presented, taken
     -
     -
   * - t+1
     - C presented, taken
     - B: ld0 granted, ld1 loses bank 2
     -
   * - t+2
     - D presented, ``core_stall`` high
     - B: ld1 granted from the replay latch
     -
   * - t+3
     - D presented again, taken
     - C
     -
   * - t+5
     -
     -
     - B ld0 data
   * - t+6
     -
     -
     - B ld1 data
   * - t+7
     -
     -
     - C data

A predicated-off request (valid high, predicate low) makes no bank request,
reads and writes nothing, commits nothing, returns nothing and never faults.
It counts as granted at once.

Banks and conflicts
===================

Sample memory is eight banks of 256 words of 128 bits (8 samples a word). For
the 14-bit sample address ``a`` the word is ``a[13:3]``, the bank is
``a[5:3]`` and the row is ``a[13:6]``, so consecutive words go round the
eight banks.

* A load at ``a`` reads words ``w`` to ``w+3`` when ``a[2:0] = 0`` (four
  banks) and words ``w`` to ``w+4`` otherwise (five banks), with
  ``w = a[13:3]``. Word ``w+i`` is in bank ``(a[5:3]+i) mod 8``, in row
  ``a[13:6]``, or in row ``a[13:6]+1`` once the words pass bank 7. The result
  is samples ``a`` to ``a+31``, sample ``a`` in bits 15:0.
* A store at ``a`` needs ``a[2:0] = 0`` and writes words ``w`` to ``w+3``,
  store data bits ``128i+127:128i`` to word ``w+i``.
* Coefficient memory is four banks of 256 words. A coefficient read needs the
  13-bit address to have ``a[4:0] = 0``, and it reads one row of all four
  banks, bank ``i`` into bits ``128i+127:128i``. The physical row is
  ``{a[12] ^ coef_page, a[11:5]}``, so the coefficient page register swaps
  the two halves of coefficient memory for double buffering.
* A DMA transfer is 512 bits aligned to 512 bits. It takes sample banks 0 to 3
  or 4 to 7 of one row, or all four coefficient banks of one row, and it
  needs all of them in one cycle.

Each bank has a fixed-priority arbiter. Sample banks rank load 0, load 1,
store, DMA. Coefficient banks rank the coefficient read, then DMA. A request
is granted only when it wins every bank it needs.

* Load 0 wins every bank it needs.
* Load 1 wins a bank when load 0 does not need it, or when both read the same
  row of it. Two loads on one row share the read.
* The store wins a bank when neither load needs it.
* DMA wins a bank when no core request needs it.

A request "needs" a bank when it is valid, predicated on and not yet granted.
This includes a request that will fault, and a request that loses another of
its banks in the same cycle. A request that loses one bank takes none of them,
but it still blocks lower-ranked requests on the banks it won, and those banks
stay idle for that cycle.

Conflict rule consequences
--------------------------

Two requests collide on a bank when they need different rows of it, or when
either of them writes it. The sizes then decide which bundles run without a
stall.

* An unaligned load takes five banks and a store four, so an unaligned load
  and a store in one bundle always collide (nine banks out of eight).
* Two loads on different words leave no bank for a store.
* The only bundle of four requests without a conflict has both loads on the
  same aligned words, the store on the other four sample banks and the
  coefficient read on the coefficient banks.

The throughput figure of four requests per cycle is measured on exactly that
stream. A realistic kernel stalls more. For example, an FIR filter with an
unaligned sliding load, a coefficient read every cycle and a store every few
bundles stalls once for every store, because the store and the unaligned load
always collide. The kernel run of the testbench reports its own figure, which
is not a target. A store buffer would remove these stalls but change the
ordering between a bundle's loads and later stores, so none is added.

Within a bundle a load never sees the bundle's own store. A load and a store
on one bank always collide and the load ranks higher, so the load is granted
first. The next bundle's loads see the store.

Pointer file and update modes
=============================

Each pointer entry holds the current address (``addr``, 14 bits), the window
``base`` (14 bits) and ``length`` (15 bits, in samples), a signed ``step``
(12 bits), a wrap count ``wrap`` (8 bits) and the access counter ``count``
(8 bits). Entries are written by configuration packets (see `DMA port`_),
which also clear ``count``. After a core reset every field is zero.

The access uses ``A = addr``, the value before the update. The mode field of
the request chooses the update. All arithmetic is on 14 bits modulo 2^14, with
``imm`` and ``step`` sign-extended.

.. list-table::
   :header-rows: 1
   :widths: 8 26 36 30

   * - Mode
     - Update
     - New address
     - New count
   * - 0
     - none
     - A
     - count
   * - 1
     - post-modify by immediate
     - A + imm
     - count
   * - 2
     - post-modify by index
     - A + step
     - count
   * - 3
     - modulo wrap
     - base if count = wrap, else A + step
     - 0 if count = wrap, else count + 1
   * - 4
     - block skip
     - A + imm if count = wrap, else A + step
     - 0 if count = wrap, else count + 1
   * - 5, 6, 7
     - reserved, faults
     -
     -

The modes follow "Design and Implementation of High Performance DSP Core in
DVB-T System (I)", chapter 2, Addressing Mode. Post-modify follows its section
2.1, Indirect Addressing, where the address register is advanced by a
displacement or by an index register. Block skip follows its section 2.2,
Conditional Addressing, where a run of consecutive vectors is read and the
pointer then jumps over a block. Modulo wrap follows its section 2.3, Modulo
Addressing, where the pointer returns to the start of the block after a
programmed number of accesses. That design allows conditional and modulo
addressing on loads only. Here every request may use every mode.

Examples
--------

Each example starts from a freshly configured entry (``count = 0``) whose
window covers every access, and uses one request per bundle.

*Post-modify by immediate.* ``addr = 256``, mode 1, ``imm = 32``. The loads
read samples 256 to 287, 288 to 319, 320 to 351, and the pointer ends at
352. A negative ``imm`` walks down through memory.

*Post-modify by index.* ``addr = 1029``, ``step = 8``, mode 2. The loads read
at 1029, 1037 and 1045. Each is unaligned and takes five banks, which is the
sliding load of an FIR filter.

*Modulo wrap after the wrap count.* ``base = addr = 2048``, ``step = 32``,
``wrap = 3``, ``length = 128``, mode 3. The accesses are at 2048, 2080, 2112,
2144, then again at 2048. The count runs 0, 1, 2, 3 before the accesses, and
the fourth access (``count = wrap``) returns the pointer to ``base``. With
``wrap = N`` the pointer returns after ``N+1`` accesses, so this entry is a
circular buffer of 128 samples.

*Block skip.* ``addr = 0``, ``step = 32``, ``wrap = 1``, ``imm = 96``, mode 4.
The accesses are at 0, 32, 128, 160, 256, 288. Each block of ``wrap+1 = 2``
vectors is read with ``step``, and the last access of a block adds ``imm``
instead, so the pointer skips the 64 samples from 64 to 127.

Several requests on one pointer
-------------------------------

Every request of a bundle uses the pointer value read in the bundle's first AG
cycle, also when it is replayed later. When several requests of one bundle
name one pointer, only one of them may update it. The writer is chosen in IN
as the highest-ranked request (ld0, ld1, st, cf) that is valid, predicated on
and names the pointer. It commits when it is granted and does not fault, in
whatever AG cycle that is, and no other request commits. A writer in mode 0 or
a faulting writer therefore leaves the pointer unchanged, whatever the
lower-ranked requests ask for.

For example, ld0 and the store both name pointer 3 and collide on one bank.
ld0 is the writer and commits in its grant cycle. The store is granted one
cycle later from its latched value, writes memory at that value and commits
nothing. The next bundle reads ld0's update.

Window check and faults
=======================

A request faults when any of these holds:

* its pointer index is ``PTR_DEPTH`` or more (it then competes for banks as if
  its address were 0),
* its mode is 5, 6 or 7,
* its vector leaves the window, that is not
  ``(a >= base and a + 32 <= base + length)``, computed on 16 bits without
  wrap,
* it passes the end of memory, ``a + 32 > 16384`` for loads and the store, or
  ``a + 32 > 8192`` for a coefficient read (``a[13] = 1`` faults),
* it is misaligned, a store with ``a[2:0] != 0`` or a coefficient read with
  ``a[4:0] != 0``.

The check covers the first and the last sample of the vector, so a vector that
would wrap from the last row to row 0 faults instead. A faulting request
competes for its banks like any other until it is granted. It then reads and
writes nothing, commits nothing and returns no data, and its ``core_fault``
bit is high in ``g+4``. Every entry is zero after a core reset, with a window
of length 0, so every access faults until its entry is configured.

Configuration writes
====================

A configuration packet from the DMA port is copied to the core side and held
there while it is pending. It is applied at the end of the first cycle in
which IN holds no valid request and no replay is pending (what counts as a
valid request: *Yelm-VLSU interface*, section Registers), so a configuration
write never meets a post-increment. The packet completes (``dma_wr_done``)
after it is applied.

When IN is empty and no replay is pending as the packet becomes pending, it
is applied in that same cycle with no stall, and the bundle taken at the end of that cycle reads
the new value. Otherwise ``core_stall`` is high from the next cycle up to and
including the cycle in which the packet is applied, and the first bundle taken after that
reads the new value. A bundle in AG that replays delays the application until
it has been granted in full.

DMA port
========

The DMA port has a write channel, a read request channel and a read response
channel, each a valid/ready handshake on ``clk_dma``. Addresses are in 512-bit
units. Units 0x000 to 0x1FF map sample memory, 0x200 to 0x2FF map coefficient
memory by physical row (without the page), and 0x300 to 0x3FF are unmapped.
A write with ``dma_wr_cfg`` high is a configuration packet, which writes a
pointer entry, the coefficient page or the DMA channel priority. The
*Yelm-VLSU interface* document gives the address map and the packet layouts.

``vlsu_dma`` on ``clk_dma`` holds both channels' queues and the response
buffer. It keeps every request it has accepted until the core side retires
it, a write when it has landed and a read when its data is in the response
buffer. The bridge on the core side presents one request at a time to the
arbiters and holds it until it is granted. The channel priority register
chooses which channel's head is presented when both have one.

Each queued request also counts the requests of the other channel that were
accepted before it with the same address and are still queued. A head is
offered to the bridge only when that count is zero. For example, a read of
unit 20 waits in the queue while the response buffer is full, and a write of
unit 20 is accepted behind it. The write is held back until the read has
been served and its data is in the response buffer, so the read returns the
old data even though the write channel has priority. A write therefore waits
on the router taking responses when it follows a read of its own address.

The port keeps this order:

* Writes and configuration packets take effect and complete in the order
  they were accepted, and ``dma_wr_done`` pulses once for each, in that order.
* Read responses come in read request order.
* Reads and writes of one address take effect in the order they were
  accepted, in both directions and whatever the channel priority. A read and
  a write of one address accepted at the same ``clk_dma`` edge count the
  write as the earlier, so the read returns the new data. Between different
  addresses the order of the channels is free.
* DMA and core requests are ordered by their grant in AG. A buffer written by
  DMA may be handed to the core only after its ``dma_wr_done``.

The latency of the port is not specified. Only its order is.

DMA starvation in the base revision
-----------------------------------

DMA ranks below every core request and needs all its banks in one cycle. In
the base revision, loads can therefore hold DMA off its sample banks for ever,
and a coefficient read every cycle keeps every coefficient DMA write out for
ever. Because the bridge holds its presented request until it is granted, a
starved request also holds up every later write and configuration packet and
the read channel behind it. A coefficient page swap sent behind a starved
coefficient write never takes effect. Firmware on the base revision must leave
cycles without a coefficient read, and without loads on the banks that DMA
needs, for DMA to make progress.

The ECO revision adds a guard. Call a core cycle in which the bridge presents
a DMA request whose grant has not yet shown in MA a waiting cycle of that
request. A request presented from AG cycle ``p`` and not granted in ``p`` to
``p+7`` takes AG cycle ``p+8`` for itself. In that cycle no core request
enters AG. The bundle in IN stays there, a bundle that is replaying keeps its
replay latch, nothing is granted to the core, no pointer commits and
``core_stall`` is high. With no core request in AG the DMA request wins every
bank it needs, coefficient banks included, through the unchanged arbiters. In
``p+9`` the core side goes on where it stopped, one cycle later. No core
request loses a bank to the guard, so load 0 and the coefficient read, which
never lose in the base revision, never replay because of it either. A forced
grant behaves like any other DMA grant afterwards, so a forced write lands at
the end of ``p+9``, and the held bundle, which reaches AG in ``p+9``, reads
it. The wait starts again from zero with each new request and after either
reset. The *Yelm-VLSU interface* (section DMA starvation and the guard) gives
the cycles at the ports, and `Functional ECO revision`_ how the guard is built
and taken into the layout.

Protocol models
---------------

The DMA channels with their retire handshake, configuration packets, the
bundle handshake and both resets are checked in a message model, and IN, AG
and the replay latch against the pointer file in a pipeline model. The
*Protocol models* document gives their sizes, what they leave out, their
results and their counterexamples. Two rules above came from those
counterexamples: a configuration packet held on the core side over a DMA
reset is applied before any later write or packet, and the bridge keeps a
request it has taken until it retires it.

Clocks
======

``clk_core`` has a period of 1.176 ns (850 MHz). ``clk_dma`` is ``clk_core``
divided by two at the tile clock root and enters on its own south port. It is
timed as its own clock of 2.352 ns whose rising edges coincide with every
second ``clk_core`` rising edge. The two clocks are synchronous. Every path
between them is an ordinary timed path of one core period, and there are no
synchronizers.

A signal from ``clk_core`` to ``clk_dma`` must stay stable until the next
``clk_dma`` edge, so crossings carry levels or toggles and never a pulse of
one core cycle. The two trees must end at the same mean insertion delay. Any
difference between them is lost from setup on every crossing path and added to
its hold requirement.

Every ``core_*`` port is timed on ``clk_core`` and every ``dma_*`` port on
``clk_dma``. Inputs are registered and outputs are driven from registers
placed at their edge. The only logic after an output register is the gate
that forces ``core_stall``, the DMA ready outputs, ``dma_rsp_valid`` and
``dma_wr_done`` from the first reset register of their domain.

Modes are functional (``func``) and scan shift (``shift``, both clocks at
10 ns and ``scan_en`` held high). Timing is signed off at the SS and FF
corners, and power at TT.

Resets
======

Each clock domain has a synchronous active-low reset from the tile reset
controller, ``core_rst_n`` on ``clk_core`` and ``dma_rst_n`` on ``clk_dma``.
Each is sampled by a first register placed at its port and then fanned out
through a short register pipeline. The stall and ready outputs are forced
from the first register, so no transfer is accepted from the cycle after the
first edge that samples reset low. SRAM contents survive both resets.

A reset of one domain alone leaves the other domain running. The exact
cycle of every reset event at the ports is given in the *Yelm-VLSU interface*,
section Resets at the ports.

Core reset alone
----------------

While the core domain is in reset, ``core_stall`` is high and both DMA ready
outputs are low, because the banks and arbiters are core logic. The pointer
file clears to zero, the coefficient page and the channel priority clear to 0,
every pipeline valid clears and the bridge empties. Returns in flight are
lost. An SRAM access already registered in MA may still complete, so a store
or a DMA write granted just before reset may land.

The DMA side keeps running. ``vlsu_dma`` has kept every accepted request that
the core side had not retired, and after the core reset it presents the
oldest of them again. A read whose data had not reached the DMA side is
read again and answered once. A write whose completion had not reached the
DMA side is written again with the same data, and completes once.

The first bundle that the core presents with ``core_stall`` low after the
reset is taken and runs normally. Its requests fault unless their pointers
have been configured since, because every entry has a window of length 0.

DMA reset alone
---------------

While the DMA domain is in reset, ``dma_wr_ready``, ``dma_rd_ready``,
``dma_rsp_valid`` and ``dma_wr_done`` are low and the DMA queues are empty.
The bridge sees the DMA reset through a synchronous crossing. It drops the
request it presents if that request is not yet granted, and the data of a
granted read. A granted write still lands but gives no ``dma_wr_done``. A
configuration packet already copied to the core side is still applied, also
without ``dma_wr_done``, and no write accepted after the reset takes effect
ahead of it. The core side keeps running, with only the extra
stall of such a packet.

After the reset the router must take every write without a ``dma_wr_done`` as
landed or not. The first request accepted after the reset runs normally, and
the first read is answered with its own data, never with that of a read that
was lost in the reset.

Floorplan
=========

The core is a rectangle of 166.968 x 275.670 um (1,021 rows of 3,092 sites),
1.65:1 with the long edges west and east, and the die adds 1.08 um on every
side. It was sized from the netlist frozen at RTL freeze at 48% utilization,
which here counts standard cells and macros against the core area, and it has
been fixed since. A later netlist must fill it to within a point of 48%. The
derivation is in `Core area`_.

The twelve SRAMs (16.72 x 84 um, all signal and supply pins on M4, signal pins
along one long side) stand upright in four columns of three. Columns 1 and 2
face each other across channel A, and columns 3 and 4 across channel B. Only
orientations that keep the pins on a long side are used (R0 for pins west, MY
for pins east). The macros of a column are 86.4 um apart, the least step of a
2.16 um grid that leaves 2 um between them, so a column is 256.8 um tall with
gaps of 2.4 um. The bank order runs north to south.

The column keeps its height whatever the outline, and the north and south
margins take what is left of the core height, about 8 to 11 um each. The
stack is set near the middle of the core with its macro origins on the 2.16 um
grid that the 0.27 um rows and the 0.048 um M4 tracks of the SRAM pins share.
The floorplan stops when either margin would be under 6 um.

The strips between the columns take fixed shares of the width that the four
columns leave free (west strip 17%, channel A 33%, gap 9%, channel B 13%, DMA
strip 28%). The DMA strip is never narrower than the keep-out needs to clear
column 4 and its 2 um halo by 1 um (31.92 um), and the other shares shrink in
proportion when it would be. On this outline it would be, so the strips are
as below (core coordinates, from the layout of run R16). In die coordinates
the columns start at x = 17.172, 65.124, 90.342 and 119.394 um.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - x (um)
     - Contents
   * - 0 to 16.09
     - West strip: IN registers, west output registers, store data
       registers, west pins
   * - 16.09 to 32.81
     - Column 1, sample banks 0 to 2, pins east
   * - 32.81 to 64.04
     - Channel A: front ends of banks 0 to 5, the issue cluster (pointer
       file, generators, arbiters, stall), read capture and rotators
   * - 64.04 to 80.76
     - Column 2, sample banks 3 to 5, pins west
   * - 80.76 to 89.26
     - Gap for horizontal traffic and repeaters
   * - 89.26 to 105.98
     - Column 3, sample banks 6 and 7 and coefficient bank 0, pins east
   * - 105.98 to 118.31
     - Channel B: front ends of sample banks 6 and 7 and coefficient banks
       0 to 3
   * - 118.31 to 135.03
     - Column 4, coefficient banks 1 to 3, pins west
   * - 135.03 to 166.97
     - DMA strip (31.93 um): ``vlsu_dma`` and ``vlsu_dma_bridge``, east pins

.. figure:: images/layout_floorplan.png
   :width: 480

   The final layout of run R22 without its wires (``make picture``): the
   SRAMs by bank with their pin sides dark, the keep-out hatched, the soft
   blockages in the column margins, and the pins ticked on their edges.

The placer is left free inside the channels. Regions for the issue cluster and
the bridge were tried and cost timing, because they pulled the loop's
registers away from the ingress registers at the west edge (run P1). Load data
reaches the rotators from six banks without crossing a macro. Sample banks 6
and 7 and the coefficient banks are farthest from the west edge and have the
whole MR cycle for their read data to arrive.

Three settings keep the routing over and around the columns open:

* The 2.4 um gaps between the macros of a column are closed to routing on M1
  to M4, 0.1 um off both macros. Left open, they drew horizontal wires into
  their mouths at the macro corners, which overflowed there.
* Soft placement blockages cover the north and south margins beside each
  column (the column and its halo), so that M1 to M4 stay free of cell pins
  where the traffic around the columns turns. Tap cells may still sit there.
* The router's capacity is derated by 0.25 on M2 to M4, for pin access, and
  not at all on M5 to M7. Over the SRAMs M6 carries long straight runs with
  no pin access, and any derating there left one-track overflows at the macro
  edges. The detailed route of run R16 closed with zero violations on these
  settings.

The keep-out for the tile's process and thermal monitor is the 30 x 30 um at
the northeast corner of the die. It holds no rows, no cells and no wires on M1
to M4. In core coordinates it starts at x = 138.05 um and y = 246.75 um, at
the north end of the DMA strip, 1 um clear of column 4's halo.

Pins and layers
---------------

The ``core_*`` pins are on the west edge, the ``dma_*`` pins on the east edge
below the keep-out, and the clocks, ``scan_en``, ``scan_in`` and ``scan_out``
on the south edge. West and east pins are on M4 and south pins on M5, at least
two tracks apart. The 2,145 west pins need 206 um of the 275.7 um edge at
that spacing, or 75% of its 2,871 slots. The router uses M2 to M7 for signals
(M1 only inside cells) and M4 to M7 for clocks. M8 carries only the supply
straps, which are the block's supply pins.

Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Layer
     - Straps
     - Where
   * - M1, M2
     - 0.018 um rails and followpins
     - every row
   * - M5
     - 0.12 um pairs every 5.4 um
     - over logic, and over the macros down to their M4 supply pins
   * - M6
     - 0.288 um pairs every 5.4 um over logic, every 21.6 um over the macros
     - sparse over the columns, where M6 is the one horizontal signal layer
   * - M7
     - 0.544 um every 10.8 um
     - everywhere
   * - M8
     - 1.6 um every 21.6 um
     - everywhere, the block's supply pins where the tile grid lands

The M7 straps join M6 to M8 so that no via stack from M8 cuts through the M6
tracks over the columns.

Clock tree
----------

Both clocks enter on the south edge. The ``clk_core`` tree covers the whole
block and the ``clk_dma`` tree only the DMA strip, and the two are built to
the same mean insertion delay. The SRAM clock pins are clocked a little early
against the registers that drive them, to cover the SRAMs' 50 ps hold
without strings of delay buffers, and the channels keep room for a few hold
buffers at each SRAM. Large registers (output, read capture, store data, DMA
data, pointer entries) sit behind clock gates.

The tree step balances the two trees on placement estimates, which put the
small ``clk_dma`` tree later than its routed wires. The detailed route stage
therefore extracts the routed layout and moves whole levels of the earlier
tree to the regular threshold flavour, which has the same footprint and pins,
until the means at SS lie within 2 ps. In run R19 the extracted means were
21.7 ps apart before this trim, and two ``clk_dma`` buffers moved.

Hold is repaired in two places. The global route stage repairs it without
a margin, after its last design repair (whose buffers on long register
outputs make those paths faster), and leaves the SRAM inputs out, also of
the hold pass of setup repair. Its estimates price the long SRAM clock-buffer
wires 4 to 9 ps later against their data than extraction does, and with the
21 ps margin of run R19 every input of the coefficient banks got a string of
buffers (535 hold buffers at SRAM inputs, 196 at bank 9). The hold stage
after detailed routing then extracts the layout, adds buffers only at
endpoints below 10 ps at either corner, and routes them incrementally. Its
10 ps covers the 3 to 4 ps by which the flow's extracted hold reads better
than sign-off's. In run R20 it added 249 buffers, and 114 hold buffers stand
at SRAM inputs, none with more than three in a row.

Extracted at SS in run R20, the ``clk_core`` registers arrive at a mean of
280.5 ps with 46.8 ps of skew and the ``clk_dma`` registers at 276.0 ps with
56.9 ps, so the means are 4.5 ps apart (9.7 ps at FF, where the trim does not
aim). The SRAM clocks arrive 28.2 to 65.4 ps before the ``clk_core`` mean.
The earliest ``clk_core`` registers are the store aligner's input registers
in the west strip, behind their own clock gate (261 ps), and the latest are
bank 1's read-capture registers, behind bank 1's read gate on a leaf whose
registers lie on both sides of column 1 (308 ps). The structure adds most of
the spread: the tree alone has about 15 ps of skew before the SRAM clocks
are attached, and ``attach_sram_clocks`` moves a late SRAM's clock buffer
input up the tree but leaves the buffer in place, so its long tap loads a
mid-level net. Moving those buffers beside their new drivers took the skew
to 16.9 ps in a trial, but put banks 0 and 3 8 to 27 ps after the register
mean, where their inputs would need hold strings again, so it was not taken.

Scan
----

There are sixteen scan chains of balanced length. Chains 0 to 11 hold the
``clk_core`` flops and chains 12 to 15 the ``clk_dma`` flops (about a quarter
of all), so that no chain crosses clocks, and the scan ports of each chain are
timed on its clock. Chains are stitched by location after the first global
placement, and none ends on a reset pipeline register.

ECO spare sites
---------------

Three clusters of spare cells are placed for a metal-only fix of the
arbitration, each beside the logic that such a fix touches. A site is the
centroid of the registers whose names match its patterns, taken from the
first global placement.

.. list-table::
   :header-rows: 1
   :widths: 12 40 12 8 8 8 8 8 8 8

   * - Site
     - Registers
     - Flops
     - NAND2
     - NOR2
     - INV
     - AOI21
     - OAI21
     - Mux
     - BUF
   * - arbiter
     - ``u_issue.ma_bank_ce``, ``ma_bank_we``, ``ma_bank_wdma``,
       ``ma_dma_grant``, ``ma_dma_write``
     - 4
     - 12
     - 10
     - 8
     - 6
     - 6
     - 2
     - 4
   * - stall
     - ``u_issue.stall_q``, ``waiting_q``, ``replay_q``
     - 4
     - 14
     - 10
     - 10
     - 6
     - 8
     - 2
     - 2
   * - bridge
     - ``u_dma_bridge.dma_req_*``
     - 4
     - 6
     - 4
     - 4
     - 3
     - 3
     - 2
     - 2

That is 48, 52 and 24 gates, so the arbiter and stall sites together hold
100 gates and 8 flops against the 60 to 90 gates and 3 flops that the ECO is
expected to need. The metal revision's patch takes 40 of the stall site's
52 gates and spills none of them for want of a kind (run K17); with 32
there it spilled twelve to the bridge site and missed setup (run K17a). The kit has no two-input mux, so the mux is an AO22 whose
select complement comes from a spare inverter. Gates are the x1 drives of the
regular threshold flavour (BUFx2 for the buffer), and the flops are the scan
flop that the scan swap uses (SDFHx1).

``flow/spares.tcl`` runs in the placement stage after the first global
placement and before the chains are stitched. For each site it takes the
nearest place on the row grid, within 30 um, that is clear of the macros and
their halos, the fixed cells and the placement blockages, and sets the
cluster there in rows about 4 um wide, with one free site between cells for
the pins of later wires. The cells are fixed in place and named
``spare_<site>_<kind><n>`` (for example ``spare_arbiter_nand3`` or
``spare_bridge_flop0``). Every input is tied low to a tie cell at the start
of its row, and the gates, ties and tie nets are kept from repair
(dont_touch). The spare flops have their data input tied, their scan enable
on ``scan_en`` and their clock on the ``clk_core`` net. They are left free,
so the tree builder hangs them on the leaf buffers of the registers around
them, and the stitch step puts them into the chain of their strip like any
other flop.

The clusters are narrow enough to stand in the gap between columns 2 and 3,
which is 4.5 um wide between the macro halos. The bridge's bank request
registers are placed beside the banks that they request rather than in the
DMA strip, so its cluster follows them there. The placement report
(``spares.txt``) gives each cluster's place and the utilization of the rows
in the 20 x 20 um around it, so that the room left for the 400 added or
moved instances that the ECO may use can be read. ``scripts/check_floorplan.tcl``
counts the spares of each site on the placed and the routed layout. It fails
when a site has fewer gates of a kind or fewer flops than above, when a spare
flop is not clocked from ``clk_core`` on a leaf shared with other registers
or is on no chain, and when a spare lies more than 25 um from the centroid of
its site's registers in that layout.

Functional ECO revision
=======================

The ECO revision adds the starvation guard of `DMA starvation in the base
revision`_ to the frozen design. Both revisions are delivered. The base RTL
in ``rtl/`` and the base layout stay as they are, so make still rebuilds the
base database. The ECO RTL is the base RTL with the patch ``eco/rtl.patch``,
which make applies to a copy in ``build/eco/rtl``, and ``make REVISION=eco``
builds that revision into ``build/eco``. Synthesis of the ECO RTL uses the
base settings, so every register keeps its name.

The guard keeps the whole core side out of AG for one cycle instead of taking
banks from single core requests. Load 0 and the coefficient read never lose a
bank in the base revision, so synthesis tied their waiting bits
(``waiting_q[0]`` and ``waiting_q[3]``) low and removed everything that only
their replay would use. A guard that displaced them would have to build that
replay path again in the layout, and masking the arbiters' request inputs
would also change the twelve row selects (96 row register inputs). Holding
the bundle changes neither the arbiters, the row selects nor any replay lane.

RTL change
----------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Module
     - Change
   * - ``vlsu_dma_bridge``
     - Wait counter ``wait_count`` (3 bits) and force flop ``dma_req_force``.
       New output ``dma_force_next``, the force flop's next value.
   * - ``vlsu_issue``
     - ``dma_forced`` is ``dma_req_force`` while its request waits. While it
       is high, ``pending`` is zero, ``waiting_next`` keeps ``waiting_q`` and
       ``in_consume`` is low. The next value of ``stall_q`` gains
       ``dma_force_next & !dma_granted``.
   * - ``yelm_vlsu``
     - Wiring of ``dma_req_force`` and ``dma_force_next``.

The bridge holds ``dma_req_valid`` high until the grant of its request shows
in MA as ``ma_dma_grant``, so a cycle with ``dma_req_valid`` high and
``ma_dma_grant`` low is a waiting cycle. At the end of a waiting cycle the
counter steps up by one and stops at 7. It clears at the end of every other
cycle, which covers a cycle with no request and the MA cycle of a grant.
``dma_force_next`` is high in a waiting cycle that starts with the counter at
7, and the force flop takes it. A request presented from ``p`` therefore has
the counter at ``k`` in ``p+k`` up to 7, ``dma_force_next`` high in ``p+7``
and the force high in ``p+8``. The force is also high in ``p+9``, the MA
cycle of the forced grant, where the request no longer waits and the force
does nothing.

The requirements expect three flops, and the guard has four. The force must
come from a register, so that it settles early and can set the registered
stall a cycle ahead, and it must tell the ninth cycle of a wait from the
eighth. Eight counted cycles and the forced one are nine states. Three bits
would do only if an existing register marked the first cycle of a
presentation, and none does (``dma_req_valid`` is high from ``p`` on, and no
delayed copy of it exists).

The counter and the force flop also clear on the core reset (the last stage
of the core reset pipeline) and on the DMA reset as the bridge sees it
(``dma_in_reset``). Both resets drop ``dma_req_valid`` at the same edge, so
the waiting rule alone would clear the guard one edge later. The reset
terms stay for two reasons. ``dma_force_next`` also sets the stall of the
next cycle, and without them a reset seen in ``p+7`` would stall the core in
``p+8`` for a force that finds no request. And the four registers have no
other reset, so the terms make them known from the first reset edge, which
keeps ``core_stall`` known in the four-state run. They cost about three
gates.

In a cycle with ``dma_forced`` high:

* ``pending`` is zero, so no core request needs a bank, none is granted and
  no pointer commits. The DMA request wins all its banks in the arbiters as
  they are, and ``dma_granted`` is high.
* ``core_stall`` is high and ``in_consume`` is low, so IN neither takes a new
  bundle nor drops the one it holds.
* A replay keeps ``replay_q`` and ``waiting_q``, because ``waiting_next``
  takes ``waiting_q`` (which is zero outside a replay). The generators' replay
  hold loads only in a bundle's first AG cycle, which a replay is not, so the
  latched pointer values stay too. A bundle held in IN is read again in the
  next cycle as a first AG cycle, from the same pointer values, since nothing
  committed.

``core_stall`` is the register ``stall_q``, so the stall of the forced cycle
is set one cycle ahead by ``dma_force_next & !dma_granted``. That term is
high in cycle ``k-1`` exactly when ``dma_forced`` is high in ``k``.
``dma_force_next`` in ``k-1`` means that the request waits in ``k-1`` and
that no reset drops it at the end of that cycle, so it is still presented in
``k``, and it still waits in ``k`` unless it was granted in ``k-1``. A
request granted in its eighth waiting cycle costs no stall. A forced cycle
with IN empty and no replay holds nothing, but it still stalls, because the
stall was set before.

``cfg_apply`` is unchanged. It needs IN empty and no replay pending, so a
forced cycle that holds a bundle or a replay never applies a packet, and the
packet is applied in the first later cycle that meets the rule, one cycle
later than without the force. In a forced cycle with IN empty and no replay
the packet is applied at the end of that cycle, beside the forced DMA grant.
The two cannot meet, because a packet is not a bank request and no core
request is in AG. A configuration packet is never counted. While one is held
on the core side the write channel presents nothing new, and a read already
presented goes on counting.

The force term comes from registers alone (``dma_req_force``,
``dma_req_valid`` and ``ma_dma_grant``), and so does ``pending``. Both meet
the bank decode, which arrives late, only at the bank needs and the grants,
so in the RTL the guard adds no gate level after the bank decode. The stall
term adds one gate after ``dma_granted`` on the path into ``stall_q``, a
single register beside the arbiters, whose path is shorter than the loop by
the commit and the entry write enables. In the layout of run E1 the loop is
still the worst path, at +32.3 ps at SS in the flow's report (to the clock
gate of a pointer entry) against +90.0 ps in the base, and +42.2 ps to the
entries' data pins: the patch's four gates from ``dma_req_valid`` to the ``pending``
masks take 358 ps, so the masked ``pending`` arrives where the base's
arrived late enough to matter.

Synthesis of the ECO RTL at commit ``d730c9f`` gave 34,175 logic cells and
9,188 flops, against 34,305 and 9,184 for the base. The difference in cells
is synthesis's own variation, and the four flops are the guard's. The ECO
netlist is proved equal to the ECO RTL (``make equiv REVISION=eco``), and
the same netlist differs from the base RTL at ``core_stall``.

Layout patch
------------

The change is taken into the routed base database by a script, not drawn by
hand. Synthesis of the ECO RTL gives the ECO netlist. Its nets are matched to
the nets of the routed base netlist by function: register outputs, SRAM pins
and ports are the common inputs, registers are paired by name, and each net
gets a signature from random simulation with ``scan_en`` low.

Copying every ECO net without a match would not fit. ``pending`` feeds the
bank needs, the grants, the commits and the MA registers, so 683 registers
take a new next-state function, and 2,057 cells of the ECO netlist match no
net of the base (random simulation of the two synthesized netlists, 512
vectors). The patch is therefore a rectification: new logic drives a few
chosen base nets, and every base gate behind them stays. In the synthesized
base netlist these are:

* the ``pending`` net of each request, in both polarities (eight nets),
  masked with ``dma_forced``;
* the next values of ``waiting_q[1]`` and ``waiting_q[2]``, with the hold
  term, which also feed ``replay_q``;
* the data inputs of ``waiting_q[0]`` and ``waiting_q[3]``, now on a tie
  cell, and the next value of ``replay_q``, for the hold of those two bits;
* the next value of ``stall_q``, with the hold and the force terms;
* the consume input of the IN register enables, which the base takes from
  the same ``!replay_q`` net as the generators' hold and which moves to a new
  net.

With those nets driven anew, every register's next state and every output
bit of the base netlist equal those of the ECO netlist in the same random
simulation. That shows where to cut, and the proof of the ECO layout netlist
against the ECO RTL decides.

The estimate is about 30 to 35 gates and four flops: 8 gates for the counter and
the force (the ECO netlist's count, three of them inverters because the flops
have only an inverted output), 2 for ``dma_forced`` and its complement, 8 at
the ``pending`` nets, 5 for the hold terms, 1 at ``replay_q``, 3 or 4 at
``stall_q``, 1 for the consume input, and about 2 buffers for the
``pending`` nets of load 0 and the coefficient read, which drive 38 and 43
loads. No base gate is removed or moved. The requirements expect 60 to 90
gates, and this is fewer because the arbiters and the row selects stay as
they are. With the flops taken from spares the patch adds about 35 instances
against the limit of 400. The patch that the script found for run E1 is
larger: 51 gates, with 23 base nets rewired and 24 base gates removed, and
no base cell moved. Its search takes the best gain per copied cell first and
is not minimal, and 12 of its gates are inverters for polarity.

The counter's gates are placed beside its three flops at the bridge site,
which follows the bridge's request registers towards the banks, and
``dma_force_next`` runs from there to the issue unit as one net that settles
early. The force flop and all issue-side gates go beside the stall logic in
channel A, where the ``pending`` nets, ``replay_q``, ``waiting_q`` and
``stall_q`` are. The ECO stage places every new gate beside its fan-in and
fan-out, with every unchanged cell locked, and routes only the wires of the
nets it touched. In run E1 the stage took all four flops from the stall
site, whose spares lay 20 to 22 um from the places their logic wanted, on
one ungated leaf (``clknet_leaf_61_clk_core``).

The four flops must sit on ungated ``clk_core`` leaves, because on a leaf
behind a clock gate the counter would advance only in enabled cycles and
never reach 7 while a request waits. The ECO stage takes a spare flop only
from the leaves that buffers and inverters reach from the ``clk_core`` port,
and only within 40 um of the flop's wanted place. Otherwise it hangs a new
scan flop on the nearest such leaf and puts it into that leaf's chain. A
spare flop that the tree builder hung on a gated leaf is therefore never
used.

What stays frozen
-----------------

"ECO check" is ``make check-eco``, which holds the ECO DEF against the base
final DEF.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Check
   * - SRAM places and orientations
     - ECO check (``macros``)
   * - Ports, pins and pin order
     - Sign-off's frozen check (ports, pins, pin_order)
   * - Outline (die and core)
     - Sign-off's frozen check (outline)
   * - Power grid and supply wiring
     - ECO check (``supply``): every special net's wiring equals the base
       DEF's, statement for statement. Sign-off's grid and ir checks on top.
   * - Clock tree
     - Sign-off's frozen check (clock_tree: cells, places and sinks), with
       the guard's four registers listed as new sinks. ECO check
       (``flop_clock``): every new or taken-over flop on a ``clk_core`` leaf
       net of the base that buffers and inverters alone reach from the port,
       with no clock gate on the way. ECO check (``clock_wires``): every net
       traced from ``clk_core`` and ``clk_dma`` through buffers, inverters
       and clock gates down to the register and SRAM clock pins keeps the
       base DEF's pins and routed segments. A taken-over spare keeps its pin
       under its register's name. A new flop may join a leaf only if every
       base segment of that leaf stays, and any other pin gained or lost
       fails.
   * - Scan chains
     - ECO check (``scan_chains``): every chain whole, in its base order, with
       only the new flops put in, each within its chain's strip. The scan
       shift simulation on the ECO layout netlist.
   * - Place of every unchanged cell
     - Locked in the ECO stage. ECO check (``budget``): at most 400 instances
       added or moved, with removed and taken-over cells listed.
   * - Spare cells
     - The floorplan check counts the spares of each site on the ECO layout
       too (``make check-routed REVISION=eco``). It reads the spare flops
       that the ECO stage took over from the stage's edits report and counts
       each as used under its register's name, provided the register keeps
       the spare's place and orientation, clock leaf and chain neighbours in
       the base DEF. A spare missing without a line in the report fails, and
       ``make check-spares-eco-case`` must see such a layout rejected. On run
       E1's layout every spare item passes, with the stall site's four flops
       taken over.
   * - Function
     - The ECO layout netlist is proved equal to the ECO RTL
       (``make eco-equiv``), and the same proof must fail against the base
       RTL with differences found (``make eco-equiv-base-fails``).

Metal-only ECO revision
=======================

Release 1.1 puts the guard of the `Functional ECO revision`_ into the base
layout of run R20b with the metal and via masks alone. The function is the
ECO revision's, from the same ECO RTL, and the bench and reference model do
not change. No cell is added, resized or moved, fillers included, so the
guard is built from the cells of `ECO spare sites`_ and from wires. A tie
cell whose every load the patch takes stays in its place with no pin on a
net (seven in run K15), and sign-off's frozen figures count such a cell as
removed.
The revision is called ``metal``. ``make metal-patch`` maps the patch onto
the spares and writes the connections (``metal.json``, whose format the
script's header gives) and the patched netlist into ``build/metal/patch``.
``make metal`` wires those connections into a copy of R20b's routed
database, routes the changed nets and times the result beside the base.

The figures of this section come from routed and extracted metal layouts.
Run K0 is the first mapping (commit ``d9018a3``) on the first layout stage
(commit ``62f9f55``). Run K1 is release 1.1's mapping (commit ``cd108b2``)
on the stage of commit ``61d39db``. In K1 the guard's paths miss setup at SS
by 179.4 ps in the flow's timing and by 144.3 ps in sign-off's, so release
1.1 does not sign off the metal revision. The subsections from `Patch on the
spare kinds`_ to `Wire and timing`_ describe that mapping. Release 1.2 makes
a third attempt with register copies of the mask and masks moved onto early
nets (`Third attempt`_). Its
final layout, run K15, has its reports in ``build/metal/final``, and its
whole sign-off with ``--record`` ends ``SIGNOFF PASS`` in both modes: setup
+33.6 ps at SS, hold +5.4 ps at FF, frozen placement and base layers
unchanged (``runs/k15_metal_copies.rst``). The flow's own timing of K15
reads -14.1 ps at SS on the same endpoint.

Release 1.4 lays the base out again with the egress reset fix (run R22) and
builds the metal revision on it with the third attempt's method and
settings unchanged but for the pending nets' names in R22's netlist (run
K17, ``runs/r22_egress_reset.rst``). R22's stall site holds 52 spare gates
(`ECO spare sites`_). K17's patch takes 55 spare gates and 7 spare flops,
spills 2 gates, and its flow reads -3.2 ps at SS on ``u_issue.stall_q``;
its whole sign-off with ``--record`` ends ``SIGNOFF PASS``: setup +15.6 ps
at SS (the core reset pipeline into the mask's copy on
``spare_stall_flop0``), hold +6.6 ps at FF, frozen placement and base layers
unchanged. The figures of the
subsections below are those of the runs on R20b that they name.

Patch on the spare kinds
------------------------

``scripts/metal_patch.py`` starts from the patch of run E1 (`Layout
patch`_). The guard's four registers stay on the stall site's four spare
flops that run E1 took (``spare_stall_flop3`` for ``dma_req_force``,
``flop1``, ``flop2`` and ``flop0`` for ``wait_count[0]`` to ``[2]``), on
the same leaf and in the same chain places, so the metal revision keeps the
ECO revision's scan order. The gates are rebuilt before they are mapped,
because run E1's cones copy much of the ECO netlist's logic where a mask of
an existing net would do:

* 17 of the 23 nets whose loads run E1 moved equal the base net they
  replace ANDed with one mask, the complement of ``dma_forced``. Each
  becomes one AND of the base net and the mask. These are eight nets at
  the start of the loop that compute ``pending`` or follow it directly,
  six nets further on, and three terms that reach IN's registers in the
  west strip.
* 5 equal the base net except in the forced cycle: the next values of
  ``waiting_q[0]``, ``waiting_q[3]`` and ``replay_q``, and two terms
  further down the loop. Each becomes a mux of the base net and the
  output's own cone with the mask's forced value put in.
* The next value of ``stall_q`` keeps its cone.

After mapping, four of the six masked nets further on (9 loads each) need
no mask of their own, because the nets before them are masked already, so
their loads stay where they are. The patch moves 61 load pins on 18 nets,
where run E1 moved 100 on 23. Of the 24 base cells that run E1 removed, 17
stay in use as they are, since the patch or another kept cell reads their
outputs, and 7 stay placed as dead cells (two of them the tie cells of
``waiting_q[0]`` and ``waiting_q[3]``).

The rebuilt cones are mapped with Yosys and ABC onto a Liberty file written
at run time that holds the spare kinds alone: NAND2, NOR2, INV, AOI21,
OAI21 and AO22, and an AND2 and OR2 that only an AO22 (with two inputs left
on the tie) or a freed base cell can take. Before and after each mapping,
every gate whose value a base net already carries, or whose complement it
carries, gives way to that net, by random-simulation signatures on 8,192
patterns, so that an input's complement comes from the base where it
exists. The mask stays one net through every mapping. Each gate then takes
a spare of its kind, or of another kind wired to do its function (an INV on
a NAND2 with both inputs on one net, a NAND2 on an AOI21 whose B stays on
its tie), for the least wire, and the nets with the least slack weigh more
in later rounds. A spare BUFx2 goes after each output that loads more than
12 fF where that gains slack.

Three rules were added after the first routed layout, and the final
mapping uses all three:

* The patch does not load the DMA request's valid register
  (``u_dma_bridge.dma_req_valid``), an SDFHx1 whose only output, QN,
  drives six pins in R20b's DEF and keeps exactly those. The mask reads ``net1189``, the output of the
  base inverter ``rebuffer1189`` on that QN, and the counter reads an
  inverter of ``net1189`` built on a spare (``spare_arbiter_nand10``, a
  NAND2 with both inputs on the net). ``METAL_UNLOADED`` in
  ``scripts/metal.mk`` names the pin.
* The mask is split by site. Its NAND2 at the arbiter site drives the
  readers of its own site, and its readers at another site, where there are
  two or more, get a BUFx2 of their own, placed at the driver's site.
* A gate that feeds both a moved net's last gate and other gates is copied,
  so that each copy can stand beside its own readers. The NAND of the mask
  and ``_14913_`` fed the mask's inverter, whose eight loads are in channel
  A, and also the NOR that holds ``_17302_`` on its way to the arbiter. With
  the copy, the mask of ``_14913_`` sits at the stall site and the copy for
  the hold term at the arbiter site.

The patch of K1 has 66 spare gates and the stall site's four spare flops,
and takes no freed base cell. By function the gates are 23 NAND2, 13 NOR2,
17 INV, 4 AOI21, 4 OAI21 and 5 BUF, and 12 of them sit on a spare of
another kind. One AO22 of the stall site serves as a buffer (``metal.txt``
and ``metal.json`` of K1). The self-check applies the connections to the
routed base netlist, writes it, reads it back and compares it with the ECO
netlist at all 12,951 registers, SRAM inputs, clock gate enables and
outputs on 32,768 fresh patterns with ``scan_en`` low. On K1's mapping none
differ. ``make metal-patch-case`` must see that check fail on a spare input
moved to another patch net, on two spare flops' data inputs swapped and on
a load left on its old net, and on K1's mapping it rejects all three
(``build/metal/patch/cases``).

.. list-table:: Spares used and available, run K1 (``build/metal/patch/metal.txt``)
   :header-rows: 1
   :widths: 12 11 11 11 11 11 11 11 11

   * - Site
     - NAND2
     - NOR2
     - INV
     - AOI21
     - OAI21
     - AO22
     - BUF
     - Flop
   * - arbiter
     - 9/12
     - 6/10
     - 5/8
     - 5/6
     - 3/6
     - 0/2
     - 2/4
     - 0/4
   * - stall
     - 8/8
     - 4/6
     - 6/6
     - 4/4
     - 4/4
     - 1/2
     - 2/2
     - 4/4
   * - bridge
     - 2/6
     - 3/4
     - 1/4
     - 0/3
     - 1/3
     - 0/2
     - 0/2
     - 0/4

Mapping chosen on routed layouts
--------------------------------

Eighty mappings were tried: five libraries (NAND2, NOR2 and INV alone; with
AOI21 and OAI21; with AO22; with areas weighted by scarcity; with AND2 and
OR2), four ABC scripts, with and without freed base cells, on the rebuilt
and on run E1's cones. Every mapping of the rebuilt cones fits, with 60 to
85 gates. Run E1's cones need 66 to 100, and 16 of their 40 mappings lack 1
to 10 spares, mostly NOR2 and NAND2. The mapping's own delay estimate
ranked them on placement wires, and its first five lay within 53 ps of each
other. Neither that estimate nor the timed one of ``make metal-estimate`` is
a bound, and on K0 they missed the routed figures by up to 435 and 166 ps
(`Wire and timing`_). The mapping is therefore fixed to the one that the
estimate ranked first (the AOI21 and OAI21 library, ABC's own script,
spares only, named by ``METAL_MAPPING`` in ``scripts/metal.mk``), and the
rules above were judged on routed layouts.

Each row below is one build of ``make metal``, routed and extracted, with
the figures of its ``edits.txt`` and ``timing.txt``. Trials 1 to 5 were made
in one session between K0 and K1, and only K1's reports remain in
``build/metal/final``. Setup is the worst path through the patch at SS,
hold the shortest through the patch at FF, both in the functional mode.

.. list-table:: Patch paths on routed metal layouts (flow, extracted)
   :header-rows: 1
   :widths: 10 42 12 12 12 12

   * - Run
     - Mapping
     - Setup SS (ps)
     - Pointer loop SS (ps)
     - TNS SS (ps)
     - Hold FF (ps)
   * - K0
     - Commit ``d9018a3``, 63 gates
     - -304.9
     - -212.8
     - -53,508
     - +20.5
   * - Trial 1
     - Valid register read through ``net1189`` alone, mask split by site
     - -212.7
     - -135.3
     - -16,965
     - +20.6
   * - Trial 2
     - Trial 1 with placement weighted by routed slack, a site kept for the
       late gates, gates moved in groups
     - -271.2
     - -242.9
     - -52,884
     - +41.2
   * - Trial 3
     - Moves in groups, buffers kept at their driver's site, the split always
       taken
     - -252.7
     - -252.6
     - -52,960
     - +67.0
   * - Trial 4
     - Trial 3 with each net weighted by its own estimated slack
     - -228.4
     - -165.4
     - -22,297
     - +69.7
   * - Trial 5
     - Trial 1's mapping on the stage of commit ``61d39db``
     - -202.8
     - -133.0
     - -16,257
     - +73.7
   * - K1
     - Trial 5 with the gate copy, 66 gates
     - -179.4
     - -175.8
     - -30,413
     - +74.4

K0's hold figure is a base scan hop into a taken spare flop's scan input,
because that stage timed through every pin of the used cells. On the stage
of commit ``61d39db`` the shortest path through K0's patch has +79.7 ps.
Trial 1's +20.6 ps is probably the same hop. Trials 2 to 4 each lost 16 to
59 ps of worst slack against trial 1 and were dropped. K1 gains 23.4 ps of
worst slack on trial 5, at the cost of 42.8 ps on the pointer loop and a
larger TNS. It is kept because the worst path through the patch, not the
loop alone, sets the clock at which the revision could run. The whole
block's hold at FF stayed at +9.8 to +9.9 ps throughout.

Sites and the guard
-------------------

The ``pending`` consumers whose loads move lie around (57, 186) um in
channel A, 21 um north of the stall site and 40 um west of the arbiter and
bridge sites. ``dma_req_valid`` and ``ma_dma_grant`` stand in channel B at
about (110, 161) um, and the force flop at the stall site.

.. list-table:: Gates by site and by the part of the guard they serve, run K1 (``metal.txt``)
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Site
     - Mask
     - Masks
     - Held nets and stall
     - Counter and force
   * - arbiter
     - 3
     - 0
     - 20
     - 7
   * - stall
     - 0
     - 22
     - 7
     - 0
   * - bridge
     - 0
     - 2
     - 5
     - 0

The arbiter site builds the mask from ``net1189``, ``ma_dma_grant`` and the
force flop's output, and two BUFx2 there carry it to the readers at the
stall and bridge sites. It also holds the wait counter's and the force
flop's next-state logic and most of the held terms. The stall site holds the
masks of the ``pending`` nets and the rest of the held terms. It uses 29 of
its 32 gates, every NAND2, INV, AOI21, OAI21 and BUF among them, so the mask
of ``_17844_`` and five held-term gates go to the bridge site.

The guard's flops at the stall site and their logic at the arbiter site lie
about 35 um apart, so their four data nets and four output nets take 307 um
of routed wire (run K1's DEF). Their data inputs keep +263.5 to +288.5 ps of
setup at SS (run K1, a timing session on its database and SPEF), so the
choice costs wire but not timing.

Layout stage
------------

``flow/run_metal.tcl`` works on a copy of R20b's database in
``build/metal/base``. It reads the patch as Tcl (``scripts/metal_edits.py``
writes it from ``metal.json``), refuses a patch that lists a shortfall, and
checks each pin against the patch before and after it moves it. Spare
instances keep their names, and the stage stops if the number of instances
or any cell's master, place or orientation changes.

Each spare's inputs sit on the tie net of its row, shared by up to 24 input
pins (``spare_stall_low4`` in R20b's DEF). The stage lifts only the pins
that a gate uses, one by one, and the tie cell and the other pins stay. An
input that the gate's function does not need stays on its tie (an AOI21
used as a NAND2 keeps B low). In K1 it lifts 126 pins from 14 tie nets,
122 gate inputs and the four flops' data inputs, and gives each spare
output a new net (``edits.txt`` counts 192 spare pins changed and 61 loads
moved). A spare flop's data input leaves its tie for the counter's logic,
and its output net, which also feeds the next scan input, keeps its chain.
The chain therefore shifts the guard's registers inverted, as in run E1.

After the edits seven nets have a driver and no load: three tie nets of the
stall site whose spares all left (``spare_stall_low0``, ``low1`` and
``low5``), the base tie nets of ``waiting_q[0]`` and ``waiting_q[3]``
(``net13722`` and ``_33860_``), and the outputs of two dead cells
(``_33772_`` and ``net3385``). The stage takes the driver off each and
removes the net, as the base leaves a spare's output on no net. The tie
cells and dead cells stay placed. The dead cells' inputs stay on their live
nets, because moving them would add wire on the loop.

The changed nets are routed with every other wire held, the method of the
ECO revision since run E2. The stage's incremental global route gives
guides for the changed nets. A route session of its own
(``flow/eco_route.tcl``) reads the patched DEF, turns every other routed net
into special wires of the same shapes, which the router takes as fixed, and
routes the listed nets alone. Their wires are then copied back into the
stage's database. Where the route leaves violations, the held signal nets
that the router's report names (never a clock, supply or special net) are
released, their wires taken off, and the route runs again with them on the
list, up to two passes; in run E3 one pass released one net and ended with
no violation. In K1 the session held 52,269 nets and routed 109 (66 new
nets and 43 base nets whose pins changed) in 21 s with no violation
(``route_result.txt`` and ``edits.txt``). There is no repair round, because
a metal-only change can neither resize a cell nor add a buffer.

The stage then extracts the layout and times the patch through the used
gates' outputs and the taken flops' data inputs, setup at SS and hold at FF
in the functional mode. A path that reaches a taken flop through its scan
input is a base scan hop and does not count. ``make metal`` then times the
base copy and the metal layout in both modes at both corners
(``timing.txt``). The stage writes the database, the DEF, the netlist
without fillers and taps, and the SPEF, and the Makefile's GDS, clock,
shift and hand-off rules serve the metal layout under ``REVISION=metal``.

Wire and timing
---------------

By half-perimeter from the DEF's pin places the mapping adds 1,727 um of
wire, 994.6 um on the 66 new nets and 732.3 um on base nets that gain a
spare input (run K1, ``metal.txt``). Routed, the 109 nets take 2,283 um on M2 to
M7 with 1,763 vias and no wire on M1 (run K1, the route session's
``route.log``). Of that, 1,049 um are on the new nets, and the 43 base nets
grow from 487 um in R20b to 1,235 um (run K1's DEF against R20b's).

.. list-table:: Routed wire of the changed nets by layer, run K1 (``route.log``)
   :header-rows: 1

   * - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - Total
   * - 223 um
     - 449 um
     - 288 um
     - 461 um
     - 789 um
     - 71 um
     - 2,283 um

.. list-table:: Block timing, base copy against the metal layout, run K1 (``build/metal/final/reports/timing.txt``, flow, extracted, one corner a session)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure (ps)
     - Func SS
     - Func FF
     - Shift SS
     - Shift FF
   * - Worst setup, R20b
     - +90.0
     - +381.3
     - +6,315.8
     - +6,607.6
   * - Worst setup, K1
     - -179.4
     - +381.3
     - +6,315.8
     - +6,607.6
   * - Setup TNS, K1
     - -30,412.6
     - 0
     - 0
     - 0
   * - Pointer loop, R20b
     - +90.0
     - +547.3
     - +8,914.0
     - +9,371.3
   * - Pointer loop, K1
     - -175.8
     - +472.9
     - +8,648.2
     - +9,296.9
   * - Worst hold, R20b
     - +19.5
     - +9.9
     - +19.5
     - +9.8
   * - Worst hold, K1
     - +19.5
     - +9.8
     - +19.5
     - +9.8

The block's worst setup path is the patch's. It runs from
``dma_req_valid`` to ``u_issue.ma_bank_we[5]`` at -179.4 ps, and 500
endpoints fail at SS (run K1, ``edits.txt``, and a timing session on its
database and SPEF for the count). Hold is not at risk. The shortest path
through the patch, from ``waiting_q[1]`` to ``replay_q``, has +74.4 ps at
FF (``edits.txt``), and the block's worst hold moves by 0.1 ps. The clock
nets keep R20b's wires, but new neighbours couple onto them, so the clock
arrivals and hold are judged again by sign-off on the metal layout.

The estimate that the plan rested on (``make metal-estimate``, placement
wires at the flow's signal RC, on K0's mapping) was optimistic by 77 to
166 ps against K0's routed layout. The mapping's own per-output table, which
ranked the trials and adds no crossings in series, gave +129.7 ps at
``replay_q``'s data input, where K0 has -304.9 ps (*Yelm-VLSU design
review*, section Review of the metal-only ECO plan, MR-2). On K1's mapping
that table gives -151.2 ps as its worst, against -179.4 ps routed, and
``make metal-estimate`` was not run on it.

.. list-table:: Estimate against the routed layout, setup at SS (K0's mapping; ``build/metal/patch/estimate_metal.txt`` and K0's ``edits.txt``)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (ps)
     - Estimate
     - K0 routed
     - Error
   * - Worst setup
     - -164.4
     - -304.9
     - 140.5
   * - Pointer loop (``addr_q[6][1]``)
     - -136.2
     - -212.8
     - 76.6
   * - ``replay_q``'s data input
     - -139.2
     - -304.9
     - 165.7

Sign-off's figures are in the run record (runs/k1_metal_guard.rst).

Third attempt
-------------

Release 1.2 makes a third attempt at K1's setup miss, by a method that
attacks the distance at its cause instead of choosing spares again. In K1
the mask is formed at the arbiter site from the valid register, the grant
and the force flop, 36 um from the valid register, and crosses 48 um more to
the stall and bridge sites. Each mask stage on a pending net then costs two
x1 stages and a detour to a site, and K1's worst path crosses two of them.
This section gives the method, its costs and the routed runs that chose it.
The runs are named K2 to K15 (K0 and K1 are release 1.1's), and their figures
are the stage's own (``edits.txt``, flow timing on extracted wires, SS)
unless sign-off is named. The method's first form was routed (K2, K3) before
this section was written, and the method was reviewed apart from its making
after run K9 (*Yelm-VLSU design review*, section Review of the third
metal-only attempt); K14 and K15 carry the review's fixes.

Register copies
~~~~~~~~~~~~~~~

The lever that K0 and K1 left unused is the eight free spare flops, four at
the arbiter site and four at the bridge site, and the stall site's four once
the guard's registers move to the arbiter site, where their logic is. A
spare flop whose data input computes, from the registers' next values, the
value that a net of the patch will have in the next cycle holds that net a
clock early: after every clock edge with ``scan_en`` low, its QN equals the
net. Such a flop is a register copy. ``scripts/metal_patch.py`` builds one
for ``--copy NET=SPARE``. It takes the net's cone in the patch and the base
cells behind the base nets that the cone reads, back to flop outputs, and
refuses a cone that reaches a primary input or an SRAM output. It replaces
each flop output by that flop's next value (its data input as the patch
leaves it, inverted for QN) and maps the result onto spares with the rest of
the patch. The copy's QN then replaces the net at its readers. The
description lists each copy with the gates that compute its value from the
current registers (its reference), for the proofs (`Frozen items and their
checks`_).

Three kinds of copy were weighed on K1's routed layout and then routed:

* Copies of the registers that the mask reads. A copy of ``dma_req_valid``
  at each site would let the site form its own mask, but the grant would
  still come from its one register, and the mask stage on each pending net
  would stay. With the mask's own arcs disabled in a timing session on K1's
  database and SPEF, so that no path through the mask counts, K1 still
  misses by 167.4 ps at SS. Copies of the mask's registers can therefore
  gain at most 12 ps, and none was built.
* Copies of the masked pending nets (``_13610_``, ``_14913_``, ``_14996_``
  and ``_15608_``), so that no mask stage stands on the data side. Each
  copy's data input is the pending value one cycle on, which moves the
  replay mux and the mask to the end of the pointer loop, after the
  arbitration's ``won`` and ``waiting_next``. In K2 every path outside the
  loop's end passed or missed by less than 21 ps, but the copies' data
  inputs missed by 260 to 368 ps, and moving the copies to the stall site
  (K3) changed that by 3 ps. The loop's end has no slack for the mux and the
  mask, so these copies were dropped.
* A copy of the mask, registered from the next values of the force flop,
  ``dma_req_valid`` and the grant register ``ma_dma_grant``. The final
  patch has three: the mask on ``spare_stall_flop0`` for the patch's own
  gates, its complement on ``spare_stall_flop1``, so that a mask gate on a
  complemented net is one NOR2, and a second copy of the mask on
  ``spare_stall_flop2`` for the pushed gates below, so that no copy drives
  every mask reader.

The mask's copies cost this, on run K15's layout (the final one; flow
timing, extracted, one corner a session):

* Data net. The copies' data inputs read the force flop's next value (the
  counter's logic at the arbiter site), ``dma_req_valid``'s data input and
  ``dma_granted``, the data input of ``ma_dma_grant``, which the
  arbitration sets late. The copies close a loop: a copy's output masks the
  pending nets, which reach the arbitration, which sets the copy's next
  value, as the ECO RTL's loop runs through ``ma_dma_grant``. In K12 that
  loop was the worst path (the copies' data inputs at -14.2 and -0.6 ps at
  SS). The valid register's next value turned out redundant (the force
  flop's next value is high only while the request waits), so from K14 the
  copies read the force flop's next value and ``dma_granted`` alone
  (*Yelm-VLSU design review*, MC-1). In K15 the copies' data inputs keep
  +9.4, +22.7 and +9.4 ps at SS, and the registers whose data inputs they
  load keep ``dma_req_valid`` +403.7 ps, ``ma_dma_grant`` +135.4 ps and the
  force flop +343.1 ps.
* Reset and unknown values. A spare flop has no reset pin. The copy's next
  value comes from the registers' next values, which include their
  synchronous resets: ``dma_req_valid`` and ``ma_dma_grant`` clear with
  ``rst_n`` low, and the force flop's next value is low then, so one clock
  edge with ``rst_n`` low leaves every copy at the mask's value after reset,
  the mask open. Before that first edge a copy is unknown, as the force
  flop is. What covers the copies through reset is their proof, which
  holds from any state with reset asserted or not, ``make xcheck-metal``
  on the netlist, and sign-off's gate-level runs of the bench (its guard,
  core_reset and dma_reset tests among them). The reset release assertions
  run on the ECO RTL and do not see the copies (MC-5).
* Hold. A copy's data path starts at registers and ends at the stall site.
  Hold at FF is timed with the patch: the copies' data inputs keep +83.7 to
  +106.3 ps, and the patch's shortest path +46.5 ps.
* Scan. A copy keeps the spare's place in its chain and its clock leaf, and
  shifts what comes in. In the first capture cycle after a shift it holds
  the shifted value, not the mask, and the two copies may disagree: the
  function holds from the first clock edge with ``scan_en`` low, which is
  what the proofs assume. Test patterns must therefore come from the metal
  netlist, with each copy loaded with its reference's value; patterns of
  the ECO revision do not carry over (MC-8). The copies sit on
  ``spare_stall_flop0`` to ``flop2`` in their chains' places, and the
  guard's registers on ``spare_arbiter_flop0`` to ``flop3``, so the metal
  revision's scan order differs from the ECO revision's at those eight
  places. The force flop keeps no functional reader: every mask reader
  reads a copy, and the copies read its next value (MC-14).
* Clock arrival. The copies are clocked from the stall site's leaf, the
  force flop from the arbiter site's, and the valid and grant registers from
  their own leaves. At SS the copies' clocks arrive at 425.5 to 513.5 ps,
  the force flop's at 394.1, ``dma_req_valid``'s at 429.2 and
  ``ma_dma_grant``'s at 468.2 ps; at FF at 236.6 to 273.8, 224.1, 244.6 and
  261.0 ps. A copy is a register of its own, so only its
  own setup and hold count, and both are timed.

Estimate and calibration
~~~~~~~~~~~~~~~~~~~~~~~~

The choice among the three kinds of copy was made on K1's routed database
and SPEF, in timing sessions that left parts of the patch out (the 167.4 ps
above), since the placement estimate had been 77 to 166 ps optimistic on K0
and 28 ps on K1's worst path. The mapping's own estimate stayed optimistic
on the later mappings: -39.7 ps for K4 (routed -91.2), -58.9 ps for K6
(-68.4), +62.6 ps for K12 (-14.2) and +57.5 ps for K15 (-14.1). It has no
required time at a taken flop's data input, so it never saw the copies'
paths, K2's to K12's worst (MC-3, open). Each step was therefore judged on
its routed layout, about 4 minutes a run on 8 threads.

Masks on early nets
~~~~~~~~~~~~~~~~~~~

With the mask early, the cost left is the mask stage on the late pending
nets. Three changes move it off them:

* Pending nets taken whole (``--take-all``). The ECO patch moves only some
  loads of each pending net and masks eleven nets further on that read the
  others. When every load of a pending net takes the masked net, those
  eleven nets already carry their new values, so their load groups drop
  (the patch's log names them). The loads include cells that the ECO
  revision removed: they stay placed here and compute the new values.
* Masks pushed onto early inputs (``--push-mask``). A masked pending net is
  the output of an AND-OR cell (AO22, AO32, AO21) whose select inputs come
  from ``replay_q``'s buffer tree, 300 ps before the pending net. The script
  finds the smallest set of the driver's input pins, or of the pins of a
  gate that feeds it, whose masking gives the masked value (checked on
  8,192 patterns), cheapest by the base arrival of the earliest net that
  carries the pin's value or its complement, plus 2.5 ps per um of wire from
  that net's driver through the nearest site to the pin. No register's own
  output serves as a source, since a new load on a x1 flop output slows
  every path from it (K6). Each pushed pin gets gates of its own after the
  mapping, so that no mapping joins two pins' masks into one net across the
  block (K5), and a gate that feeds the driver and other loads is copied
  with its input masked (K8, K9). The pending net's loads then stay on it.
  A held output that is its base net AND a factor, such as ``_16062_``'s,
  is pushed the same way with that factor in place of the mask.
* Held outputs as an OR (``--or-form``). Where a held output's base net is
  already low in the forced cycle (its cone reads the masked pending nets),
  the output is that net OR the forced cycle's value, one stage on the base
  net with the other input early.

Third attempt's runs
~~~~~~~~~~~~~~~~~~~~

Each row is one build of ``make metal`` on the stage of this release, 8
threads, with every change of the rows above it unless the row says
otherwise. Setup is the worst patch path at SS and TNS the block's at SS,
flow timing on extracted wires (``edits.txt`` and a timing session on each
layout's database and SPEF).

.. list-table:: Third attempt, routed metal layouts (flow, extracted, SS)
   :header-rows: 1
   :widths: 8 62 15 15

   * - Run
     - Change
     - Setup (ps)
     - TNS (ps)
   * - K1
     - Release 1.1's mapping
     - -179.4
     - -30,412.6
   * - K2
     - Copies of the four pending nets on the bridge site's flops and of the
       mask on an arbiter flop
     - -368.1
     - -1,560.0
   * - K3
     - K2's copies on the stall site's flops, the guard's registers on the
       arbiter site's
     - -364.7
     - -1,494.7
   * - K4
     - The pending copies dropped; the mask's copy, the pending nets taken
       whole, held outputs as an OR
     - -91.2
     - -4,331.4
   * - K5
     - Masks pushed onto the pending drivers' inputs, the mapping joining
       equal masks
     - -200.8
     - -34,216.8
   * - K6
     - Gates of their own for each pushed pin, wire in the choice, the
       mask's complement copied
     - -68.4
     - -2,819.8
   * - K7
     - ``_16062_``'s held term pushed onto an AND3 input; no register output
       as a source
     - -44.6
     - -197.3
   * - K8
     - Copies of a shared feeder, mapped with the rest
     - -119.5
     - -10,408.4
   * - K9
     - The feeder copies mapped on their own
     - -16.5
     - -28.3
   * - K10
     - Bit 3's masked selects pushed per pin, and a second copy of the mask
     - -78.0
     - -2,237.8
   * - K11
     - K10 with each pushed gate counted against its source net
     - -100.1
     - -5,313.8
   * - K12
     - K9 with the second copy of the mask
     - -14.2
     - -28.9
   * - K13
     - K12 with bit 3's selects pushed per pin, after the rest
     - -204.7
     - -9,357.4
   * - K14
     - K12 with the review's fixes: the copies' redundant input held
       constant, a spare buffer after a gate estimated over 180 ps of
       transition, no register output read where a logic net carries its
       value
     - -128.7
     - -3,670.6
   * - K15
     - K14 without the last rule (which moved bit 3's select onto a later
       buffer chain)
     - -14.1
     - -34.3

K9 to K15 show how far a single change moves the result on these x1
spares: a pushed gate that loads a buffer of the replay tree, or a mapping
that moves one gate to another site, changed the worst path by 60 to 190 ps.
K10, K11, K13 and K14 each lost against the run before. K12 had the best
flow figure but failed sign-off's transition limit on bit 3's select
(352 ps at ``_40761_/A1`` against 320 ps, MC-2), and the final patch is
K15's.

K15 has 63 spare gates (19 NAND2, 19 NOR2, 13 INV, 5 AOI21, 2 OAI21 and 5
BUF by function) and 7 spare flops (the guard's four and three copies), 127
lifted tie pins and 15 load pins moved on 11 nets; 14 cells that the ECO
revision removed carry the new function here and 9 stay dead (``metal.txt``).
Thirteen gates sit away from the site nearest their place, six of them
because that site had no free spare of their kind (the report's spill
list). In the flow's timing its worst path, from ``spare_stall_flop1`` (the
mask's complement, driving seven pins) through bit 0's pushed mask to
``u_issue.u_ptrfile.addr_q[6][1]``, misses by 14.1 ps at SS, and four
endpoints miss, by 34.3 ps in all (``timing.txt``). Hold keeps +19.5 ps at SS
and +9.8 ps at FF, and the shift mode is as in R20b.

Three attempts and the next base's spares
-----------------------------------------

.. list-table:: The three attempts at the metal revision's setup (SS, func)
   :header-rows: 1
   :widths: 12 40 16 16 16

   * - Attempt
     - Method
     - Flow (ps)
     - Sign-off (ps)
     - Verdict
   * - K0
     - Mapping onto the spares by placement estimate (release 1.1's first)
     - -304.9
     - not run
     - -
   * - K1
     - Mapping led by routed layouts, trials 1 to 5 (release 1.1)
     - -179.4
     - -144.3
     - SIGNOFF FAIL on slack alone
   * - K15
     - Register copies of the mask, pending nets taken whole, masks on early
       nets (release 1.2, `Third attempt`_)
     - -14.1
     - +33.6
     - SIGNOFF PASS, 29 checks

In K1 the spares build the guard in count (66 of 104 gates, 4 of 12 flops)
and in kind, but not in time: its paths miss setup at SS by 179.4 ps and the
pointer loop by 175.8 ps, against +90.0 ps for the loop in R20b (`Wire and
timing`_). No cell may be added or resized, so release 1.1's only freedom
was which spare takes which gate and how the fanout is split. The third
attempt used the free spare flops and the base's own early nets instead.
K15 signs off: sign-off's setup at SS is +33.6 ps on the path from the
mask's complement copy (``spare_stall_flop1``) through bit 0's pushed mask
into ``u_issue.u_ptrfile.addr_q[6][1]``, the endpoint of K1's pointer-loop
miss, and hold at FF is +5.4 ps on the west input path that the base and
ECO revisions have as their worst. The flow's own timing reads the same
path at -14.1 ps; sign-off's was 47.7 ps better on it, as it was 35.1 ps
better on K1's worst path. The margin is thin in the flow's terms, and the
spares near the pending loads are used up (the stall site's NAND2, NOR2
and INV all taken, 13 spills), so a further change of the guard would not
fit these spares. A next base should still hold the spares below.

K1's worst path shows what limits a mapping of release 1.1's kind. Its six spare stages (five x1 gates
and the BUFx2) take 399.3 ps, and the valid register's inverted copy, which
now drives 36 um, takes another 111.3 ps:

.. list-table:: Worst path through the patch, run K1 (``metal.log``, func, SS, extracted)
   :header-rows: 1
   :widths: 36 22 26 16

   * - Stage
     - Cell
     - Load
     - Delay (ps)
   * - ``dma_req_valid`` QN
     - SDFHx1 (base)
     - 6 pins, 5.1 fF
     - 121.6
   * - ``rebuffer1189``
     - INVx1 (base)
     - ``net1189``, 4 pins, 11.6 fF, 35.9 um
     - 111.3
   * - ``spare_arbiter_nand4`` (mask)
     - NAND2x1
     - 5 pins, 4.3 fF
     - 68.4
   * - ``spare_arbiter_buf0``
     - BUFx2
     - 11 pins, 21.0 fF, 48.2 um
     - 99.7
   * - ``spare_stall_nand5``, ``inv2`` (mask of ``_14913_``)
     - NAND2x1, INVx1
     - 8 pins, 10.6 fF, 23.5 um
     - 57.4 + 73.0
   * - Base logic
     -
     -
     - 172.5
   * - ``spare_bridge_nand2``, ``inv3`` (mask of ``_17844_``)
     - NAND2x1, INVx1
     - 1 pin, 10.5 fF, 40.6 um
     - 29.4 + 71.4
   * - Base logic to ``ma_bank_we[5]``
     -
     -
     - 433.3

The wire lengths are routed lengths from run K1's DEF. Three things set the
figure:

* Drive. The valid register and its copy are x1 cells of the base, and the
  spares are x1 gates of the regular flavour (BUFx2 for the buffer) that
  cannot be resized. A spare stage that drives 24 to 48 um takes 71 to
  108 ps, and the loop path's mask of ``_13610_`` (``spare_stall_nand2``
  and ``nor4``) takes 210.1 ps (``pointer_loop.txt``).
* Distance. The mask starts at the valid register in channel B and reaches
  the arbiter site over 36 um of wire. The buffered mask net then takes
  48 um to the stall and bridge sites, and the masks and held terms run 24
  to 42 um from there to their loads.
* Room. The stall site is the only site near the masked loads, and its
  eight NAND2 and six INV cannot hold every mask and held term, so the mask
  of ``_17844_`` goes to the bridge site. A path that crosses the patch more
  than once pays each crossing in series: K1's worst path crosses it twice,
  K0's three times.

A next base should hold spares where the guard's logic is, so that the
masks are formed beside their registers and driven back to their loads at
x2 and x4:

* A site in channel A near (57, 186) um, among the ``pending`` consumers:
  12 NAND2x2, 12 INVx2 (two of them INVx4 for the masks with 11 loads),
  4 NOR2, 2 AOI21x2, 2 OAI21 and 2 BUFx4 to drive the mask again.
* A small site in channel B near (110, 162) um, beside ``dma_req_valid``
  and ``ma_dma_grant``: 2 NAND2x2, 2 NOR2x2, 2 INVx2 and 2 BUFx4, so that
  the mask is formed next to its registers and driven at x4.
* Near ``replay_q`` at (62, 177) um, an AOI21x2 and an INVx2 for the
  replay hold term.
* The arbiter site as it stands, for the counter and the force flop's
  logic.

Each site should be anchored on the cells that a fix would change, the
loads that it moves and the registers that it starts from, not on the
centroid of registers matched by name (*Yelm-VLSU design review*, section
Review of the metal-only ECO plan, MR-9). The stall site's registers spread
over 72 um, and the loads that the guard's masks drive were never part of
its anchor.

Layers
------

Signals route on M2 to M7 and clocks on M4 to M7 (`Pins and layers`_).
The spares' pins are on M1, so their new wires reach them through V1 and
add via enclosures on M1. The metal revision may therefore change M1 to M7
and the vias V1 to V6 for signal nets. V7, M8, V8 and M9 carry supply alone
and must not change, every supply and clock wire stays as in R20b, and the
layers below M1 stay with the cells. The ECO check's ``masks`` item counts
shapes from the DEF and finds M1 to M7 and V1 to V6 changed on runs K1 and
K15 (``make check-metal``); the M1 shapes are via enclosures only, since no
wire is drawn on that layer. ``make metal-masks-gds`` compares the base and
metal GDS files layer by layer, 41 layers and datatypes in all: a metal-only
ECO is ordered by that list. On K15 twelve masks change, V1 to V6 and M2 to
M7, and M1 does not: every via enclosure on M1 lies inside a cell's own M1
pin shape (``build/metal/checks/masks_gds.txt``, 302 s on 4 threads). The
same holds for K1 (twelve masks, M1 unchanged). The GDS writer puts the
DEF's placement blockages on layer 31/0, which the kit's technology names
PLACEMENT_BLK without a number; the check names it so and requires it
unchanged, as it requires every base layer.

.. list-table:: Masks that change, run K15 against R20b (``make metal-masks-gds``, GDS XOR)
   :header-rows: 1

   * - Mask
     - Added (um2)
     - Removed (um2)
     - XOR shapes
   * - V1
     - 0.0729
     - 0.0551
     - 395
   * - M2
     - 2.9370
     - 0.7294
     - 406
   * - V2
     - 0.1361
     - 0.0395
     - 542
   * - M3
     - 6.5786
     - 1.4997
     - 420
   * - V3
     - 0.1201
     - 0.0320
     - 352
   * - M4
     - 7.5215
     - 1.9242
     - 303
   * - V4
     - 0.1152
     - 0.0420
     - 273
   * - M5
     - 9.2395
     - 2.9741
     - 236
   * - V5
     - 0.1336
     - 0.0323
     - 216
   * - M6
     - 22.1416
     - 3.3083
     - 153
   * - V6
     - 0.0860
     - 0.0154
     - 99
   * - M7
     - 2.1397
     - 0.4831
     - 49

Antennas on the new wires are not judged. The kit has no antenna rules, and
a metal-only change cannot add a diode. The longest new wires end on x1
gate inputs and on flop data inputs.

Frozen items and their checks
-----------------------------

Sign-off's ``[frozen]`` table for the metal revision holds the layout
against R20b's final DEF and keeps ``ports``, ``pins``, ``pin_order``,
``outline``, ``clock_tree``, ``placement`` and ``base_layers``, with no
``except``. The spare flops keep their names, leaves and chains, so the tree
sees no sink come or go, and no cell moves. The project's own metal-only
ECO check is ``make check-metal`` (``scripts/check_eco.py --metal-only``
against R20b's final DEF, with the patch's description). ``make
check-metal-case`` runs it in CI on small DEFs, where a base and a
metal-only ECO of it must pass, and copies with one planted fault each, or
with a missing, garbled or old-format description, must fail exactly their
items.
``make signoff-metal`` runs the stage, the project's checks below and
sign-off of ``yelm_vlsu-metal``, and ``make signoff`` runs it after the base
and ECO revisions. The figures in the table come from ``make check-metal`` on
run K15, where every item passes, from the floorplan check's ``check.log``
and from the scan shift's ``sim.log`` in ``build/metal/checks/scan_shift``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Check
   * - Ports, pins, pin order, outline
     - Sign-off's frozen check (``ports``, ``pins``, ``pin_order``,
       ``outline``)
   * - SRAM places and orientations
     - The ECO check (``macros``)
   * - Every cell's place, master and orientation, fillers included
     - Sign-off's frozen check (``placement``). The ECO check (``cells``):
       every instance of the base DEF, fillers and taps included, under its
       name, master, place and orientation, so no cell is added, removed,
       renamed, resized, moved or turned. Run K15 keeps all 611,704
       instances, 551,175 fillers and 10,865 taps among them. Seven of its
       tie cells have no pin on a net, which sign-off's ``cells_removed``
       figure counts.
   * - Clock tree
     - Sign-off's frozen check (``clock_tree``: cells, places and sinks).
       The ECO check (``clock_wires``): every net traced from both clock
       ports keeps the base DEF's pins and routed segments (731 nets in run K15).
   * - Clocks of the guard's registers and the copies
     - The ECO check (``flop_clock``): every flop that the patch's
       description lists is a scan flop moved off its tie and sits on an
       ungated ``clk_core`` leaf of the base, and a flop that left its tie
       without being listed or moved by the patch fails (K15's seven:
       ``clknet_leaf_58_clk_core`` for the guard's registers,
       ``clknet_leaf_61_clk_core`` for the copies). The routed
       check holds every flop of the patch's list to its spare's leaf and
       chain neighbours (``spare_clocks``, ``spare_chains``).
   * - Supply wiring
     - The ECO check (``supply``): every special net's wiring equals the
       base DEF's. Sign-off's grid and IR checks on top.
   * - Base layers of the GDS
     - Sign-off's frozen check (``base_layers``) against R20b
   * - Changed masks
     - The ECO check (``masks``) compares every changed net's shapes layer
       by layer and lists the layers with shapes added or removed. A change
       outside M1 to M7 and V1 to V6, or a signal shape on V7, M8, V8 or M9,
       fails. ``make metal-masks-gds`` compares the base and metal GDS
       files layer by layer (a tiled XOR of the flattened top cells, every
       layer and datatype in either file) and fails on a change on any layer
       outside M1 to M7 and V1 to V6 or on a layer that the kit does not
       name; ``make metal-masks-gds-case`` (in CI) must see it pass a small
       metal-only change and fail a shape planted on Active and one on V7
       (`Layers`_).
   * - Scan chains
     - The ECO check (``scan_chains``): every chain whole and exactly its
       base chain, with no flop renamed or added. ``make metal-scan-shift``
       shifts through every chain of the metal netlist, with the chains read
       from the metal DEF (16 chains and 9,196 flops passed in run K15).
   * - Function
     - ``scripts/metal_register_names.py`` writes a copy of the metal
       layout's own netlist in which the spare flops that take the guard's
       registers stand under their registers' names, and each register copy
       is taken out, its QN net driven by the copy's reference (the patch's
       logic from the registers' current outputs). ``make metal-equiv``
       proves that copy equal to the ECO RTL, and ``make
       metal-equiv-base-fails`` requires the same proof against the base RTL
       to fail. ``make metal-prove-copies`` proves, on the layout's netlist
       with the kit's cell models, that after every clock edge with
       ``scan_en`` low each copy's QN equals its reference on the registers'
       new outputs, from every state, reset asserted or not; it fails on a
       copy whose data input is not the description's net, and ``make
       metal-prove-copies-case`` must see three planted copies rejected.
       Together they prove the layout's function equal to the ECO RTL in
       every cycle after the first clock edge with ``scan_en`` low. Sign-off
       runs ``equiv`` against the patch's own netlist and ``rtl`` against
       the ECO RTL, with the three registers whose AND the copies moved under
       ``[[retimed]]``, so that its ``rtl`` check rests their fan-out on
       random runs (`Third attempt`_).
   * - Unknown values and resets
     - ``make xcheck-metal`` simulates the metal layout's netlist from
       unknown values and requires every control output to be known after
       reset. The guard's registers and the copies are spare flops without
       a reset pin and become known through their mapped cones. The reset
       release assertions (``make reset-checks``) bind into the RTL's
       hierarchy and run on the ECO RTL that the metal revision implements;
       they do not read the netlist. The copies through reset rest on their
       proofs and on sign-off's gate-level runs of the bench.
   * - Spare cells
     - The routed check (``make check-routed`` under REVISION=metal) counts
       the spares that the patch's description takes as used and prints
       the free ones by site and kind; a taken spare left off the list, or a
       listed spare missing, of another kind, wired as in the base or off its
       place, leaf or chain, fails, and so does an unlisted spare whose
       connections changed. ``make check-spares-metal-case`` must see both
       kinds of fault rejected. The mapping's report lists the spills
       between sites, and ``make metal-shortfall-case`` must see a spill
       reported and a shortfall stop the patch.

1 GHz speed grade
=================

The SoC's faster bin runs its DSP cores at 1 GHz, and ``yelm_vlsu_1ghz`` is
the block's speed grade for it. The grade has the function of the
`Functional ECO revision`_, starvation guard included, and R20b's outline,
pins and pin order, so that the tile can take either grade in the same
place. ``clk_core`` closes at 1.000 ns. The grade is a new layout, not an
ECO: the ECO RTL is synthesized, placed and routed anew, and the three
revisions of release 1.2 stay as they are and must still rebuild.

The build is planned as ``make REVISION=1ghz``, which takes the ECO RTL
through the flow into ``build/1ghz`` with the grade's constraints
(``constraints/func_1ghz.sdc`` and ``shift_1ghz.sdc``) and a settings file
of its own for what differs from the 850 MHz flow. Its sign-off
configuration, ``signoff/yelm_vlsu_1ghz.toml``, includes the locked limits
``signoff/yelm_vlsu_1ghz.limits.toml``, and ``make signoff-1ghz`` is to
build the grade and sign it off. Of these, only the limits file is in the
tree as this plan is written. The rest is planned. (All of it has since
been built; `Outcome of the attempts`_ gives how the grade closed, and the
plan below is left as written.)

The figures below come from a trial that stopped after the clock-tree
stage, so they rest on placement estimates. The plan is reviewed before
the full pass, and the review's findings go into the *Yelm-VLSU design
review*.

Targets
-------

The sign-off limits are those of the locked limits file. The tables repeat
them, with the project's own limits beside them.

.. list-table:: Clocks and modes
   :header-rows: 1
   :widths: 22 48 30

   * - Item
     - 1 GHz grade
     - 850 MHz revisions
   * - ``clk_core``
     - 1.000 ns (1 GHz) at SS, 0.63 V, 100 C, with 35 ps of setup
       uncertainty
     - 1.176 ns, 35 ps
   * - ``clk_dma``
     - 2.000 ns (500 MHz), ``clk_core`` divided by two at the tile clock
       root, with 70 ps
     - 2.352 ns, 70 ps
   * - Hold
     - 8 ps of uncertainty at every corner, and +5 ps kept for the tile in
       both modes (own target)
     - the same
   * - Modes
     - functional, and scan shift at 100 MHz on both clocks
     - the same
   * - Clock trees
     - means within 10 ps at SS and FF (own limit, the flow's clock
       reports)
     - the same

The edge budgets keep the 850 MHz budgets' share of the period. 470 and
530 ps are 40% and 45% of 1,176 ps, and 1.15 ns is 49% of 2,352 ps, which
gives 400 and 450 ps at 1.000 ns and 0.98 ns at 2.000 ns. What the logic
keeps is counted as in `Port budgets`_, with 20 ps of register setup.

.. list-table:: Edge budgets, functional mode
   :header-rows: 1
   :widths: 30 18 22 30

   * - Ports
     - Budget
     - Share of the period
     - Left for the logic (ps)
   * - West inputs, ``core_*``
     - 400 ps
     - 40%
     - 1,000 - 400 - 35 - 20 = 545
   * - West outputs, ``core_*``
     - 450 ps
     - 45%
     - 1,000 - 450 - 35 = 515
   * - East inputs, ``dma_*``
     - 0.98 ns
     - 49%
     - 2,000 - 980 - 70 - 20 = 930
   * - East outputs, ``dma_*``
     - 0.98 ns
     - 49%
     - 2,000 - 980 - 70 = 950
   * - Clock and scan ports
     - 400 ps in, 450 ps out
     - 40%, 45%
     -

In scan shift every port has 3.0 ns against the 10 ns test clock, as at
850 MHz.

The SRAM power of the IR drop target scales with the clock: 5 mW at
850 MHz is 5 x 1,000 / 850 = 5.9 mW at 1 GHz. The limits file counts it as
the SRAM's Liberty power at 1 GHz (about 2.8 mW) plus 3.1 mW, as the 850 MHz
limits count the Liberty power plus 2.6 mW.

.. list-table:: Function, outline and physical limits
   :header-rows: 1
   :widths: 22 46 32

   * - Target
     - Required
     - Checked by
   * - Function
     - the ECO revision's, from the ECO RTL and the bench's ECO define
     - sign-off's bench, gate-level, rtl and equivalence checks
   * - Load latency
     - at most 5 cycles without conflicts
     - sign-off goal from the bench's workload run
   * - Requests per cycle
     - 4.0 on the workload
     - sign-off goal from the bench's workload run
   * - Outline, pins and pin order
     - R20b's: core 166.968 x 275.670 um, 3,233 signal pins on their
       layers and places
     - sign-off's frozen check (ports, pins, pin_order, outline) against
       R20b's final DEF
   * - Die area
     - at most 47,000 um2 (R20b's is 46,989 um2)
     - sign-off goal
   * - Keep-out
     - 30 x 30 um at the northeast corner, no cells, no M1 to M4
     - ``make check-routed``
   * - Signal layers
     - M1 to M7
     - sign-off, ``make check-routed``
   * - SLVT share
     - at most 25% of cells
     - ``make check-routed``
   * - Global-route overflow
     - 0
     - the global route stage
   * - Static IR drop
     - at most 3% per rail, each SRAM at 5.9 mW
     - sign-off
   * - Size
     - about 50,000 cells (estimate). The limits file plans 100,000, a
       ceiling at twice the estimate.
     - sign-off's size check on the synthesized netlist
   * - Spares
     - at the three ECO sites of the spare plan for a next base
       (`Three attempts and the next base's spares`_): channel A's, with
       the replay pair beside it, channel B's and the arbiter site
     - the floorplan check

Note that the trial below and the first full pass (G1) placed the spares of
`ECO spare sites`_ as the 850 MHz flow has them. The grade's own table
(``flow/1ghz/spares.tcl``) now holds the sites of the spare plan for a next
base: the pending site in channel A anchored on ``waiting_q`` and two levels
of logic after it, the replay pair on ``replay_q``, the grant site in channel
B on ``dma_req_valid`` and ``ma_dma_grant``, and the arbiter site as it
stands, each of the three main sites with four flops. The kit has no
AOI21x2, so the AOI21 spares are x1. ``make REVISION=1ghz check-floorplan``
judges that table, kinds and drives included.

Limiting paths
--------------

Runs G0 and G0a, the trial of the 1 GHz grade, synthesized the ECO RTL at
1.000 ns with the grade's constraints and took it through the floorplan,
scan, placement and clock-tree stages. G0 has R20b's pins, placed from
R20b's DEF in the floorplan stage and kept through placement, where the
flow would place them again after the first global placement. G0a has the
pins that the flow places from the new netlist. Both have scan flops, the
RTL's clock gates, the 5% OCV derate and the 35 ps setup uncertainty, and
both use the flow's placement estimates for parasitics. They share one
netlist of 34,954 cells and 9,188 registers, which synthesis reported as
meeting 1.000 ns by its own layout estimate, with no clock relaxed. The two
runs were built outside the flow's build folders, with copies of two stage
scripts for G0's pins. They have no run record, and the tree as it stands
does not rebuild them.

The grade takes R20b's pins, so G0 is the trial that counts, and G0a is
given in brackets. G0 placed 45,363 cells (6,850.0 um2, 52.3% with the
SRAMs and taps), 16.3% of them SLVT, and its clock-tree stage ended with
46,459 cells (7,010.1 um2), 7.2% SLVT. The R20b column comes from R20b's
stage reports, at its own period of 1.176 ns. The ECO revision has no
placement of its own, so those figures are of the base RTL.

Each endpoint goes to the class of its worst path:

* AG pointer loop: the pointer entries, generators, waiting, stall and
  replay registers in ``u_issue``.
* Arbiters: the MA registers ``u_issue.ma_*`` (bank enables, rows, write
  selects, load offsets and store rotation).
* MA to SRAM: the SRAM input pins (``wd_in``, ``addr_in``, ``ce_in``,
  ``we_in``).
* Rotators: the west output registers in ``u_egress`` and the bridge's read
  return data.
* SRAM outputs: paths that start at an SRAM.
* DMA port: a ``dma_*`` port at either end.
* Crossings: one end in ``u_dma`` and the other outside it.

.. list-table:: Worst setup slack by class at SS (ps), G0 (G0a)
   :header-rows: 1
   :widths: 24 17 21 18 20

   * - Class
     - Placement
     - Tree built, before repair
     - End of the clock-tree stage
     - R20b, the same three stages
   * - AG pointer loop
     - +10.1 (+49.8)
     - -12.8, 6 failing (+1.8)
     - +52.8 (+56.5)
     - +64.4, +35.8, +76.9
   * - Arbiters
     - +40.7 (+57.2)
     - +3.9 (+39.6)
     - +66.1 (+64.8)
     - +73.0, +41.2, +94.2
   * - MA to SRAM
     - +37.2 (+30.9)
     - -44.5, 3 failing (-34.6, 6 failing)
     - +76.1 (+103.5)
     - +119.6, +50.1, +120.7
   * - Rotators
     - +19.2 (+51.6)
     - -21.9, 1 failing (+15.4)
     - +65.4 (+70.6)
     - +78.2, +50.6, +162.6
   * - SRAM outputs
     - +533.5 (+547.4)
     - +532.4 (+565.6)
     - +526.0 (+565.6)
     - +751.4, +751.8, +752.1
   * - DMA port
     - +401.5 (+425.1)
     - +367.8 (+584.1)
     - +486.1 (+343.8)
     - +588.8, +738.7, +514.9
   * - Crossings
     - +60.3 (+108.1)
     - +8.3 (+73.9)
     - +97.2 (+83.7)
     - +171.8, +143.8, +294.0
   * - West edge, ``core_*``
     - +91.1 (+100.6)
     - +47.4 (+62.0)
     - +64.0 (+95.1)
     - +155.7, +100.0, +97.7

No endpoint fails at placement or after the stage's repair. With the tree
built and before repair, G0's total negative slack is -130.8 ps (loop
-26.5, MA to SRAM -82.5, rotators -21.9) and G0a's -82.6 ps, all of it MA
to SRAM. The stage's own repair, with the flow's 30 ps margin, brings both
back, and the trial meets its goal of placement within about 5% of the
period at SS.

.. list-table:: Representative paths, G0 at placement, SS (the same paths are the worst after the tree)
   :header-rows: 1
   :widths: 14 38 14 16 18

   * - Class
     - Path
     - Stages (SLVT)
     - Cells / wire (ps)
     - Tree's cost (ps), G0 (G0a; R20b)
   * - AG pointer loop
     - ``u_ingress.in_select[8]`` to ``u_issue.u_ptrfile.addr_q[19][6]``
     - 27 (25)
     - 753.9 / 53.9
     - 20.0 (52.4; 29.9)
   * - Arbiters
     - ``u_ingress.in_select[26]`` to ``u_issue.ma_bank_ce[2]``
     - 22 (17)
     - 718.2 / 56.6
     - 34.5 (13.5; 33.2)
   * - MA to SRAM
     - ``u_issue.ma_st_rot[1]`` to bank 2's ``wd_in[83]``
     - 9 (2)
     - 687.9 / 111.1
     - 71.1 (88.5; 57.7)
   * - Rotators
     - ``g_bank[3].u_bank.rt_data[108]`` to
       ``u_egress.core_ld1_rdata[492]``
     - 10 (0)
     - 688.7 / 98.4
     - 40.2 (37.1; 24.5)
   * - DMA port
     - ``dma_wr_addr[2]`` to ``u_dma.wr_head_wait[0]``
     - 10 (1)
     - 494.9 / 19.7
     -

The wire column is the RC delay on the input pins. Wire capacitance sits
in the driving cells' delays, so it understates what the wires cost. The
tree's cost is the launch clock's late arrival less the capture clock's
early one and the common-path credit, on the class's worst path.

The loop's path runs, as at 850 MHz, from the one-hot pointer select in IN
through the pointer read, bank decode, conflict check and grant to the
entry's update mux. In G0a the worst after the tree is the modulo-wrap
compare (``count_q[13][1]`` to ``addr_q[7][2]``, 15 stages). The loop's
flops are SDFHx1 of the regular flavour, and its launch flops take 158 to
183 ps from clock to output at 170 to 240 ps of slew.

The MA to SRAM class is the one that the trial found beside the four that
were expected. The store-rotation and DMA write-select registers in MA
(``ma_st_rot``, ``ma_bank_wdma``) drive the 128-bit word muxes of all eight
sample banks. About 280 ps of the path is the select's buffer tree and
about 440 ps the two AO32 levels with their buffers. The SRAM clocks are
led 26 to 49 ps ahead of the register mean (G0a) for the SRAMs' 50 ps hold,
and that lead is most of what the tree costs this class.

The rotator path is the read word's fan-out to both rotators, the
coefficient output and the bridge, and then the six rotation levels, all of
the regular flavour. In G0a the worst rotator path is the select
(``u_ld1_rotate.rt_offset[0]``, 13 buffer stages before one AO32). The SRAM
read data does not limit, since the SRAM outputs keep +533 ps to the read
registers.

The arbiters and the DMA port do not limit. At the end of the clock-tree
stage the worst east input is ``dma_wr_valid`` at +348.4 ps (G0a:
``dma_wr_addr`` into ``u_dma.wr_head_wait[0]``, +343.8 ps) and the worst
east output ``dma_rsp_data`` from ``u_dma.dma_rsp_data`` at +524.3 ps
(G0a: ``dma_rd_ready``, +564.8 ps).

The trial did not measure these:

* Global route, detailed route, extraction and sign-off timing at 1 GHz.
  Every slack above rests on placement parasitics, and no sign-off check
  was run.
* Hold after repair. Only the deficits ahead of the flow's hold repair were
  read (`Costs`_).
* Useful skew, placement regions and layer assignment as applied changes.
  Their figures are slack rooms and wire bounds.
* More than one placement per pin set. G0 and G0a, one netlist with two
  pin sets, differ by 6 to 48 ps a class at placement, which is as large
  as most lever figures below.
* The SRAMs' timing, which rests on the kit's typical-only model, so every
  SRAM path figure is an estimate.

Levers
------

Every lever was tried on G0's and G0a's databases with the tree built and
before the stage's repair, where a lever must act: propagated clocks,
placement parasitics, SS. The table gives G0's worst slack by class after
each lever. G0a's figures lie within 40 ps of them.

.. list-table:: Levers on G0's tree-stage database, worst setup slack at SS (ps)
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - Lever
     - Loop
     - Arbiters
     - MA to SRAM
     - Rotators
   * - Tree built, no lever
     - -12.8
     - +3.9
     - -44.5
     - -21.9
   * - The class's near-critical cells to SLVT
     - +8.3
     - +37.5
     - +50.2
     - +51.0
   * - The four classes' cells and their 515 flops to SLVT (19.1%)
     - +29.6
     - +63.3
     - +74.5
     - +51.1
   * - Repair, margin 30 ps, SLVT allowed (the flow's)
     - +52.8
     - +66.1
     - +76.1
     - +65.4
   * - Repair, margin 150 ps, no SLVT
     - +82.8
     - +109.0
     - +162.3
     - +174.0
   * - Repair, margin 150 ps, no SLVT, flop sizing allowed
     - +129.5
     - +145.9
     - +158.2
     - +165.9
   * - Repair, margin 150 ps, SLVT allowed (21.6% SLVT)
     - +171.4
     - +174.0
     - +213.3
     - +211.9
   * - Signal wires at M5's RC
     - +9.5
     - +19.5
     - -15.1
     - +2.6
   * - Signal wires at half the default RC
     - +82.8
     - +131.1
     - +133.1
     - +148.2
   * - No signal wire (bound)
     - +130.8
     - +232.6
     - +268.9
     - +245.7

Threshold flavour. The cells on the worst path of every endpoint under
+50 ps, without flops, clock gates and SRAMs, went to the SLVT cell of the
same footprint: 632 cells for the loop, 24 for the arbiters, 133 for MA to
SRAM and 121 for the rotators. That gained 95 ps on MA to SRAM, 73 ps on the
rotators and 34 ps on the arbiters, but only 21 ps on the loop, whose path
has 25 of its 27 stages in SLVT already. The loop's flops are its next step,
and SLVT flops gave it another 21 ps. At the end of the flow's clock-tree
stage 7.2% of G0's cells are SLVT, so about 17 points of the 25%, some
8,000 cells, are free.

Sizing and buffering. This is the flow's setup repair at a larger margin.
At 150 ps without new SLVT it gains 96 ps on the loop and 105 to 207 ps on
the other classes, and with SLVT allowed the loop reaches +171.4 ps at 21.6%
SLVT, where the gain stops (G0a reached 22.9% SLVT at a 300 ps margin,
with the loop still at +171 ps). That costs 6.9% more cells and 3.3% more
cell area. Note that the repair never resizes a flop: ``SDF*`` and the LVT
and SLVT flops are in the flow's dont-use list, so 9,182 of the 9,188 flops
stay SDFHx1. With
SDFHx1 to SDFHx4 of the regular flavour allowed, sizing adds 47 ps on the
loop and 37 ps on the arbiters without SLVT, and nothing once SLVT is
allowed.

Useful skew. The room is the setup slack into a launch register (to clock
it earlier) and out of a capture register (to clock it later), on G0's tree
state. The loop's launch registers ``in_select`` have at least 68 ps, set by
the west input budget, and its capture registers ``addr_q`` at least 37 ps.
But ``addr_q`` and ``count_q`` feed each other, so skew inside the loop only
moves slack round the cycle. The tree leaves 13 ps of adverse skew on G0's
worst loop path (33 ps in G0a), and a skew-aware tree or an early
``in_select`` clock is worth 20 to 60 ps to the loop (estimate). MA to
SRAM's launch registers ``ma_st_rot`` and ``ma_bank_wdma`` (about ten) have
at least 157 ps (G0a) and can be clocked early at no SRAM-input hold cost,
because their own paths to the SRAMs run through the select's 280 ps buffer
tree. Delaying the SRAM clocks instead would spend the lead kept for the
SRAM hold. The rotators' capture registers in ``u_egress`` have 179 ps by
the west output budget, but they are port registers, which sign-off holds
within 5% of the period (50 ps) of their clock's mean, and on G0 routed they
sit 37.5 ps after it already: that lever has about 12 ps (finding GR-3 of
the design review). The same bound caps an early ``in_select`` clock near
50 ps.

Layer assignment. With every signal wire at M5's RC the classes gain 8 to
30 ps. M5 has the average capacitance per um and 40% less resistance, so
promoting a class's long nets gives at most that, and less once vias count.

Placement regions. The wires' RC is 7 to 14% of the logic delay, but their
load weighs more: at half the default RC the classes gain 95 to 180 ps. A
region shortens a class's local nets and not the selects that span the
banks, so for the loop a region is worth about 20 to 40 ps at 25 to 50%
shorter nets (estimate). At 850 MHz the regions for the issue cluster cost
timing, because they pulled the loop away from the IN registers at the west
edge (run P1). G0 shows the same coupling from the pin side, since with
R20b's pin order the loop read 39.7 ps less at placement than in G0a, part
of it placement noise.

.. list-table:: Lever taken first, by class
   :header-rows: 1
   :widths: 14 32 32 22

   * - Class
     - First lever
     - Why
     - Next
   * - AG pointer loop
     - Setup repair at a larger margin, with SDFHx2 to SDFHx4 of the
       regular flavour allowed on the loop's flops
     - The path is SLVT already, so threshold gives 21 ps. Sizing the x1
       flops gave +47 ps, and the larger margin with SLVT +171 ps at the
       tree stage. Skew inside the loop moves slack and adds none.
     - An early ``in_select`` clock within the west input budget
   * - Arbiters
     - The flow's repair as it stands
     - +66.1 ps at the end of the stage, and +82 to +86 ps routed by the
       estimate (`Estimates`_)
     - SLVT on its 24 near-critical cells (+34 ps)
   * - MA to SRAM
     - SLVT on its 133 near-critical cells
     - +95 ps from 133 cells, with no FF hold cost measured (`Costs`_)
     - Early clocks on ``ma_st_rot`` and ``ma_bank_wdma`` (157 ps of room)
   * - Rotators
     - SLVT on its 121 near-critical cells
     - +73 ps, and every stage of its path is of the regular flavour
     - An earlier launch of the rotation select (``rt_offset``, not a port
       register)
   * - DMA port, crossings
     - None
     - Over +340 ps on the port, and the crossings are met after the
       stage's repair
     - The crossings read again at the global route (`Estimates`_)

The flops stay of the regular flavour. SLVT flops on the loop gained 21 ps,
but across the block they are a scan-shift hold problem (`Costs`_). The
setup margin of 30 ps in the flow's settings is the base's reserve for the
functional ECO. The grade carries the ECO function already, so its own
settings can keep a margin as a reserve for routing and sign-off instead.

RTL restructuring is not planned on these figures. Every class closes at the
clock-tree stage with the flow's own repair and keeps 108 to 156 ps more in
hand with the larger margin. It would be taken only for a path that a
timing report at 1.000 ns after routing shows and that the physical levers
cannot close. The candidates are a retiming of the modulo-wrap compare
(``count == wrap`` a cycle early) for the loop, and register copies of
``ma_st_rot``, ``ma_bank_wdma`` and ``rt_offset`` per bank group, which
would remove their 280 to 600 ps buffer trees. Any such change keeps the
function and lives in RTL files of its own, since ``rtl/`` and ``eco/`` stay
as released. The equivalence checker must prove the grade's RTL equal to the
ECO RTL (a retiming with its own proof), the locked bench must pass, and the
mutants must run on every changed unit.

Costs
-----

Hold at FF after the threshold swaps was read on G0's tree-stage database,
before any hold repair. The flow repairs hold at the global route and again
on the extracted wires after routing, so the counts below are the deficits
that the repair will meet, not final figures. They count FF endpoints under
0 ps.

.. list-table:: Hold at FF before repair, G0 (endpoints under 0 ps)
   :header-rows: 1
   :widths: 46 12 24 18

   * - State
     - All
     - SRAM inputs (count, TNS)
     - Register to register
   * - Func, tree built
     - 1,652
     - 66, -964 ps
     - 0
   * - Func, the four classes' cells and flops to SLVT
     - 1,655
     - 66, -964 ps
     - 0
   * - Func, every data-path cell to SLVT (79.7%, a bound)
     - 1,722
     - 132, -2,005 ps
     - 0
   * - Func, repair at a 150 ps margin with SLVT
     - 1,615
     - 101, -1,694 ps
     - 0
   * - Func, end of the flow's clock-tree stage
     - 1,636
     - 116, -2,480 ps
     - 0
   * - Func, R20b at the end of its clock-tree stage
     - 1,266
     - 100, -1,737 ps
     - 0
   * - Shift, tree built
     - 1,653
     - 66, -964 ps
     - 0
   * - Shift, the four classes' cells and flops to SLVT
     - 1,656
     - 66, -964 ps
     - 0
   * - Shift, every flop to SLVT (38.0%)
     - 3,004
     - 148, -2,607 ps
     - 8

The rest of each count is ports and scan inputs. The targeted swaps cost
no measurable FF hold in either mode. The cost comes from making the SRAM
input paths faster at all, with or without SLVT: the flow's clock-tree stage
leaves 116 SRAM-input misses in G0 against 100 in R20b, where the hold
stages ended with 114 hold buffers at SRAM inputs. Scaled by the deficit
(-2,480 against -1,737 ps), the grade needs about 160 (estimate). SLVT flops
in numbers would nearly double the shift-mode misses, since each scan hop is a
direct wire from one flop's output to the next one's scan input, so the
plan keeps flops of the regular flavour. G0a gives the same picture.

Static IR drop was not analyzed at 1 GHz. R20b's sign-off read 2.10%
(14.7 mV) on VSS and 2.04% on VDD at 78.82 mW, of which 61.23 mW is the
twelve SRAMs. That is 5.10 mW an SRAM, not 5.0, because the SRAM's Liberty
power read 2.50 mW and not the 2.4 mW from which the locked 2.6 mW was
derived. Scaled the same way the 1 GHz figure is 6.02 mW an SRAM, not 5.9.

.. list-table:: IR drop at 1 GHz, scaled from R20b's sign-off (estimate)
   :header-rows: 1
   :widths: 50 25 25

   * - Load
     - R20b at 850 MHz
     - Grade at 1 GHz
   * - Twelve SRAMs
     - 61.2 mW
     - 71.0 to 72.3 mW
   * - Logic, workload at TT
     - 17.6 mW
     - x1.05 to x1.18
   * - Block
     - 78.8 mW
     - 89.6 to 92.9 mW
   * - Static drop, VSS
     - 2.10%
     - 2.39 to 2.48%

The SRAM figures are the limits file's (12 x (2.82 + 3.1) mW) and the
scaling of the Liberty power that sign-off read. The logic ratio comes from
power reports at TT with the default activity, on G0a's clock-tree database
at 1 GHz against R20b's at 850 MHz (x1.05), and on the 850 MHz netlist at
both clocks (x1.18). Static drop at a fixed supply scales with the current,
so about 0.5 points (3.6 mV) stay under the 3% limit. The drop in each
level of `IR drop budget`_ (6 mV above M5, 8 mV in M5, 7 mV in the rails)
grows alike, by 14 to 18%.

The two clock trees' means at FF are too far apart in both trials. These
are the flow's clock reports at the end of the clock-tree stage, on
estimated wires.

.. list-table:: Clock trees, mean register arrival (ps)
   :header-rows: 1
   :widths: 34 22 22 11 11

   * - Layout
     - SS, ``clk_core`` mean / skew
     - SS, ``clk_dma`` mean / skew
     - SS apart
     - FF apart
   * - G0
     - 347.7 / 39.4
     - 338.9 / 18.3
     - 8.8
     - 16.2
   * - G0a
     - 334.3 / 36.2
     - 327.0 / 14.2
     - 7.3
     - 10.7
   * - R20b, routed and extracted
     - 280.5 / 46.8
     - 276.0 / 56.9
     - 4.5
     - 9.7

At 1 GHz the ``clk_core`` tree ends 62 ps (G0a) and 85 ps (G0) after the
``clk_dma`` tree before balancing, against 11.0 ps in R20b, where no
balance buffer was added. The balance step then puts two (G0a) or three
(G0) delay buffers on the ``clk_dma`` port, BUFx2 and BUFx4 of the low and
regular flavours, chosen to match the means at SS alone. A delay at the
port, partly of the regular flavour, probably does not scale from SS to FF
as the tree's low-threshold levels do, so the means part at FF, and the
trim after routing also aims at SS only. The grade needs balance buffers of
the tree's flavour, or a balance that reads both corners.

The project's floorplan check fails its spare places on both trials. The
arbiter site's spares end 33.6 um (G0) and 29.1 um (G0a) from the centroid
of their registers, against 25 um, and G0 has 133 spares beyond it. R20b
passes with 2.7, 14.3 and 19.3 um. The spares are placed after the first
global placement, and the timing-driven placement that follows moves the
arbiter and stall registers away from them. The fix belongs in the flow,
not in the check.

The flow as it stands does not give R20b's pins. It places the pins from
the netlist in the floorplan stage and again after the first global
placement, and with the ECO netlist at 1 GHz 3,227 of the 3,233 signal
pins moved and the pin order changed on every edge (G0a). The grade
therefore takes every pin, with its layer, shape and place, from R20b's
final DEF and keeps it through placement, as G0 did. G0's DEF had all 3,233
pins as R20b has them. That costs the loop timing at placement (above), and
sign-off's frozen check holds the result.

Estimates
---------

Each estimate is calibrated on the flow's own figures for R20b, the one
layout that went from placement to sign-off. The routed column reads R20b's
final DEF and SPEF at SS as ``make target-slacks`` does, sorted by class in
a timing session (+91.0 ps on the loop, where the flow's own final report
reads +90.0 ps). The global route column is that stage's report before its
own repair. It lists the 20 worst endpoints, so a class with none of them
is given as over the 20th (-20.0 ps). Sign-off gives only the block's
worst path.

.. list-table:: R20b's worst setup slack by class through the flow (ps, SS)
   :header-rows: 1
   :widths: 20 13 13 14 14 13 13

   * - Class
     - Placement
     - Tree built
     - End of the clock-tree stage
     - Global route, before repair
     - Routed
     - Sign-off
   * - AG pointer loop
     - +64.4
     - +35.8
     - +76.9
     - +32.2
     - +91.0
     - +97.3
   * - Arbiters
     - +73.0
     - +41.2
     - +94.2
     - -20.0
     - +113.8
     - over +97.3
   * - MA to SRAM
     - +119.6
     - +50.1
     - +120.7
     - over -20.0
     - +140.4
     - over +97.3
   * - Rotators
     - +78.2
     - +50.6
     - +162.6
     - -111.9
     - +130.7
     - over +97.3
   * - Crossings
     - +171.8
     - +143.8
     - +294.0
     - over -20.0
     - +109.1
     - over +97.3

Two things stand out. The global route's first estimate read the rotators
274 ps worse than the clock-tree stage, and the global route stage's repair
took them back to +63.5 ps. Their paths cross column 1 to the west output registers,
where M6 is crowded (`M6 over the macro columns`_), but that cause was not
isolated. And the crossings, which stayed far above the repair margin, lost 185 ps
between the clock-tree stage and the routed layout, on paths from the DMA
unit's reset pipeline into the bridge.

The grade's estimate applies R20b's change from each anchor stage to the
routed layout to G0's figure at the same stage.

.. list-table:: Routed setup slack of the grade by class, estimate from G0 (ps, SS, flow)
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Class
     - From placement
     - From the end of the clock-tree stage
     - Range
     - Sign-off (loop: +6.3 on the routed figure)
   * - AG pointer loop
     - 10.1 + 26.6 = +36.7
     - 52.8 + 14.1 = +66.9
     - +37 to +67
     - +43 to +73
   * - Arbiters
     - 40.7 + 40.8 = +81.5
     - 66.1 + 19.6 = +85.7
     - +82 to +86
     -
   * - MA to SRAM
     - 37.2 + 20.8 = +58.0
     - 76.1 + 19.7 = +95.8
     - +58 to +96
     -
   * - Rotators
     - 19.2 + 52.5 = +71.7
     - 65.4 - 31.9 = +33.5
     - +34 to +72
     -
   * - Crossings
     - 60.3 - 62.7 = -2.4
     - 97.2 - 184.9 = -87.7
     - see below
     -

For the loop, the arbiters, MA to SRAM and the rotators, R20b's change
includes the repair that acted on them, so the estimate is a routed
figure. The crossings stayed over +100 ps at every stage of R20b, so setup
repair had no cause to act on them, and their row shows what the route and
its buffering cost them without it. At 1 GHz they may fall under the
margin and meet the route stages' repair, which at 850 MHz took the
rotators up 175 ps in one stage. Their routed figure is therefore not
estimated here, and the full pass must read them at the global route.

On this calibration the grade routes with about +35 ps on its worst class
with the flow's settings as they stand: +36.7 ps on the loop from the
placement anchor, and +33.5 ps on the rotators from the clock-tree stage.
Sign-off read R20b's loop 6.3 ps above the routed figure. The spread
between the two trials (6 to 48 ps a class at placement) is the
uncertainty of one placement, so the worst class may route anywhere from
about -15 to +80 ps. The levers of `Levers`_ held another 108 to 156 ps in
hand at the tree stage. The calibration rests on one layout, at another
period and of the base RTL.

.. list-table:: Other estimates
   :header-rows: 1
   :widths: 30 30 40

   * - Figure
     - Estimate
     - Calibrated on
   * - Cells and cell area, routed
     - about 52,000 cells, 7,540 um2
     - R20b's growth from the end of the clock-tree stage to the routed
       layout (44,368 to 49,652 cells, 6,840.8 to 7,355.1 um2)
   * - SLVT share, routed
     - about 7% with the flow's margin, about 22% at a 150 ps margin
     - G0's clock-tree stage and the repair trial; R20b went from 1.8% to
       1.7% after that stage
   * - Hold buffers at SRAM inputs
     - about 160
     - R20's 114, scaled by the SRAM-input hold deficit
   * - Static IR drop, VSS
     - 2.39 to 2.48%
     - R20b's sign-off, 2.10% at 78.82 mW
   * - Clock trees' means at FF
     - 10.7 to 16.2 ps apart until the balance reads both corners
     - G0 and G0a; R20b's 9.7 ps routed, with a trim that aims at SS only

Attempts
--------

The grade is closed in three steps:

.. list-table::
   :header-rows: 1
   :widths: 16 56 28

   * - Step
     - Work
     - State
   * - Trial
     - Synthesis at 1.000 ns and placement within about 5% of the period
       at SS
     - runs G0 and G0a, met (+10.1 ps in G0)
   * - Full pass
     - ``make REVISION=1ghz final`` with scan chains, clock trees, routing
       and GDS, then ``signoff run signoff/yelm_vlsu_1ghz.toml`` in both
       modes, however dirty
     - run G1 (spares at the 850 MHz sites, 4 threads): every judged check
       passed but ``record``; run G2 at the next base's spare sites
   * - Closure
     - The violations burned down by class, each fixed at its cause, with
       the paths, the congestion map and the layout picture read between
       runs, to ``SIGNOFF PASS`` in both modes
     - run G2 with attempt 1's levers; see `Outcome of the attempts`_

Setup closure has at most three attempts, each by a different method. The
plan names them in this order, and the estimates above expect the first
to be enough:

.. list-table:: The three attempts at the grade's setup (planned)
   :header-rows: 1
   :widths: 10 45 45

   * - Attempt
     - Method
     - Levers
   * - 1
     - Flow levers in the grade's settings
     - SLVT within the 25%, a larger setup margin, flop sizing on the loop,
       early or late clocks on the named registers, a clock balance that
       holds at SS and FF
   * - 2
     - Placement regions and the floorplan of the loop and the MA registers
     - The issue cluster kept beside the IN registers at the west edge
       (the coupling that run P1 showed), and the MA select registers placed
       by the banks that they drive
   * - 3
     - RTL restructuring with a proof
     - The modulo-wrap retiming or register copies of the selects per bank
       group, in RTL files of the grade, proved equal to the ECO RTL

If the three attempts still miss setup, the grade closes as missed. One
row in ``signoff/pending`` holds its slack alone, with the best figure and
what limits it, the grade's sign-off ends ``SIGNOFF OPEN`` on that row, and
the README says plainly that the grade is not signed off. Its views and
notes then go on from the best routed layout.

Outcome of the attempts
-----------------------

Attempt 1 was enough; attempts 2 and 3 were not started, and the grade's
RTL is the ECO RTL unchanged (no timing report at 1.000 ns showed a path
that the physical levers could not close). Its levers as they landed:

* **Threshold flavour.** The grade's repair may use SLVT cells, and no cap
  was built (design review GR-5): the share measured 15.9% at placement and
  7.9% routed on G2, against 25%.
* **Setup swap on the routed layout.** G2's flow read one rotator path at
  -3.0 ps after the hold stage, from ``u_ld0_rotate.rt_offset[3]`` through
  three x1 AO32 cells of the regular flavour to
  ``u_egress.core_ld0_rdata[448]``. G1 had read the same class at +38.6 ps,
  so one placement moved it by about 40 ps. A stage between the hold and
  final stages (``make REVISION=1ghz swap``, ``flow/1ghz/swap.tcl``) gives
  the data cells of every path below 20 ps at SS the super-low flavour,
  which keeps footprints, pins and wires, and takes back any swap that puts
  a hold path at FF below the hold floor. On G2 it swapped 29 cells and took
  none back; worst setup at SS went from -3.0 to +38.0 ps in the flow.
* **Hold margin.** Hold is repaired on the routed layout to 12 ps at FF, not
  10, because G1's sign-off read its worst hold 5.1 ps below the flow's
  (GR-4).
* **Clock balance.** LVT balance buffers and a route-stage trim at SS; the
  trim still reads SS alone (GR-2). G2's means end 1.6 ps apart at SS and
  1.3 ps at FF.

The grade's insertion delays at SS, TT and FF are in the *Yelm-VLSU
integration notes*, section 1 GHz speed grade (GR-9). The run records give
the figures of each pass (``runs/g1_grade_first_pass.rst`` and
``runs/g2_grade_full_pass.rst``).

Sizes and margins
=================

Figures measured in a run name it. Figures marked as estimates rest on the
plan's reckoning or on models that stand in for measured data, such as the
kit's typical-only SRAM view.

Core area
---------

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area (um^2)
   * - Twelve SRAMs, 16.72 x 84 um each
     - 16,854
   * - 34,050 standard cells at synthesis, ``PTR_DEPTH`` 24 (run S1)
     - 5,242
   * - Cells and macros
     - 22,096
   * - Core at 48% utilization
     - 46,033

At 1.65:1 that area makes the core 275.6 um tall, which rounds to 1,021 rows
(275.670 um), and 166.968 um wide (3,092 sites). The core holds 46,028 um^2,
so the floorplan starts at 48.0% (run R8). After layout, with clock and hold
buffers, the routed utilization is 52.7% (7,412 um^2 of cells, run R16).

The SRAM columns are 256.8 um tall, which leaves 18.9 um of the core height
for the north and south margins together. The plan's margins of 16 um each
would have made the core about 289 um tall, and at 48% about 159 um wide,
which is about 1.8:1 against the required 1.6:1. The margins therefore take
what the outline leaves, and `M6 over the macro columns`_ shows that they
still carry the traffic.

M6 over the macro columns
-------------------------

The macros block M1 to M4, so over a column only M5 to M7 are free and M6 is
the one horizontal layer. Its pitch is 64 nm, so 252 um of macro height gives
3,937 raw tracks, of which 3,868 are free after the sparse M6 supply pairs
and the other obstructions. The router does not derate M6 (see Floorplan_).

The plan estimated the wires that cross each column. Run R16 measured the
demand in global routing against the free tracks, without derating.

.. list-table::
   :header-rows: 1
   :widths: 10 50 13 13 14

   * - Column
     - Wires crossing it (plan estimate)
     - Estimate
     - M6 demand
     - Of 3,868
   * - 1
     - ld0, ld1 and coefficient data west (1,536), store data east (512),
       requests and stall
     - 2,180
     - 2,253
     - 58.2%
   * - 2
     - read data of banks 6, 7 and the coefficient banks west (768), store
       data for banks 6 and 7 (256), DMA write and read data (1,024)
     - 2,100
     - 2,707
     - 70.0%
   * - 3
     - as column 2
     - 2,100
     - 2,021
     - 52.2%
   * - 4
     - DMA write and read data (1,024), DMA addresses and control
     - 1,060
     - 978
     - 25.3%

Before the DMA bridge moved into the DMA strip, DMA data crossed column 3
twice and it carried about 2,640 wires. The margins, on all horizontal
layers, carry 104, 10, 8 and 10 of 531 tracks north of columns 1 to 4 and
199, 277, 233 and 198 of 553 south of them. The north margins are nearly
empty because the west pins and the output registers sit mostly in the south
half. Column 1's crossings also sit almost all in its south half. Spreading
them over the column's height is open. The final global route of run R16 has
zero overflow, and its detailed route zero violations.

Pointer loop budget
-------------------

The AG loop must close in one period of 1,176 ps at SS, 0.63 V, 100 C, with
30 ps kept for the ECO's force term.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - Period
     - 1,176
   * - Setup uncertainty
     - -35
   * - Reserve for the ECO revision
     - -30
   * - OCV of 5% on the data path (estimate)
     - -50
   * - Clock to output of an entry register at SS (kit model)
     - -90
   * - Setup of an entry register at SS (kit model)
     - -20
   * - Left for the loop logic and its wires
     - 951

That is about 25 gate levels at 35 to 40 ps each at SS, for the 24-way
pointer read, bank decode and row compare, arbitration, the all-banks grant
of each request, squash, the writer's commit and the write enable to the
1,920 entry flops (80 bits an entry) across channel A (estimate).

The loop closes with room to spare. After placement at depth 24 it had
+61.9 ps (run P1). In the final layout of run R16 it is the worst path, with
+57.0 ps of setup slack at SS in the flow's extracted timing and +73.9 ps at
sign-off, against the 30 ps reserve. The SRAM paths of that run rest on the
typical-only SRAM model, so their slack is an estimate.

Port budgets
------------

Port delays are counted from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - Path
     - Budget
     - Left (ps)
   * - West input to IN register
     - 1,176 - 470 - 35 uncertainty - 20 setup
     - 651
   * - West output register to pin
     - 1,176 - 530 - 35 uncertainty
     - 611
   * - East input to DMA register
     - 2,352 - 1,150 - 70 uncertainty - 20 setup
     - 1,112
   * - East output register to pin
     - 2,352 - 1,150 - 70 uncertainty
     - 1,132
   * - Crossing between clk_core and clk_dma
     - 1,176 - 70 uncertainty - 90 clock to output - 20 setup
     - 996

Every port register sits within about 20 um of its pin, so the port budgets hold a
large margin. The crossings stay inside the DMA strip, between ``vlsu_dma``
and the bridge.

IR drop budget
--------------

The limit is 3% of the supply per rail, measured at TT (0.7 V) from the M8
supply pins, which is 21 mV on VDD and 21 mV on VSS. Measured from the M8
pins, the figure covers this block alone. In the tile the drop of the tile
grid adds to it, so the tile and the block must share the 3% there.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Load
     - mW at TT
   * - Twelve SRAMs, each at its Liberty power plus the locked 2.6 mW
     - about 60
   * - Whole block on the workload, sign-off power of run R16 (estimate)
     - 78.71

That is about 112 mA on each rail. The SRAMs are about three quarters of the
load and sit in four columns, 15 mW (21 mA) each, so the M5 straps run on
over the macros to their M4 supply pins. The 21 mV are shared as 6 mV from the
M8 pins down through M7 and M6, 8 mV in M5 to the macro pins and the M2
followpins, and 7 mV in the M1 and M2 rails and their vias. The sign-off analysis adds 2.6 mW to each SRAM's own Liberty power
(about 2.4 mW at 850 MHz) so that each counts at about 5 mW.

The sign-off static drop of run R16 is 2.10% (14.7 mV) against the 3%. Both
it and the power rest on the Liberty models and the locked SRAM figure, not
on a measured SRAM, so they are estimates.
