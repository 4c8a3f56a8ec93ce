======================================
Input port hold of release 1.3 at FF
======================================

Release 1.3 meets hold everywhere, but its narrowest margins sit at the input
ports that the core's clock captures. The block's own bar for those ports is
+10 ps at FF in every mode, both in the block's timing and at a top level
through the FF Liberty view. This record lists the ports under that bar on
the release 1.3 layout and the spare stages within their reach, before any
change.

Run
===

The first steps of the hold ECO stage (``make hold-eco``) in a copy of the
release 1.3 build (final DEF md5 421a20417fcd65fc6ce03206534f408c), up to
its plan:

- ``scripts/extract.tcl`` extracts ``10_final.def`` with OpenROAD, the kit's
  pattern rules and the via resistances that sign-off sets (17.2 ohm a cut on
  V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7, 6.3 on V8 and V9). The SPEF
  equals sign-off's of the release 1.3 run byte for byte but for its date.
- ``scripts/port_hold.tcl`` times the layout in OpenSTA at FF, one session for
  each of func, shift and bist, with the FF Liberty that sign-off reads (the
  clock gates' clock-to-output conditions dropped, byte-equal to sign-off's
  copies). It gives every input port its worst hold, and every endpoint of a
  port under 15 ps.
- ``scripts/port_hold.py`` keeps the paths that ``clk`` captures, writes the
  list (``reports/eco_first_list.txt``) and counts the spare stages within
  30 um of each register.

The script reproduces sign-off's worst hold exactly: +4.80 ps at
``fe_group[22]``, against +4.80 ps in sign-off's func FF report. It failed as
it should on a table without its end line (``port_hold: FAIL,
shift_noend.tsv has no end line``) and on an unreadable slack.

First list
==========

Two ports are under the bar in the block's timing. Through the FF view of
release 1.3 (the view check of the release 1.3 record run) five are, because
the view reads most of these ports lower, by up to 2.2 ps. Every one is an ``fe_group``
bit captured behind ``u_frontend.u_fetch_in.u_group_gate``. The figures are
the same in func, shift and bist.

.. list-table:: Ports under +13.5 ps at FF (ps)
   :header-rows: 1
   :widths: 22 14 14 14 36

   * - Port
     - Block
     - FF view
     - Stages within reach
     - Register
   * - ``fe_group[22]``
     - 4.80
     - 3.10
     - 27
     - ``u_frontend.u_fetch_in.group[22]``
   * - ``fe_group[29]``
     - 9.27
     - 9.12
     - 18
     - ``u_frontend.u_fetch_in.group[29]``
   * - ``fe_group[307]``
     - 10.04
     - 9.19
     - 18
     - ``u_frontend.u_fetch_in.group[307]``
   * - ``fe_group[28]``
     - 10.19
     - 10.98
     - 18
     - ``u_frontend.u_fetch_in.group[28]``
   * - ``fe_group[14]``
     - 10.45
     - 8.22
     - 27
     - ``u_frontend.u_fetch_in.group[14]``
   * - ``fe_group[148]``
     - 10.80
     - 9.44
     - 18
     - ``u_frontend.u_fetch_in.group[148]``
   * - 14 more ports
     - 10.93 to 13.44
     - 10.44 to 13.80
     - 15 to 21 each
     - 12 ``fe_group`` and 2 ``rdr_target`` registers

Each port feeds one register. Each stage is a gate at the register end of
the port's wire that drives only the stub to the register (R21), so every
kind of spare gate is within its load limit there. A group gives at most
four gates to this fix.

.. list-table:: Count
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - ports under +10 ps, block's timing
     - 2
   * - ports under +10 ps, FF view
     - 5
   * - ports under +13.5 ps, the ECO's target
     - 20
   * - usable stages within 30 um of those registers
     - 78, in 26 groups

The stages outnumber the ports, so every port under the target gets its
stages and none is left as a miss.

Not run
=======

The view figures are those of release 1.3's record run, not of a view
written from this extraction. Setup on the ports was not listed here, since
every one has over 100 ps to spare at SS.
