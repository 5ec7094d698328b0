====================
Yelm-VLSU interface
====================

``yelm_vlsu`` faces the DSP core on its west edge and the tile router on its
east edge. The core side runs on ``clk_core`` (1.176 ns) and the DMA side on
``clk_dma`` (2.352 ns, rising with every second ``clk_core`` rising edge).
Clocks and scan enter on the south edge. The pipeline, the bank rules and the
update modes behind these ports are given in the *Yelm-VLSU specification*.

The only parameter is ``PTR_DEPTH``, the number of pointer entries (24, and
8 to 24 allowed). The pointer index is 5 bits at every depth.

Ports
=====

``X`` stands for ``ld0``, ``ld1``, ``st`` and ``cf``. Every vector port holds
32 samples of 16 bits with sample 0 in bits 15:0.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 12 48

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock, 1.176 ns
   * - ``clk_dma``
     - in
     - 1
     -
     - DMA clock, ``clk_core`` divided by two at the tile clock root
   * - ``core_rst_n``
     - in
     - 1
     - clk_core
     - Synchronous active-low reset of the core domain
   * - ``dma_rst_n``
     - in
     - 1
     - clk_dma
     - Synchronous active-low reset of the DMA domain
   * - ``core_X_valid``
     - in
     - 1 each
     - clk_core
     - Request present in the bundle
   * - ``core_X_ptr``
     - in
     - 5 each
     - clk_core
     - Pointer index
   * - ``core_X_mode``
     - in
     - 3 each
     - clk_core
     - Update mode (0 none, 1 post-modify by immediate, 2 post-modify by
       index, 3 modulo wrap, 4 block skip, 5 to 7 reserved)
   * - ``core_X_imm``
     - in
     - 12 each
     - clk_core
     - Signed immediate, two's complement
   * - ``core_X_pred``
     - in
     - 1 each
     - clk_core
     - Predicate. A request with its predicate low does nothing.
   * - ``core_st_data``
     - in
     - 512
     - clk_core
     - Store data
   * - ``core_ld0_rvalid``, ``core_ld1_rvalid``, ``core_cf_rvalid``
     - out
     - 1 each
     - clk_core
     - Load or coefficient data valid
   * - ``core_ld0_rdata``, ``core_ld1_rdata``, ``core_cf_rdata``
     - out
     - 512 each
     - clk_core
     - Load or coefficient data
   * - ``core_fault``
     - out
     - 4
     - clk_core
     - Request faulted (bit 0 ld0, 1 ld1, 2 st, 3 cf)
   * - ``core_stall``
     - out
     - 1
     - clk_core
     - The bundle at the ports in this cycle is not taken
   * - ``dma_wr_valid``
     - in
     - 1
     - clk_dma
     - Write or configuration packet present
   * - ``dma_wr_ready``
     - out
     - 1
     - clk_dma
     - Write channel can accept
   * - ``dma_wr_addr``
     - in
     - 10
     - clk_dma
     - Unit address, or configuration address when ``dma_wr_cfg`` is high
   * - ``dma_wr_cfg``
     - in
     - 1
     - clk_dma
     - The packet is a configuration write
   * - ``dma_wr_data``
     - in
     - 512
     - clk_dma
     - Write data
   * - ``dma_wr_done``
     - out
     - 1
     - clk_dma
     - One-cycle pulse for each write or configuration packet that has taken
       effect, in acceptance order
   * - ``dma_rd_valid``
     - in
     - 1
     - clk_dma
     - Read request present
   * - ``dma_rd_ready``
     - out
     - 1
     - clk_dma
     - Read request channel can accept
   * - ``dma_rd_addr``
     - in
     - 10
     - clk_dma
     - Unit address of the read
   * - ``dma_rsp_valid``
     - out
     - 1
     - clk_dma
     - Read response present
   * - ``dma_rsp_ready``
     - in
     - 1
     - clk_dma
     - Router can accept the response
   * - ``dma_rsp_data``
     - out
     - 512
     - clk_dma
     - Read data
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 16
     - see meaning
     - Scan chain inputs. Chains 0 to 11 shift on ``clk_core``, chains 12 to
       15 on ``clk_dma``.
   * - ``scan_out``
     - out
     - 16
     - see meaning
     - Scan chain outputs, on the clock of their chain, 0 in the RTL and driven by the chains in the
       netlist

