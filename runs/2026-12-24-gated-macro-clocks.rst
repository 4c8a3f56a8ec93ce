Release 1.1: first layout with gated macro clocks
=================================================

This record covers the first layout of release 1.1, built from commit
a824fa9 (flow inputs unchanged since), in which each macro is clocked
through a clock gate of its own. It is a layout and a partial sign-off, not
the release run. The sign-off command has not yet run whole on it, so
release 1.1 is not signed off.

Cause and change
----------------

The power report of the release 1.0 sign-off run (``2026-12-24-release``)
gave 176.3 mW at TT over the workload window, 133.4 mW of it in the 31
macros. Each macro's clock pin hung ungated on ``clk`` and its Liberty view
charges 1.345 pJ on every transition, so the macros drew about 102 mW in the
idle window as well. The macro wrapper now clocks the macro through
``hy_clock_gate``, enabled by the macro's chip enable after the BIST select,
with ``scan_en`` as test enable. The clock-tree stage puts a BUFx4 between
each gate and its macro pin, places both beside the pin, and hangs the gate
on the tree net that brings the pin nearest the registers' mean arrival at
SS and FF.

Flow
----

``make final`` on 4 threads rebuilt everything from synthesis in about 6
minutes. Synthesis gave 111,100 cells (109,088 at 1.0) with 201 clock gates
kept, 24,623 of them SLVT (20,289 at 1.0), although only 31 gates were added.
Synthesis results move this much between small RTL changes, and the layout
took the extra SLVT cells without a timing miss.

.. code-block:: text

   cts: 31 macro clock gates taken off clk, each with a BUFx4_ASAP7_75t_L to its macro
   cts: round 4, macro clocks within 26.0 ps of the registers' mean at ss and ff, 0 moved
   cts: 31 macro clock gates behind 3 to 4 buffers, macro clocks within 26.0 ps of the registers' mean
   route: 0 router violations
   route: ss setup WNS 22.3 ps, TNS 0.0 ps, hold WNS 23.8 ps, TNS 0.0 ps
   route: ff setup WNS 184.2 ps, TNS 0.0 ps, hold WNS 8.5 ps, TNS 0.0 ps
   eco: nothing to repair, the routed database stands

A trial with a wire cost of 0.1 ps/um in place of 0.3 in the tap choice left
the macro pins within 31.2 ps, because moves between far taps oscillated, so
the setting stays at 0.3.

Sign-off groups run
-------------------

``signoff run --only slack,electrical,clocks,power`` on this layout (4
cores, 106 minutes, most of it in clocks):

.. code-block:: text

   PASS  power        4 of 4 items passed, 1147 s
   PASS  electrical   19 of 19 items passed, 1264 s
   PASS  slack        54 of 54 items passed, 1265 s
   PASS  clocks       24 of 24 items passed, 6390 s
   figures: power_mw=128.38 period_ns=0.851 setup_slack_ns=0.017511 hold_slack_ns=0.008478

``signoff run --early`` on the placed layout passed lock, placement,
exceptions, constrained and sdc (79,188 timed endpoints).

.. list-table:: Release 1.0 against this layout
   :header-rows: 1

   * - Figure
     - 1.0 (43db00a)
     - This layout
   * - power at TT over the workload window *(estimate)*
     - 176.3 mW
     - 128.4 mW (goal 135)
   * - setup slack, worst mode and corner
     - +19.7 ps
     - +17.5 ps
   * - hold slack, worst mode and corner
     - +8.3 ps
     - +8.5 ps
   * - synthesized cells
     - 109,088
     - 111,100
   * - SLVT share of placed logic cells
     - 26.92% of 130,146
     - 29.33% of 133,023 (limit 32%)

Macro clocks
------------

``make check-macro-clocks`` on the routed layout with its extracted
parasitics (the same RC at every corner) recorded each macro pin's arrival,
midway between early and late, against the registers' mean arrival.

.. list-table::
   :header-rows: 1

   * - Corner
     - Registers' mean
     - Macro pins against it
     - Worst clock-pin slew
   * - SS
     - 258.0 ps
     - -5.0 to +21.9 ps
     - 65.0 ps
   * - FF
     - 146.7 ps
     - -2.9 to +11.5 ps
     - 31.7 ps
   * - TT
     - 186.2 ps
     - within 14.9 ps
     - 43.7 ps (bound 60)

The gates sit 3 or 4 buffers below the root buffer of ``clk``, so each
macro pin is 5 or 6 cells below the port counting gate and buffer. Gate and
buffer together take 83 to 95 ps at SS and 43 to 48 ps at FF. The latest
pin is ``g_ckpt_ram[6]`` at SS. All 31 lie within the 40 ps skew bound.

