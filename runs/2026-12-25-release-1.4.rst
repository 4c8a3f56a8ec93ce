===========
Release 1.4
===========

Release 1.4 lifts the hold of the input ports that ``clk`` captures by a
metal-only ECO on the spare cells of the release 1.3 layout. Release 1.3's
worst hold at FF was +4.80 ps, at ``fe_group[22]``, and a top level that
read its FF Liberty view kept only +3.10 ps there. The ECO puts stages of
spare gates before 20 input registers, routes the 58 nets that it touches
with every other net held, and changes no cell, placement or base layer.
The worst input hold at FF is now +12.86 ps in the block and +13.17 ps
through the FF view, in every mode.

Runs
====

.. list-table::
   :header-rows: 1
   :widths: 8 14 40 38

   * - Run
     - Commit
     - What
     - Result
   * - 1
     - 476c963
     - first list on the release 1.3 layout (run record Input port hold of
       release 1.3 at FF)
     - 2 ports under the bar, 20 under the ECO's target, 78 usable stages
   * - 2
     - 27f32b0
     - ``make hold-eco hold-eco-timing check-wiring check-taken views
       check-views`` on the working build, then ``signoff run
       signoff/hylia_drn_eco.toml --only slack,frozen``
     - every check passed; ``PASS slack 54 of 54``, ``PASS frozen 8 of 8``
   * - 3
     - 25ab151
     - ``.ci/run`` from a clean checkout, HOME unset, alone on the machine
     - ``ci: PASS in 1083 s``, 18 min 4 s in all
   * - 4
     - ecdcf9b
     - ``make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` from a
       clean checkout, build folder empty
     - ``SIGNOFF PASS hylia_drn_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record``; every own check passed; 4,225 s in all; figures recorded in commit 986f30f
   * - 5
     - 986f30f
     - ``make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--release`` from
       a clean checkout, build folder empty
     - ``SIGNOFF PASS hylia_drn_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults``; record 42 of 42, goals 17 of 17; every own check passed; 4,439 s in all

Runs 3, 4 and 5 rebuilt the release 1.3 final DEF byte for byte (md5
``421a2041...``) and the same ECO DEF (md5 ``0a7a55f4...``) as the working
build of run 2.

First list and plan
===================

The stage extracts the release 1.3 layout with OpenROAD and sign-off's rules
and via resistances, and times every input port at FF in func, shift and
bist. Two ports were under the bar of +10 ps, and the ECO's target of +13.5
ps, which leaves room for the FF view, held 20. 78 usable stages stood
within 30 um of their registers. Each port got the stages that its gap
needs at a counted 7 ps a stage, from the nearest group with gates left,
and no group gave more than four gates. The figures are the same in the
three modes.

.. list-table:: Stages taken, hold at FF in the block (ps)
   :header-rows: 1
   :widths: 18 46 18 18

   * - Port
     - Spare gates, from the port's side
     - 1.3
     - 1.4
   * - ``fe_group[22]``
     - ``spare_8_10_buf0``, ``spare_8_10_inv0``, ``spare_8_10_inv1``
     - +4.80
     - +32.81
   * - ``fe_group[29]``
     - ``spare_10_10_buf0``
     - +9.27
     - +41.57
   * - ``fe_group[307]``
     - ``spare_9_10_buf0``
     - +10.04
     - +25.49
   * - ``fe_group[28]``
     - ``spare_9_10_inv0``, ``spare_9_10_inv1``
     - +10.19
     - +31.08
   * - ``fe_group[14]``
     - ``spare_8_10_xor0``
     - +10.45
     - +20.30
   * - ``fe_group[148]``
     - ``spare_9_10_xor0``
     - +10.80
     - +40.57
   * - ``fe_group[316]``
     - ``spare_10_10_inv0``, ``spare_10_10_inv1``
     - +10.93
     - +22.88
   * - ``fe_group[26]``
     - ``spare_7_10_buf0``
     - +11.20
     - +32.44
   * - ``fe_group[102]``
     - ``spare_9_9_buf0``
     - +12.10
     - +35.58
   * - ``fe_group[226]``
     - ``spare_9_9_inv0``, ``spare_9_9_inv1``
     - +12.12
     - +36.57
   * - ``fe_group[249]``
     - ``spare_11_10_buf0``
     - +12.83
     - +25.26
   * - ``fe_group[365]``
     - ``spare_16_9_buf0``
     - +12.92
     - +23.22
   * - ``fe_group[241]``
     - ``spare_11_10_inv0``, ``spare_11_10_inv1``
     - +13.02
     - +25.65
   * - ``fe_group[250]``
     - ``spare_11_10_xor0``
     - +13.04
     - +29.42
   * - ``fe_group[107]``
     - ``spare_7_10_inv0``, ``spare_7_10_inv1``
     - +13.15
     - +37.24
   * - ``fe_group[251]``
     - ``spare_12_10_buf0``
     - +13.19
     - +38.54
   * - ``fe_group[17]``
     - ``spare_7_10_xor0``
     - +13.24
     - +30.25
   * - ``fe_group[126]``
     - ``spare_7_9_buf0``
     - +13.33
     - +36.94
   * - ``rdr_target[8]``
     - ``spare_14_6_buf0``
     - +13.33
     - +28.32
   * - ``rdr_target[7]``
     - ``spare_14_6_inv0``, ``spare_14_6_inv1``
     - +13.44
     - +27.18

A stage added 10 to 32 ps of hold, far more than the 7 ps counted, because
the spare gates are the kit's weakest and the ECO's wire runs from the port
buffer to the group and back to the register. One stage would have served
every port. The ports' setup at SS fell by up to 103 ps, and the least is
+175.8 ps (``rdr_target[7]``, sign-off of run 2).

Route
=====

The route session read the edited DEF, turned every other net into special
wiring shape for shape (133,099 nets, 3,139,376 shapes), routed the 58
touched nets alone (30 nets of release 1.3 and 28 new ones), and wrote them
with 0 violations in 15 s on 4 threads. The splice put their wiring into the
release 1.3 DEF text. The wiring check then found every other net, the 1,184
clock nets among them, wired exactly as in release 1.3::

   wiring: PASS, 133099 nets compared (1184 clock), 58 touched, 58 rerouted (9 s)
   taken_spares: PASS, 28 spares taken from 10 groups for 20 listed ports, at most 4 from one group (5 s)

Sign-off's frozen check agrees: ``0 changes`` for ports, logic, clock_tree,
placement, base_layers, pins, pin_order and outline, with cells_added,
cells_removed, cells_resized and cells_moved 0 and nets_rerouted 58.

On the ECO layout with one clock net's M5 segment moved by one track, the
wiring check failed (``wiring: FAIL, ... clock nets rewired:
clknet_0__013147_; rerouted count: 59 rerouted against 58 touched``). The
taken-spare check failed on the list without ``fe_group[29]`` (``spare_10_10_buf0
taken but not listed``) and with ``spare_12_9_buf0`` added (``listed but not
taken``). The cases of ``tests/eco_checks/run.sh`` failed as they should, 9 of
9.

Parasitics against sign-off
===========================

The stage's extraction of the release 1.3 layout equals sign-off's SPEF of
the release 1.3 run but for its date. On the ECO layout, the stage's hold at
FF agrees with sign-off's of run 2 within 0.005 ps on all 127 endpoints of
ports under 15 ps, in each mode, and the block's worst setup and hold are
the same (+34.6 ps at SS, +9.1 ps at FF). The 2.7 ps by which the flow read
``fe_group[22]`` better than sign-off were traced (run record Flow against
sign-off on the worst hold): 1.86 ps come from the flow reading its
constraints before its parasitics, which picks another reference register
for the port budgets, 0.80 ps from extraction and 0.06 ps from the timer.

Before and after
================

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - 1.3
     - 1.4
   * - worst input hold at FF, ``fe_group``, block, every mode
     - +4.80 ps
     - +12.86 ps
   * - the same through the FF Liberty view
     - +3.10 ps
     - +13.17 ps
   * - ``fe_valid``, block / view
     - +63.37 / +65.30 ps
     - +62.63 / +66.75 ps
   * - ``disp_credit``, block / view
     - +22.21 / +20.06 ps
     - +21.45 / +21.51 ps
   * - ``cmt_free``, block / view
     - +14.20 / +12.12 ps
     - +13.45 / +13.57 ps
   * - ``rdr_valid``, block / view
     - +15.77 / +14.82 ps
     - +15.01 / +16.28 ps
   * - ``rdr_target``, block / view
     - +13.33 / +12.13 ps
     - +13.95 / +15.45 ps
   * - ``scan_in`` in shift, block / view
     - +23.28 / +22.82 ps
     - +22.52 / +24.26 ps
   * - worst setup at sign-off (SS, func and bist)
     - +34.6 ps
     - +34.6 ps
   * - worst hold at sign-off (FF, every mode)
     - +4.8 ps
     - +9.1 ps (``u_frontend.u_iq`` scan path)
   * - nets rerouted
     - 
     - 58 (the touched count)
   * - clock arrival at FF, 12,309 register pins
     - mean 156.13 ps
     - mean +0.011 ps, largest +0.225 ps
   * - cells, standard-cell area
     - 131,983, 16,928 um2
     - the same
   * - SLVT share
     - 29.27%
     - 29.27% (29.72% without the spares)
   * - power at TT (goal 135 mW)
     - 127.85 mW
     - 127.87 mW
   * - idle, standard cells / whole block
     - 7.00% / 7.17%
     - 7.05% / 7.19%
   * - static IR drop, VDD / VSS
     - 1.69% / 0.90%
     - 1.69% / 0.90%
   * - spare groups untouched
     - 155
     - 145; the 10 others keep 6 to 9 of their 10 gates and the flop
   * - CI from a clean checkout, alone
     - 1,111 s (18 min 32 s)
     - 1,083 s (18 min 4 s)

Spares left per group: ``spare_7_10``, ``spare_8_10``, ``spare_9_10`` and
``spare_11_10`` gave 4 gates (buffer, both inverters, XOR2) and keep 6;
``spare_9_9``, ``spare_10_10`` and ``spare_14_6`` gave 3 and keep 7;
``spare_7_9``, ``spare_12_10`` and ``spare_16_9`` gave the buffer and keep 9.
Every group keeps its NAND2s, NOR2s, AOI22, OAI22 and flop.

The untouched ports read about 0.75 ps lower than at release 1.3, because
the constraints take the register nearest the mean clock arrival as the
reference of the port budgets, and the ECO's wires moved that choice from
``u_rename_core.u_map.map_q[651]`` to
``u_frontend.u_compact.g_out[2].lane_out_q[8]``.

CI
==

Run 3 took these times, from its log. The early check ran beside the routed
steps, and the function half beside both.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Target
     - Half
     - Time
   * - ``model-test``, ``lint``, ``bench``
     - function
     - 10 s, 5 s, 6 s
   * - ``unit-benches``
     - function
     - 465 s
   * - ``signoff-function``
     - function
     - 499 s
   * - ``place``, ``check-floorplan``
     - layout
     - 65 s, 4 s
   * - ``early``, beside the steps below
     - layout
     - 397 s
   * - ``final``, ``check-power-sources``, ``check-slack``
     - layout
     - 197 s, 1 s, 2 s
   * - ``hold-eco-database`` (extraction, port timing, plan, take, route, splice)
     - layout
     - 359 s
   * - ``check-wiring``, ``check-taken``
     - layout
     - 12 s, 8 s
   * - ``equiv-routed`` (the ECO netlist against the RTL, EQUIVALENT in 45 s)
     - layout
     - 58 s
   * - ``hold-eco-timing`` (extraction and port timing of the ECO layout, the slack and bar checks)
     - layout
     - 376 s
   * - whole ``make ci``
     -
     - 1,083 s

Sign-off excerpts
=================

From the release run (run 5)::

   PASS  frozen       8 of 8 items passed, 387 s
   PASS  equiv        6 of 6 items passed, 570 s
   PASS  slack        54 of 54 items passed, 947 s
   PASS  goals        17 of 17 items passed, 0 s
   PASS  record       42 of 42 items passed, 0 s
   SIGNOFF PASS hylia_drn_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its worst hold at FF (func) is no longer an input port but a scan path of the
instruction queue, from ``u_frontend.u_iq.g_bank[1].g_row[1].entry_q[61]`` to
``u_frontend.u_iq.g_bank[7].g_row[2].entry_q[61]``, at +9.1 ps. The project's
own checks beside it ended with::

   wiring: PASS, 133099 nets compared (1184 clock), 58 touched, 58 rerouted (9 s)
   taken_spares: PASS, 28 spares taken from 10 groups for 20 listed ports, at most 4 from one group (6 s)
   port_hold: 0 ports under the bar of 10.0 ps, 23 under the target of 13.5 ps, 77 usable stages in 32 groups within reach
   check_views: PASS, 0 failures, bound 5.0 ps
   march_netlist: PASS, 31 of 31 macros pass clean in 671 core cycles (limit 1000), macro 28 alone fails with bit 13 stuck at 1

Failed or not checked
=====================

Nothing failed in runs 2 to 5. Before commit 27f32b0, one make of the port
timing failed, because the shell ran the SS session's slack file name as a
command. It was fixed before the commit.

Not checked, or weak:

- The ECO takes buffers, XOR2s and inverter pairs only. The rules for a
  taken NAND2, NOR2, AOI22 or OAI22 (R22) rest on the taken-spare check's
  cases, not on a layout.
- A stage adds 10 to 32 ps where the plan counts 7 ps, so the stages
  overshoot and cost the ports up to 103 ps of setup at SS. The load
  estimate of a stage (0.19 fF per um) and the reach of 30 um were not
  compared with the extracted stubs.
- 23 untouched ports lie between +12.86 and +13.5 ps, under the ECO's
  target and over the bar.
- The flow's own reports still read the worst hold 1.86 ps better than
  sign-off on release 1.3, because its sessions read the constraints before
  the parasitics. The flow's scripts are release 1.3's and were left so.
- The hold gap was traced in func at FF only.
- The FF view figures come from ``make check-views``, which times the view
  at a bare top level in OpenSTA and the block in the router's timer.
- The IR estimates at other bump pitches in the integration notes are still
  release 1.1's.

