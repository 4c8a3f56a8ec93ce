Release 1.2 sign-off
====================

This record covers the sign-off of release 1.2, in which the predicate rank
leaves a rotated bank that is more than 3 free tags short, built as an ECO on
the routed database of release 1.1. The rule and the rates that chose it are
in ``2026-12-24-predicate-bank-rule.rst``, and the ECO stage's trial layouts
in ``2026-12-24-predicate-rank-eco.rst``.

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

The ECO stage of the last run repeats that of the working build exactly: its
final DEF has md5 ``ba5625ab1c72fef05f370b468e84c34c`` in both.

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
structure. ``make eco-equiv`` proves the same two netlists equal with the
equivalence checker. The item stands in ``signoff/pending`` since commit
afca9f3; with that row the run's verdict would be OPEN.

Before and after
----------------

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
     - 133,289
     - ``make check-slvt``
   * - SLVT share
     - 29.95%
     - 30.41%
     - ``make check-slvt``
   * - setup slack, worst at SS (sign-off)
     - +20.7 ps
     - +21.4 ps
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

.. code-block:: text

   cut load net11051 reset net13309
   fill taken 10164 restored 6844 new 145
   fill gaps 360
   cells moved 0
   before ss_setup_ps 21.2 ss_hold_ps 25.2 ff_setup_ps 186.9 ff_hold_ps 8.3
   after ss_setup_ps 12.5 ss_hold_ps 25.2 ff_setup_ps 185.2 ff_hold_ps 9.4

Sign-off's frozen group passed ports, pins, pin order, outline and clock tree
(5 of 5) and gave cells_added 753, cells_removed 0, cells_resized 132 and
cells_moved 0; fill does not count there. The own checks, ``make eco-checks``
in the same build after the sign-off command, all passed: floorplan, SLVT
share 30.41% of 133,289 cells, restore in 4 cycles, scan through all 16
chains, four-state on the RTL and the netlist, march in 671 cycles with every
macro's status read back and the stuck-bit run, idle power 8.13% and 7.68%,
macro clock pins within 20.5 ps of the registers' mean at SS and 14.3 ps at
FF, and the hand-off views (``check_views: PASS, 0 failures``).

Worst paths
-----------

The worst setup path of the block at SS in func mode (+21.4 ps, the same in
bist) runs from the input port ``cmt_free[0]`` to the enable of the clock gate
of the release register (``u_rename_core.u_release.u_gate.u_icg``), through
five cells: BUFx2 (the port buffer), NAND2x1, AND5x1, NAND2x1 and AO21x2, all
SLVT but the RVT port buffer. The next ends are the restore register's read
selects of the checkpoint unit (+22.7 ps and up). The ECO's own worst path,
from ``free_q[29]`` of predicate bank 0 to ``pred_rank_q[1]``, has +28.6 ps.

The worst hold path at FF (+7.5 ps, in every mode) is a scan path from
``u_count_int.count_high_q[19]`` (QN) to the SI pin of
``u_count_vec.count_low_q[46]``, with no cell between the two SDFHx1 flops.

Not run
-------

- The run with the release bars (``--release``) was not made: the command
  refuses to record and release in one run, ``runs/signoff.csv`` had no rows
  for the ECO configuration before this run, which recorded them, and the
  equiv item is open, which the release bars do not allow.
- The build folder was emptied before the first of the three runs only; the
  second and third reused its release 1.1 stages, whose inputs did not
  change, and redid the ECO stage.
- The ECO'd layout was signed off only at 4 threads and one seed.
