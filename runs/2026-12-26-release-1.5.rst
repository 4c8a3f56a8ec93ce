===========
Release 1.5
===========

Release 1.5 mends two faults of the RTL and a false reason in the sign-off
configuration, and lays the block out again from the mended RTL. It also
takes the locked limits with the size check's bar at 120,000 cells and the
locked testbench with core resets of 30 ``clk`` cycles.

Faults
======

Checkpoint pointer at W = 8
---------------------------

At W = 8 a conditional branch in the last lane of a full group takes a
checkpoint whose pointer lies 8 log entries past the group's first position.
The checkpoint unit formed that step in three bits (``ckpt_wr_ptr[2:0] -
out_base_pos[2:0]``), so an offset of 8 read as 0 and the pointer array took
a sequence number 8 entries short. The checkpoint release and the free count
of a checkpoint redirect use it, so after a redirect to that checkpoint the
log let 520 micro-ops in with no commit. The step now has ENTER_BITS =
clog2(W + 1) bits, four at W = 8. At W = 5 it stays three bits, and the
synthesized netlist has the same cells.

The recovery bench's new ``last_lane`` test takes such a checkpoint, redirects
to it, fills the log with no commit and checks the free count, the bound of
512 entries and the release. ``tests/restore/run.sh`` now runs every test at
W = 5 and W = 8. On the released checkpoint unit at W = 8::

   [75] %Error: hy_checkpoint.sv:439: Assertion failed in restore_tb.dut.u_checkpoint: 'assert' failed.

and with ``--no-assert``::

   ERROR cycle 33: log free 512 after the redirect to checkpoint 0, expected 504 for the 8 entries up to its branch
   ERROR cycle 96: rename let 520 entries into a log of 512 with no commit

With the mend all 24 runs pass, and at W = 8 the test reads ``rename held at
cycle 111 with 512 entries in flight``. W = 6 and 7 pass too. A read of
every RTL file for other counts or lane offsets of 1 to W held in too few
bits found none.

CONTROL copy across a core reset
--------------------------------

The core domain's copy of ``CONTROL`` loaded its reset value 0x3 on a core
reset in every cycle in which the synchronized valid of the handshake was
low. During the hand-off of a change that valid is low for several
``rp_clk`` cycles, so a core reset that met the hand-off left 0x3 in the
copy, and the core fused and eliminated moves with it until the new value
arrived. A flag in the ``rp_clk`` domain (``fresh_q``) is now set by a
register port reset and cleared once the first value after it is
acknowledged, and it reaches the core domain through a synchronizer of its
own. A core reset loads 0x3 only while that flag is seen, so power-up and a
register port reset still give 0x3, and at any other time the copy keeps
its value until the change lands at one ``clk`` edge. The flag's crossing is
listed in the sign-off configuration, and the crossing check passed with it.

The register port bench writes a new value with ``rst_n`` low around the
write, 62 placings for each of four pairs of old and new values, and checks
at every ``clk`` edge that the copy holds only the old or the new value,
changes once and keeps the bound. On the released crossing::

   regport: CONTROL 0 -> 2, 55 of 62 core resets failed
   ERROR core copy of CONTROL went 0 -> 3 -> 2, expected 0 -> 2, rst_n low from 0.1 to 16.1 ns after the write

164 of 248 placings failed (the pair 3 -> 1 cannot show it), and with the
mend none did. The bench now runs in ``make unit-benches`` and so in CI.

Crossing reason
---------------

The crossing entry of ``rst_n`` and ``rp_rst_n`` in shift and bist gave the
reason that reset is held inactive while shifting and during a memory test,
which the specification does not ask. It now says that either reset may be
asserted then, and that the pins feed the same synchronizers whose paths
func mode checks with the reset scheme.

Layout
======

The mended RTL changes the netlist, so the block was laid out again through
the whole flow rather than by an ECO on the release 1.4 database. Release
1.4's hold ECO took spare gates for the input hold bar of +10 ps at FF, and
a new layout would lose it, since release 1.3's flow left +4.80 ps at
sign-off. The flow's constraints now give the core-clock inputs an early
arrival of 10 ps for hold repair, so the layout meets the bar itself and
every spare group stays free. ``make check-port-hold`` extracts the final
layout with sign-off's rules and holds every such port to the bar, in
``make signoff`` and in CI. The hold ECO's scripts stay in ``eco/``, outside
the build.

