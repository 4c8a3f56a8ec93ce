==========================================
Rank path in one whole-block synthesis
==========================================

The predicate rank rule of release 1.2 is now part of the RTL. At 1.2 its
path from the 128 predicate free-vector flops (``free_q``) through
``hy_pred_rank`` to the four ``pred_rank_q`` flops closed only with the choice
synthesized alone under its own constraints, because the ECO placed the
whole-block synthesis's popcounts far from their loads and that form routed
at -292.6 ps (run record ``2026-12-25-rank-choice-built-once``). In a full
layout the placer and the repair see the whole path, so four trial layouts
were run through the whole flow at commit 90cde1a (the merge) with the flow
as it stood, 4 threads each, to choose how the path is built.

Trials
======

A
   The merged RTL as the patch gives it (each bank's count as a serial sum),
   one whole-block synthesis, every flop of its synthesized flavour (the
   ends of the path are RVT).
A2
   As A, with the 132 flops at both ends made SLVT by name in the scan swap
   (``FAST_FLOPS``).
B
   As A2, with each count written as a balanced tree of adders, pairs first
   (five levels for 32 bits).
C
   As A2, with ``hy_pred_rank`` synthesized alone under the constraints that
   served at 1.2 (free vectors at 400 ps, rotation at 720 ps, full adders
   barred), the rest of the block synthesized with the module as a black box,
   and the two joined as at 1.2.

The figures are the flow's own, from the timing ECO stage's report of the
routed and extracted layout (``eco_slack.txt`` and the stage log's rank line).

.. list-table::
   :header-rows: 1
   :widths: 10 18 18 18 18 18

   * - Trial
     - Synthesized cells
     - Rank path setup, SS
     - Worst setup, SS
     - Worst hold, FF
     - Placed WNS (ideal clocks)
   * - A
     - 109,905
     - +12.4 ps
     - -1.0 ps
     - +5.2 ps
     - +19.8 ps
   * - A2
     - 109,905
     - +21.2 ps
     - +9.2 ps
     - +5.6 ps
     - +26.1 ps
   * - B
     - 109,777
     - +26.3 ps
     - +12.3 ps
     - +6.3 ps
     - +21.5 ps
   * - C
     - 109,655 + 618
     - +20.0 ps
     - +13.3 ps
     - +6.6 ps
     - +14.6 ps

Every trial routed with no router violation. The flow's setup margin is 15 ps
(``SETUP_MARGIN``), so A2, B and C hold at least that margin on the rank path
and A does not.

Cause and choice
================

The whole-block synthesis keeps the count fast in a full layout: both the
serial and the balanced text come out as trees of full adders and majority
gates of about 20 levels, and the placer puts them between the banks and the
rank register. The SLVT ends alone gave 8.8 ps (A to A2), since the repair
never resizes a scan flop and the free-vector flops drive the first adders
directly. The balanced text gave another 5.1 ps (A2 to B) and 128 fewer cells.

B is taken: the balanced count in the RTL, one whole-block synthesis, and the
132 end flops SLVT by name in the scan swap. It gives the best rank path of
the four and needs no reference netlist built in two parts, so the proof of
the routed netlist stays one run against the RTL. C is dropped, and with it
the three-step proof of 1.2.

The balanced module was proved equal to the serial one as it stood in the
merge (a SAT proof of the miter of the two modules, 132 inputs, no model
found). The same proof with one adder of the tree replaced by an OR found a
counterexample, so it can fail.

Not run
=======

The trials ran the flow alone. Sign-off timing, equivalence and the bench on
their netlists were not run on them, and the figures are one placement seed
each, so differences of a few picoseconds between trials are within the
spread that other small changes give.
