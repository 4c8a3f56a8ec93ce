=======================================
Flow against sign-off on the worst hold
=======================================

The worst hold at FF of the release 1.3 layout is the input path from
``fe_group[22]`` through its port buffer ``input14316`` (BUFx3, RVT) to the D
pin of ``u_frontend.u_fetch_in.group[22]$_DFF_P_``, which is clocked behind
the clock gate ``u_frontend.u_fetch_in.u_group_gate.u_icg``. The port's input
delay is referenced to the clock arrival at one register, which
``at_mean_arrival`` picks as the register nearest the mean clock arrival when
the SDC is read. The flow's last report (``reports/eco_hold.txt``) gives the
path +7.5 ps, and sign-off gives +4.80 ps (func, FF). The flow is thus the more
optimistic by 2.7 ps, unlike the setup gap of the same release (run record Flow against sign-off
on the rank path), where it was the more pessimistic.

The path was timed in the four combinations of timer and parasitics, at FF
with the func constraints, on ``10_final.def``. The router's parasitics are
``9_eco.spef``. Sign-off's are a reproduction of its ``FF.spef``, byte-equal
but for the date (``/var/cache/hylia-14/first/base.spef``). Each session reads
the parasitics before the SDC, as sign-off does, and each chooses its own
reference register, so the table gives the slack both with that choice and with
the reference held at sign-off's register
``u_rename_core.u_map.map_q[651]$_SDFFE_PP0P_`` (``fixed_ref.sdc``).

.. list-table:: Hold slack of the path at FF, func (ps)
   :header-rows: 1
   :widths: 46 27 27

   * - Timer and reference register
     - Router's parasitics
     - Sign-off's parasitics
   * - router's timer, reference held
     - +5.66
     - +4.86
   * - router's timer, own choice, ss and ff loaded
     - +5.28
     - +4.83
   * - router's timer, own choice, ff alone
     - +3.86
     - +4.86
   * - OpenSTA, reference held
     - +5.73
     - +4.80
   * - OpenSTA, own choice
     - +5.07
     - +4.80 (sign-off's figure)

With the reference held, the timers agree within 0.07 ps and the extraction is
worth 0.8 to 0.9 ps. The rest of the gap comes from the order of the flow's
session. ``flow/eco.tcl`` reads ``constraints/hylia_drn_flow.sdc`` right after
``read_db``, before any parasitics, so ``at_mean_arrival`` ranks the registers
on clock arrivals without wires. The mean clock arrival at FF (midway between
early and late) was 90.45 ps in that state and 145.23 ps with the router's
parasitics. The register chosen then is ``u_rename_core.u_prep.move_arch_q[11]``,
whose clock arrives 1.86 ps after sign-off's register once the parasitics are
read (136.27 against 134.41 ps in the router's timer on its own parasitics).
The router's timer reproduces the flow's figure exactly when it reads the SDC
first (+7.52 ps, the same register from ``8_route.odb`` or ``9_eco.odb``),
and gives +5.28 ps with the same files when it reads the parasitics first.
Every port budget on ``clk`` in that session (2,168 input and output delays)
has the same reference register.

Parts of the gap
================

The gap is split below from four runs. The flow's figure is ``r_flow_order``,
then the reference is held at ``map_q[651]`` (``r_both_router_fixed``), then
sign-off's parasitics replace the router's (``r_both_signoff_fixed``), and last
OpenSTA replaces the router's timer (``o_signoff``). A positive figure makes
the flow the more optimistic.

.. list-table:: Hold slack difference, flow minus sign-off (ps)
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Part
     - Flow
     - Sign-off
     - Gap
     - Reference
     - Extraction
     - Timer
   * - launch clock (reference register)
     - 136.27
     - 133.69
     - +2.58
     - +1.86
     - +0.69
     - +0.03
   * - data path (port, buffer, wire)
     - 32.70
     - 32.32
     - +0.38
     - 0
     - +0.32
     - +0.06
   * - capture clock (through the group gate)
     - 153.42
     - 153.64
     - +0.22
     - 0
     - +0.26
     - -0.04
   * - library hold time
     - +0.03
     - -0.43
     - -0.46
     - 0
     - -0.47
     - +0.01
   * - clock uncertainty
     - 8.00
     - 8.00
     - 0
     - 0
     - 0
     - 0
   * - reconvergence pessimism
     - 0.00
     - 0.00
     - 0
     - 0
     - 0
     - 0
   * - slack
     - +7.52
     - +4.80
     - +2.72
     - +1.86
     - +0.80
     - +0.06

The launch clocks of the flow and of sign-off, from ``r_flow_order.rpt`` and
``o_signoff.rpt``::

   17.63    2.82  136.27 ^ u_rename_core.u_prep.move_arch_q[11]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_SL)
   16.50    2.51  133.69 ^ u_rename_core.u_map.map_q[651]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)

