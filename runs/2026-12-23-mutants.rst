Restart timing and the surviving mutants
========================================

The function checks of the sign-off command ran on commit cf0ec65 with
``signoff run signoff/hylia_drn.toml -j 4 --only bench,coverage,mutants``.
The draw is the one of the last full sign-off run, since the RTL has not
changed, and the mutant numbers below are that draw's.

.. code-block:: text

   PASS  bench        14 of 14 items passed, 85 s
   PASS  coverage     3 of 3 items passed, 93 s
   PASS  mutants      2 of 2 items passed, 554 s
     all      100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 1 set aside)
     control  85 % (at least 70), 17 of 20 caught (1 others proved equivalent)
     lines    100 % (at least 90), 1783 of 1783 covered
     branches 99.823 % (at least 90), 565 of 566 covered; not rtl/hy_bist.sv:118 (else)

.. list-table::
   :header-rows: 1

   * - Figure
     - Last full sign-off run
     - This run (cf0ec65)
   * - mutants caught, all modules
     - 29 of 30
     - 30 of 30
   * - mutants caught, control logic
     - 16 of 20
     - 17 of 20
   * - line and branch coverage
     - 100%, 99.823%
     - 100%, 99.823%

Cause and fix
-------------

The specification gave no exact cycle for the restart of rename after a
redirect, so a walk that read its rows a cycle late passed every run. The
recovery chapter now gives the restart cycle for each redirect kind, for the
walk with refusals, the trim and a second redirect (Recovery, restart of
rename), and the pipeline section gives the nine cycles through an empty
block. The reference model times a recovery in ``restart.recover``, and the
testbench checks both rules at the ports on every redirect and every group
that enters an empty block. Before the rules were written down, the model was
compared with the RTL over every redirect of the ten runs, from a copy of the
bench in the build folder that printed the recovery's internal signals, and
it gave the cycle of the first rename for all of them.

Mutant 109 (the refill term of integer bank 1 inverted) delays the refill of a
bank that commit refills while rename is idle, which costs one cycle at the
next group. The exhaust run now empties each integer bank, refills it while
rename is idle and sends groups after it, and the empty-block rule catches
the delay.

Each new check was seen to fail on a copy of the RTL changed by hand in the
build folder, and to pass on the real RTL, in Verilator and in the four-state
simulator (``make bench``, ten runs passed).

.. list-table::
   :header-rows: 1

   * - Change in the copy
     - Bench before (6d3b41f)
     - Bench after (cf0ec65)
   * - first walk read one cycle late (no read in the apply cycle)
     - 10 passed
     - 5 failed: redirect, exhaust, bist, random seeds 1 and 2
   * - refill term of integer bank 1 inverted (mutant 109)
     - 10 passed
     - 1 failed: exhaust

Survivors
---------

The three survivors can't change any output, for the reasons below. Mutant 0
survived the last full run and was set aside by the sign-off command's own
analysis in this one. Its reason is given as well.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Mutant
     - Reason
   * - 92
     - In the mutated netlist the stuck operand is lane 3's "three or more"
       bit in bit 3 of the first-level sum of lanes 4 and 3, in the term
       that stands for lane 4 holding nothing. When lane 4 holds an
       instruction (at least one micro-op), the term for lane 4 at one and
       lane 3 at two or more gives the same bit. When it holds none, lane 4
       is not present and is never taken, whatever its sum. That sum feeds
       only lane 4's take
   * - 96
     - A clock-gate enable of the log pointers stuck at 1. In every cycle in
       which the other terms are low (no group in RD, no apply, no commit,
       nothing held, the tail still) the registers behind the gate load
       their own values, so the stuck enable only costs power
   * - 108
     - A lane without destination is taken as one with a destination. Every
       compare that uses it also needs equal classes, the class decode finds
       no class for ``CLS_NONE``, and the map tables write nothing for
       ``CLS_NONE``, so the only effect is an open clock gate of the map
       tables, which costs power. The old tag of a micro-op without
       destination leaves rename as zero
   * - 0
     - The probe valid bits of the checkpoint trim follow the trim flag
       except in the squash and apply cycles of a redirect, which mask them
       anyway. A probe flag stuck at 1 therefore changes no act of the trim
       and only keeps the probe registers clocked

Not checked
-----------

The group that rename takes in cycle 0 of a redirect never reaches the port.
The bench tries every group that it may have been, and in these runs 21 of
the 155 judged recoveries had a single expected cycle (20 in the redirect
run, 1 in the exhaust run). The others matched one of two or more cycles, so
a restart one row late can pass there. Five recoveries were not judged (a
redirect that may meet the first rename of the last recovery, or no group
after it). A late restart after a stall of credits, log entries or tags (8
in the exhaust run) is excused without checking the cycle in which it ends.
The timeline tables were derived at W = 5 only. The full sign-off run and the
layout were not run for this record.

The new bench was also run on the synthesized netlist of the frozen RTL and on
the netlist of the frozen layout, from copies of the project's own build, with
``--only gatesim``.

.. code-block:: text

   PASS  gatesim      20 of 20 items passed, 411 s
