=========
Hylia-DRN
=========

Hylia-DRN is the decode, fusion and rename block of a wide A64 server core,
and every core of the server processor carries one instance. Each cycle it can
take one fetch group of eight instructions from instruction fetch. It decodes
the group, cracks instructions with more than one destination into micro-ops,
fuses adjacent pairs, and renames up to W micro-ops per cycle onto 384
integer, 384 vector and 128 predicate and flag physical registers. Renamed
micro-ops go to dispatch under credit flow control. Commit returns the old
tags of retired micro-ops, and a redirect from the core restores the rename
state from one of 64 checkpoints or from the rename log.

The block is one flat level, ``hylia_drn``, on ASAP7. It runs at 1.175 GHz
(851 ps) at the SS corner (0.63 V, 100 C). The requirements estimate about
80,000 placed cells. With W = 5, the width that the sizing rule below selects,
the planned size is about 100,000 synthesized cells and 31 fakeram7_64x28
macros (26 + W). The ports, field maps and protocols are specified in the
interface document.

Sizing
======

The package parameter ``RENAME_WIDTH`` (W) sets the lanes of decode, fusion,
compaction and rename, the width of the dispatch port (W micro-ops of 112
bits), the number of rename-log macros (W) and the log depth (64 x W
entries). It is planned at 8, and every unit must work for any W from 5 to 8,
which need not be a power of two.

W above 8 is not allowed, because the north port supplies one fetch group of
eight instructions per cycle. A wider rename could then never reach a
throughput equal to its width. The requirements set the lower end.

W is set at first synthesis. The cells are counted per unit, and W takes the
value whose count is nearest 80,000 cells. If the count is still far from
80,000 with W set, the count is stated here as the planned size. The design is
never padded or cut to reach a figure. A sign-off run on this machine fits
about 110,000 synthesized cells in one level, so W may go below 5 if trial
synthesis at W = 5 gives more than that.

The first synthesis gave 127,291 cells at W = 8, 105,167 at W = 6 and 96,448
at W = 5, so W = 5 was taken. Its count lies about 20% above the estimate of
80,000 and is stated as the planned size. Timing work on the RTL since then has
moved it to about 101,000 cells (100,966 at the placed trial). The counts and
their split by unit are recorded with the runs.

The sign-off limits hold the requirements' estimate of 80,000 cells, and the
size check allows 1.5 times that, so its bar is 120,000 cells. Release 1.4's
synthesized netlist had 109,746 cells, under the bar. The estimate and the
planned size at W = 5 above are the sizes that the design is judged by, and
the bar only bounds the check.

The budget below includes the review's recount of the free lists, reference
counts and move-elimination ports. It puts W = 8 near 110,000 cells, so you
should expect W below 8 unless synthesis comes in lower. The commit side (eight frees per cycle over 96 bits)
does not scale with W.

.. list-table:: Planned cells at W = 8
   :header-rows: 1
   :widths: 52 16 32

   * - Unit
     - Cells
     - Scales with W
   * - fetch capture and instruction queue with predecode
     - 6,000
     - partly
   * - decode, eight lanes
     - 6,000
     - yes
   * - fusion
     - 3,000
     - yes
   * - compaction and crack expansion
     - 8,000
     - faster than W
   * - rename prepare, with 8 map and 8 count read ports
     - 14,000
     - faster than W
   * - rename, with 32 map read ports, map write and map flops
     - 22,000
     - yes
   * - free lists, reference counts, commit frees and walk decode
     - 28,000
     - partly
   * - checkpoint snapshot, restore and log pointers
     - 6,000
     - no
   * - rename log and walk
     - 4,000
     - yes
   * - dispatch output and credits
     - 1,500
     - yes
   * - memory test and macro wrappers
     - 3,500
     - with the macros
   * - register port and crossings
     - 1,500
     - no
   * - buffers and repair
     - 6,500
     -
   * - total
     - 110,000
     -

About 13,000 of these cells are flops.

Pipeline
========

Every stage boundary is a register. Every input port is captured in a register
beside its edge, and every output port is driven from a register.

