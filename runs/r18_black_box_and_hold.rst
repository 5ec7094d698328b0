=========================================
R18: SRAM as a black box, and hold margin
=========================================

Two changes after the first whole sign-off (R16).

DRC
---

The 190 M4.S.2 markers of R16 lay inside the SRAM's own abstract, where a
signal pin comes within 24 nm of an M4 supply strap of the same LEF (see
``r16_first_signoff.rst``). They were judged only because the GDS merge drew
the abstract's pin shapes, so the SRAM counted as a macro with a layout of
its own. The merge now writes the SRAM as an empty cell, and any other cell
without a layout still stops it. The floorplan scripts also derive the SRAM
grid from the rows, the M4 tracks and the master's pin offsets rather than
from a typed step; the origins did not move. ``scripts/check_floorplan.tcl``
gained the item ``macro_pins`` (every SRAM M4 pin centre on a track), and its
bad case moves one SRAM 24 nm off the tracks.

Hold margin
-----------

Hold is repaired on global-route parasitics, and extraction took 10.9 ps of
it back in R16, which left +4.2 ps at FF in sign-off. A trial of the global
route stage on the same clock-tree database:

.. list-table::
   :header-rows: 1

   * - Hold margin
     - Buffers (setup + hold repair)
     - Cells
     - Cell area (um2)
   * - 15 ps
     - 128 + 6,504
     - 50,732
     - 7,412.3
   * - 21 ps
     - 128 + 7,771
     - 51,999
     - 7,516.5
   * - 23 ps
     - 128 + 9,042
     - 53,270
     - 7,611.0

Run R18 took the 21 ps margin (1.4% more cell area than 15 ps).

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - R16
     - R18
   * - DRC markers beyond the stock rules
     - 190 (M4.S.2)
     - 0
   * - Setup, sign-off (ps)
     - +73.9
     - +75.6
   * - Hold at FF, sign-off (ps)
     - +4.2
     - +8.8
   * - WNS / hold, flow, extracted (ps)
     - +57.0 / +6.6
     - +59.3 / +12.2
   * - Cells
     - 50,732
     - 51,999
   * - Overflow, router violations
     - 0, 0
     - 0, 0

The drc figure and the slack figures come from ``signoff run --only drc`` and
``--only slack,electrical`` on the R18 layout. Extraction took 12.2 ps of hold
this time, so the margin left 8.8 ps instead of the 10 ps aimed at. The lvs
check on the black-box merge is first run in the whole sign-off that follows.

Whole sign-off
--------------

The whole sign-off then ran on the R18 layout with ``--record``:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 634 s
   PASS  slack        36 of 36 items passed, 789 s
   PASS  ir           2 of 2 items passed, 1611 s
   PASS  drc          3 of 3 items passed, 2106 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
           note: the deck ran on 96 of the die's 476 windows; --seed draws others
   PASS  clocks       16 of 16 items passed, 2543 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row yelm_vlsu:record: remove the row
           note: 18 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL yelm_vlsu-base (not signed off): 28 passed; failed: record

Every design check passed: setup +75.6 ps at SS (the AG loop), hold +8.8 ps at
FF, power 78.8 mW at TT on the workload (61.3 mW in the SRAMs), static drop
2.10%, routed utilization 53.6%. The run wrote the first ``runs/signoff.csv``,
and its record check failed on the pending row that stood for that file.
The row is removed. No whole run has yet printed ``SIGNOFF PASS``; the DRC
deck ran on 96 of the 476 windows, as the command chooses.
