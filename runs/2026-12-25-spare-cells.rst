Spare cells for metal-only ECOs
===============================

The next base layout needs spare cells, so that a later change of function
can be made in the metal layers alone. The placement stage now places a
group of 13 spare cells at each point of a 12 um grid over the core, right
after global placement (``flow/spares.tcl``). A group holds two NAND2, two
NOR2, two inverters, an AOI22, an OAI22, an XOR2, a buffer, an SDFHx1 flop
and a TIEHI and a TIELO cell, 4.266 um of one row (1.152 um2). Gates and flop
are LVT and the tie cells RVT. Every input is tied within its group, every
cell is fixed, and the gates, tie cells and tie nets are dont_touch. The
chain stitching, the tree stage's SE count, the floorplan check and the scan
shift check leave ``spare_*`` out.

The grid has 17 columns and 11 rows centred on the core. Of its 187 points,
32 lie over the macro columns or in their pin-face keep-outs (columns 0, 1,
15 and 16 in rows 0 to 7), which leaves 155 groups and 2,015 cells. They take
178.5 um2, 0.75% of the rows' area and 1.05% of the routed standard-cell
area (16,942 um2). No group had to move more than 0.39 um off its point to
clear a tap. The groups leave a logic cell up to 14.0 um from a grid point
beside the keep-outs, and 1.8% of the routed logic cells lie farther than
8.5 um from one.

Runs
----

The whole flow ran twice in ``build/spares`` at 4 threads, because the RTL
changed under the first run (4c5a1a2, the balanced count). The first run
had the RTL of 90cde1a with the SLVT end flops, as trial A2 of the run record
"Rank path in one whole-block synthesis" (``build/trialA2``). The second had the RTL of 4c5a1a2, as trial B
(``build/trialB``, the same 109,777 synthesized cells). The figures are the
flow's own, from ``cts_slack.txt`` and ``eco_slack.txt``. Each pair differs
by the spares alone, one placement seed each.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - A2
     - A2 with spares
     - B
     - B with spares
   * - tree stage, setup at SS
     - +7.1 ps
     - +16.0 ps
     - +1.2 ps
     - +16.9 ps
   * - routed, setup at SS
     - +9.2 ps
     - +8.5 ps
     - +12.3 ps
     - +0.7 ps
   * - routed, rank path setup at SS
     - +21.2 ps
     - +13.8 ps
     - +26.3 ps
     - +13.9 ps
   * - routed, hold at SS
     - +22.6 ps
     - +27.8 ps
     - +25.7 ps
     - +9.9 ps
   * - routed, hold at FF
     - +5.6 ps
     - +7.6 ps
     - +6.3 ps
     - +4.8 ps
   * - router violations
     - 0
     - 0
     - 0
     - 0

Both runs passed the placement, tree, routing and timing ECO stages, and the
router ended with no violation. The routed worst setup path of the second run
ends at ``g_vec_bank[5].u_bank.free_q[23]`` (+0.7 ps). The rank path lost 7
and 12 ps in the two pairs, and lies below the flow's 15 ps setup margin in
both runs with spares. One seed each cannot tell the spares' share of that
from the spread between placements.

Checks
------

On the second run's layout, each of these passed: ``make check-floorplan``
on ``6_place.def`` and on ``10_final.def`` (every spare fixed at its grid
place), ``make check-scan`` on the routed netlist (16 chains of 767 and 768
flops shifted through, 155 spare flops left out), ``make equiv`` of the
routed netlist (EQUIVALENT in 69 s), ``make check-four-state-netlist``
(0 unknown control outputs), ``make early`` (the sign-off command's lock,
placement, exceptions, constrained and sdc groups on the placed DEF),
``make check-slack`` and ``make check-slvt``::

   slvt_share: 25.99% of 133000 cells (limit 32%)
   slvt_share: 26.39% of 130985 cells without the 2015 spares (0 of them SLVT)

The first run also passed ``make check-floorplan`` on both DEFs, ``make
check-scan`` and ``make equiv`` (69 s).

The floorplan check was run on copies of ``6_place.def`` changed by a small
script: group (5, 3) taken out, its XOR taken out, a NAND input moved to a
logic net, the flop spliced into a chain ahead of a chain flop, the flop's
clock moved onto ``clk``, and the buffer made SLVT. Each failed::

   FAIL: every grid point holds a spare group (1 do not: [(5, 3)])
   FAIL: every spare group holds its 13 cells of 10 kinds (1 do not: [(5, 3)])
   FAIL: every spare input is driven by a tie cell of its own group (1 are not: ['spare_5_3_nand0/A'])
   FAIL: no spare lies on a scan chain (1 do: ['spare_5_3_flop0'])
   FAIL: no spare is on any of 203 clock nets (1 are: ['spare_5_3_flop0'])
   FAIL: no spare is SLVT (1 are: ['spare_5_3_buf0'])

The chain and clock copies also failed the tie line for the moved pin, and
the SLVT copy the group line. With ``SPARE_PITCH`` taken out of the settings
the check failed at once.

Free vectors in SLVT
--------------------

The worst paths with spares end at the free vectors of the integer and vector
banks, whose flops were RVT (a tag's take through move elimination, 27 cells,
with the capturing flop clocked 53 ps before the launching one). The scan swap
now makes every bank's free vector SLVT, 900 flops with the predicate rank
(commit 7a230ed). The flow of that commit, with the spares in, routed at
+25.5 ps at SS (the rank path now the worst, also +25.5 ps) and +7.5 ps hold
at FF, and the SLVT share came to 29.27% (29.72% without the spares). The
release 1.3 run record has the figures of the same layout at sign-off.

Not run
-------

Sign-off was not run on these two layouts with spares, nor the march and idle power
checks on its netlist. No metal-only ECO was tried on it, so the procedure in
Integrating Hylia-DRN (section Spare cells) is untested. Only one seed was run with spares and
without, on either RTL.
