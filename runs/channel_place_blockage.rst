Channel placement, run 1: detailed placement refused the macro strips
=====================================================================

The first placement of the partition (second RTL, 6,825 scan flops, die 114.9
by 172.8 um) stopped in detailed placement:

.. code-block:: text

   [WARNING DPL-0004] Placed in rows check failed (998).
    PHY_EDGE_ROW_100_2_Left_36
    PHY_EDGE_ROW_100_2_Right_665
   [ERROR DPL-0033] detailed placement checks failed.

The 998 cells are the end caps of the rows between the macro columns. They
lie inside the 4 um strips beside the macro pin edges, which macros.tcl
covers with partial placement blockages (50% density) to leave room for hold
buffers. The global placer honours such a blockage as a density limit, but
the detailed placer takes any blockage as hard, so every fixed cell inside
one counts as out of its row.

The fix was to delete the partial blockages in the hook that follows global
placement (scan_stitch.tcl). By then the global placer has left the strips
half empty, and the detailed placer only legalizes, so the room stays. The
floorplan check now measures that room instead of looking for the blockages.

The failed database still gave the placed timing of that netlist at SS, with
no timing repair after placement:

=====================================  ============  ============
Figure                                 Run 1         Setup repair
                                       (no repair)   tried on it
=====================================  ============  ============
worst setup slack                      -81.8 ps      -6.1 ps
total negative slack                   -24.3 ns      -0.056 ns
endpoints failing setup                1,225         not counted
repair time (4 threads)                              247 s
=====================================  ============  ============

The repair (``repair_timing -setup``, then detailed placement) resized 206
cells, 152 of them by Vt, and inserted 5 buffers. It became the partition's
POST_DETAIL_PLACE hook (place_repair.tcl). Hold is left to the clock tree
step.
