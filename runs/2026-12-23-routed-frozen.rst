Routed layout of the frozen RTL
===============================

The layout was rebuilt after the outline was fixed at 200.502 x 133.650 um
and the flow's constraints gave the resets their early arrival (commit
cfe7c95), from synthesis to views with 4 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - Hold WNS at FF
   * - clock trees
     - +9.9 ps
     - +9.2 ps
   * - detailed route
     - -0.5 ps, TNS -0.5 ps
     - +5.4 ps
   * - ECO (2 nets changed, 0 router violations)
     - +0.1 ps
     - +5.4 ps

The worst end missed by 0.5 ps after routing, and the scripted ECO stage on the
routed database repaired it by resizing on two nets. Setup margin is thin, so
small changes of synthesis can move it by tens of picoseconds.

The project's own checks on this layout, with the routed netlist and its
extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-scan``
     - 16 chains of 767 or 768 flops, 0.13% apart, all shifted
   * - ``check-idle-power``
     - 8.88% (idle 3.829 mW over workload 43.139 mW, limit 15%)
   * - ``check-four-state-netlist``
     - 0 unknown control outputs in 1,733 core and 293 register-port cycles
   * - ``check-floorplan``
     - 0 failures
   * - ``make equiv`` on the routed netlist
     - equivalent, 45 s

The idle ratio rose from 3.10% on the placed netlist with ideal clocks to
8.88%, because the clock tree's own power (1.9 mW) runs in the idle window too.

Sign-off's slack group on this layout
-------------------------------------

``signoff run signoff/hylia_drn.toml --only slack -j 4`` (18 minutes):

.. code-block:: text

   FAIL  slack        54 of 55 items passed, 1074 s
           fail pending/hold/shift/*: nothing fails under the pending row hylia_drn:slack:hold/shift/*: remove the row
   figures: period_ns=0.851 setup_slack_ns=0.002017 hold_slack_ns=0.007819

Every timing item passed, the reset's shift-mode hold among them, and the only
failure was the pending row that the fix made stale, which was then removed.