.. list-table::
   :header-rows: 1
   :widths: 8 20 72

   * - Stage
     - Module
     - Work in the cycle
   * - IN
     - ``hy_fetch_in``
     - captures ``fe_group`` when ``fe_valid`` and ``fe_ready`` are high
   * - IQ
     - ``hy_iq``, ``hy_predecode``
     - writes the valid slots of the group into a queue of 32 instructions (8
       banks of 4), each with its micro-op count (1 to 5)
   * - DE
     - ``hy_iq``, ``hy_decode``
     - reads in order, through a rotator, as many instructions as fit in W
       lanes, and decodes the register specifiers, class, immediate and crack
       form of each
   * - FU
     - ``hy_fuse``, ``hy_compact``
     - runs W - 1 adjacent-pair detectors (seven at W = 8) on
       single-micro-op instructions, where the older pair wins an overlap, and
       places every micro-op in an output lane by a prefix sum of the counts
   * - CP
     - ``hy_compact``
     - forms each output micro-op, with cracked instructions expanded into
       consecutive lanes
   * - RD
     - ``hy_rename_prep``
     - builds the dependency matrix and last writers, decides move
       elimination, assigns free-list banks by rank and decides the stall. The
       group takes its tags as it advances
   * - RN
     - ``hy_rename``
     - reads the map tables through 4 W ports (32 at W = 8), selects operands
       and writes the map tables, all in one cycle
   * - OUT
     - ``hy_dispatch_out``
     - holds the ``disp_*`` registers and credits, and writes the rename log
       and the checkpoint

You can therefore count on at least eight cycles from the north port to the
south port. Through an empty block with nothing to stall it, a group taken at
the edge that ends cycle s is taken by rename in cycle s + 7 and presented to
dispatch in cycle s + 9. RD decides a stall from registered state only: the pre-selected
free tags, the log occupancy, the credits and whether recovery is running.

An instruction with more than one destination is cracked into one micro-op per
destination, so every micro-op, log entry and commit report has at most one
destination. A flag-setting instruction becomes a flags micro-op followed by
the result micro-op, and both read the sources as they were before the
instruction. A post-index load becomes a load and an add, an LDP with
writeback three micro-ops, an LD4 with post-index five, and WHILELO a flags
and a predicate micro-op. Every instruction therefore gives one to five
micro-ops, and the instruction queue reads an instruction only when all of its
micro-ops fit in the lanes left, so a cracked instruction never straddles two
groups. Fusion merges four kinds of adjacent pairs of single-micro-op
instructions (MOVPRFX with a destructive SVE operation, compare with
conditional branch, ADRP with ADD, MOVZ with MOVK) into one three-operand
micro-op. The micro-op functions section gives every form.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - Macros
     - Use
     - Bits used
   * - 26 fakeram7_64x28
     - 64 checkpoints, one row each
     - 704 of 728 per row
   * - W fakeram7_64x28
     - rename log, one macro per lane, 64 rows each
     - 28 per entry

A checkpoint is the 695-bit map state (32 integer and 32 vector entries of 9
bits, 17 predicate and flag entries of 7 bits) and a 9-bit log pointer. The
704 bits fill 25 macros and 4 bits of the 26th, whose 24 spare bits are
written as zero and read only by the memory test. Log position p lives in
macro p mod W at row p div W, so a group writes each of its log entries to a
different macro in one cycle.

Every macro stands in a ``hy_sram_64x28`` wrapper, which holds the memory
test's input multiplexer, the macro's clock gate and the macro's comparator.
The kit ships a typical Liberty view only for this macro. Every macro path
therefore takes a 10% derate, and every figure that depends on the macro is
an estimate.