Paths at the macros
-------------------

``make macro-paths`` in func mode, worst slack of each group:

.. list-table::
   :header-rows: 1

   * - Paths
     - SS
     - FF
   * - gate enable, setup
     - +75.8 ps
     - +452.7 ps
   * - gate enable, hold
     - +236.5 ps
     - +105.7 ps
   * - through the checkpoint read data, setup
     - +133.6 ps
     - +355.0 ps
   * - macro inputs, setup
     - +67.0 ps
     - +384.9 ps
   * - macro inputs, hold
     - +77.8 ps
     - +20.8 ps

The worst enable setup path runs from the BIST controller's ``u_bist.ce_q``
to the gate of ``g_ckpt_ram[25]`` (SS) and ``g_ckpt_ram[12]`` (FF), the
worst enable hold path from ``u_recovery_core.u_log.macro_ce_q[3]`` to the
gate of ``g_log_ram[3]``. The worst macro-input hold path at FF runs from
``u_recovery_core.u_log.macro_addr_q[24]`` to ``g_log_ram[4]``. The worst
path through the checkpoint read data ends at the wrapper's fail flag
(``g_ckpt_ram[24]`` at SS), not at the restore register, so the restore read
path's own slack is not yet named, only bounded below by +133.6 ps at SS.
The block's worst setup path (+17.5 ps) and worst hold path (+8.5 ps) lie
elsewhere. The setup margin is 2.2 ps below 1.0's +19.7 ps.

Power
-----

``make check-idle-power`` on the routed netlist with its SS parasitics and
the TT views, and the same script on the release 1.0 layout's netlist and
activity (``build`` of the 1.0 release run) for the first column:

.. list-table::
   :header-rows: 1

   * - Group, mW
     - 1.0 workload
     - 1.0 idle
     - 1.1 workload
     - 1.1 idle
   * - sequential
     - 15.015
     - 0.439
     - 15.111
     - 0.449
   * - combinational
     - 19.921
     - 1.411
     - 19.966
     - 1.603
   * - clock
     - 8.828
     - 1.875
     - 8.390
     - 1.267
   * - standard cells
     - 43.763
     - 3.722
     - 43.468
     - 3.319
   * - of which macro clock gates and buffers
     - 0.527 (buffers only)
     - 0.527
     - 0.314
     - 0.013
   * - macros *(estimate)*
     - 102.363
     - 101.986
     - 54.691
     - 3.996
   * - whole block *(estimate)*
     - 146.126
     - 105.709
     - 98.159
     - 7.315

Standard cells: 8.51% at 1.0, 7.64% now (limit 15%). Whole block: 72.34% at
1.0, which the check fails as expected, and 7.45% now (goal 15%). These
figures leave out the 1.0 mW a macro that sign-off adds for IR, so they are
below sign-off's power.

IR drop
-------

``make ir-estimate`` with this layout's power from the sign-off power group
(128.4 mW, with 1.0 mW added a macro) gave these worst drops by the router's
grid analysis. The estimate read about 20% below sign-off's ir at 1.0, and
sign-off's ir has not run on this layout.

.. list-table::
   :header-rows: 1

   * - Bump pitch
     - VDD
     - VSS
   * - 35 um (the layout's feed points)
     - 1.32%
     - 0.70%
   * - 50 um (``IR_BUMP_PITCH=50``)
     - 2.92%
     - 3.05%

At 50 um the VSS rail is over the 3% limit by the estimate already, so the
coarsest pitch that keeps the limit lies between 35 and 50 um, and only 35 um
is shown to hold it. The grid stays as it is.

Own checks
----------

On the final DEF and the views' netlist: ``check-floorplan``,
``check-slvt`` (29.33%), ``check-restore`` (4 cycles), ``check-scan`` (16
chains, 0.13% apart, every chain shifted), ``check-four-state`` and
``check-four-state-netlist`` (no unknown control output),
``check-march-netlist`` (31 of 31 macros pass in 671 core cycles, and macro
28 alone fails with bit 13 stuck) and ``check-idle-power`` passed. The
two-state bench passed its 10 runs, and the model tests and unit benches
passed.

Not run
-------

- The whole sign-off command, so gatesim, equiv, rtl, crossings, DRC, LVS, IR, goals and record have not been judged on this
  layout. ``runs/signoff.csv`` still holds the 1.0 figures, whose power of
  176.3 mW this layout no longer meets within 2%.
- ``check-views`` and the integration notes' figures for the new layout.
- Sign-off's ir group at the 35 um bump array.
- The restore register's own read path, which the report above does not
  single out.