Every output is driven from a register. ``core_stall``, ``dma_wr_ready``,
``dma_rd_ready``, ``dma_rsp_valid`` and ``dma_wr_done`` also pass one gate
that forces them from the first reset register of their domain.

Core bundle protocol
====================

In every ``clk_core`` cycle the core presents a bundle of up to four requests.

* When ``core_stall`` is low in cycle ``k``, the bundle at the ports is taken
  at the end of cycle ``k``. An empty bundle (every ``core_X_valid`` low) is
  also taken.
* When ``core_stall`` is high in cycle ``k``, the bundle is not taken, and
  the core must present it again in cycle ``k+1``. The block ignores the
  request ports in every cycle with ``core_stall`` high.
* ``core_st_data`` belongs to the bundle of the same cycle.
* A load or coefficient read granted in AG cycle ``g`` has its ``rvalid`` in
  ``g+4``. A bundle taken in cycle ``t`` reaches AG in ``t+1``, or later while
  the bundle ahead of it replays, and a request that loses a bank conflict is
  granted in a later cycle. With no conflict in either bundle, ``g = t+1`` and
  the data returns in ``t+5``.
* Each AG cycle in which a request loses gives one cycle of ``core_stall``.
  The loads of one bundle can therefore return in different cycles, always in
  grant order. In the ECO revision a forced DMA cycle gives one more (see
  `DMA starvation and the guard`_).
* A faulting request gives its ``core_fault`` bit in ``g+4`` instead of
  ``rvalid``. A store gives nothing but a possible fault, also in ``g+4``.
* A request with ``core_X_valid`` high and ``core_X_pred`` low returns
  nothing and never faults.
* ``core_fault`` is 0 in cycles with nothing to report. ``rdata`` holds its
  last value while ``rvalid`` is low, and it is undefined until the first
  return after power-up.

The conditions for a fault (pointer index, reserved mode, window, end of
memory, alignment) are listed in the *Yelm-VLSU specification*, section
Window check and faults.

DMA handshakes
==============

A transfer on ``dma_wr``, ``dma_rd`` or ``dma_rsp`` happens at a rising
``clk_dma`` edge where its valid and ready are both high. A valid must not
depend on the ready of its channel. Outside a reset of its domain, a valid
once high stays high with its fields unchanged until the transfer.

``dma_wr_done`` pulses high for one ``clk_dma`` cycle for each accepted write
or configuration packet once it has taken effect. A write has taken effect
when it is in the SRAM, and a configuration packet when its register holds the
new value. The pulses come in acceptance order. The latency of each channel is
not specified.

Memory map
==========

Sample memory holds 16,384 samples. For the core, sample address ``a`` (14
bits) is in word ``a[13:3]`` at position ``a[2:0]``. Coefficient memory holds
8,192 samples at 13-bit addresses. A coefficient read at ``a`` (with
``a[4:0] = 0``) reads physical coefficient row ``{a[12] ^ coef_page, a[11:5]}``.

The DMA port addresses 512-bit units.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Unit address
     - Target
   * - 0x000 to 0x1FF
     - Sample unit ``u``, holding samples ``32u`` to ``32u+31``, sample
       ``32u`` in bits 15:0. It is words ``4u`` to ``4u+3``, in sample banks
       0 to 3 (``u`` even) or 4 to 7 (``u`` odd) of row ``u[8:1]``.
   * - 0x200 to 0x2FF
     - Physical coefficient row ``addr[7:0]`` of all four coefficient banks,
       bank ``i`` in bits ``128i+127:128i``. The coefficient page does not
       apply.
   * - 0x300 to 0x3FF
     - Unmapped. A write completes with no effect and a read returns zeros.

With ``coef_page = 0`` the core's coefficient address ``32r`` is in physical
row ``r``, so DMA unit ``0x200 + r``. With ``coef_page = 1`` it is in physical
row ``r ^ 0x80``.

Registers
=========

Every register is written by a configuration packet (``dma_wr_cfg`` high) on
the write channel. None can be read back. The layout is in ``dma_wr_data``,
and bits not listed are ignored.

