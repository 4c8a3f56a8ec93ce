Predicate bank rule for release 1.2
===================================

Release 1.2 keeps the rotation of the predicate rank of release 1.1 and leaves
it only for a bank that is short of free tags. When a group leaves RD, the
rotated bank is r plus the group's predicate-class count, mod 4, as in 1.1.
In the same cycle each bank's free tags are counted in its registered free
vector (``free_q``, pre-selected tags not counted), so the counts are one group
old. A bank is short when another bank holds more than 3 free tags more than
it (``SHORT_LIMIT``). If the rotated bank is short, r takes the bank with the
most free tags, ties to the lowest bank, and otherwise it takes the rotated
bank. Reset gives bank 0. The n-th predicate destination of a group takes bank
(r + n) mod 4. The integer and vector ranks are those of 1.1.

Rules compared
--------------

Each rule was put into its own copy of the patched RTL (the bank choice and
the predicate rank register of rename prepare) and run at W = 5 with:

.. code-block:: sh

   python3 scripts/run_bench.py --build DIR --threads 4 --only exhaust pred_loops workload

The stress loop is the predicate bank stress loop of the exhaust run. The
loops 1 to 5 are the ``pred_loops`` run, in which every rename group is one
iteration with that many predicate or flag writers (a PTRUE of P0 to P15 in
turn, then compares writing NZCV, then adds), 160 iterations each. Both run at
a commit latency of 24. In these runs the bench learned the first predicate
bank of every group instead of checking it, so that each rule could run to the
end. The 1.1 row is the release 1.1 RTL with the same bench. S is the short
limit.

.. list-table:: Micro-ops per cycle
   :header-rows: 1

   * - Predicate rank rule
     - Loop 1
     - Loop 2
     - Loop 3
     - Loop 4
     - Loop 5
     - Stress loop
     - Workload
   * - 1.1, r advances by the group's count
     - 5.000
     - 5.000
     - 5.000
     - 2.912
     - 3.597
     - 2.235
     - 5.000
   * - most free tags in the free vector, ties to the lowest bank (first proposal)
     - 5.000
     - 5.000
     - 3.630
     - 2.978
     - 3.614
     - 3.626
     - 5.000
   * - most free, counting the pre-selected tags
     - 5.000
     - 5.000
     - 3.630
     - 2.978
     - 3.597
     - 3.652
     - 5.000
   * - most free, counting the pre-selected tags that the group leaves
     - 5.000
     - 5.000
     - 3.841
     - 3.142
     - 3.681
     - 3.639
     - 5.000
   * - most free, ties from the bank after r
     - 5.000
     - 5.000
     - 4.098
     - 3.533
     - 3.698
     - 3.613
     - 5.000
   * - r advances by the count plus one
     - 5.000
     - 5.000
     - 2.912
     - 4.368
     - 2.677
     - 2.831
     - 5.000
   * - rotation as in 1.1, most free when the rotated bank is behind it (S = 0)
     - 5.000
     - 5.000
     - 3.897
     - 3.354
     - 3.698
     - 3.679
     - 5.000
   * - the same, behind by more than S = 2
     - 5.000
     - 5.000
     - 4.622
     - 3.105
     - 3.698
     - 3.502
     - 5.000
   * - S = 3 (chosen)
     - 5.000
     - 5.000
     - 5.000
     - 3.034
     - 3.614
     - 3.330
     - 5.000
   * - S = 4
     - 5.000
     - 5.000
     - 4.392
     - 3.081
     - 3.630
     - 3.341
     - 5.000
   * - S = 5
     - 5.000
     - 5.000
     - 5.000
     - 3.193
     - 3.681
     - 3.174
     - 5.000
   * - S = 6
     - 5.000
     - 5.000
     - 5.000
     - 3.180
     - 3.664
     - 3.126
     - 5.000
   * - S = 8
     - 5.000
     - 5.000
     - 5.000
     - 3.180
     - 3.664
     - 3.015
     - 5.000

The bench requires at least 3.2 in the stress loop and at least the 1.1 figure
in each of the five loops.

The rotation with S = 3 is chosen because it is the only rule tried that
meets every bar. It lowers none of the five loops or the workload against 1.1,
and it lifts the stress loop from 2.235 to 3.330, above 3.2. S = 5 to 8 also
keep the five loops, but their stress loop stays below 3.2.

Every rule that takes the most free bank for every group loses loop 3. The
counts are one group old, so the group after a move still sees the counts from
before the previous group's takes and starts in the same bank. The bank that
the rotation would have given is left unused, and loop 3, which needs nearly
the whole pool, drops from 5.000 to 3.630. Release 1.1 runs that loop at full
width only because a rotation by three places P0 to P15 and the flag tags
evenly over the banks.

The limit is narrow. S = 2 and S = 4 lose loop 3 again (4.622 and 4.392), so
the margin of the chosen rule rests on these loops alone.

Final run
---------

