Release 1.2 sign-off
====================

This record covers the sign-off of release 1.2, in which the predicate rank
leaves a rotated bank that is more than 3 free tags short, built as an ECO on
the routed database of release 1.1. The rule and the rates that chose it are
in ``2026-12-24-predicate-bank-rule.rst``, the ECO stage's trial layouts in
``2026-12-24-predicate-rank-eco.rst``, and the rank choice that both the ECO
and its reference netlist hold in ``2026-12-25-rank-choice-built-once.rst``.

Release 1.2 is signed off with the release bars by run 5 below, from a clean
checkout of commit 12698e8:

.. code-block:: text

   SIGNOFF PASS hylia_drn_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Runs
----

#. ``make signoff THREADS=4 SIGNOFF_ARGS=--record`` from a clean checkout of
   commit d2be2e2, with the build folder empty. The flow rebuilt the release
   1.1 layout, whose final DEF equals that of the 1.1 release build byte for
   byte (md5 ``32da3df52d4f042d34071ee42872c431``), and applied the ECO. The
   sign-off command then stopped size and equiv, because ``make signoff`` did
   not build the patched copy's netlist (``files.synth``), and power and ir,
   because the power workload was named as at 1.1 while the ECO bench's runs
   carry ``+cases=``. The run was stopped. Commit 0e2c4f3 builds the netlist
   first and names the workload by its plusargs.
#. The same from commit 0e2c4f3, in the same folder, whose 1.1 stages did not
   change. LVS failed:

   .. code-block:: text

      FAIL  lvs          6 of 7 items passed, 841 s
              fail wells: 1 n-wells reach no tap (fill every row): 28.512,7.29 um

   The repairs after the fill was put back had left 360 empty sites among the
   new cells. The run was stopped, and commit 45d99c7 fills those gaps at the
   end of the ECO stage.
#. The same from commit 45d99c7, in the same folder. The ECO stage took
   438 s, the sign-off command 8,604 s at -j 4, and the own checks, run by
   ``make eco-checks`` in the same build, 1,334 s. Every group passed but
   equiv, whose proof left the next states of the four ``pred_rank_q`` flops
   undecided. The make target stopped at the command's failing verdict, so
   the own checks ran as a make call of their own, and all passed. The run
   wrote the ECO configuration's 40 figures into ``runs/signoff.csv``.

#. ``make signoff THREADS=4 SIGNOFF_ARGS=--release`` from a clean checkout of
   commit 9cb10b8 (the rank choice built once), in an empty build folder. The
   1.1 layout and the ECO came out as in the working build (final DEFs
   ``32da3df5...`` and ``c952485f...``). The run was stopped after 16 groups
   had passed, equiv among them (6 of 6 items), because the ECO stage's own
   report read -3.7 ps at SS, which fails the routed-slack check of CI.
   Commit 12698e8 swaps the drivers of the cut next-state nets to SLVT at the
   end of the ECO stage.
#. ``make signoff THREADS=4 SIGNOFF_ARGS=--release`` from a clean checkout of
   commit 12698e8, in an empty build folder. The flow rebuilt the release
   1.1 layout (final DEF md5 ``32da3df52d4f042d34071ee42872c431``, that of
   the 1.1 release build), the ECO stage took 546 s and gave +4.7 ps at SS
   and +9.4 ps hold at FF in its own report (final DEF md5
   ``41229e99efaa9d6e91fd33fb9f3b5cec``, the same as in the working build),
   and the sign-off command passed every group, the last after 6,340 s at
   -j 4. The make target then ran the own checks, which all passed (below).
   A CI run (``.ci/run``) from a clean checkout of the same commit, beside
   this run, passed in 3,035 s.

Runs 1 to 3 are kept as they were written; run 3 recorded the figures in
``runs/signoff.csv`` that run 5's record check compared with (42 of 42 items
within 2%). The ECO stage of run 3 repeated that of the working build exactly
(final DEF md5 ``ba5625ab1c72fef05f370b468e84c34c`` in both).