.. list-table::
   :header-rows: 1
   :widths: 6 12 42 40

   * - Run
     - Commit
     - What
     - Result
   * - 1
     - 58222b9
     - the mended RTL through the whole flow in the working build, then
       ``make check-port-hold views check-views``
     - routed with 0 violations; +31.5 ps setup at SS and +6.8 ps hold at FF
       with sign-off's extraction; input hold +17.50 ps at ``fe_group[11]``;
       ``check_views: FAIL, 6 failures``
   * - 2
     - 58222b9
     - ``make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` from a
       clean checkout, build folder empty
     - ``SIGNOFF PASS hylia_drn: 28 passed; not applicable: frozen, antenna,
       rebuilt, levels, faults, record``; own checks failed on check-views
       alone; not kept
   * - 3
     - a77e769
     - trial in the working build with ``scan_in`` left out of the early
       arrival
     - ``check_views: FAIL``, ``scan_in[10]`` 6.0 ps off; not kept
   * - 4
     - 8e4f3a0
     - port buffers fixed beside their pins, whole flow in the working build,
       then ``make check-port-hold views check-views``
     - routed with 0 violations; +35.0 ps setup at SS and +9.0 ps hold at FF
       with sign-off's extraction; input hold +17.24 ps; ``check_views:
       PASS, 0 failures``
   * - 5
     - 8e4f3a0
     - ``.ci/run`` from a clean checkout, HOME unset, beside run 6
     - ``ci: PASS in 1435 s``
   * - 6
     - 8e4f3a0
     - ``make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` from a
       clean checkout, build folder empty; the sign-off command again alone
       with ``make signoff-command`` on the same build
     - the layout and own checks as in run 4, every own check passed; the sign-off command was killed for memory beside run 5 (``make[1]: *** [Makefile:220: signoff-command] Killed``); alone it gave ``SIGNOFF PASS hylia_drn: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`` in 4,619 s, figures recorded in commit 1c475b6
   * - 7
     - 1c475b6
     - ``make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--release`` in
       run 6's checkout and build, moved on to the recorded figures; the
       layout stages were up to date by their stamps
     - ``SIGNOFF PASS hylia_drn: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``; record 42 of 42, goals 13 of 13; every own check passed; 4,348 s for the sign-off command s in all

Runs 4, 5 and 6 built the same final DEF (md5 ``485be5dc...``).

Run 1 met the input hold bar (+17.50 ps at ``fe_group[11]``), but the
view check failed on one port::

   check_views: FAIL liberty func ss scan input hold: +5.5 ps at scan_in[10], bound 5.0 ps
   check_views: FAIL liberty func ss scan input setup: -6.5 ps at scan_in[10], bound 5.0 ps

The sign-off command passed on that layout (run 2). ``scan_in[10]`` drove a
17.5 fF wire to its input buffer, which lay 103 um from the pin. Placement
had put it beside the pin, and the repair after the clock tree, which
places cells again for wire length, had pulled it inward with 118 other
port buffers more than 20 um from their pins. Leaving ``scan_in`` out of
the early arrival (run 3) did not change that, as the buffer still moved.
The placement step now fixes every port buffer beside its pin, and on run 4
every view was within the bound, with no port buffer but the clocks' over
21 um from its pin.

Before and after
================

.. list-table:: Release 1.4 against release 1.5 (record runs and their own checks)
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - 1.4
     - 1.5
   * - worst setup at SS, sign-off
     - +34.6 ps
     - +35.0 ps
   * - worst hold at FF, sign-off
     - +9.1 ps
     - +9.0 ps
   * - worst input hold at FF on ``clk``, block
     - +12.86 ps
     - +17.24 ps
   * - worst input hold at FF on ``clk``, FF view
     - +13.17 ps
     - +14.75 ps
   * - spare gates taken
     - 28
     - 0
   * - synthesized cells, sign-off size
     - 109,746
     - 110,564
   * - power at TT over the workload *(estimate)*
     - 127.87 mW
     - 128.54 mW
   * - idle over full-load, standard cells
     - 7.05%
     - 7.71%
   * - idle over full-load, whole block *(estimate)*
     - 7.19%
     - 7.48%
   * - static IR drop, VDD and VSS *(estimate)*
     - 1.69%, 0.90%
     - 1.69%, 0.90%
   * - SLVT share
     - 29.27%
     - 29.89%
   * - scan flops
     - 12,278
     - 12,281

CI
==

Run 5 ran every CI target from a clean checkout, beside run 6, so its times
are longer than on an idle machine: model tests 16 s, lint 6 s, the
four-state bench 9 s, unit benches 679 s (the restore and rename benches now
build at two widths), the function checks of the sign-off command 725 s;
placement 86 s, the floorplan check 8 s, the rest of the layout 335 s, the
routed proof 82 s, the early check 571 s and the input hold check 526 s.
``make ci`` passed in 1,435 s.

Mutants
=======

The sign-off command's mutants of the mended RTL caught 29 of 30 over all
modules and 17 of 20 in control logic (limits 85% and 70%). The control
survivors 92, 96 and 108 are those of earlier releases. Survivor 23 is new::

   note: survivor 23 (all): rtl/hy_recovery_pkg.sv:75: bit 5 of '~SEQ_BITS'(squash_back[option])' stuck at 0 in 'middle[carry_in] = ...', in the logic of u_recovery_core.u_recovery.walk_left_kept (Yosys's $add, pin B, bit 1 of 4)

The top-level testbench is locked and can't take a test for it. The same
fault was placed by hand in a copy of the RTL, in each of the three middle
adders of ``split_sum`` that the walk's remaining count uses, and the
recovery bench at W = 5 failed on each (4 to 10 of 12 runs), also with
assertions off (``walk undo flag 0 at position 20``).

Not checked
===========

- The top-level testbench is locked and shows neither fault, so each is
  shown by a unit bench. No top-level run was made at W = 8.
- The specification's checkpoint release time, the memory test start's wait
  and the restart rule after a second redirect were measured on a scratch
  bench around the block, outside the project's tests.
- CI was not timed alone on the machine, and running it beside run 6 made
  the sign-off command of run 6 run out of memory once.
