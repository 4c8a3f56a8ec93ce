Release 1.1: gated macro clocks, sign-off with the release bars
===============================================================

This record covers the sign-off of release 1.1, in which each macro is
clocked through a clock gate of its own, enabled by its chip enable. The
cause is the power report of the release 1.0 run (``2026-12-24-release``):
176.3 mW at TT over the workload window, 133.4 mW of it in the 31 macros,
whose clock pins hung ungated on ``clk``. The first layout and its partial
sign-off are in ``2026-12-24-gated-macro-clocks``.

Runs
----

#. ``make signoff THREADS=4 SIGNOFF_ARGS=--release`` from a clean checkout
   of commit a771e4e stopped at once: the sign-off command refuses
   ``--record`` together with ``--release`` (``SIGNOFF ERROR: CI and releases
   compare figures with the record; write it in a run of your own``).
#. ``make signoff THREADS=4 SIGNOFF_ARGS=--release`` from a clean checkout
   of commit 20bdff0, and ``make signoff THREADS=4`` from a second clean
   checkout of the same commit, side by side. Both failed crossings, 7 of 8
   items: ``rp_rst_n to u_reset_rp.first_q: stage 1 of 2 must feed one
   flip-flop of its own clock and nothing else, and feeds scan_lockup_0_0,
   u_reset_rp.second_q``. The scan stitch had made the reset synchronizer's
   first stage the last ``rp_clk`` flop of chain 0, in front of the lockup
   latch. Both runs were stopped: the second at once, the release run after
   it had passed every group but those still waiting on the constraint
   audit (bench, coverage, equiv, lvs, rtl, slack, electrical, corners,
   parasitics, macros, power, ir and the rest of the early groups). With
   the two runs side by side, free memory fell to 4.4 GB of 47.
#. Commit b365f62 keeps a synchronizer's first stage off the end of its
   domain's run in a chain, as it already did at a chain's end. The new scan
   order moved the whole placement, and the flow's routed setup slack fell
   to +6.8 ps at SS (from +22.3). Commit 7b43241 has both setup repairs keep
   15 ps in hand (``SETUP_MARGIN``), which gave +21.2 ps at SS in the flow's
   report and +20.7 ps at sign-off.
#. ``signoff run --record --only size,placement,design,routing,power,parasitics,slack``
   on that layout, in the working build, renewed the nine figures that those
   groups give in ``runs/signoff.csv`` (commit 9861516). The wire length
   had grown 3.5%, past the record check's 2%. The other figures (bench,
   endpoints and exceptions) keep their earlier values, which the release
   run's record check compares.
#. ``make signoff THREADS=4 SIGNOFF_ARGS=--release`` from a clean checkout
   of commit 9861516, with the build folder empty: flow and views 8 minutes, the sign-off command 2 hours 10 minutes at -j 4, the own checks 22 minutes, 2 hours 41 minutes in all. Its
   final DEF equals that of the working build byte for byte (md5). No run
   without the release bars was made on this layout; the release bars are
   the stricter of the two.

The flow of the release run rebuilt the layout from synthesis in about 8
minutes on 4 threads. It printed 111,100 cells and 201 clock gates from
synthesis (109,088 at 1.0), 24,623 of them SLVT; no router violation; and an
ECO stage with nothing to repair:

.. code-block:: text

   cts: 31 macro clock gates taken off clk, each with a BUFx4_ASAP7_75t_L to its macro
   cts: 31 macro clock gates behind 4 to 6 buffers, macro clocks within 18.3 ps of the registers' mean
   route: 0 router violations
   eco: ss setup WNS 21.2 ps, TNS 0.0 ps, hold WNS 25.2 ps, TNS 0.0 ps
   eco: ff setup WNS 186.9 ps, TNS 0.0 ps, hold WNS 8.3 ps, TNS 0.0 ps

Verdict
-------