The patched bench checks the bank order of the predicate class against the
chosen rule. Its replay of the four predicate banks gives the counts, and the
rotated bank comes from the previous group's r and class-3 count. The check is
exact wherever the replay is. The first group after a redirect is learned from
its first predicate destination, because its rank may come from the group
renamed in cycle 0, and a group that follows a learned group without a
predicate destination is learned as well. The whole bench was run on the
patched RTL with Verilator:

.. code-block:: sh

   python3 scripts/run_bench.py --build DIR --threads 4

Every run passes, in 4.8 s of simulation (0.1 to 1.1 s a run, with about
62 s for the Verilator build before them).

.. list-table:: Patched bench on the patched RTL
   :header-rows: 1

   * - Run
     - Time
     - Groups with a checked predicate rank
     - Moved off a short bank
     - Learned after a redirect
   * - workload
     - 0.3 s
     - 465
     - 0
     - 0
   * - fusion
     - 0.1 s
     - 149
     - 0
     - 0
   * - crack
     - 0.2 s
     - 300
     - 0
     - 0
   * - moves
     - 0.2 s
     - 0
     - 0
     - 0
   * - redirect
     - 0.6 s
     - 1105
     - 93
     - 91
   * - exhaust
     - 1.1 s
     - 410
     - 48
     - 1
   * - pred_loops
     - 0.2 s
     - 800
     - 32
     - 0
   * - bist
     - 0.5 s
     - 51
     - 0
     - 2
   * - reset
     - 0.8 s
     - 208
     - 0
     - 0
   * - random, seed 1
     - 0.3 s
     - 1968
     - 264
     - 26
   * - random, seed 2
     - 0.5 s
     - 1993
     - 255
     - 27

The moves are counted in the replay, so they include ranks of groups that
carried no predicate destination. The figures match the S = 3 row of the
comparison:

.. code-block:: text

   bench: PASS +test=exhaust (1.1 s) ... flag_writer_uops_per_cycle 4.995 flag_loop_uops_per_cycle 3.330
   bench: PASS +test=pred_loops (0.2 s) pred_loop_1_uops_per_cycle 5.000 pred_loop_2_uops_per_cycle 5.000 pred_loop_3_uops_per_cycle 5.000 pred_loop_4_uops_per_cycle 3.034 pred_loop_5_uops_per_cycle 3.614
   bench: 11 passed, 0 failed

.. list-table:: Micro-ops per cycle, release 1.1 and 1.2
   :header-rows: 1

   * - RTL
     - Loop 1
     - Loop 2
     - Loop 3
     - Loop 4
     - Loop 5
     - Stress loop
     - Workload
   * - 1.1
     - 5.000
     - 5.000
     - 5.000
     - 2.912
     - 3.597
     - 2.235
     - 5.000
   * - 1.2
     - 5.000
     - 5.000
     - 5.000
     - 3.034
     - 3.614
     - 3.330
     - 5.000

The model takes the same rule. Its tests pass, and the eight sets of test
vectors come out of the generator byte for byte as they are, so none was
regenerated.

Checks seen to fail
-------------------

Each bad input was run with the patched bench in a copy of the patched tree.
The 1.1 RTL fails the bank order check in the redirect, exhaust, pred_loops
and both random runs, at the first group whose rotated bank is short:

.. code-block:: text

   ERROR cycle 351: lane 0, instruction 980 (tag 122 slot 4): class-3 tag 2 from bank 0, expected bank 1 (rotated bank 0, free tags 10 14 11 14 when the group before left RD)

With the check turned into learning, the 1.1 RTL fails the stress bar:

.. code-block:: text

   ERROR cycle 3841: exhaust: 2.235 micro-ops per cycle in the predicate bank stress loop, below 3.2

The bank choice with ties to the highest bank, and with a short limit of 2 or
4, fails the same five runs (the limit of 2 fails crack as well). The first
failing lines of the pred_loops run are:

.. code-block:: text

   ties to the highest bank
   ERROR cycle 351: lane 0, instruction 980 (tag 122 slot 4): class-3 tag 101 from bank 3, expected bank 1 (rotated bank 0, free tags 10 14 11 14 when the group before left RD)
   short limit 2
   ERROR cycle 349: lane 0, instruction 970 (tag 121 slot 2): class-3 tag 33 from bank 1, expected bank 0 (rotated bank 0, free tags 11 14 11 13 when the group before left RD)
   short limit 4
   ERROR cycle 351: lane 0, instruction 980 (tag 122 slot 4): class-3 tag 2 from bank 0, expected bank 1 (rotated bank 0, free tags 10 14 11 14 when the group before left RD)

The most free rule of the first proposal, with the check turned into learning,
fails the loop-3 bar:

.. code-block:: text

   ERROR cycle 727: pred_loops: 3.630 micro-ops per cycle in the 3-writer loop, below 5.000

Not run
-------

The rules of the comparison other than the chosen one were run only in the
exhaust, pred_loops and workload runs, and never checked for their own bank
order, since the bench checks only the chosen rule. Synthesis and timing of
the rules, and other seeds, loop lengths or commit latencies were not run.
