Placed trial netlist at W = 5
=============================

The first placement of the whole design on its floorplan, with scan flops
swapped and stitched, was timed at SS in func and bist mode with OCV,
uncertainty and the clock gates in (``make place timing``, 6 threads, commit
e65e220).

.. list-table::
   :header-rows: 1

   * - Figure
     - func
     - bist
   * - Worst setup slack
     - -227.9 ps
     - -227.9 ps
   * - Total negative slack
     - -266.5 ns
     - -266.5 ns
   * - Worst hold slack (SS, ideal clocks)
     - -9.4 ps
     - -9.4 ps
   * - Violating ends
     - 3,247
     -

The core is 195.2 x 130.1 um. Synthesis gave 100,966 cells (11,922 flops,
11,412 SLVT) with 12,999 um2 of cells and 2,721 um2 of macros, 61.9% of the
core. Repair during placement took the cell area to 14,878 um2 (70.0%). The 16
scan chains hold 11,922 flops with one lockup latch.

Worst end groups
----------------

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Ends
     - End group
   * - -227.9
     - 8
     - recovery walk, ``undo_left_q``
   * - -216.4
     - 5
     - rename log, ``free_q``
   * - -214.4
     - 1
     - checkpoints, ``probe_hit_q``
   * - -206.4
     - 8
     - integer free-list clock-gate enables
   * - -191.2
     - 384
     - integer free lists, ``free_q``
   * - -156.9
     - 384
     - vector reference counts, ``count_low_q``
   * - -97.6
     - 613
     - map tables, ``map_q``
   * - -88.4
     - 1
     - ``fe_ready``

The worst path is a count of undo entries written as a chain of additions,
which synthesis built as 18 full-adder cells in a row. Synthesis's own estimate
missed the clock by 468 ps on a different path, from the map tables through
dependency resolution and the take decision to the free-list banks' clock-gate
enables. Because that path was out of reach, synthesis aimed at a longer
period for the whole design, so every other path was also built slower than
it had to be.

Fix
---

The free-list and reference-count clock-gate enables are to be taken from an
early superset of the take decision, and the walk, log and checkpoint counts
are to be computed ahead of the cycle that uses them. Each fix is judged at
placement by the end groups above.