The extraction part lies mainly on the port buffer's net (``net14316``). The
router's SPEF gives it 16.89 fF (9.69 fF coupling) and 1787 ohm, sign-off's
16.45 fF (11.16 fF coupling) and 1799 ohm. In either timer the buffer is about
1.4 ps slower and the wire about 1.0 ps faster on the router's parasitics.
The slews at the flop differ too (50.9 against 52.7 ps at D, 17.9 against
16.9 ps at CLK), and the SDFHx1 gets a hold time 0.47 ps higher. The lines
below are from ``r_both_router_fixed.rpt`` and ``r_both_signoff_fixed.rpt``
(the router's timer, reference held)::

   1   17.43   37.20   19.86  155.49 v input14316/Y (BUFx3_ASAP7_75t_R)
               50.92   11.62  167.11 v u_frontend.u_fetch_in.group[22]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                        0.03  161.45   library hold time
   1   17.00   36.71   18.52  153.45 v input14316/Y (BUFx3_ASAP7_75t_R)
               52.67   12.65  166.10 v u_frontend.u_fetch_in.group[22]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                       -0.44  161.24   library hold time

On the clock tree the router's parasitics make most buffers up to 0.4 ps
slower and most wires up to 0.5 ps faster, which puts ``map_q[651]`` 0.69 ps
later and the capture flop 0.26 ps earlier. With the same parasitics, every
arc agrees between the two timers within 0.1 ps. Note that the router's timer
books the wire from a port on a line of its own (``clk`` 5.66 ps, then 2.91 ps
to ``clkbuf_0_clk/A``), where OpenSTA puts it into the port's line (8.58 ps).

Candidates
==========

None of the three candidates changes a delay on this path.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Check
     - Result
   * - ss and ff loaded against ff alone, router's timer, reference held
     - +5.66 against +5.66 (router's parasitics), +4.86 against +4.86
       (sign-off's), every arc of the path equal to 0.01 ps. With its own
       choice the reference register differs (``restore_q[622]`` against
       ``g_pointer[33].value_q[7]``), because the ranking takes the worse gap
       over the corners loaded, which moves the launch by 1.4 ps
   * - stock SEQ Liberty against the copy without the ICG conditions
     - OpenSTA, sign-off's parasitics: +4.80 with both, reports equal line
       for line. In the router's timer with ff alone, +4.86 with both. The
       conditions are only on the gate's falling CLK to GCLK arc, and this path
       uses the rising edges
   * - ``read_spef`` once against ``read_spef -corner`` for each corner
     - +5.28 with both, every arc equal

The flow's SDC against the func SDC also made no difference (+5.28 in both,
parasitics read first).

Runs
====

Each run is a session in ``/var/cache/hylia-14/gap/``, started by
``run.sh TAG router`` or ``run.sh TAG sta`` with the settings in ``TAG.cmd``.
The router's timer runs ``router_path.tcl`` with ``-exit`` and reads the
libraries as ``flow/corners.tcl`` does. OpenSTA runs ``openroad -exit -no_init
sta_path.tcl`` on the libraries in ``/var/cache/hylia-14/first/libs.txt``.
Each writes ``TAG.rpt`` (the path, ``-format full_clock_expanded``),
``TAG.sdc`` (``write_sdc``, to show the reference register) and ``TAG.log``.
``parts.py`` and ``arcs.py`` in the same folder split and compare the reports.

.. list-table::
   :header-rows: 1
   :widths: 24 16 20 20 20

   * - Run
     - Timer
     - Parasitics
     - Constraints, order
     - Slack (ps)
   * - ``r_flow_order``
     - router, ss and ff
     - router's
     - flow, SDC first, ``9_eco.odb``
     - +7.52
   * - ``r_flow_order8``
     - router, ss and ff
     - router's
     - flow, SDC first, ``8_route.odb``
     - +7.52
   * - ``r_flow``, ``r_flow_def``
     - router, ss and ff
     - router's
     - flow, SPEF first
     - +5.28
   * - ``r_both_router``
     - router, ss and ff
     - router's
     - func
     - +5.28
   * - ``r_both_once_router``
     - router, ss and ff
     - router's, read once
     - func
     - +5.28
   * - ``r_both_signoff``
     - router, ss and ff
     - sign-off's
     - func
     - +4.83
   * - ``r_ff_router``
     - router, ff
     - router's
     - func
     - +3.86
   * - ``r_ff_signoff``
     - router, ff
     - sign-off's
     - func
     - +4.86
   * - ``r_both_router_fixed``, ``r_ff_router_fixed``
     - router
     - router's
     - ``fixed_ref.sdc``
     - +5.66
   * - ``r_both_signoff_fixed``, ``r_ff_signoff_fixed``
     - router
     - sign-off's
     - ``fixed_ref.sdc``
     - +4.86
   * - ``r_ff_signoff_fixed_copy``
     - router, ff, copied SEQ
     - sign-off's
     - ``fixed_ref.sdc``
     - +4.86
   * - ``o_router``
     - OpenSTA
     - router's
     - func
     - +5.07
   * - ``o_router_fixed``
     - OpenSTA
     - router's
     - ``fixed_ref.sdc``
     - +5.73
   * - ``o_signoff``
     - OpenSTA
     - sign-off's
     - func
     - +4.80
   * - ``o_stock``
     - OpenSTA, stock SEQ
     - sign-off's
     - func
     - +4.80
   * - ``r_flow_bare``
     - router, ss and ff
     - none
     - flow
     - mean clock arrival 90.45 ps

All runs use ``10_final.def`` unless a database is named. ``fixed_ref.sdc``
is ``hylia_drn_func.sdc`` with ``at_mean_arrival clk`` returning
``map_q[651]``. No setting of the flow was changed.

Not run
=======

The layout's ports were not timed with the flow's SDC read after the
parasitics in a full ECO run, so the effect on the other ports, on setup and at
SS is not known. ``flow/route.tcl`` reads the SDC before any parasitics too,
and its reports were not checked. Why the two timers choose different
registers with the same parasitics (``g_pointer[33].value_q[7]`` against
``uop_q[476]`` on the router's) was not traced, nor why the router's
extraction puts more of the port net's delay in the buffer. The bist and shift
modes were not timed. The SEQ copies of these runs also dropped the ICG
conditions from the pulse-width and power groups, which sign-off's own copy
keeps. This touches no rising arc and was not timed. The project's port hold
script has since used copies equal to sign-off's.
