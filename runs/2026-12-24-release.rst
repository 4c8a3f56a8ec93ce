Release 1.0: sign-off with the release bars
===========================================

This record covers the sign-off of release 1.0. Two full runs of the
sign-off command judged the same layout:

- ``make signoff THREADS=4 SIGNOFF_ARGS=--record`` from a clean checkout of
  commit 8570946, with the build folder empty (run on 2026-12-23, 155 minutes
  wall time, the sign-off command about 133 of them). Its figures are the
  committed ``runs/signoff.csv``.
- ``make signoff THREADS=4 SIGNOFF_ARGS=--release`` from a clean checkout of
  commit 43db00a, with the build folder empty (run on 2026-12-24: flow and
  views 7.5 minutes, the sign-off command 2 hours 1 minute at -j 4, the own
  checks 15 minutes, 2 hours 23 minutes in all). Commit
  43db00a adds the record of the first run and tool notes to 8570946, and
  changes no input of the flow.

The flow of the second run rebuilt the layout from synthesis in about 5
minutes on 4 threads, from the flow inputs of 086034b, which both commits
keep. Its routed timing equals that of the 086034b row in the run table (SS
setup +10.8 ps, FF hold +9.3 ps at the flow's own last report). It printed
109,088 cells from synthesis, 167 clock gates behind 2 to 7 buffers, 31
macros hung on the ``clk`` tree within 19.8 ps of the registers' mean
arrival, no router violation, and an ECO stage with nothing to repair. The README picture, drawn
again from this run's final DEF by ``scripts/unit_picture.py``, came out
byte for byte equal to the committed one.

Verdicts
--------

The first run ended with:

.. code-block:: text

   SIGNOFF PASS hylia_drn: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The second run printed these lines (its long line of figures left out, and
the build folder's path shortened):

.. code-block:: text

   signoff 1.6d: hylia_drn (block, asap7); logs in build/signoff/hylia_drn
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 52 s
   PASS  placement    4 of 4 items passed, 70 s
   PASS  structure    7 of 7 items passed, 82 s
           note: latches that are listed: 1
   PASS  design       14 of 14 items passed, 103 s
   PASS  grid         7 of 7 items passed, 148 s
   PASS  crossings    8 of 8 items passed, 222 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: other/rst_n
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  coverage     3 of 3 items passed, 550 s
           note: 5 points in constant functions, or in code that constants switch off, are not counted
   PASS  lvs          7 of 7 items passed, 570 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_64x28
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  equiv        6 of 6 items passed, 973 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  bench        14 of 14 items passed, 1559 s
   PASS  macros       7 of 7 items passed, 1679 s
   PASS  parasitics   3 of 3 items passed, 1873 s
   PASS  electrical   19 of 19 items passed, 1873 s
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        54 of 54 items passed, 1877 s
           note: paths that touch fakeram7_64x28 are estimates: the timing views are typical only
   PASS  corners      14 of 14 items passed, 1879 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  routing      5 of 5 items passed, 1935 s
   PASS  rtl          7 of 7 items passed, 2162 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
           note: not a full proof: 8 of 38595 compare points rest on 20000 random cycles (u_frontend.u_iq.slot_count_q[0][6], u_frontend.u_iq.slot_count_q[1][6], u_frontend.u_iq.slot_count_q[2][6] and 5 more)
   PASS  power        4 of 4 items passed, 2268 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: activity is counted from 138.713 to 1840.71 ns of the run's 4015.02
           note: the power of fakeram7_64x28 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  ir           2 of 2 items passed, 2512 s
           note: static, with ideal supplies: VDD at the 627 points of power.sources; VSS at the 693 points of power.sources
   PASS  gatesim      20 of 20 items passed, 2831 s
   PASS  drc          3 of 3 items passed, 2942 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_64x28
           note: the deck ran on 59 of the die's 294 windows; --seed draws others
           note: 68452 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 3596 s
           note: all: set aside by rule, without proof, and redrawn: 0. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 92 (control): rtl/hy_iq.sv:96: u_frontend.u_iq.lane_count[8] stuck at 0 in 'sum[k] | (a[i] & b[k-i])', in the logic of u_frontend.u_iq.lane_sum
           note: survivor 96 (control): rtl/hy_rename_log.sv:110: 'held_q != '0' stuck at 1, in the logic of u_recovery_core.u_log.pointer_enable
           note: survivor 108 (control): rtl/hy_rename_prep.sv:133: 'dst_cls[i] != CLS_NONE' stuck at 1, in the logic of u_rename_core.u_prep.has_dst
   PASS  exceptions   3 of 3 items passed, 7271 s
   PASS  clocks       24 of 24 items passed, 7272 s
   PASS  constrained  26 of 26 items passed, 7272 s
   PASS  sdc          33 of 33 items passed, 7273 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       37 of 37 items passed, 0 s
   SIGNOFF PASS hylia_drn: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures
-------

The figures of the release run equal those of ``runs/signoff.csv`` (the
record check passed 37 of 37 items within 2%). The ones that answer a target
or describe the layout:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - setup slack, func and bist, SS / TT / FF
     - +19.7 / +136.8 / +189.8 ps
   * - setup slack, shift, SS
     - +4,695.6 ps
   * - hold slack, every mode, SS / TT / FF
     - +21.6 / +16.2 / +8.3 ps
   * - worst slew and capacitance, SS
     - 0.237 ns at a hold buffer's input (limit 0.32), 8.7 fF (limit 23.0)
   * - timed endpoints, exceptions
     - 79,095 endpoints; 8 exceptions covering 180 endpoints
   * - static IR drop (estimate)
     - VDD 1.749% (12.2 mV at ``g_log_ram[0]``), VSS 1.339% (9.37 mV at
       ``g_ckpt_ram[14]``)
   * - power at TT over the workload window (estimate)
     - 176.3 mW: macros 133.4, sequential 14.9, combinational 19.4, clock
       8.6; leakage 4.5 of the total
   * - workload window
     - 138.7 to 1,840.7 ns of the sustained run (1,702 ns)
   * - bench
     - 5.000 micro-ops per cycle sustained, 5 with slow credits, 4.686 with
       cracking, 2.235 in the flag loop; march 671 cycles
   * - coverage
     - lines 100% (1,783), branches 99.82% (565 of 566; the missed one is
       the ``else`` at line 118 of the BIST controller)
   * - mutants
     - 30 of 30 over all modules, 17 of 20 in control logic (survivors 92,
       96 and 108)
   * - cells
     - 109,057 counted by sign-off's size check (109,088 by synthesis),
       12,278 registers; 130,146 placed logic cells at routing
   * - area
     - die 28,259 um2 (204.8 x 138.0 um), core 26,797 um2, standard cells
       16,807 um2
   * - wire length
     - 1.061 m

Worst paths
-----------

The worst setup path at SS (func and bist alike, +19.7 ps) runs from
``u_rename_core.u_prep.move_arch_q[68]`` to
``u_rename_core.g_vec_bank[5].u_bank.free_q[11]``: 29 SLVT logic cells
between an LVT launching flop and an RVT capturing one, 748 ps from the
launching clock edge at the flop to the data pin, against the 851 ps period. What limits it
besides its depth is the clock: the launching flop sits behind rename's
preparation clock gate, two buffers below the root and three after the gate,
and its clock arrives at 294.7 ps, while the capturing flop's arrives at
262.5 ps, so the path loses 32 ps to skew. The next two paths (+20.2 ps from
the map table into an integer free-list bank, +20.4 ps inside a predicate
bank) end in the free lists too.

The worst hold path at FF (+8.3 ps, every mode) runs between two entries of
the front end's instruction queue, ``g_bank[5].g_row[1].entry_q[62]`` to
``g_bank[7].g_row[3].entry_q[32]``. The next two (+8.6 and +8.8 ps) run from
the recovery walk's registers into rename's counters and release stage. The
flow's hold margin holds them all above the 8 ps uncertainty that the
constraints add.

Own checks
----------

``make signoff`` ran the project's own checks after the sign-off command,
on the final DEF, the views' netlist and its SS parasitics. Each passed:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Check
     - Result
   * - ``check-floorplan``
     - every item passes: outline 200.502 x 133.650 um, 62.00% at the
       floorplan, two macro columns of 16 and 15, 1,168 pins on their edges,
       no signal above M7, 16 chains of 767 to 768 flops (0.13% apart),
       ``scan_en`` to all 12,278 SE pins through 737 cells
   * - ``check-slvt``
     - 26.92% of 130,146 cells (RVT 48.82%, LVT 24.26%), limit 32%
   * - ``check-restore``
     - 4 cycles at worst in nine runs (random, full and restore, three seeds
       each), limit 4
   * - ``check-scan``
     - every chain shifted through on the netlist in 896 cycles; chains 0 to
       5 hold 768 flops and deliver true data, 6 to 15 hold 767 and deliver
       the complement; chain 0 has the one lockup latch
   * - ``check-four-state``, ``check-four-state-netlist``
     - 0 unknown control outputs in 1,733 core and 293 register-port cycles
       after reset, on the RTL and on the netlist
   * - ``check-march-netlist``
     - clean run: 31 of 31 macros pass, ``bist_fail`` low, 671 core cycles
       from the acknowledge of the ``BIST_CTRL`` write (limit 1,000); stuck
       run (bit 13 of macro 28, ``g_log_ram[2]``, held at 1 in the bench's
       model): macro 28 alone reads fail, ``BIST_FAIL0`` = 0x10000000,
       ``bist_fail`` rises with ``bist_done``
   * - ``check-idle-power``
     - 8.51%: idle 3.722 mW over full load 43.763 mW of standard-cell power
       at SS with the SS parasitics (limit 15%)
   * - ``check-views``
     - PASS, 0 failures within the 5 ps bound (below)

Idle power
~~~~~~~~~~

The windows are the bench's: full load from 138.7 to 1,840.7 ns of the
sustained run (5.000 micro-ops per cycle), idle from 2,227.9 to 4,015.0 ns,
with the clock running and no groups or redirects. The activity comes from
the netlist run without delays, so glitches are left out. 15 of 528,986 cell
pins were not annotated in either window.

.. list-table::
   :header-rows: 1

   * - Window
     - Sequential
     - Combinational
     - Clock
     - Standard cells
   * - full load
     - 15.015 mW
     - 19.921 mW
     - 8.828 mW
     - 43.763 mW
   * - idle
     - 0.439 mW
     - 1.411 mW
     - 1.875 mW
     - 3.722 mW

The macros (about 102 mW in both windows, from their typical-only model) are
left out, as the target counts standard cells only. The macro clocks are not
gated, so closure changed nothing there. The layout of commit cfe7c95, before
the macro grid, read 8.88% (``2026-12-23-march-netlist``).

Views
~~~~~

``make views`` wrote every hand-off view from the final database, each
corner's Liberty and each mode's constraints in a session of its own. The
Liberty views at a top level, with the SDC views' budgets, against the block
timed with its own constraints:

.. list-table:: Worst difference of one port, Liberty view against the block
   :header-rows: 1

   * - Corner
     - Inputs
     - Outputs
     - Worst slack at the top
   * - SS
     - -1.3 to +1.0 ps
     - -1.9 to +1.1 ps
     - +23.8 ps setup, dispatch outputs
   * - FF
     - -1.4 to +1.1 ps
     - -1.6 to +1.1 ps
     - +8.9 ps hold, fetch inputs

Three setup figures are explained by the check (the resets and
``scan_in[0]``, whose bounds ignore clock latency, which the model's setup
arc holds). The block's own timing takes up to 45.2 ps at SS (dispatch output
setup at ``disp_uop[237]``) and 10.8 ps at FF (``bist_fail``) of clock
reconvergence credit at its ports, which the plain numbers of the views
leave out; without it the worst output setup at SS is +25.1 ps.

The netlist view timed in OpenSTA with the SPEF view, against the block in
the layout tool, is reported and not judged. It differs by up to +10.8 ps
at the register-port inputs at SS (setup, ``rp_addr[1]``, with 2.18 ns of
slack) and +8.8 ps at the redirect inputs (hold, ``rdr_target[5]``), and by
at most 0.4 ps elsewhere. The earlier views record traced such differences
to the two timers' delays of ``AO332x1`` and ``OA332x1`` arcs; this run's
ports were not traced again.

What was not run
----------------

- The sign-off command's DRC ran on 59 of the die's 294 windows, as it draws
  them; the router's own check reported no violation on the whole die.
- Every figure that touches the macros rests on fakeram7_64x28's typical-only
  model: timing of paths through the macros, power and the IR drop are
  estimates.
- The march test and the four-state and scan runs on the netlist run without
  delays.