The release run printed these lines (its long line of figures left out, and
the build folder's path shortened):

.. code-block:: text

   signoff 1.6d: hylia_drn (block, asap7); logs in build/signoff/hylia_drn
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 77 s
   PASS  placement    4 of 4 items passed, 82 s
   PASS  structure    7 of 7 items passed, 95 s
           note: latches that are listed: 1
   PASS  grid         7 of 7 items passed, 116 s
   PASS  design       14 of 14 items passed, 117 s
   PASS  macros       7 of 7 items passed, 236 s
   PASS  crossings    8 of 8 items passed, 337 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: other/rst_n
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  bench        14 of 14 items passed, 371 s
   PASS  lvs          7 of 7 items passed, 518 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_64x28
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  equiv        6 of 6 items passed, 858 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  coverage     3 of 3 items passed, 1212 s
           note: 5 points in constant functions, or in code that constants switch off, are not counted
   PASS  parasitics   3 of 3 items passed, 1763 s
   PASS  electrical   19 of 19 items passed, 1763 s
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        54 of 54 items passed, 1767 s
           note: paths that touch fakeram7_64x28 are estimates: the timing views are typical only
   PASS  corners      14 of 14 items passed, 1768 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  power        4 of 4 items passed, 1906 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: activity is counted from 138.713 to 1840.71 ns of the run's 4015.02
           note: the power of fakeram7_64x28 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  rtl          7 of 7 items passed, 1953 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
           note: not a full proof: 8 of 38626 compare points rest on 20000 random cycles (u_frontend.u_iq.slot_count_q[0][6], u_frontend.u_iq.slot_count_q[1][6], u_frontend.u_iq.slot_count_q[2][6] and 5 more)
   PASS  ir           2 of 2 items passed, 2309 s
           note: static, with ideal supplies: VDD at the 627 points of power.sources; VSS at the 693 points of power.sources
   PASS  routing      5 of 5 items passed, 3026 s
   PASS  gatesim      20 of 20 items passed, 3063 s
   PASS  drc          3 of 3 items passed, 3177 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_64x28
           note: the deck ran on 59 of the die's 294 windows; --seed draws others
           note: 71375 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 3838 s
           note: all: set aside by rule, without proof, and redrawn: 0. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 92 (control): rtl/hy_iq.sv:96: u_frontend.u_iq.lane_count[8] stuck at 0 in 'sum[k] | (a[i] & b[k-i])', in the logic of u_frontend.u_iq.lane_sum
           note: survivor 96 (control): rtl/hy_rename_log.sv:110: 'held_q != '0' stuck at 1, in the logic of u_recovery_core.u_log.pointer_enable
           note: survivor 108 (control): rtl/hy_rename_prep.sv:133: 'dst_cls[i] != CLS_NONE' stuck at 1, in the logic of u_rename_core.u_prep.has_dst
   PASS  exceptions   3 of 3 items passed, 7790 s
   PASS  clocks       24 of 24 items passed, 7791 s
   PASS  constrained  26 of 26 items passed, 7791 s
   PASS  sdc          33 of 33 items passed, 7793 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       37 of 37 items passed, 0 s
   SIGNOFF PASS hylia_drn: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.0 (43db00a)
     - 1.1
   * - setup slack, func and bist, SS / TT / FF
     - +19.7 / +136.8 / +189.8 ps
     - +20.7 / +124.6 / +180.1 ps
   * - setup slack, shift, SS
     - +4,695.6 ps
     - +4,653.8 ps
   * - hold slack, every mode, SS / TT / FF
     - +21.6 / +16.2 / +8.3 ps
     - +25.2 / +15.0 / +7.5 ps
   * - timed endpoints, exceptions
     - 79,095; 8 covering 180
     - 79,188; 8 covering 180
   * - static IR drop, VDD / VSS *(estimate)*
     - 1.749% / 1.339%
     - 1.692% (11.8 mV at ``g_log_ram[0]``) / 0.899% (6.3 mV at ``g_log_ram[4]``)
   * - power at TT over the workload window *(estimate)*
     - 176.3 mW
     - 129.0 mW (goal 135): macros 85.7, sequential 15.0, combinational 20.2, clock 8.1; leakage 4.6 of the total
   * - clock latency, skew and port skew at SS (sign-off clocks)
     - not recorded
     - 277.9 ps, 43.4 ps, 24.8 ps; clock slew 31.2 ps
   * - bench
     - 5.000 micro-ops per cycle; march 671 cycles
     - 5.000 micro-ops per cycle; march 671 cycles
   * - coverage, mutants
     - lines 100%, branches 99.82%; 30 of 30, 17 of 20
     - lines 100%, branches 99.82%; 30 of 30, 17 of 20 (survivors 92, 96 and 108, as at 1.0)
   * - cells
     - 109,057 (size check), 12,278 registers
     - 111,069 (size check), 12,278 registers
   * - standard-cell area, wire length
     - 16,807 um2, 1.061 m
     - 17,024 um2, 1.089 m

Macro clocks
------------

``make check-macro-clocks`` on the routed layout with its extracted
parasitics (one set of RC rules serves every corner) recorded each macro
pin's arrival, midway between early and late, against the registers' mean
arrival, with the 40 ps skew bound at SS and FF:

.. list-table::
   :header-rows: 1

   * - Corner
     - Registers' mean
     - Macro pins against it
     - Worst clock-pin slew
   * - SS
     - 279.0 ps
     - -20.2 to +19.8 ps
     - 65.0 ps
   * - FF
     - 157.9 ps
     - -14.2 to +9.8 ps
     - 32.3 ps
   * - TT
     - 200.8 ps
     - within 16.2 ps (recorded, not judged)
     - 43.6 ps (bound 60)

.. csv-table:: Each macro clock pin (``make check-macro-clocks``)
   :header: Macro, SS against the mean (ps), FF against the mean (ps), TT slew (ps), Tree buffers ahead of the gate

   ``g_ckpt_ram[0]``, +19.5, +9.0, 42.8, 5
   ``g_ckpt_ram[1]``, +19.8, +9.0, 42.8, 5
   ``g_ckpt_ram[2]``, +19.0, +8.4, 42.8, 5
   ``g_ckpt_ram[3]``, +17.6, +7.5, 42.7, 5
   ``g_ckpt_ram[4]``, +17.4, +6.9, 42.7, 5
   ``g_ckpt_ram[5]``, +16.8, +6.5, 42.8, 5
   ``g_ckpt_ram[6]``, +17.8, +7.3, 43.6, 5
   ``g_ckpt_ram[7]``, +17.7, +6.7, 43.6, 5
   ``g_ckpt_ram[8]``, +16.7, +6.0, 43.6, 5
   ``g_ckpt_ram[9]``, +17.4, +6.4, 43.3, 5
   ``g_ckpt_ram[10]``, -2.3, -3.5, 43.4, 5
   ``g_ckpt_ram[11]``, -3.0, -4.0, 42.9, 5
   ``g_ckpt_ram[12]``, -3.8, -4.7, 42.9, 5
   ``g_ckpt_ram[13]``, -12.5, -8.3, 42.7, 4
   ``g_ckpt_ram[14]``, -12.3, -8.1, 42.5, 4
   ``g_ckpt_ram[15]``, -17.8, -12.2, 42.6, 4
   ``g_ckpt_ram[16]``, -17.9, -12.2, 42.5, 4
   ``g_ckpt_ram[17]``, +14.2, +2.6, 42.6, 4
   ``g_ckpt_ram[18]``, +13.9, +2.4, 42.6, 4
   ``g_ckpt_ram[19]``, -20.2, -14.2, 42.8, 4
   ``g_ckpt_ram[20]``, +13.5, +1.4, 43.1, 4
   ``g_ckpt_ram[21]``, +13.9, +2.1, 43.5, 4
   ``g_ckpt_ram[22]``, -2.8, -0.1, 43.5, 4
   ``g_ckpt_ram[23]``, +14.1, +2.5, 43.0, 4
   ``g_ckpt_ram[24]``, +9.0, +5.2, 43.4, 5
   ``g_ckpt_ram[25]``, +7.9, +4.3, 42.5, 5
   ``g_log_ram[0]``, +15.3, +8.9, 42.8, 6
   ``g_log_ram[1]``, +16.8, +9.8, 42.8, 6
   ``g_log_ram[2]``, +15.8, +9.5, 42.7, 6
   ``g_log_ram[3]``, -12.4, -8.2, 42.6, 4
   ``g_log_ram[4]``, -12.8, -8.6, 42.6, 4

The buffer count runs from the port to the gate's CLK pin, the tree's root
buffer included; the BUFx4 between gate and macro comes on top. The Liberty
views give the insertion delay of ``clk`` as 248.8 ps at SS and 146.8 ps at
FF on average over the registers (245.4 and 145.1 ps at 1.0).

Paths at the macros
-------------------

``make macro-paths`` on the final DEF with the views' parasitics, in func
mode, worst slack of each group. It is no part of ``make signoff``, so it ran
on the working build, whose final DEF equals the release run's:

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 42

   * - Paths
     - SS
     - FF
     - Worst path at SS
   * - gate enable, setup
     - +123.1 ps
     - +445.1 ps
     - ``u_recovery_core.u_checkpoint.macro_ce_q`` to the gate of
       ``g_ckpt_ram[12]``
   * - gate enable, hold
     - +275.5 ps
     - +132.3 ps
     - ``u_recovery_core.u_log.macro_ce_q[3]`` to the gate of
       ``g_log_ram[3]``
   * - restore read into the restore register, setup
     - +388.2 ps
     - +420.4 ps
     - ``g_ckpt_ram[12]`` to
       ``u_recovery_core.u_checkpoint.restore_q[361]``
   * - restore read into the head pointer, setup
     - +423.1 ps
     - +493.9 ps
     - ``g_ckpt_ram[24]`` to ``u_recovery_core.u_log.head_pos_q[0]``
   * - any path through the checkpoint read data, setup
     - +154.8 ps
     - +332.3 ps
     - ``g_ckpt_ram[24]`` to its own fail flag ``fail_q`` (the BIST
       compare)
   * - macro inputs, setup
     - +71.2 ps
     - +363.3 ps
     - ``u_rename_core.u_out.arch_q[5]`` to ``g_ckpt_ram[18]``
   * - macro inputs, hold
     - +78.0 ps
     - +26.0 ps
     - at FF: ``u_rename_core.u_map.map_q[632]`` to ``g_ckpt_ram[22]``

The restore read launches at ``g_ckpt_ram[12]``'s clock pin at 294.8 ps at
SS (its late arrival with the derates; midway, 3.8 ps before the registers'
mean), takes 239.8 ps from clock to ``rd_out[25]`` in the macro's typical
model, and reaches the restore register 127.0 ps later, at 661.6 ps, against
a required time of 1,049.8 ps. The block's worst setup path, +20.7 ps at SS,
and its worst hold path, +7.5 ps at FF, lie away from the macros (sign-off
slack, below). The setup margin is 1.0 ps above 1.0's +19.7 ps.

Power
-----

Sign-off's power group: 129.0 mW at TT over the workload window (goal 135
mW), of which macros 85.7 mW (54.7 from their Liberty view under the
workload's activity and 31.0 from the specified 1.0 mW each), sequential
15.0, combinational 20.2 and clock 8.1; leakage 4.6 of the total.

``make check-idle-power`` on the routed netlist with its SS parasitics and
the TT views, on both windows of the bench, in the release run; the 1.0
columns come from the same script on the release 1.0 layout's netlist and
activity (the 1.0 release run's build), run in the session that made the
first 1.1 layout:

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
     - 15.094
     - 0.450
   * - combinational
     - 19.921
     - 1.411
     - 20.757
     - 1.697
   * - clock
     - 8.828
     - 1.875
     - 8.316
     - 1.437
   * - standard cells
     - 43.763
     - 3.722
     - 44.169
     - 3.584
   * - of which macro clock gates and buffers
     - 0.527 (buffers only)
     - 0.527
     - 0.313
     - 0.013
   * - macros *(estimate)*
     - 102.363
     - 101.986
     - 54.691
     - 3.996
   * - whole block *(estimate)*
     - 146.126
     - 105.709
     - 98.860
     - 7.580

Idle over full load: standard cells 8.51% at 1.0 and 8.11% at 1.1 (the
specification's limit 15%); whole block 72.34% at 1.0, on which the check
fails as it should, and 7.67% at 1.1 (the release's goal 15%, an estimate
from the macro's typical model). These figures leave out the 1.0 mW a macro
that sign-off adds, so they lie below sign-off's power.

IR drop
-------

Sign-off's ir group at the layout's bump array of 35 um: PASS, 2 of 2 items; VDD 1.69% worst (11.8 mV), VSS 0.90% (6.3 mV) of the 0.7 V supply, against 1.75% and 1.34% at 1.0, from the ir logs of the release run.

``make ir-estimate IR_BUMP_PITCH=N``, the router's grid analysis, with the
instance power of the recording run's power group (129.0 mW with 1.0 mW a
macro), bumps of each rail on a square grid of pitch N centred on the die
and the VSS grid shifted by half a pitch:

.. list-table::
   :header-rows: 1

   * - Pitch
     - Bumps a rail
     - VDD
     - VSS
   * - 35 um (the layout's)
     - 24
     - 1.32%
     - 0.78%
   * - 36 um
     - 24
     - 1.31%
     - 0.80%
   * - 37 um
     - 24
     - 1.21%
     - 0.80%
   * - 38 um
     - 20
     - 2.46%
     - 2.37%
   * - 39 um
     - 20
     - 2.42%
     - 2.39%
   * - 40 um
     - 15
     - 2.38%
     - 3.11%
   * - 42 um
     - 15
     - 1.76%
     - 2.61%
   * - 45 um
     - 15
     - 0.98%
     - 2.11%
   * - 48 um
     - 12
     - 3.39%
     - 3.07%
   * - 50 um
     - 12
     - 2.93%
     - 3.04%

At 35 um the estimate read 22% below sign-off on VDD and 13% below on VSS.
Every pitch from 35 to 39 um kept both rails within 3% by the estimate, and
40 um did not; 42 and 45 um kept it again because of where their bumps fall,
and 48 and 50 um did not. With the estimate raised by the 28% that VDD
differs at 35 um, 38 and 39 um would read 3.1% and 3.2%, so the integration
notes give 37 um as the coarsest pitch at which the block keeps its 3% per
rail. The grid stays as it is.

Own checks
----------

``make signoff`` ran the project's own checks after the sign-off command,
on the final DEF, the views' netlist and its SS parasitics:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Check
     - Result
   * - ``check-floorplan``
     - every item passes: outline 200.502 x 133.650 um, 62.80% at the
       floorplan, two macro columns of 16 and 15, 1,168 pins on their edges,
       no signal above M7, 16 chains of 767 to 768 flops (0.13% apart)
   * - ``check-slvt``
     - 29.95% of 132,536 cells, limit 32%
   * - ``check-restore``
     - 4 cycles at worst in nine runs, limit 4
   * - ``check-scan``
     - 12,278 of 12,278 scan flops on a chain, every chain shifted through
       on the netlist, with every clock gate, the macros' included, held
       open by ``scan_en``
   * - ``check-four-state``, ``check-four-state-netlist``
     - 0 unknown control outputs in 1,733 core and 293 register-port cycles
       after reset, on the RTL and on the netlist
   * - ``check-march-netlist``
     - clean run: 31 of 31 macros pass in 671 core cycles (limit 1,000),
       ``BIST_STATUS`` 0x2; stuck run (bit 13 of macro 28 held at 1 in the
       bench's model): macro 28 alone reads fail, ``BIST_FAIL0`` =
       0x10000000, ``BIST_STATUS`` 0x6
   * - ``check-idle-power``
     - standard cells 8.11% (limit 15%), whole block 7.67% *(estimate)*
       (goal 15%), table above
   * - ``check-macro-clocks``
     - SS within 20.2 ps, FF within 14.2 ps of the registers' mean (bound
       40), TT slew at most 43.6 ps (bound 60), table above
   * - ``check-views``
     - PASS, 0 failures within the 5 ps bound; Liberty view against the
       block at SS: inputs -1.7 to +1.3 ps, outputs -2.4 to +1.4 ps, worst
       slack at the top +12.3 ps (setup, ``rdr_target[2]``); at FF: inputs
       -1.9 to +1.5 ps, outputs -2.6 to +1.5 ps, worst +10.7 ps (hold,
       ``rp_req``); clock reconvergence credit at the ports up to 22.1 ps at
       SS and 13.0 ps at FF

``make ci THREADS=4`` from a clean checkout of commit 9861516 passed in
2,124 s, run beside the release run.

What was not run
----------------

- No whole run without the release bars was made on the release layout.
- The sign-off command's DRC ran on the windows that it draws, not on the
  whole die; the router's own check reported no violation on the whole die.
- Every figure that touches the macros rests on fakeram7_64x28's
  typical-only model: timing through the macros, power and the IR drop are
  estimates.
- The march test and the four-state, scan and idle-power runs on the
  netlist run without delays.
- The effect of a derate of 1.0 on the Liberty view's cell was not measured
  again on this layout.