.. list-table::
   :header-rows: 1
   :widths: 20 24 56

   * - Address
     - Register
     - Data
   * - 0x000 + p, p < ``PTR_DEPTH``
     - Pointer entry p
     - ``addr`` [13:0], ``base`` [29:16], ``length`` [46:32], ``step``
       [59:48], ``wrap`` [71:64]. ``count`` is set to 0.
   * - 0x000 + p, ``PTR_DEPTH`` <= p <= 0x01F
     - none
     - No effect
   * - 0x100
     - Coefficient page
     - ``coef_page`` [0]
   * - 0x101
     - DMA channel priority
     - [0]: 0 the write channel first, 1 the read channel first
   * - Any other
     - none
     - No effect

Every configuration packet completes with ``dma_wr_done``, also one with no
effect.

.. list-table::
   :header-rows: 1
   :widths: 18 10 12 60

   * - Field
     - Bits
     - Reset
     - Meaning
   * - ``addr``
     - 14
     - 0
     - Current address, used by the next access
   * - ``base``
     - 14
     - 0
     - First sample of the window, and the return address of modulo wrap
   * - ``length``
     - 15
     - 0
     - Window length in samples, 0 to 16,384. Values above 16,384 must not
       be written.
   * - ``step``
     - 12
     - 0
     - Signed step of modes 2, 3 and 4
   * - ``wrap``
     - 8
     - 0
     - Wrap count of modes 3 and 4
   * - ``count``
     - 8
     - 0
     - Accesses since the last wrap, cleared by a configuration write
   * - ``coef_page``
     - 1
     - 0
     - Swaps the two halves of coefficient memory for core reads
   * - Channel priority
     - 1
     - 0
     - Which DMA channel's head is presented to the banks when both have one

A configuration write is applied at the end of a cycle in which IN holds no
valid request and no replay is pending. A request counts when its
``core_X_valid`` is high, also with its predicate low. The bundle taken at the end of that
cycle, if ``core_stall`` is low in it, and every later bundle see the new
value, and every bundle taken earlier sees the old one. A packet that becomes
pending while IN is empty and no replay is pending is applied in that same
cycle without a stall.

Where requests meet
===================

The table gives the outcome wherever two requests can meet on one address or
resource. "Order is free" means that the testbench must accept either order.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - ld0 and ld1 of one bundle read the same row of a bank
     - They share the read. Both are granted in the same cycle and neither
       stalls.
   * - ld0 and ld1 need different rows of one bank
     - ld0 is granted, ld1 is replayed in the next cycle with one cycle of
       ``core_stall``, and its data returns one cycle later.
   * - A load and the store of one bundle need one bank
     - The load is granted first and reads the old data. The store is
       replayed and lands after it. The next bundle's loads see the store.
       An unaligned load and a store always meet in this way.
   * - The store of one bundle and a load of the next bundle on one address
     - The load returns the stored data.
   * - A request that loses one of its banks
     - It takes none of its banks in that cycle but still blocks
       lower-ranked requests on the banks it won. Those banks stay idle.
   * - Two or more requests of one bundle name one pointer
     - All use the value read in the bundle's first AG cycle. Only the
       highest-ranked valid request with its predicate high (ld0, ld1, st, cf)
       updates the pointer, when it is granted and does not fault. The others
       never update it, also when the writer is in mode 0 or faults.
   * - Consecutive bundles on one pointer
     - The later bundle uses the value committed by the earlier one, with no
       stall.
   * - A configuration write of a pointer entry against a post-increment
     - They never meet. The write waits, with ``core_stall`` high, for a
       cycle with IN empty and no replay pending. Bundles taken before it
       update the old entry first, and the write then replaces the whole
       entry.
   * - DMA and a core request on one bank
     - Base revision: the core request wins every time, and DMA is granted
       only in a cycle in which no core request needs any of its banks. ECO
       revision: the same, except that the ninth cycle of a wait has no core
       request in AG and DMA is granted (see `DMA starvation and the
       guard`_). In both the two are ordered by their grants.
   * - A coefficient read against a DMA write to its physical row
     - The coefficient read wins, in the ECO revision up to the write's
       eighth waiting cycle, and the write is granted in the ninth. A read granted before the write's grant
       returns the old data and one granted after it the new data, so the
       order against the port events is free. A core coefficient read
       presented after the write's ``dma_wr_done`` returns the new data.
   * - A core load presented after ``dma_wr_done`` of a write to its address
     - The load returns the written data. Before ``dma_wr_done`` the order
       is free.
   * - A core store and a DMA read or write on one address
     - Ordered by grant. Against the port events the order is free.
   * - DMA read accepted after a DMA write to the same unit, or at the same
       ``clk_dma`` edge
     - The read returns the written data, whatever the channel priority. A
       write and a read taken at one edge count the write as the earlier.
   * - DMA write accepted after a DMA read of the same unit, at a later
       ``clk_dma`` edge
     - The read returns the data from before the write, whatever the channel
       priority. The write waits on the DMA side until the read's data is in
       the response buffer, so a router that holds ``dma_rsp_ready`` low also
       holds up that write and the writes behind it.
   * - DMA reads and writes to different units
     - Order between the channels is free. Writes complete in acceptance
       order and responses come in request order.
   * - Both DMA channels have a request
     - The channel priority register chooses which head is presented to the
       banks first (0, the reset value: write first). The presented request
       is held until it is granted, and the other channel waits behind it.
       The priority decides only between heads that are both waiting to be
       presented. From its grant until it retires, a channel's request leaves
       that channel with no head waiting, so the other channel's head is
       presented next whatever the priority: with priority 0 a waiting read
       therefore goes before the next write.