The wrapper's clock gate (``hy_clock_gate``) is enabled by the macro's chip
enable after the test multiplexer, the same signal that drives ``ce_in``, and
``scan_en`` is its test enable. The macro is clocked only in the cycles in
which it is read or written, in func and in bist mode. Both sources of that
enable are registers (the checkpoint unit's and each log lane's
``macro_ce_q``, and the memory test controller's chip enable), so the enable
path is a register, the test multiplexer and the enable net. The comparator's
sticky fail flag stays on the free-running ``clk``. The macro's clock pin
draws 1.345 pJ a transition in its view, so an ungated macro would draw about
3.2 mW at TT whether it is accessed or not.

Clocks and modes
================

``clk`` and ``rp_clk`` are asynchronous to each other outside shift. Every
crossing between them is a two-flop synchronizer or held data qualified by
one, as the test section describes.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Clock
     - Period in func and bist
     - Period in shift
     - Uncertainty, setup and hold
   * - ``clk``
     - 851 ps
     - 10 ns
     - 25 ps, 8 ps
   * - ``rp_clk``
     - 5 ns
     - 10 ns, same edges as ``clk``
     - 25 ps, 8 ps

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Mode
     - Case analysis
     - Purpose
   * - func
     - ``scan_en`` 0, memory test select ``bist_sel`` 0
     - normal operation
   * - shift
     - ``scan_en`` 1
     - scan shift at 100 MHz
   * - bist
     - ``scan_en`` 0, ``bist_sel`` 1
     - March C- at the core clock

``bist_sel`` is the output of one named register in the memory test
controller, so func mode times the functional macro paths through the test
multiplexer. Every mode is timed at the SS, TT and FF corners with 5% OCV on
cells and nets.

Idle power
==========

The front end sits idle through long cache misses, and the server's idle
budget depends on it. With the clock running and no groups or redirects,
standard-cell power must stay at or below 15% of the figure under sustained
load. Clock gates (``hy_clock_gate`` on the kit's ICG cell, with ``scan_en``
as test enable) stand one level below the clock root. There is one for each
stage and lane, the instruction queue banks, the map tables, the free lists
and reference counts, the checkpoint and log control, and the memory test.
A gate's enable is the load condition of the registers behind it, so a
stalled stage and an empty one both stop their clock. A macro's ``ce`` is low
in every cycle in which it is neither read nor written, and its own clock
gate then stops its clock. The ratio is measured from the testbench's idle
and sustained runs.

Release 1.1 adds two goals of its own. Power at TT over the workload window
must stay at or below 135 mW, and the whole block's idle power, macros
included by their typical view, at or below 15% of its workload power at TT.
Both are estimates, because the macro view is typical only.

Sizes and margins
=================

Rename loop
-----------

The loop from the map flops through the write select back to the map flops
only uses tags known at the start of the cycle. Move elimination is decided in
RD from registered counts. The longest path in RN is then the read path into
the output register. With the kit's RVT figures at SS it comes to the
following.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Delay (ps)
   * - clock to output of the map flop
     - 103
   * - fan-out of the map flop to the read ports
     - 106
   * - 81:1 read multiplexer
     - 216
   * - operand select against older lanes
     - 60
   * - wires
     - 80
   * - setup, uncertainty and OCV
     - 102
   * - total
     - 667

That leaves about 180 ps of the 851 ps period. RN is built in RVT and LVT,
and SLVT is used only on paths that still miss.

Dispatch credits
----------------

A credit is taken when its micro-op is in RD and can be spent again five
cycles later.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Where the credit is
   * - 0
     - RD takes it for the group
   * - 1
     - RN
   * - 2
     - OUT presents the micro-op, and dispatch takes it at the end of the cycle
   * - 3
     - dispatch holds the micro-op for one cycle and returns the credit on
       ``disp_credit``
   * - 4
     - the south input register holds the credit, which joins the count at
       the end of the cycle
   * - 5
     - RD can spend it again

A throughput of W micro-ops per cycle therefore needs 5 x W credits, 40 at
W = 8. The dispatch buffer holds 64 micro-ops, which is the credit count after
reset. A full-width stream can thus stay up to 3 more cycles in dispatch at
W = 8 (7 at W = 5) before the credits limit it.

Predicate tag turnaround
------------------------

A predicate or flag writer takes a tag in RD, and the old tag of its
destination comes back to the free vector when the micro-op commits. Count
the turnaround H from the cycle in which RD gives the tag out to the first
cycle in which RD could give out the returned tag. The testbench's commit
latency L is counted from the cycle in which a micro-op is presented on
``disp_valid`` to the cycle in which its report is presented on
``cmt_free``. Reports leave in order, at most eight per cycle, and only once
every micro-op of the instruction has waited L cycles. The cycles below are
counted from RD at the commit latency of 24 used by the exhaust run.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Where the tag is
   * - 0
     - RD gives the pre-selected tag to the group, which leaves RD at the end
       of the cycle
   * - 1
     - RN
   * - 2
     - OUT presents the micro-op on ``disp_valid``
   * - 3 to 26
     - the testbench holds the report for 24 cycles and presents it on
       ``cmt_free`` in cycle 26
   * - 27
     - the south commit register holds the report, and the release decode
       sets the old tag in its bank's ``free_q`` at the end of the cycle
   * - 28
     - ``free_q`` holds the tag. The predicate rank counts it, and the bank's
       priority encoder can pre-select it at the end of the cycle
   * - 29
     - RD can give the tag out again

H is therefore 29 cycles at a commit latency of 24, or L + 5 in general. A
returned tag is seen by the rank and by the pre-selection in the same cycle,
one cycle after the commit register.

Under the count rule of release 1.1 the bank stress loop deals its eight
writers per iteration round-robin, so each bank takes a quarter of the
loop's micro-ops. Once P0 to P15 all map tags of one bank, that bank keeps
32 - 16 = 16 tags for micro-ops in flight. Pre-selected tags count among the
16 because they are handed out. At R micro-ops per cycle the bank holds
0.25 x R x H tags, so the loop is bound at 16 / (0.25 x 29) = 2.21 micro-ops
per cycle. The exhaust run of the release 1.1 sign-off measured 2.235
(``flag_loop_uops_per_cycle``), 1.3% above the bound, which is 16.2 tags in
flight in that bank. The bound holds only after the loop's first pass over
P0 to P15 has moved their tags into one bank, which is a likely cause of the
small excess.

The tag pool bounds the same loop under any rank rule. With commits withheld,
the exhaust run stops rename with 110 predicate and flag writers in flight
(``exhaust_predicate_in_flight``), one short of the 128 - 17 = 111 tags that
no architectural register holds. Every micro-op of the stress loop writes a
predicate or the flags and holds a tag for H cycles, so the loop can reach
at most 110 / 29 = 3.8 micro-ops per cycle. At the measured 2.235 it holds
2.235 x 29 = 65 tags, so in release 1.1 the loaded bank set the rate and the
pool did not.

Predicate rank logic
--------------------

The next state of ``pred_rank_q`` (``hy_pred_rank`` and the register's load
and reset) is estimated at 640 cells. A full adder is counted as three ASAP7
cells (two XOR and a majority gate), a half adder as two (XOR and AND), and a
comparison of a difference with a constant as three.

.. list-table::
   :header-rows: 1
   :widths: 62 38

   * - Part
     - Cells
   * - four popcounts of a 32-bit free vector to 6 bits, each 26 full and
       5 half adders
     - 4 x 88 = 352
   * - six 7-bit differences, one for each pair of banks, as 7 full adders
       each
     - 6 x 21 = 126
   * - comparisons of each difference with the constants of the rule (more
       than 3 behind, more than 3 ahead, fuller, and fuller or equal, in both
       directions of the pair)
     - 6 x 6 x 3 = 108
   * - choice for each of the four rotated banks, a 3-input AND for each
       bank
     - 16 x 2 = 32
   * - selection by the rotated bank, and the load and reset multiplexers of
       the four ``pred_rank_q`` flops
     - 4 x 5 = 20
   * - total
     - 638

The path from the ``free_q`` flops of the predicate banks through
``hy_pred_rank`` to ``pred_rank_q`` has the least slack of any register path
in the block. Three measures keep it inside the cycle. The count is written as
a balanced tree, the 128 ``free_q`` flops and the four ``pred_rank_q`` flops
are made SLVT by name when the scan flops are swapped in (``FAST_FLOPS``),
because the timing repair never resizes a scan flop, and the flow reports the
path's slack at every timed stage. In the trial layouts that chose this form
the path routed at +26.3 ps at SS in the flow's own report, against +21.2 ps
for the serial count and +20.0 ps for the choice synthesized on its own (run
record ``2026-12-25-rank-path-trials``).

Checkpoint restore
------------------

A checkpoint redirect reaches the map tables within 4 cycles of ``rdr_valid``
(cycle 0). The east register captures it at the end of cycle 0, and the
checkpoint index goes through the test multiplexers to the addresses of the 26
macros in cycle 1. In cycle 2 the read data crosses about 80 um to the restore
register beside the map tables, and in cycle 3 that register is written into
the map tables and the log head. A group renamed in cycle 4 sees the restored
tables.

Cycle 2 holds the longest macro path. The macro's clock to output is 218 ps in
its typical view, 240 ps after the derate. With 25 ps of uncertainty, the
setup of the restore register and OCV, more than 500 ps remain for the
crossing.

Memory test
-----------

The March C- makes 10 operations on each of the 64 words, one per cycle, so
the test itself takes 640 core cycles. The crossings into and out of the core
domain, the empty check and the last compare add about 25 to 35 cycles, as
the test section lists. The figure of about 675 cycles leaves about 325
cycles of margin to the limit of 1,000.

Floorplan
=========

The outline is a 3:2 rectangle with its long edges north and south. It is
fixed at RTL freeze from 62% utilization of the synthesized cells and macros.

At W = 8 the plan estimates 13,000 flops of 0.36 um2 and 97,000 other cells
of 0.075 um2, about 12,000 um2, plus 2,985 um2 of macros (34 of 14.63 by
6.0 um). At 62% that gives a core of about 24,000 um2, an estimated 190 by
127 um. At W = 6 the estimate is 172 by 115 um. These are estimates until the
synthesized area is known.

Data flows from north to south. The front-end stages lie in the northern
third, rename prepare, rename, the map tables, free lists, reference counts
and checkpoint control in the middle, and the OUT registers along the south
edge. Redirect capture lies at the east edge, and the register port and the
memory test controller at the west. The macros stand in two columns, flush
with the west and east core edges. Each holds 13 checkpoint macros and half
of the log macros, in R0 on the east and MY on the west, so that every
macro's pins (all on its left edge, on M4) face the centre. A column of 17
macros is 102 um tall. The test multiplexers and comparators are placed at
each macro's pin edge.

The south edge carries 1,004 pins at W = 8 on about 190 um, one for every 3.9
M5 tracks, so its pins alternate between M5 and M7. No signal is routed above
M7. M8 and M9 carry the core's power grid, which rails on M1 and M2 and straps
on M5, M6 and M7 join. ``clk`` enters at the centre of the north edge and is
buffered to the centre of the core, where the clock gates hang. Each macro's
clock gate hangs on the register tree through a buffer beside the macro's
clock pin, so that the pin lies within the tree's 40 ps skew bound of the
registers' mean arrival at SS and at FF. ``rp_clk`` has a small tree of its
own at the west.

Targets
=======

Each target is measured by a check of the sign-off command or by a script of
the project's own, named as in the pending list, where you find its figure
until it is met.

.. list-table::
   :header-rows: 1
   :widths: 44 30 26

   * - Target
     - Limit
     - Measured by
   * - setup and hold at SS and FF, 5% OCV
     - no violation
     - sign-off timing
   * - SLVT share of cells
     - at most 32%
     - ``slvt_share``
   * - static IR drop per rail
     - at most 3%
     - sign-off drop
   * - idle to full-load standard-cell power
     - at most 15%
     - ``idle_power_ratio``
   * - March test of all macros
     - within 1,000 core cycles
     - testbench, ``march_cycles``
   * - rename loop
     - one cycle
     - sign-off timing
   * - checkpoint redirect to restored map tables
     - at most 4 cycles
     - ``restore_cycles``
   * - sustained throughput
     - W micro-ops per cycle
     - testbench, ``uops_per_cycle``
   * - scan chains
     - 16, balanced within 5%
     - ``scan_chains``

.. include:: plan/frontend.rst

.. include:: plan/rename.rst

.. include:: plan/recovery.rst

.. include:: plan/test.rst

.. include:: plan/flow.rst

.. include:: plan/model.rst

.. include:: plan/verification.rst

RTL freeze
==========

The RTL is frozen as of the commit that runs the top-level testbench in four
states. Synthesis then gives 109,088 cells (18.6% SLVT) with 13,891.8 um2 of
standard-cell area and 2,721.2 um2 for the 31 macros. At 62% utilization and
an aspect ratio of 3:2 the core is 200.502 x 133.650 um, and the flow's
settings fix that outline. A later RTL change needs a reason from a report, a
review or a failing test, named in its commit.
