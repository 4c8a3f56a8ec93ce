Static IR drop: macro grid and bump array
=========================================

The first sign-off run (layout of commit 67fc2bf) failed static IR drop with
10.2% on VDD and 16.2% on VSS against a limit of 3%. The new grid and bump
array of commit 086034b pass sign-off's ir group with 1.75% and 1.34%.

Power
-----

Sign-off's power group counts the workload window (138.7 to 1840.7 ns of the
sustained run) at the typical corner.

.. list-table::
   :header-rows: 1

   * - Part
     - Power
   * - standard cells
     - 42.8 mW
   * - 31 macros, from their Liberty view
     - 102.4 mW (3.30 mW each)
   * - 31 macros, the specified 1.0 mW each
     - 31.0 mW
   * - total for IR
     - 176.1 mW

Of each macro's 3.30 mW, 3.18 mW is the clock pin's internal energy (1.345 pJ
on each of 2.35 x 10^9 edges a second), charged whether or not the macro is
accessed. The checkpoint macros' chip enable is high 42% of the cycles in the
window, and the log macros' is held high.

Where the drop was
------------------

The split was found with ``make ir-estimate`` (the router's grid analysis,
with sign-off's instance power and feed points) on the layout of 67fc2bf. Each
row solves the rails again with one group of layers given almost no
resistance. The estimate reads about 20% below sign-off (8.29% against
10.2% on VDD). The groups overlap, because a layer without resistance also
spreads current sideways, so their shares do not add.

.. list-table::
   :header-rows: 1

   * - Layers without resistance
     - VDD
     - VSS
   * - none
     - 8.29%
     - 14.88%
   * - M8, M9 and V8 (bumps to M8)
     - 4.95%
     - 5.01%
   * - V5 to V7, M6 and M7 (the stack over the macro columns)
     - 2.38%
     - 1.82%
   * - M5 and V4 (straps at the macro pins)
     - 4.90%
     - 8.40%
   * - M1 to M4 and V1 to V3 (rails and macro pins)
     - 6.69%
     - 11.28%

The worst drop lay at the macros of both columns, and most of it in the path
from the M4 supply pins of each macro up to M8, which was three 0.12 um M5
straps and one or two M6 and M7 straps of each rail per macro. The bumps gave
VDD 15 sites and VSS 8, and no VSS bump lay within 30 um of the south-east log
macros, where VSS dropped most.

Fix
---

- Each macro has a grid of its own (``flow/grid.tcl``): M5 straps of 0.504 um
  at a 2 um pitch joined to every M4 supply pin, M6 straps of 0.544 um at 2 um,
  and M7 straps of 0.544 um at 2.16 um joined to M8. The halos of stacked
  macros meet in the gap between them, so a column has one continuous grid.
- M8 and M9 carry nothing but supply, so their straps are 1.6 um wide and 1 um
  apart (62% of each layer), against 1.6 um at a 21.6 um pitch before.
- ``flow/bumps.tcl`` places the bump array from the outline: each rail on a
  35 um square grid, the VSS grid shifted by half a pitch in both directions
  and the array centred on the die, so that both rails get 24 bumps. Each
  16 um pad feeds every M9 strap of its rail under it, at points 2 um apart.
  Neighbouring bumps of the two rails are 24.7 um apart.

Trials
------

Each trial rebuilt the grid on the placed layout of 67fc2bf and solved both
rails with ``make ir-estimate`` (about a minute a trial).

.. list-table::
   :header-rows: 1

   * - Grid and bumps
     - VDD
     - VSS
   * - first grid, first feed points
     - 8.29%
     - 14.88%
   * - macro grid, M8 and M9 of 2 um at 6 um, 50 um bumps (12 a rail)
     - 3.76%
     - 3.47%
   * - the same, 40 um bumps (15 a rail)
     - 2.42%
     - 3.14%
   * - the same, with core M6 and M7 straps at twice the density
     - 2.22%
     - 2.82%
   * - the same grid as the second row, 35 um bumps (24 a rail)
     - 1.49%
     - 0.98%
   * - final grid, 35 um bumps, on the rebuilt layout of 086034b
     - 1.36%
     - 1.06%

Denser core straps on M6 and M7 gained little and would take signal tracks,
so the core keeps its M5 to M7 straps. The bump pitch moves the result most,
and 35 um is the assumption that the IR figure rests on. The integration
notes state it.

Sign-off result
---------------

``signoff run --only ir`` on the layout of 086034b (176.3 mW):

::

    drop/VDD: 1.7494 % (at most 3), 12.2 mV at g_log_ram[0].u_ram.u_macro (9.475, 5.28)
    drop/VSS: 1.3386 % (at most 3), 9.37 mV at g_ckpt_ram[14].u_ram.u_macro (195.347, 23.472)

The grid group passed on the same layout (7 of 7 items). Routing of that
layout had no router violation, and the flow's setup slack at SS was +10.8 ps.

Gated macro clocks
------------------

Gating each checkpoint macro's clock by its chip enable would save about
26 x 3.18 mW x 0.58 = 48 mW of the 176 mW in the workload, and nothing on the
log macros, whose enable is held high. It was not made, because the grid and
bump array meet the limit with margin and the change would reopen the frozen
RTL and the checkpoint read paths, whose macro clock would arrive one gate
later. It stays a way to lower the macros' power.
