==========================
P1: first global placement
==========================

The first floorplan followed the plan: twelve SRAMs upright in four columns
of three, pins facing the channels, 16 um margins north and south, the core
sized from the netlist at 48% utilization. At depth 16 that gave a core of
156.2 x 289.2 um, which is 1.85:1. The keep-out, pins, taps and power grid
were built by the floorplan scripts, scan flops were swapped in after the
floorplan, and sixteen chains were stitched by location after a first global
placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - Depth 16
     - Depth 24 (trial override)
   * - Core (um)
     - 156.168 x 289.170
     - 159.192 x 289.170
   * - WNS after global placement (ps)
     - +44.6
     - +66.8
   * - WNS after legalization (ps)
     - +34.7
     - +61.9
   * - TNS (ps)
     - 0
     - 0
   * - AG loop slack (ps)
     - +34.7
     - +61.9
   * - SLVT share, placed
     - 13.4%
     - 12.8%

The worst path is the AG loop, 24 stages from ``u_ingress.in_select[20]`` to
``u_issue.u_ptrfile.addr_q[11][0]``: the pointer read mux takes about 370 ps,
bank decode and the conflict check reach 600 ps, the grant 728 ps, the commit
enable (fanout 18) 917 ps and the next-value mux 1,064 ps, against 1,099 ps
required.

Placement regions for the issue cluster (channel A, mid-height) and the DMA
bridge (DMA strip) were tried and dropped: WNS fell to -231 ps, because the
regions pulled the loop's registers apart from the ingress registers at the
west edge. The placer, left free, put the issue registers at y 205 um and
spread the bridge over x 53 to 128 um.

Timing moved by about 35 ps between netlists that differed only slightly,
so the loop's 30 ps ECO reserve is thin at this stage. The placed WNS met the
target of at least -59 ps (5% of the period) at both depths.

Left open here: the aspect ratio (1.85:1 against about 1.6:1), taken up in
``r1_outline_and_route.rst``.
