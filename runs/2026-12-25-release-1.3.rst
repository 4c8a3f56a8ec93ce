Release 1.3 sign-off
====================

Release 1.3 is the next base layout of the block. The predicate rank rule of
release 1.2 is part of the RTL (each bank's free tags counted by a balanced
tree), the whole layout is built again from synthesis in the same outline,
155 groups of spare cells stand on a 12 um grid for metal-only ECOs, and the
hand-off views hold a Liberty view of every mode at SS and FF. The testbench
(``tb/``, ``tests/cases/``) is release 1.2's, byte for byte.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 6 14 44 36

   * - Run
     - Commit
     - Command
     - Result
   * - 1
     - 44c7517
     - ``.ci/run`` from a clean checkout, HOME unset
     - FAIL: the rename unit bench was built without ``hy_pred_rank.sv``,
       which the merged RTL instantiates. The layout half passed in 940 s.
   * - 2
     - 2f735a6
     - ``.ci/run`` from a clean checkout, HOME unset, alone on the machine
     - PASS, ``ci: PASS in 1111 s``, 18 min 32 s for the whole script
   * - 3
     - 2f735a6
     - ``make signoff THREADS=4 SIGNOFF_ARGS=--release`` from a clean
       checkout
     - stopped at placement: the record check compares the main figures
       with ``runs/signoff.csv``, which still held release 1.1's, so the
       figures must be recorded first
   * - 4
     - e907cbc
     - ``make signoff THREADS=4 SIGNOFF_ARGS=--record`` from a clean
       checkout, build folder empty
     - SIGNOFF PASS, and every own check passed; 40 figures recorded (143 min)
   * - 5
     - 0991daf
     - ``make signoff THREADS=4 SIGNOFF_ARGS=--release`` from a clean
       checkout, build folder empty
     - ``SIGNOFF PASS hylia_drn: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``; the own checks after it had not finished when this record was committed

Run 2 took these times, from its log (the two halves ran side by side on 4
threads each):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Target
     - Half
     - Time
   * - ``model-test``, ``lint``, ``bench``
     - function
     - 12 s, 6 s, 8 s
   * - ``unit-benches``
     - function
     - 541 s
   * - ``signoff-function`` (lock, design, bench, coverage, mutants)
     - function
     - 544 s
   * - ``place`` (synthesis, floorplan, scan, placement with spares)
     - layout
     - 84 s
   * - ``check-floorplan``
     - layout
     - 8 s
   * - ``early``
     - layout
     - 465 s
   * - ``final`` (tree, routing, timing ECO, fill, GDS)
     - layout
     - 246 s
   * - ``check-power-sources``, ``check-slack``
     - layout
     - 2 s, 1 s
   * - ``equiv-routed`` (layout session and proof)
     - layout
     - 76 s
   * - whole ``make ci``
     -
     - 1,111 s

The function half took 1,111 s and the layout half 890 s, so CI meets its aim
of 30 minutes with about 11 minutes to spare. At release 1.1 the same checks
ran one after another in 2,221 s. The cuts are the two halves side by side,
the routed proof that waits for the netlist alone, and the march on the
routed netlist and the placed timing report, which ``make signoff`` runs.

Run 4
-----

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 508 s
   PASS  equiv        6 of 6 items passed, 787 s
   PASS  slack        54 of 54 items passed, 1846 s
   PASS  rtl          7 of 7 items passed, 2242 s
           note: not a full proof: 31 of 38627 compare points rest on 20000 random cycles
   PASS  gatesim      22 of 22 items passed, 2597 s
   PASS  mutants      2 of 2 items passed, 3469 s
   PASS  goals        13 of 13 items passed, 0 s
   N/A   record       40 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hylia_drn: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every group passed: lock, design, bench, coverage, mutants, gatesim, size,
equiv, rtl, structure, crossings, placement, macros, grid, routing, power,
ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc,
constrained, exceptions and goals. The 31 compare points of rtl that rest on
random cycles are free-vector flops of the integer banks. Equivalence and the
bench on the synthesized and final netlists passed with the spare cells in,
and so did the own four-state run. The goals passed: stress loop 3.33 (at
least 3.2), the loops of 1 to 5 predicate writers 5, 5, 5, 3.034 and 3.614
(at least 5, 5, 5, 2.912 and 3.597), power 127.85 mW (at most 135), and the
limits' own goals. The mutants' survivors are 92, 96 and 108, as since
release 1.1 (17 of 20 control mutants caught, 30 of 30 others).

The own checks, run by ``make signoff`` after the verdict, all passed:
floorplan with the spare grid, SLVT share, restore in 4 cycles, scan through
all 16 chains (0.13% apart, the 155 spare flops left out), four-state on the
RTL and the netlist (0 unknown control outputs in 1,733 core and 293
register-port cycles), march in 671 cycles with every macro's status read
back and the stuck-bit run (macro 28 alone fails with bit 13 stuck at 1),
idle power, macro clock pins within 21.3 ps of the registers' mean at SS,
10.7 ps at FF and 14.5 ps at TT, and the hand-off views
(``check_views: PASS, 0 failures, bound 5.0 ps``, six Liberty and six SDC
views).

