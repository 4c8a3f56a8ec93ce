===========
Release 1.6
===========

Release 1.6 corrects three rules of the specification. The RTL, the
constraints, the flow and the testbench are those of release 1.5, and the
layout is built again from them to the same final DEF.

Checkpoint release after redirects
==================================

The interface said that a checkpoint stays held up to 60 cycles after its
branch's report, plus one for each cycle in that time in which a redirect is
applied. The tail takes no report in an apply cycle. The reports wait in the
held count and are taken at the end of the first cycle without an apply, so
while a redirect is applied in every cycle no checkpoint is marked. When the
redirects stop, every held checkpoint is marked at once and released one per
cycle. The bound is now 60 cycles after the report or 66 cycles after the
last apply cycle, whichever is later. The plan's checkpoint section derives
both from the tail, the mark and the release, and the register section
derives its 45 ns and 52 ns from them.

A scratch bench around the block at W = 5, which is not part of the
project's tests, renamed 64 groups of one CBZ each with no commit, then gave
the commit reports and redirects below. The last release is counted in
edges from the edge that samples the last report.

.. list-table::
   :header-rows: 1
   :widths: 44 18 38

   * - Reports and redirects
     - Last release
     - Start sampled after that edge
   * - one per cycle in 0 to 63; log redirects to the 64th branch in 0 to 62
     - 67 (64 + 3 + 63)
     - refused at 50.0 ns, ran at 50.4 ns
   * - as above, redirects in 0 to 63
     - 68
     -
   * - eight per cycle in 0 to 7; no redirect
     - 60
     - refused at 44.2 ns, ran at 44.5 ns
   * - eight per cycle; one redirect in 0, applied in 2
     - 61
     - refused at 45.0 ns, ran at 45.3 ns
   * - eight per cycle; redirects in 0 to 7, the last applied in 9
     - 68
     - refused at 51.0 ns, ran at 51.3 ns

Every case meets the new bound, and the last row reaches it. The old
sentence gives 61 for the first row. A start sampled 45 ns and 52 ns after
the edge passes where the register section allows it, and the integration
notes' wait of 60 ns covers both. The first row is the case with which the
fault was reported, where a start sampled 51.05 ns after the edge was
refused. This bench runs that start at 50.4 ns, one ``clk`` cycle earlier,
and the difference was not traced.

Restart of rename after a second redirect
=========================================

The table of the plan's Restart of rename gave c + 6 + N for every second
redirect without refusals. When the first row to walk arrives in c + 3, as
for a second redirect in cycle 1, the hold ends in c + 5 + N, and the row
now says so. On the scratch bench a log redirect in cycle 0 and a checkpoint
redirect in cycle 1 that leaves nine rows to walk lowered ``rn_hold`` from
cycle 15.

The rules said that a row that is being read again after a refusal arrives
in c + 3. Such a row keeps arriving every other cycle, and one due in the
apply cycle is lost there and arrives in c + 4, where it is captured if the
walk register has room. The two cases with which the fault was reported
ran on the scratch bench as follows.

.. list-table::
   :header-rows: 1
   :widths: 50 16 17 17

   * - Case (W = 5)
     - Old rules
     - New rules
     - Block
   * - second checkpoint redirect in cycle 5, reports with destinations in
       cycles 1 to 4, 6, 10 to 14, 18 and 20 to 23
     - 22
     - 27
     - 27
   * - second checkpoint redirect in cycle 9, reports with destinations in
       cycles 2 to 10
     - 19
     - 20
     - 20

In the second case the walk register is still full in the apply cycle 11.
The row due there arrives in 13, after the register is freed in 12, and is
captured. The fault report gave 21 for its block in that case. This bench
gives 20, with and without commit reports that carry no destination in
cycles 11 to 25 and with up to eight reports per cycle, and the difference
was not traced.

A sweep on the scratch bench drew 2,000 second redirects of three kinds (the
same checkpoint, an older checkpoint, a log redirect that squashes more) in
cycles 1 to 16 after a checkpoint redirect that walks six rows or more, with
random commit reports with and without destinations. In 800 of them groups
were still arriving when the first redirect came. A short script applied the
corrected rules to each, and every first cycle with ``rn_hold`` low matched
the block's. 1,924 of them had the walk refused after the second redirect.

Sign-off
========

``make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--release`` ran in a
clean checkout of commit 5948ec6 with an empty build folder, which built the
layout to the final DEF of release 1.5 (md5 ``485be5dc...``), and then, on
commit 14bdec7 in the same checkout and build folder, signed it off. The
layout stages were up to date by their stamps, because no input of them
changed. Every own check passed (``check_views: PASS, 0 failures, bound 5.0
ps``, ``port_hold: PASS``, the march on the routed netlist, scan shift and
idle power), and the sign-off command gave::

   PASS  record       42 of 42 items passed, 0 s
   SIGNOFF PASS hylia_drn: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures are release 1.5's: setup +35.0 ps, hold +9.0 ps, 128.54 mW,
110,564 synthesized cells and 671 cycles for the march.

CI
==

``.ci/run`` from a clean checkout of commit 206bf91, with HOME unset and
alone on the machine, passed in 1,313 s. The layout targets ran beside the
function targets, as the Makefile runs them:

.. code-block:: text

   ci: final took 312 s
   ci: equiv-routed took 88 s
   ci: early took 515 s
   ci: unit-benches took 634 s
   ci: check-port-hold took 415 s
   ci: ci-routed took 818 s
   ci: signoff-function took 654 s
   ci: PASS in 1313 s

Not checked
===========

- The scratch bench and the sweep's script are not part of the project's
  tests, so these figures are not rerun by CI or ``make signoff``.
- The fault report's figures for its first case of the checkpoint release
  (a start refused at 51.05 ns) and its second case of the restart
  (``rn_hold`` low from 21) were not reproduced here. Both differ from this
  bench by one cycle.
- The sweep covered W = 5 alone.
