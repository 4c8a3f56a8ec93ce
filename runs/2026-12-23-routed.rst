First routed layout at W = 5
============================

The merged RTL (commit 3c6734b and the flow of the merge that followed) was
taken from synthesis to GDS and views in one run (``make final views
route-picture``, 8 threads), about 6 minutes in all. The figures below are the
flow's own, with extracted parasitics after routing.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - Hold WNS at FF
     - Other
   * - placement
     - +25.7 ps (estimated wires)
     -
     - 70.0% utilization
   * - clock trees
     - +8.3 ps
     - +10.0 ps
     - clk 12,163 sinks, 987 buffers, latency 247 to 270 ps, skew 22.5 ps
   * - global route
     - -35.4 ps, then +12.3 ps after repair
     - +11.2 ps
     - no overflow of the real tracks
   * - detailed route
     - +12.9 ps, TNS 0
     - +8.4 ps
     - 0 router violations, 0 antenna violations
   * - ECO
     - nothing to repair
     -
     - the routed database stands
   * - final
     -
     -
     - 73.2% utilization, 777,008 supply pins and none open

The clock gates sit two to six buffers below the root, because the tree
builder spreads the root tree over the core, and clk reaches the gates up to
166 ps before their last register. The free-list and count enables were
moved off the late rename decision before this run, so they keep slack
despite that early clock. The 31 macro clock pins were taken off the tree
before it was built and hung on it afterwards, within 17.2 ps of the
registers' mean arrival at SS. The SLVT share of the routed layout is 26.0% of
129,865 cells (limit 32%).

.. image:: 2026-12-23-routed.png
   :width: 480

The picture shows the clock wiring and the M5 to M7 straps.
