Predicate rank ECO on the release 1.1 database
==============================================

Release 1.2 changes the next state of ``pred_rank_q`` by an ECO on the final
database of release 1.1 (``make eco-rank``, ``eco/pred_rank.tcl``). The new
logic is synthesized alone from the patched copy's ``hy_pred_rank`` and the
cut module ``eco/hy_pred_rank_next.sv``, and inserted between nets that the
start database already has, which the script finds by query:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Cut
     - Net in the start database
   * - free vectors
     - the QN output of each of the 128 ``free_q`` flops of the predicate
       banks, through an inverter of the ECO beside each flop
   * - rotation and hold
     - the old next-state net on the D pin of each ``pred_rank_q`` flop,
       which is the rotation wherever the register loads out of reset
   * - load condition
     - the enable of the clock gate of RN's group register, which is
       ``rd_advance`` (net11051), through a buffer of the ECO at its driver
   * - reset
     - the net of the core reset tree in the old next-state cone nearest the
       register (net13309), whose buffers lead to the reset synchronizer

The chosen rule keeps the rotation, so the old next-state cone still feeds the
new logic and none of its cells is removed. The stall decision is not copied.

The trials below built the new logic as this record says. Since then the
patched copy's ``hy_pred_rank`` is synthesized once and put both into the
cut module, which holds one instance of it with the load and reset selection
after it, and into the patched copy's netlist, so that sign-off's proof of
the two decides the rank registers
(``runs/2026-12-25-rank-choice-built-once.rst``). The cut and the stage are
the same.

Trial layouts
-------------

Each trial ran the stage on the same start database at 4 threads, about 7
minutes each. Slack is the worst at SS in the flow's own reports. The first
seven trials carried the rule that was reviewed (the most free bank in every
group), the rest the chosen rule.

.. list-table::
   :header-rows: 1
   :widths: 34 10 12 12 12 20

   * - Trial
     - Cells
     - Placed (ps)
     - Global (ps)
     - Routed (ps)
     - Cause found
   * - cells at the mean of all neighbours, full adders allowed
     - 270
     - -374
     - -452
     - -463
     - the popcount chains stretched over 60 um, full adders at 100 to 130 ps
   * - synthesized for the real input delays, no repair engaged
     - 306
     - -216
     - -301
     - -272
     - the repair sets apart ends more than 8% of the period behind
   * - cells grouped by bank, buffers on nets that leave a group
     - 361
     - -4
     - -46
     - -25
     - full adders' weak outputs
   * - full adder barred in synthesis
     - 455
     - +10
     - -34
     - -1
     - the new loads on the free vector slowed the banks' own pick logic
   * - same, repair margin 30 ps
     - 455
     - +10
     - +13
     - +14
     - closed, but the rule lowers the loop of three writers per group
   * - chosen rule, first form
     - 620
     - -8
     - -34
     - -55
     - the late rotation entered deep in the logic
   * - chosen rule, rotation selecting last
     - 655
     - -41
     - -82
     - -96
     - chains of buffers across groups that spread
   * - same, tighter groups, no buffers at the flops
     - 584
     - +7
     - -34
     - -41
     - cells given to RVT and LVT by the repair on placement estimates
   * - same, thresholds kept, SLVT free-vector and rank flops
     - 597
     - +10
     - -35
     - -15, then -4
     - the detailed routes 25 ps slower than the global ones
   * - four rounds of repair on the extracted routes (``d2be2e2``)
     - 597
     - +10
     - -35
     - +12.5
     - \

The last trial is the committed stage. Its report (``eco_rank.txt``) gives:

.. code-block:: text

   before ss_setup_ps 21.2 ss_hold_ps 25.2 ff_setup_ps 186.9 ff_hold_ps 8.3
   fill taken 10164 restored 6844 new 145
   after ss_setup_ps 12.5 ss_hold_ps 25.2 ff_setup_ps 185.2 ff_hold_ps 9.4
   cells moved 0

Sign-off's frozen group on that layout (``--only frozen``) passed ports, pins,
pin order, outline and clock tree, with cells_added 753, cells_removed 0,
cells_resized 132 (the free-vector and rank flops swapped to SLVT) and
cells_moved 0. Fill is not counted there.

What the stage does
-------------------

#. Swaps the 128 free-vector flops and the 4 rank flops to SLVT of the same
   footprint. Their clock-to-output and setup are the part of the path that
   the logic cannot shorten, and the free-vector flops are clocked about
   50 ps later than the rank register.
#. Cuts the D pins of the rank register, inserts the 597 cells of the new
   logic and an inverter at each free-vector flop, and buffers the load
   condition at its driver.
#. Groups the cells: each bank's popcount stands at the bank's flops, the
   comparisons halfway to the rank register and the final stage, behind the
   rotation, load and reset, at the register. A net that leaves its group
   for a cell more than 20 um away gets a buffer at its driver.
#. Takes out the fill nearest each group up to three times the group's cell
   area, places the new cells with every start cell locked, puts the fill
   back by name where no new cell landed and fills the gaps that are left.
#. Repairs setup and hold with every start cell and net held by dont_touch
   and locked, on placement estimates and on the global routes, routes the
   touched nets, then repairs four rounds on the extracted parasitics by
   footprint-keeping size swaps, routing the changed nets again each time.
#. Stops if any start cell but fill has moved, and writes the database, the
   DEF and the feed points of the bumps.

Equivalence
-----------

The ECO'd netlist against the patched RTL, with the start's synthesis stages
as hints, ended INCONCLUSIVE after its 1,800 s budget on an early trial.
``make eco-equiv`` therefore proves it in two steps: the patched copy's
synthesized netlist against the patched RTL (EQUIVALENT in 40 s) and the
ECO'd netlist against that netlist (EQUIVALENT in 172 s at 2 threads, on a
trial of the chosen rule's final form).

Not done
--------

- The setup slack in the flow's report is +12.5 ps at SS, less than the
  21.2 ps of the start. The paths that bind are the new logic's.
- Hold was not made worse: +9.4 ps at FF against +8.3 ps at the start.
- The old rotation's cells stay, because the chosen rule reads the rotation.
- The placement of the new cells is the script's own grouping, not a placer's
  run, and the trials show that it decides the slack.
