===================================
R16: first routed GDS and sign-off
===================================

R16 is the first build from synthesis to GDS in the project's own build
folder (flow at commit 93b58ec): floorplan 4 s, scan 1 s, placement 24 s,
clock tree 25 s, global route 23 s, detailed route 8 min 27 s with zero
violations, extraction and GDS 30 s, on 8 threads. Rebuilding from the tree
stage gave byte-identical databases.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - Hold (ps)
     - Overflow
     - Cells
   * - Clock tree (estimate)
     - +67.8
     - -40.5 (repaired at global route)
     - n/a
     - 43,938
   * - Global route (estimate)
     - +56.7
     - +15.1
     - 0
     - 50,732
   * - Final, extracted, flow's timer
     - +57.0
     - +6.6
     - 0
     - 50,732

The whole sign-off command then ran on this layout:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 811 s
   PASS  ir           2 of 2 items passed, 1303 s
   FAIL  drc          3 of 4 items passed, 1933 s
           fail rule/M4.S.2: 190 of 'Min. horizontal spacing between M4 : 40nm' at (33.84, 89.20) ...
           note: the deck ran on 96 of the die's 476 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1945 s
   PASS  clocks       16 of 16 items passed, 2236 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL yelm_vlsu-base (not signed off): 27 passed; failed: drc, record

Figures: setup slack +73.9 ps at SS (the AG loop, ``u_ingress.in_select[42]``
to ``u_issue.u_ptrfile.addr_q[2][6]``), hold slack +4.2 ps (FF), clock skew
37.1 ps, port skew 16.0 ps, power 78.71 mW at TT on the workload (61.27 mW of
it in the twelve SRAMs, about 5.1 mW each), static drop 2.10% (14.7 mV),
routed utilization 52.7%.

DRC. The M4.S.2 markers lie in zero-length edge pairs 0.024 um long at the pin
edges of SRAM columns 1, 2 and 3 (x 33.8, 65 and 107 um). A floorplan review
(FR-2) first put them down to SRAM pins lying off the M4 tracks, but the
pins were on track in die coordinates. In the window GDS at (33.85, 89.19) an
M4 supply strap of the SRAM's own abstract ends at x 33.844 and one of its
signal pins starts at 33.868: the gap lies inside the abstract, every fourth
pin, where the 0.384 um strap pitch meets the 0.288 um pin pitch. The markers
counted only because the GDS merge had drawn the abstract's pins, so the SRAM
was judged as a macro with a layout of its own. Run R18 merges it as an empty
cell, as the black box it is.

Record. ``runs/signoff.csv`` had no row yet; the next whole run writes it
with ``--record``.

Hold at FF (+4.2 ps) is thin: hold is repaired on global-route estimates and
extraction takes 6 to 9 ps of it back. The coefficient banks carry strings of
hold buffers (212 at bank 9's inputs) although their clocks land early once
extracted, because the estimate of the long SRAM clock-buffer wires is
pessimistic. Both are open.
