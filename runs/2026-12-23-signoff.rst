First full sign-off run
=======================

``signoff run signoff/hylia_drn.toml -j 4`` ran on the routed layout of
commit 67fc2bf (the first routed layout, see ``2026-12-23-routed``), in func,
shift and bist at SS, TT and FF. The groups below had reported when this
record was written, after 58 minutes; the timing audits of the constraints
were still running.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  grid         7 of 7 items passed
   PASS  crossings    8 of 8 items passed
   PASS  lvs          7 of 7 items passed
   PASS  macros       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        14 of 14 items passed
   PASS  power        4 of 4 items passed
   PASS  coverage     3 of 3 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   FAIL  slack        51 of 54 items passed
           fail hold/shift/SS: -0.037546 ns (at least 0), rst_n to u_reset_core.first_q$_DFF_P_/D
           fail hold/shift/TT: -0.033484 ns (at least 0), rst_n to u_reset_core.first_q$_DFF_P_/D
           fail hold/shift/FF: -0.029153 ns (at least 0), rst_n to u_reset_core.first_q$_DFF_P_/D
   PASS  corners      14 of 14 items passed
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 10.221 % (at most 3), 71.5 mV at g_ckpt_ram[13].u_ram.u_macro (195.347, 17.664)
           fail drop/VSS: 16.2 % (at most 3), 113 mV at g_log_ram[4].u_ram.u_macro (195.347, 11.088)
   PASS  routing      5 of 5 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  rtl          5 of 6 items passed
           fail registers: 530 of 12502 registers' next states differ from the RTL: u_frontend.u_iq.data_ptr[1], ...

Setup is met in every mode and corner, and hold in func and bist.

Hold of the reset inputs in shift mode
--------------------------------------

In shift mode the sign-off command times ``rst_n`` against the clock trees
with an arrival of 0, and the first synchronizer stage sees it 37.5 ps too
early at SS. The flow's constraints had no hold check on the resets, so hold
repair never padded them. The flow now gives the resets their early arrival
in its own constraints (commit 6f1b471). A layout with that change was being
built when this record was written, and its slack was not yet judged.

Static IR drop
--------------

The drop is worst at the macro columns on the west and east edges and along
the south edge, and 4 to 15 mV over most of the logic.

.. list-table::
   :header-rows: 1

   * - Figure
     - VDD
     - VSS
   * - Worst drop, bumps 50 um apart
     - 10.2%
     - 16.2%
   * - Worst drop in standard cells
     - 41 mV
     - 75 mV
   * - Worst drop, VDD bumps 25 um apart (``--only ir``, same layout)
     - 8.3%
     - not judged (a feed point fell off the strap ends)

The power check gives each macro 3.3 mW from its Liberty view at the core
clock (102.4 mW for the 31 macros, against 42.8 mW for the standard cells),
three times the 1.0 mW per macro that the requirements give for IR analysis.
Each macro joins the grid only where the 0.12 um M5 straps cross its M4 supply
pins, about three crossings per rail, so most of the drop lies in that short
path and in the M5 to M7 straps over the columns. Denser bumps alone do not
close it. The next step is a macro grid with more M5 straps over each macro
and wider straps over the two columns. Not done in this run.

RTL comparison of the instruction queue
---------------------------------------

All 530 registers that differ or have no partner lie in the instruction queue
(529) and the fetch register behind ``fe_ready`` (1). The queue keeps its
occupancy, read position and counts in several equal codes, and synthesis forms
each register's next state from the nearer copy, which holds only from reset.
The equivalence check (``make equiv``) proves the synthesized and placed
netlists equal to the RTL from reset, and the sign-off command's own equiv
group passed. The registers are now listed under ``[[retimed]]``. The rtl
group takes about an hour and was not run again.
