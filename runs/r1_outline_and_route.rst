================================================
R1 to R9: outline at 1.65:1 and the first routes
================================================

Outline
-------

With 34,050 cells the plan's outline (three upright SRAMs a column, 16 um
margins north and south) came out at 1.85:1 at 48% utilization, against the
requirement of about 1.6:1 at 48%. Both targets were held, and the north and
south margins take what remains: the core is sized at 48% with an aspect of
1.65, the SRAM columns keep their 256.8 um, and the margins shrink to about
9 um. This change of the plan's floorplan was reviewed like the plan itself
(see the design review document, findings FR-1 to FR-11).

.. list-table::
   :header-rows: 1

   * - Run
     - Depth
     - Core (um)
     - Aspect
     - Margins N / S (um)
     - WNS placed (ps)
   * - P1
     - 16
     - 156.168 x 289.170
     - 1.85
     - 16 / 16
     - +34.7
   * - R1
     - 16
     - 165.456 x 272.970
     - 1.65
     - 8.61 / 7.56
     - +94.3
   * - R8
     - 24
     - 166.968 x 275.670
     - 1.65
     - 9.15 / 9.72
     - (see R9)

Placement timing got better with the wider core, since channel A and the
DMA strip gained width.

First global route
------------------

R5 routed the R1 placement with the platform's layer derating (0.25 on M2 to
M7). It overflowed by 1,591 tracks, 1,389 of them on M6, over column 1 from
y 0 to 140 um: about 100 wires per 10 um of M6 against about 105 tracks after
derating, while the north half of the column was nearly empty. Iterations
and the timing weight changed nothing.

Over the SRAMs M6 is the only horizontal layer and carries long straight
runs without pin access, so the derating that reserves room for pin access
is not needed there. With 0.10 on M6 the overflow fell to 20, and with M5 to
M7 at 0.0 the router reached zero; M2 to M4 keep the platform's 0.25. The
remaining one-track overflows sat at the mouths of the 2.4 um gaps between
macros (R9). Routing closures on M1 to M4 over the gaps took them from 17 to
5, and soft placement blockages over the margins beside each column took
the rest: zero overflow after repair, WNS +55.6 ps and hold +10.8 ps at global
route. ``scripts/check_overflow.py`` fails on the R5-like route (20 tracks on
16 edges) and passes on this one.

The review of the changed floorplan (FR-1) points out that zero overflow
came from the derating, not from less demand, and that column 1's crossings
sit in its south half. The detailed route that followed (R10, R11, R16)
closed with zero violations, so the capacity model was not optimistic here.
Spreading column 1's crossings over its height is open.

Demand over the columns and margins (DR-6)
------------------------------------------

From ``build/grt/reports/demand.txt`` of R16, free tracks after straps,
closures and keep-out, without derating:

.. list-table::
   :header-rows: 1

   * - Region
     - M6 free
     - M6 demand
     - Use
   * - Column 1, over the SRAMs
     - 3,868
     - 2,253
     - 58.2%
   * - Column 2, over the SRAMs
     - 3,868
     - 2,707
     - 70.0%
   * - Column 3, over the SRAMs
     - 3,868
     - 2,021
     - 52.2%
   * - Column 4, over the SRAMs
     - 3,868
     - 978
     - 25.3%

Margins, all horizontal layers: north 104, 10, 8 and 10 of 531 tracks
(19.6%, 1.9%, 1.5%, 1.9%), south 199, 277, 233 and 198 of 553 (36.0%, 50.1%,
42.1%, 35.8%). Column 2 carries the most, as the plan expected for the
read data from channel B and the DMA traffic. The north margins are nearly
empty, since the west pins and the output registers sit mostly in the south
half.
