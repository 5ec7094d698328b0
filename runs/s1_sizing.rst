=====================================
S1: first synthesis and pointer depth
=====================================

The first synthesis sizes the pointer file. The plan set ``PTR_DEPTH`` at 16
and allowed 8 to 24, to be chosen to come nearest 50,000 cells. Synthesis
ran (slow corner, RVT first, registers kept with their names and
polarity, RTL clock gates kept) at four depths on the same RTL.

.. list-table::
   :header-rows: 1

   * - ``PTR_DEPTH``
     - All cells
     - Without buffers, ties and SRAMs
     - Registers
   * - 8
     - 29,148
     - 29,119
     - 7,896
   * - 16
     - 31,841
     - 31,812
     - 8,536
   * - 20
     - 33,250
     - 33,221
     - 8,856
   * - 24
     - 34,050
     - 34,021
     - 9,176

Each entry costs about 275 cells, so even the deepest file leaves the block
about 16,000 cells under the estimate. ``PTR_DEPTH`` is 24, the depth
nearest 50,000, and no logic was added to reach the size. The register count is
close to the plan's 9,000, so the difference lies in the combinational
estimate of the unit table (the rotators and the pointer file came out far
smaller than planned).

Synthesis estimated the 1,176 ps clock met with 2 ps to spare at depth 16.
Its latest path is the AG pointer loop, from ``u_ingress.in_select`` to
``u_issue.u_ptrfile.addr_q``. The AG slack after placement at depth 24 was
+61.9 ps in a trial with the depth overridden (see ``p1_first_placement.rst``).

Consequence for the floorplan: at 34,050 cells the standard cells take
5,242 um2 against 16,854 um2 of SRAM, and a core sized at 48% cannot also keep
the plan's 16 um margins at about 1.6:1. The outline decision is in
``r1_outline_and_route.rst``.