Before and after
----------------

Release 1.2's column is its release run (the 1.1 layout with the ECO) and
its own checks; release 1.3's is run 4 and its own checks.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.2
     - Release 1.3
     - Source
   * - synthesized cells
     - 109,874 (two-part reference)
     - 109,746
     - sign-off size
   * - cells of the layout (fill and taps aside)
     - 133,333
     - 131,983, of them 2,015 spare cells
     - ``make check-slvt``
   * - standard-cell area
     - 17,108 um2
     - 16,928 um2
     - sign-off size
   * - utilization (cells and macros over the core)
     - 74.0% (computed from the two areas)
     - 73.6%
     - sign-off size
   * - SLVT share, with and without the spares
     - 30.39% (no spares)
     - 29.27% and 29.72% (none of the spares SLVT)
     - ``make check-slvt``
   * - setup, worst at SS, flow's own report
     - +4.7 ps (ECO stage)
     - +25.5 ps
     - flow, ``eco_slack.txt``
   * - setup, worst at SS, sign-off
     - +20.4 ps
     - +34.6 ps
     - sign-off slack
   * - hold, worst at FF, flow's own report
     - +9.4 ps (ECO stage)
     - +7.5 ps
     - flow, ``eco_slack.txt``
   * - hold, worst at FF, sign-off
     - +7.5 ps
     - +4.8 ps
     - sign-off slack
   * - free-vector to rank path, SS, flow and sign-off
     - +4.7 ps and +21.5 ps
     - +25.5 ps and +34.6 ps
     - flow rank report, sign-off slack
   * - power at TT, workload window
     - 129.1 mW
     - 127.9 mW *(estimate)*
     - sign-off power
   * - idle over full load, standard cells and whole block
     - 8.13%, 7.68%
     - 7.00%, 7.17% *(estimate)*
     - ``make check-idle-power``
   * - static IR drop, VDD and VSS
     - 1.69%, 0.90%
     - 1.69%, 0.90% *(estimate)*
     - sign-off ir
   * - spare groups and cells
     - none
     - 155 and 2,015 (178.5 um2)
     - ``make check-floorplan``
   * - CI time
     - 3,035 s beside a sign-off run
     - 1,111 s alone on the machine
     - CI logs

The power fell by 1.3 mW, mostly in the standard cells (42.95 mW over the
workload window in the idle-power check, against 44.30 mW at 1.2).

Cells by unit
-------------

The routed layout holds these cells by unit, counted by ``make unit-picture``
(a cell without a unit in its name takes that of its net neighbours, and the
spares count in no unit): front end 24,061, rename 93,125, recovery 8,784,
register port and BIST 926, macro wrappers 3,072, and 2,015 spare cells, in
all 131,983. The grouped synthesis of ``make cells`` gives 74,558 cells for
rename, 19,281 for the front end, 5,413 for recovery, 3,432 in the macro
wrappers, 549 in the register port, BIST, crossing and reset units and 2,253
at the top level (105,486 in all), before scan, the clock tree and repair.

Worst paths
-----------

The worst setup path of the block at SS (+34.6 ps in func and bist) is the
path from the predicate free vectors to the rank: from ``free_q[11]`` of
predicate bank 2 (SDFHx1, SLVT) to ``pred_rank_q[2]`` (SDFHx1, SLVT). The
flow's rank report of the same layout picks its own worst path of this kind,
from ``free_q[19]`` of the same bank, through 28 cells after the flop: ten
full adders, eight inverters, two NOR2, two AO32, an XOR2, an XNOR2, an
OAI21, an OA22, a NAND2 and a majority gate, 23 of them SLVT and 5 LVT. The next setup ends are ``head_seq_q[11]`` of
the rename log (+37.2 ps, from ``head_seq_q[0]``) and a vector reference
count (+40.1 ps, from the commit register). In shift mode the worst setup is
+4.72 ns.

The worst hold path at FF (+4.8 ps, in every mode) runs from the input port
``fe_group[22]`` through one cell, its port buffer (BUFx3, RVT, with 17 fF of
wire behind it), to ``u_fetch_in.group[22]`` (SDFHx1, RVT), which is clocked
through the group register's clock gate. The port's hold budget is 0 ps
against the reference register's early clock arrival. At SS the same path
holds +19.7 ps.

Not run
-------

- The own checks of run 5 had not finished when this record was committed.
  Run 4's own checks passed on the same layout (final DEF md5 ``421a2041...``
  in both runs).
- One seed and 4 threads only. The layout of run 4 equals the working
  build's byte for byte (final DEF md5 ``421a2041...``).
- No metal-only ECO was tried on the spares.
