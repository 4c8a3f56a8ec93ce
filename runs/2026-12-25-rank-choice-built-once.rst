The rank choice built once, for the ECO and its reference
=========================================================

The sign-off run of commit 45d99c7 (``runs/2026-12-25-release-1.2.rst``)
passed every group but equiv. Its proof of the ECO'd netlist against
``files.synth``, the patched copy's synthesized netlist, left the next
states of the four ``pred_rank_q`` flops undecided: the prover's miter of
those cones held 4,166 AND nodes and ended at its conflict limit. The ECO's
logic had been synthesized alone (the cut module with four copies of
``hy_pred_rank``, one for each rotation) and the patched copy flat, so the
two netlists counted the free tags with unlike adder trees, and a proof
that two such trees count alike is hard for a SAT solver.

Change
------

The patched copy's ``hy_pred_rank`` is now synthesized once, alone, from the
copy's own RTL with ``eco/hy_pred_rank.sdc`` (``make eco-logic``, 618 cells).
That one netlist goes into both netlists by ``scripts/eco_join.py``:

- into the patched copy's netlist, which is synthesized with
  ``hy_pred_rank`` as a black box (``tools/synth_apart.tcl``) and then has
  the module's cells put in place of the instance (``make eco-synth``); this
  is ``files.synth`` of the ECO configuration;
- into the ECO's next-state logic, the cut module
  ``eco/hy_pred_rank_next.sv``, which now holds one instance of
  ``hy_pred_rank`` with the held next state as its rotation, and the load and
  reset selection after it. The selection alone is synthesized with the
  instance as a black box, and the choice is put in the same way.

The cut and the rule are unchanged, and the stage ``eco/pred_rank.tcl``
gains one last step, a swap of flavour on four old cells (below). The cut
module is equal to the old one for every input: where the register does
not load, or is in reset, both give the held next state; where it loads, both
give the choice of the rotated bank.

``make eco-equiv`` proves the result in three steps: the patched copy's
netlist before the choice is put in against the patched RTL, both with
``hy_pred_rank`` as a black box (31 s); the choice alone against its RTL
(4 s); and the ECO'd netlist against ``files.synth`` (20 s, against 172 s to
1,120 s before). Each of the first two steps was seen to fail on a bad input:
a NAND2 of the choice turned into a NOR2, and two bits of the choice's
rotation swapped in the patched copy's netlist (``tools/README.rst``).

First try: the popcounts of the whole-block synthesis
-----------------------------------------------------

Before this, the patched copy was synthesized with its count nets kept
(``set_dont_touch``, 24 nets), and the ECO took the 362 cells between them and
the free-vector flops out of that netlist, cell for cell. The whole-block
synthesis, which misses its clock by far by its own estimate and relaxes it,
had built those popcounts from 79 full adders in long chains, and the routed
ECO missed by 292.6 ps at SS in the flow's report. That form was dropped.

Trials
------

Each trial ran ``make eco-rank`` at 4 threads on the release 1.1 database, in
about 8 minutes. The module's delays are from OpenSTA on the choice's netlist
alone (input slew 130 ps, 2 fF loads, no wires), from the free vectors and
from the rotation. Slack is the worst at SS in the flow's report of the
routed ECO.

.. list-table::
   :header-rows: 1
   :widths: 30 16 12 12 30

   * - Trial
     - Choice built for (free, rotation, output delay in ps)
     - Module delay, free / rotation
     - Flow slack at SS
     - Worst path
   * - popcounts of the whole-block synthesis (above)
     - (whole block)
     - \-
     - -292.6 ps
     - free vector, through the full adders
   * - choice built once, selection for an output delay of 80 ps, repair at
       30% of area for 1% of the period
     - 300, 650, 120
     - 406 / 72 ps
     - -44.0 ps
     - free vector
   * - selection for 400 ps (SLVT), repair at 100%
     - 300, 650, 120
     - 406 / 72 ps
     - -15.3 ps
     - free vector
   * - choice for 320 and 600
     - 320, 600, 120
     - 382 / 92 ps
     - -20.9 ps
     - rotation (held next state)
   * - choice for 400 and 720 (kept)
     - 400, 720, 60
     - 391 / 69 ps
     - -3.7 ps
     - rotation, through the old rotation logic
   * - the same, with the four drivers of the old next-state nets swapped to
       SLVT before placement
     - 400, 720, 60
     - 391 / 69 ps
     - -27.1 ps
     - rotation (dropped: the repair took another course)
   * - the kept trial, with the selection drawn as AO22 cells in which the
       choice enters a two-input AND
     - 400, 720, 60
     - 391 / 69 ps
     - -3.5 ps
     - free vector (dropped); the same with eight routed rounds in place of
       four had -3.5 ps after five and was stopped
   * - the kept trial, with the four drivers swapped to SLVT after the routed
       rounds (kept, commit 12698e8)
     - 400, 720, 60
     - 391 / 69 ps
     - +4.7 ps
     - free vector

The rotation leaves the old logic about 710 ps after the rank register's
clock, so only the choice's last levels and the selection fit after it,
while the free vectors leave their inverters about 190 ps after that clock
and the routed block adds some 240 ps of wires and buffers to the module's
own delay from them. The weights in ``eco/hy_pred_rank.sdc`` make the
synthesizer build both paths short at once. The selection after the choice
is one AO32 (``eco/hy_pred_rank_next.sdc`` budgets it tight, so it is SLVT).

On the trial of commit 9cb10b8 (final DEF md5 ``c952485f...``), before the
last swap:

- ``signoff run signoff/hylia_drn_eco.toml --only slack,electrical`` gave
  +14.4 ps at SS in func mode on ``pred_rank_q[1]``, the block's worst;
- ``signoff run signoff/hylia_drn_eco.toml --only equiv`` proved every
  register in 96 s. It failed only because ``signoff/pending`` still held
  the row of the undecided registers, which is removed. That run compared
  the layout with a ``files.synth`` that still held the choice of the second
  and third trials, since ``make eco-rank`` does not rebuild the reference;
  a sign-off run with the release bars from a clean checkout of 9cb10b8, in
  which both hold the same choice, passed equiv (6 of 6 items) and 15 other
  groups before it was stopped for the last swap;
- ``make eco-equiv`` passed its three steps;
- the ECO added 797 cells (fill aside: 1,318 with fill, less 521 new fill
  cells), swapped 132 flops to SLVT and removed none.

That trial's flow report read -3.7 ps at SS on a rotation path, so the
routed-slack check (``make eco-check-slack``, in CI) failed on it, while its
free-vector paths had +4.6 ps and up. The last rows of the old rotation logic
(AO221, AO32 and AND3 cells in RVT) lie on the rotation path before the new
choice. The kept form swaps the four cells that drive the cut next-state nets
to SLVT after the routed rounds; the repair's course up to the swap is the
same, and the flow reads +4.7 ps at SS and +9.4 ps hold at FF, with 136 cells
resized (final DEF md5 ``41229e99...``).

Not done
--------

- The flow's own report reads the ECO's paths some 18 ps worse than sign-off
  (-3.7 against +14.4 ps on the trial of 9cb10b8; +12.5 against +28.6 ps at
  commit 45d99c7). Both extract with the kit's ``rcx_patterns.rules``, but the
  router's extraction gave one net of the rotation path 8.08 fF where
  sign-off's gave 7.52 fF; the difference was not traced further.
- The trials show again that the stage's own grouping placement and the
  repair's course decide the slack within about 25 ps.
- The repair restructures some of the choice's cones (RSZ-9903 at placement);
  the sign-off proof settled them by its own sweeping, and ``make eco-equiv``
  proves the result.