DMA starvation and the guard
----------------------------

The bridge presents one DMA request at a time to the arbiters and holds it
until it is granted. A request accepted at ``clk_dma`` edge ``E`` while the
DMA side holds no other request (for a read, also with at most one response
waiting) is presented from the ``clk_core`` cycle that begins at ``E+1``,
counted in ``clk_core`` edges. Call that cycle ``p``. When
earlier requests are still held, ``p`` is later and not specified.

In the base revision DMA ranks below every core request and waits for a cycle
in which none of its banks is needed by the core. Loads on its sample banks
in every cycle hold it off for ever, and so does a coefficient read in every
cycle for a coefficient write. While one DMA request waits, every later write,
configuration packet and read waits behind it.

In the ECO revision a request that is not granted in ``p`` to ``p+7`` is
granted in ``p+8``, and that AG cycle belongs to DMA alone:

* ``core_stall`` is high in ``p+8``, so the bundle at the ports is not taken.
* No core request is in AG. The bundle that would have entered AG stays in
  IN, or a bundle that is replaying keeps its waiting requests. Nothing is
  granted to the core and no pointer is updated in ``p+8``.
* DMA wins every bank it needs, coefficient banks included.

From ``p+9`` on the core side runs as if ``p+8`` had not been there. The held
bundle has its first AG cycle in ``p+9``, with the pointer values of that
cycle, which are those it would have read in ``p+8``. Its requests meet each
other under the usual bank rules, a post-increment commits once, in the cycle
of its grant, and data and faults come four cycles after the grant. A load of
the held bundle granted in ``p+9`` therefore returns in ``p+13``, and nothing
returns in ``p+12``. A replay round that was due in ``p+8`` runs in ``p+9``
instead, so ``core_stall`` is high in both cycles. No core request loses a
bank to DMA, so the guard never makes load 0 or the coefficient read replay.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Event in the ECO revision
     - Cycle
   * - Request presented, not granted
     - ``p`` to ``p+7``
   * - ``core_stall`` high for the guard, no core request in AG
     - ``p+8``
   * - DMA granted in AG
     - ``p+8``
   * - A forced write lands
     - ``p+9``, at the end
   * - The held bundle in AG, its loads granted unless they collide
     - ``p+9``
   * - ``rvalid`` of a held load granted in ``p+9``
     - ``p+13``
   * - The next DMA request presented, at the earliest
     - ``p+10``

DMA and the held requests are ordered by their grants, so on one address:

* a held load returns the data of a forced DMA write,
* a held store lands after a forced DMA write and its data stays,
* a forced DMA read returns the data from before a held store.

A request granted in ``p+7`` or earlier without the force costs no stall, and
``p+8`` is then an ordinary cycle. The stall of ``p+8`` is decided at the end
of ``p+7``, so it is taken even when the bundle in IN is empty. The next
request can be presented two cycles after a grant at the earliest, so two
forced grants are at least ten cycles apart, and the guard takes at most one
AG cycle in ten from the core.

