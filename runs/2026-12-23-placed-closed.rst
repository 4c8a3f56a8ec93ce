Placed timing met at W = 5
==========================

The RTL fixes of the rename datapath, recovery and front end were merged and
placed together (``make place timing``, 8 threads, commit de56bad). Setup is
met at SS in func and bist mode with OCV, uncertainty, scan flops and clock
gates in.

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial (e65e220)
     - Now (de56bad)
   * - Worst setup slack, func
     - -227.9 ps
     - +25.7 ps
   * - Worst setup slack, bist
     - -227.9 ps
     - +25.7 ps
   * - Total negative slack, func
     - -266.5 ns
     - 0
   * - Worst hold slack (SS, ideal clocks)
     - -9.4 ps
     - -6.8 ps
   * - Synthesis estimate against 851 ps
     - missed by 468 ps
     - missed by 18 ps
   * - Synthesized cells
     - 100,966
     - 109,088
   * - SLVT share of synthesized cells
     - 11.3%
     - 18.6%
   * - Cell area after placement
     - 14,878 um2
     - 15,839 um2
   * - Core
     - 195.2 x 130.1 um
     - 200.5 x 133.7 um

.. image:: 2026-12-23-placed-closed.png
   :width: 480

Cause and fix
-------------

Synthesis's estimate missed the clock by 468 ps on the path from the map
tables through the take decision to the free-list clock-gate enables, so it
aimed at a longer period and built every path slower, with ripple adders in
the counts. Three changes removed the late signals from wide logic:

- The free-list and reference-count clock gates open on a group held in RD, a
  release or a pending refill, not on the take. Each bank forms its next
  state for every take count, and the take only selects.
- The walk keeps the count of entries that keep their mapping, and rename's
  late decision is only the last select in the log head, free count and
  checkpoint ring.
- The instruction queue's occupancy, ranks and window counts are thermometer
  codes, so its sums are selected shifts.

With the estimate within 18 ps of the clock, synthesis built for 851 ps. The
worst path at placement now runs from the log's head sequence number through
a short add to itself (+25.7 ps). The cell count rose by 8% and the SLVT share
to 18.6%, both within their limits.

Not checked here: hold with a clock tree, routing, and the FF corner.
