======================================
Flow against sign-off on the rank path
======================================

At release 1.2 the flow read the predicate rank path about 16 ps worse than
sign-off. The same gap stands in a full layout. On trial B of the rank path
trials (commit 90cde1a with the balanced count, no spares) the flow's last
report gives the path +26.3 ps at SS, and ``signoff run --only slack`` on the
same layout gives +43.1 ps (func, SS). The worst setup of the whole block is
+12.3 ps in the flow and +25.7 ps at sign-off, and the worst hold at FF +6.3
ps and +6.9 ps.

The flow times with the router's own timer on the router's own extraction.
Sign-off extracts again with OpenROAD from the same rules file
(``rcx_patterns.rules``), with its own via resistances, and times with
OpenSTA in one session for each mode and corner. The path was timed in the
four combinations, with the func constraints and the clock tree propagated,
from the same routed database.

.. list-table:: Rank path setup slack at SS (ps)
   :header-rows: 1
   :widths: 40 30 30

   * - Timer
     - Flow's parasitics
     - Sign-off's parasitics
   * - router's timer
     - +26.32 (the flow's report)
     - +36.39
   * - OpenSTA in OpenROAD
     - +32.77
     - +43.12 (sign-off's figure)

The gap has two causes of about the same size, and both make the flow the
more pessimistic.

Extraction
==========

The two parasitic files were compared net by net over all 133,239 nets.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Flow
     - Sign-off
     - Ratio
   * - total capacitance, sum over nets
     - 225.0 pF
     - 205.1 pF
     - 1.097 (median per net 1.155)
   * - coupling capacitance, sum over nets
     - 64.9 pF
     - 113.8 pF
     - 0.571
   * - resistance, sum over nets
     - 49.3 MOhm
     - 50.2 MOhm
     - 0.981

The router's extraction gives about 10% more capacitance per net than
OpenROAD's on the same rules and wires, and books a smaller part of it as
coupling. Defining the process corner as sign-off does changed nothing in the
router's result. OpenROAD's extraction without sign-off's via resistances
gave exactly sign-off's capacitance and half its resistance, so the via
resistances that sign-off sets (17.2 ohm a cut on V1 to V3, 11.8 on V4 and V5,
8.2 on V6 and V7) account for the resistance, and the router's own via
resistances come within 2% of them. The extra capacitance is worth about 10
ps on the rank path in either timer.

Timer
=====

With sign-off's parasitics the two timers choose different worst paths. On
the router's worst path, forced through the same pins in both, every arc
agrees within 0.1 ps but one: the OA33x2 (RVT) near the end of the count
takes 77.9 ps from A1 in the router's timer and 69.0 ps in OpenSTA, with the
same load and input slew. The setup times agree (17.90 against 17.85 ps).
The router's timer thus reads some arcs of the complex gates slower. Why it
does so for this arc was not traced further.

What follows
============

The flow's report is the more pessimistic by about 16 ps on this path and 13
ps on the worst path of the block, so a layout that the flow closes also
closes at sign-off. The flow keeps its own margins (15 ps of setup and 10 ps
of hold in the repairs), and CI judges the flow's own report. No setting was
changed for this.

Not run
=======

The comparison was made on one layout and on setup at SS. The hold
difference at FF (0.6 ps on the worst path) was not traced.