The wait starts from zero with each request the bridge presents. A DMA reset
drops the presented request, and when its first effect on the core side
(``dma_in_reset``) comes in ``p+7`` or earlier there is no forced cycle and
no stall for it. A DMA reset seen in ``p+8`` does not undo the forced grant,
so a forced write lands without ``dma_wr_done`` and a forced read loses its
data, as for any grant at a DMA reset. A core reset clears the wait. Until
its last reset stage a forced grant can still happen, and its write may land.
``vlsu_dma`` then presents the request again after the reset, with a new
wait, and the write is written again with the same data and completes once.

A configuration packet is never counted, and it is applied only in a cycle
with IN empty and no replay pending. When ``p+8`` holds a bundle or a replay,
the packet waits for the first later cycle that meets the rule, so the guard
delays it by one cycle. When IN is empty and no replay is pending in
``p+8``, the packet is applied at the end of ``p+8``, beside the forced
grant.

For example, bundles whose ld0 reads unit 10 (sample banks 0 to 3, row 5) are
taken in every cycle, and the router writes unit 10 at ``clk_dma`` edge ``E``
with the DMA side idle, so ``p = E+1``. Bundle B is the one taken at the end
of ``E+8``.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Cycle
     - Base revision
     - ECO revision
   * - E+1 to E+8
     - The write is presented and loses to ld0
     - The write is presented and loses to ld0
   * - E+9
     - The write loses to B's ld0
     - ``core_stall`` high, B waits in IN, the write is granted
   * - E+10
     - The write loses to ld0
     - B's ld0 granted, the write lands at the end of the cycle, and the
       bundle presented since ``E+9`` is taken
   * - E+12 to E+13
     - The write loses to ld0
     - ``dma_wr_done`` high for one ``clk_dma`` cycle, and no ld0 data in
       ``E+13``
   * - E+13
     - B's ld0 data, the old contents of unit 10
     -
   * - E+14
     -
     - B's ld0 data, the written contents of unit 10

In the base revision the write waits until the loads stop.

Resets at the ports
===================

``e`` is the first edge of a domain's clock that samples its reset low, ``h``
the first edge that samples it high again, and ``e+k`` or ``h+k`` the k-th
edge of the same clock after ``e`` or ``h``. "From edge x" means from the cycle that begins at x.
The counts follow from the reset pipelines, two stages on ``clk_core`` and
one on ``clk_dma`` after the first register.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - ``core_stall`` during core reset
     - High from ``e``, and low again from ``h+3``. No bundle is taken in
       that time. The bundle presented from ``h+3`` is the first taken
       after the reset.
   * - Core bundle taken at ``e``, and earlier bundles still in flight
     - Their loads may or may not return, and their stores may or may not
       land. ``rvalid`` and ``core_fault`` are 0 from ``e+2`` until the first
       return of a bundle taken after the reset.
   * - Registers after core reset
     - Pointer entries, ``coef_page`` and the channel priority are 0. SRAM
       contents are kept. The first bundle taken after the reset faults on
       every pointer that has not been configured since.
   * - DMA ports during core reset
     - ``dma_wr_ready`` and ``dma_rd_ready`` are low from the first
       ``clk_dma`` edge after ``e`` until the first ``clk_dma`` edge at or
       after ``clk_core`` edge ``h+3``. A DMA
       transfer at that first edge is kept by the DMA side and served after
       the reset. Responses already held on the DMA side are still
       delivered.
   * - DMA requests accepted before a core reset
     - None is lost. A read whose data had not reached the DMA side is read
       again after the reset and answered once. A write completes once, and
       it may be written twice with the same data. A configuration packet not
       yet applied is applied after the reset.
   * - DMA transfer at ``e`` of ``dma_rst_n``
     - Dropped, like every request the DMA side holds that is not granted.
   * - DMA ports during DMA reset
     - ``dma_wr_ready``, ``dma_rd_ready``, ``dma_rsp_valid`` and
       ``dma_wr_done`` are low from ``e``. The readies are high again from
       ``h+2``, unless the core domain is in reset.
   * - DMA requests during DMA reset
     - Requests not yet granted are dropped. Granted reads lose their data.
       Granted writes land without ``dma_wr_done``. A configuration packet
       already on the core side is applied without ``dma_wr_done``, and
       before any write or packet accepted after the reset. The core side
       runs on. A DMA reset leaves every register as it is, the channel
       priority and ``coef_page`` included.
   * - First DMA transfer after DMA reset, from ``h+2``
     - Runs normally. The first read returns its own data.