Run 3 ended as follows.

.. code-block:: text

   ERROR equiv        5 of 6 items passed, 2599 s
           error registers: 4 of 12309 registers' next states are undecided: u_rename_core.u_prep.pred_rank_q[0], u_rename_core.u_prep.pred_rank_q[1], u_rename_core.u_prep.pred_rank_q[2], u_rename_core.u_prep.pred_rank_q[3]
   PASS  rtl          7 of 7 items passed, 2067 s
           note: not a full proof: 26 of 38626 compare points rest on 20000 random cycles
   PASS  frozen       5 of 5 items passed, 509 s
   PASS  lvs          7 of 7 items passed, 684 s
   PASS  slack        54 of 54 items passed, 1879 s
   PASS  goals        10 of 10 items passed, 0 s
   N/A   record       40 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL hylia_drn_eco (not signed off): 28 passed; failed: equiv; not applicable: antenna, rebuilt, levels, faults, record

Every other group passed: lock, design, bench, coverage, mutants, gatesim,
size, structure, crossings, placement, macros, grid, routing, power, ir, drc,
corners, parasitics, clocks, electrical, sdc, constrained and exceptions.

The undecided points are the whole new logic: the proof's miter, after the
rest of the design was matched, holds only the four rank registers' cones
(4,166 AND nodes, 51 levels), and it ends at the prover's conflict limit. An
own try of a stronger prover on that miter (ABC's ``iprove``) had not decided
it after 15 minutes either. The two netlists are the patched copy's
synthesized netlist and the ECO'd layout's, whose popcount and compare logic
was synthesized alone with other settings, so their arithmetic differs in
structure. ``make eco-equiv`` proved the same two netlists equal with the
equivalence checker. The item stood in ``signoff/pending`` from commit afca9f3
until commit 9cb10b8, which builds the rank choice once for both netlists.

Run 5
-----

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 409 s
   PASS  equiv        6 of 6 items passed, 586 s
   PASS  slack        54 of 54 items passed, 1702 s
   PASS  rtl          7 of 7 items passed, 2105 s
           note: not a full proof: 37 of 38626 compare points rest on 20000 random cycles
   PASS  mutants      2 of 2 items passed, 3235 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       42 of 42 items passed, 0 s
   SIGNOFF PASS hylia_drn_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every group passed: lock, design, bench, coverage, mutants, gatesim, size,
equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing,
power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc,
constrained, exceptions, goals and record. The mutants' survivors are 92, 96
and 108 of release 1.1 (17 of 20 control mutants caught, 30 of 30 others).

Before and after
----------------

Release 1.2's column is run 5 and its own checks.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.1
     - Release 1.2
     - Source
   * - predicate bank stress loop (micro-ops per cycle)
     - 2.235
     - 3.330
     - bench, exhaust run
   * - loops of 1, 2, 3 predicate writers per group
     - 5.000, 5.000, 5.000
     - 5.000, 5.000, 5.000
     - bench, pred_loops run
   * - loops of 4 and 5 predicate writers per group
     - 2.912, 3.597
     - 3.034, 3.614
     - bench, pred_loops run
   * - workload
     - 5.000
     - 5.000
     - bench, workload run
   * - cells of the layout (fill and taps aside)
     - 132,536
     - 133,333
     - ``make check-slvt``
   * - cells added, removed, resized and moved by the ECO (fill aside)
     - \-
     - 797, 0, 136, 0
     - sign-off frozen
   * - SLVT share
     - 29.95%
     - 30.39%
     - ``make check-slvt``
   * - setup slack, worst at SS (sign-off)
     - +20.7 ps
     - +20.4 ps (the ECO's paths +21.5 ps)
     - sign-off slack
   * - hold slack, worst at FF (sign-off)
     - +7.5 ps
     - +7.5 ps
     - sign-off slack
   * - power at TT, workload window
     - 129.0 mW
     - 129.1 mW *(estimate)*
     - sign-off power
   * - idle over full load, standard cells and whole block
     - 8.11%, 7.67%
     - 8.13%, 7.68% *(estimate)*
     - ``make check-idle-power``
   * - static IR drop, VDD and VSS
     - 1.69%, 0.90%
     - 1.69%, 0.90% *(estimate)*
     - sign-off ir

ECO
---

The ECO stage's record of run 5 (``eco_rank.txt``), with the lists of added
and removed cells left out:

.. code-block:: text

   before ss_setup_ps 21.2 ss_hold_ps 25.2 ff_setup_ps 186.9 ff_hold_ps 8.3
   cut load net11051 reset net13309
   fill taken 10506 restored 7093 new 130
   nets_rerouted 4675
   fill gaps 391
   after ss_setup_ps 4.7 ss_hold_ps 25.2 ff_setup_ps 184.5 ff_hold_ps 9.4
   cells moved 0
   cells added 1318 removed 3413 resized 136, fill included

Sign-off's frozen group passed ports, pins, pin order, outline and clock tree
(5 of 5) and gave cells_added 797, cells_removed 0, cells_resized 136 (the
128 free-vector flops, the 4 rank flops and the 4 drivers of the cut
next-state nets, all to SLVT), cells_moved 0 and nets_rerouted 3,121; fill
does not count there, and the stage's own count of rerouted nets (4,675)
includes those that touch fill. The goals passed: stress loop 3.33 (at least
3.2), cells_moved 0, cells_added 797 (at most 1,280) and power 129.15 mW (at
most 135).

The own checks, run by ``make signoff`` after the verdict, all passed:
floorplan, SLVT share 30.39% of 133,333 cells (limit 32%), restore in 4
cycles, scan through all 16 chains (0.13% apart), four-state on the RTL and
the netlist, march in 671 cycles with every macro's status read back and the
stuck-bit run (macro 28 alone fails with bit 13 stuck at 1), idle power 8.13%
(3.603 over 44.299 mW) and 7.68% for the whole block (7.599 over 98.990 mW),
macro clock pins within 20.5 ps of the registers' mean at SS, 14.3 ps at FF
and 16.4 ps at TT, and the hand-off views (``check_views: PASS, 0 failures``).

Worst paths
-----------

The worst setup path of the block at SS in func mode (+20.4 ps, the same in
bist) runs from the input port ``cmt_free[0]`` to the enable of the clock gate
of the release register (``u_rename_core.u_release.u_gate.u_icg``), through
five cells: BUFx2 (the port buffer), NAND2x1, AND5x1, NAND2x1 and AO21x2, all
SLVT but the RVT port buffer. It is a path of release 1.1, which read +21.4 ps
in run 3. The ECO's own worst path (+21.5 ps) runs from ``free_q[12]`` of
predicate bank 1 to ``pred_rank_q[2]`` through 19 cells after the flop: the
ECO's inverter, the popcount (XNOR2 and XOR2 cells with two MAJ2), the
comparison and choice (NAND2, AOI21, AO21, NAND2, AO21x2, a BUFx12f of the
repair, AND2, OAI21, AOI21) and the AO32 of the load and reset selection, all
SLVT but the buffer; four of these cells are the repair's rebuilds
(``remap*``). The next ends are the restore register's read selects of
the checkpoint unit (+22.5 ps and up). In shift mode the worst setup is
+4.66 ns.

The worst hold path at FF (+7.5 ps, in every mode) is a scan path from
``u_count_int.count_high_q[19]`` (QN) to the SI pin of
``u_count_vec.count_low_q[46]``, with no cell between the two SDFHx1 flops.

Not run
-------

- The ECO'd layout was signed off only at 4 threads and one seed.
- ``runs/signoff.csv`` keeps the figures that run 3 recorded; run 5's record
  check found its 42 main figures within 2% of them, so they were not
  recorded again (the command refuses to record and release in one run).
- The flow's own report of the ECO stage reads +4.7 ps at SS, some 16 ps
  below sign-off's on the ECO's paths; ``2026-12-25-rank-choice-built-once.rst``
  says what was compared.
