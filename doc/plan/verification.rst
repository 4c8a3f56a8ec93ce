Verification
============

The top-level testbench (``tb/hylia_drn_tb.sv``) drives ``hylia_drn`` only at
its ports and checks every output against this specification. It plays the
parts of the core around the block: instruction fetch at the north port,
dispatch with its credits and the reorder buffer with its commit reports at
the south port, the branch unit at the east port, and a host on the register
port. The expected micro-ops come from the reference model's vectors in
``tests/cases``, and the rename results are checked against a shadow map that
the bench keeps itself, so no tag or checkpoint index is predicted.

The scoreboard lives in ``tb/hy_tb_pkg.sv``. ``tb/fakeram7_64x28.sv`` models
the macros and takes a stuck bit from ``tb/hy_bench_pkg.sv`` for the memory
test.

Running the bench
-----------------

The bench is built once with the simulator and run once per run, from the
project's root, so that it finds ``tests/cases``. The RTL files come first,
packages before the modules that import them:

.. code-block:: sh

   verilator --binary --timing -Wno-fatal --top-module hylia_drn_tb \
     rtl/hy_pkg.sv rtl/*_pkg.sv rtl/*.sv \
     tb/hy_bench_pkg.sv tb/fakeram7_64x28.sv tb/ICGx1_ASAP7_75t_R.sv \
     tb/hy_tb_pkg.sv tb/hylia_drn_tb.sv
   obj_dir/Vhylia_drn_tb +test=redirect +period_ns=0.851

.. list-table:: Plusargs
   :header-rows: 1
   :widths: 24 76

   * - Plusarg
     - Use
   * - ``+test=NAME``
     - selects the run (table below)
   * - ``+seed=N``
     - seeds the bench's own random numbers (default 1)
   * - ``+period_ns=P``
     - period of ``clk``. ``rp_clk`` is fixed at 5 ns
   * - ``+timeout_cycles=N``
     - watchdog in core cycles (default 60,000)
   * - ``+epochs=N``
     - length of the random run (default 40 epochs)
   * - ``+trace``
     - prints every dispatched micro-op and every redirect
   * - ``+no_release_noise``
     - in the reset run, keeps the inputs quiet at the last reset edge
   * - ``+slow_credit_extra=N``
     - in the workload run, returns the credits of the second window N
       cycles later than the longest delay that still allows W micro-ops
       per cycle. Any N above 0 must fail the run

Each run prints its progress with the core cycle, one ``ERROR`` line per
failed check (at most 20, then it stops), ``FIGURE name value`` lines, and
ends with ``BENCH PASS`` or ``BENCH FAIL``.

What the bench checks
---------------------

The bench samples the outputs and drives the inputs at the falling edge of
each clock, so every value is seen exactly as the rising edge sees it. The
checks below apply in every cycle of every run.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Output
     - Rule
   * - ``disp_valid``
     - low from the second cycle of a core reset to its end. Valid lanes
       contiguous from lane 0. No micro-op beyond the credits (at most 64
       presented and not returned). From cycle 2 after a redirect, only micro-ops of groups
       taken from the edge that ends cycle 2
   * - ``disp_uop``, decode
     - each valid lane names its instruction by fetch tag and slot, in
       program order with squashed instructions left out. ``func``, classes,
       architectural sources and destination, ``imm`` and the free source
       fields equal the vectors, or the fused form where the pair is listed.
       While fusion is enabled and fetch has offered a full group of
       single-micro-op instructions in every cycle since the front end was
       last empty, the queue reads the stream in blocks of W, and a listed
       pair that does not straddle two blocks must fuse
   * - ``disp_uop``, rename
     - sources carry ``{cls, tag}`` of the shadow map before the instruction,
       a zero register is all zeros, ``old_tag`` is the shadow mapping before
       the micro-op, a new tag is free (not mapped, not held by a live
       micro-op or eliminated move), the n-th destination of a class in a
       group comes from bank ``(r + n) mod banks``, with ``r`` carried from
       group to group for integer and vector destinations and, for predicate
       and flag destinations, the bank that the rank rule gives from a replay
       of the four banks' free vectors, and ``log_pos`` counts on from the
       last survivor
   * - move elimination
     - only flagged moves, only while enabled, with the source's tag, only
       when the source is not written by an older lane or by the group
       before, its count is at most 1 and no older lane eliminated a move of
       the same tag. In the moves run a flagged move that meets every
       condition, long after any release of its tag, must be eliminated.
       No count goes above 3
   * - checkpoints
     - only the first conditional branch of a group takes one, never an index
       that is live, and it must take one when fewer than 64 have been live
       for 8 cycles
   * - rename progress
     - no micro-op for 16 cycles while an instruction taken 12 cycles ago
       waits is an error, unless a whole group lacks log entries or credits,
       a free-list bank is empty (holds fewer than two tags for predicate and
       flag banks), or a redirect, reset or memory test came within 200, 40
       or 0 cycles
   * - restart after a redirect
     - the first micro-op of the new path is dispatched in the cycle that
       the recovery gives (restart of rename in the recovery chapter), from
       the bench's own record of the squashed entries, their destinations,
       the commit frees, the trimmed checkpoints and the edge that took the
       group. Every group that rename may have taken in cycle 0 is tried,
       and the cycle must match one of them. It may come later only when the
       bench's record shows too few credits, log entries or tags in the
       expected cycle
   * - through an empty block
     - a fetch group taken at the edge that ends cycle s, when every earlier
       instruction was dispatched by cycle s + 1 and no redirect, reset or
       restart came after cycle s - 2, starts to dispatch in cycle s + 9, or
       later only for the stalls above or when ``fe_ready`` fell meanwhile
       (a memory test start)
   * - ``fe_ready``
     - low in reset and while the memory test runs, high in the first cycle
       after the core reset ends
   * - ``rp_ack``, ``rp_rdata``
     - ``rp_ack`` exactly in the cycle after each request that the domain
       samples out of reset, and never otherwise. ``rp_rdata`` zero except
       with the acknowledge of a read
   * - ``bist_done``, ``bist_fail``
     - low in reset, before any test and from the start of a test until its
       result. Equal to ``BIST_STATUS.done`` and ``fail`` after it

While a domain is in reset, and at the last reset edge, the bench drives
random values on ``disp_credit``, ``cmt_free``, ``rdr_valid`` and
``rdr_target``, and on ``fe_valid`` and ``fe_group`` once ``fe_ready`` must be
low. The same noise goes on the commit and redirect ports while a memory test
runs. The design must ignore all of it, which later traffic shows.

Dispatch returns each credit after a delay that the run chooses (one cycle at
least), and commit reports the micro-ops in program order, up to eight per
cycle, an instruction only after all its micro-ops have been presented for
the commit latency. A redirect names a micro-op or checkpoint presented before
its cycle and not yet committed. The bench rolls its shadow map back one cycle
later, after the last squashed micro-op can appear at the port.

At the end of a drained run every tag must be counted as often as the shadow
map names it. The leak probes check the design's side of that. With commits
withheld, rename may stop only when the log is full, the credits are spent or
a free-list bank is empty by the bench's own count. The probe then commits one
instruction every six cycles, so that the banks drain unevenly while the
progress rule above is watched.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 11 33 34 22

   * - Run
     - Drives
     - Checks in particular
     - Covers
   * - ``workload``
     - the workload vectors at one group per cycle, credits back after one
       cycle, commit one cycle after dispatch, a second window with each
       credit returned 64 / W - 5 cycles later (3 at W = 8, 7 at W = 5), then
       2,100 idle cycles with the clock running
     - W micro-ops in every cycle of a 2,000-cycle window and of the
       400-cycle window with late credits, nothing dispatched while idle
     - R3, idle-power activity
   * - ``fusion``
     - the fusion vectors with fusion on, off, and switched on in
       mid-traffic
     - every listed pair inside one block of W fuses, none while disabled,
       near misses never fuse
     - fusion rules
   * - ``crack``
     - the crack vectors at full rate, then with fetch bubbles, credit jitter
       and slow, narrow commit. The vectors end with ``ldp x0, x1, [x0]``,
       ``ldp x0, x1, [x1]``, ``adcs x0, x0, x1``,
       ``ld4 {v0.4s-v3.4s}, [x0], #64``, LD4 without writeback, LD3 with
       writeback and the four-register LD1, each after 0 to 7 other
       instructions and followed by readers of x0, x1, v0 and v3
     - cracked micro-ops read the sources from before their instruction, old
       tags chain within an instruction, no instruction straddles groups
     - R1, second review cases 2 and 5
   * - ``moves``
     - the moves vectors with elimination on, off, and on with slow commit.
       ``mov w0, w1``, ``mov v0.8b, v1.8b`` and ``mov v0.16b, v1.16b`` stand
       where ``mov x0, x1`` and ``mov z0.d, z1.d`` are eliminated
     - the elimination rules above, counts at most 3
     - R2, second review case 3
   * - ``redirect``
     - checkpoint, log-survivor and log-undone redirects at offsets 0 to 4
       after a group reaches the port, second older redirects at offsets 1
       to 16 (checkpoint then checkpoint, checkpoint then log, log then
       log), 24 random redirects, then a leak probe
     - shadow map restored, log positions, stream restart, no leaked tag
     - R4, R5, second review case 4
   * - ``exhaust``
     - each section of the exhaust vectors: integer, vector and
       predicate tags with commits withheld, the log full with redirects
       that undo nothing and everything, 64 checkpoints with one branch per
       group, a checkpoint redirect and log redirects while all are live
       (to the middle, to the youngest survivor and undoing the oldest),
       credits withheld, one flag
       writer per group and the predicate bank stress loop at a commit latency
       of 24.
       Then, for each integer and vector bank, a core reset, 16 registers
       mapped into that bank and two fills with commits withheld. The first
       rename group after each reset eliminates ``mov x24, x19`` (x19 still
       on its reset tag) or a vector move in lane 0. Last, for each integer
       bank, the bank is emptied with commits withheld, the waiting group is
       squashed by a log redirect that undoes nothing, and eight times commit
       returns one tag to the bank while rename is idle before one fetch group
       follows
     - every stop explained by a full structure, exactly 64 x W log entries
       and 64 checkpoints, none released by a redirect to the youngest and all
       by one that undoes the oldest, more than 64 - W credits in use, W
       micro-ops per cycle with one flag writer per group, at least 3.2 in the
       stress loop, each bank fill stopped by exactly that bank, and each
       group after an idle refill dispatched nine cycles after its fetch
     - R3, R7, second review cases 1 and 4
   * - ``pred_loops``
     - five loops of one rename group per iteration (PTRUE of P0 to P15 in
       turn, then 0 to 4 compares writing NZCV, then adds), 100 groups each,
       at a commit latency of 24
     - each loop at least its release 1.1 rate, and every predicate tag from
       the bank of the rank rule
     - R14
   * - ``bist``
     - register accesses (back to back, read-only and unused bits, addresses
       that differ from mapped ones only in high bits), then the memory test
       passing, failing with a stuck bit in every even macro and in every odd
       macro, requested with micro-ops in flight, then drained and run,
       traffic with redirects after it, a test stopped by a register-port
       reset in its second element and a whole test after it, one group
       offered 0 to 23 core cycles after each of 24 starts, a start while a
       test runs and a start during a core reset
     - register values, status and fail registers name exactly the failing
       macros, pins follow the status, ``fe_ready`` low and commit and
       redirect noise ignored while the test runs, the march takes 640 to
       1,000 core cycles, a test that runs found the core empty when
       ``fe_ready`` fell, or else it is refused
     - R6
   * - ``reset``
     - each reset alone in mid-traffic at its minimum length, both together,
       noise on every input through the first reset, a core reset in each of
       the 37 core cycles after a ``CONTROL`` write, a register-port reset in
       each of the 7 ``rp_clk`` cycles after one, resets in each cycle of a
       memory-test start and as its result crosses back, then a test with a
       stuck bit in checkpoint macro 19
     - register values and the core's ``CONTROL`` after each reset, a
       request dropped at the edge after the register-port reset and one
       taken at the next, status after interrupted tests, traffic and a
       full test afterwards
     - reset requirements
   * - ``random``
     - the random vectors with random fetch gaps, credit delays and
       withholding, commit latency and width, and random redirects and
       second redirects. Two seeds
     - all of the above
     - all

The reset run starts from the design's initial state. Run it with
``+verilator+rand+reset+2`` (and ``+verilator+seed+N``) to start from a random
state.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Figure
     - Run
     - Meaning
   * - ``uops_per_cycle``
     - workload
     - micro-ops dispatched per cycle over the sustained window, must equal W
   * - ``slow_credit_uops_per_cycle``
     - workload
     - the same with the credits returned 64 / W - 5 cycles later, must
       equal W
   * - ``rename_width``
     - workload
     - W
   * - ``workload_start_ns``, ``workload_end_ns``
     - workload
     - the sustained window, for power
   * - ``idle_start_ns``, ``idle_end_ns``
     - workload
     - the idle window, for power
   * - ``march_cycles``
     - bist, reset
     - rising ``clk`` edges after the ``rp_clk`` edge that raises ``rp_ack``
       for the starting write, up to the first that sees ``bist_done``
       high
   * - ``fused_pairs``
     - fusion
     - fused micro-ops with fusion enabled
   * - ``crack_uops_per_cycle``
     - crack
     - throughput of the cracked stream, bound by no goal
   * - ``moves_eliminated``
     - moves
     - eliminated moves in the first pass
   * - ``exhaust_*_in_flight``, ``redirect_probe_in_flight``
     - exhaust, redirect
     - micro-ops in flight when rename stopped with commits withheld
   * - ``most_live_checkpoints``, ``credit_stall_in_use``
     - exhaust
     - 64, and more than 64 - W
   * - ``flag_writer_uops_per_cycle``, ``flag_loop_uops_per_cycle``
     - exhaust
     - throughput at a commit latency of 24 with one flag writer per group,
       which must equal W, and in the predicate bank stress loop, at least 3.2
   * - ``pred_loop_1_uops_per_cycle`` to ``pred_loop_5_uops_per_cycle``
     - pred_loops
     - throughput of the loops of one rename group per iteration with 1 to 5
       predicate or flag writers, each at least its release 1.1 figure
       (5.000, 5.000, 5.000, 2.912, 3.597)

What the bench does not check
-----------------------------

Note the following limits when you read a pass.

- ``disp_uop`` fields that the interface gives no meaning (lanes with
  ``disp_valid`` low, ``dst_tag`` and ``old_tag`` without destination,
  ``ckpt_idx`` with ``ckpt_valid`` clear) and ``scan_out`` are not checked.
- Which free tag or checkpoint index is chosen is not predicted, only that it
  is free. The bank order after a redirect is learned again from the first
  group, and the predicate rank of that group is not checked. The replay of
  the predicate banks assumes two cycles from RD to the port and two from a
  commit report to the free vector, so a change to either shows as rank
  errors.
- The instruction queue's occupancy is not modelled, so ``fe_ready`` is only
  checked where the specification fixes it. A queue that drops ``fe_ready``
  too early shows up only as lost throughput.
- The exhaust run relies on the section boundaries of the exhaust vectors
  (groups 0, 64, 128, 152, 232, 312, 336, 464, 592, 720, 848, 912 and 976 in
  all) and fails if the file's length changes.
- A failing macro is made by moving one stuck bit around a set of macros,
  one macro per core cycle, because the macro model holds one stuck bit at a
  time. Each test uses one bit position and one stuck value.
- A tag lost from a free-list bank is found only when that bank is the
  emptiest one. Rename draws every integer and vector bank in turn, so the bench can't
  drain a bank that holds more free tags than another, and which tag a bank
  gives out is not specified. The exhaust run therefore makes each integer
  and vector bank the emptiest in turn, right after a core reset, when the
  rotation starts at bank 0. The predicate and flag banks are not drained
  one by one.
- The group that rename takes in cycle 0 of a redirect never reaches the
  port, so its size and destinations are guessed from the instructions that
  follow, and the restart must match one guess. Where the guesses give
  different cycles, a restart one row late can pass. The bench prints how
  many recoveries had a single expected cycle. A redirect that may meet the
  first rename of the last recovery, and a recovery followed by no group,
  are not judged and are counted.
- A late restart or a late group through an empty block is excused by a
  shortage in the bench's record of credits, log entries or tags, without
  checking the cycle in which it ends.

Own checks
----------

The sign-off command judges most of the block's targets. The checks below
cover the rest, and each is a make target that you run from the project's
root. Each check prints its result against the limit, and exits with an
error on a miss. A check that can't run fails. ``make checks`` runs them all.

.. list-table::
   :header-rows: 1
   :widths: 22 18 45 15

   * - Target
     - Key
     - Measures
     - Limit
   * - ``check-floorplan``
     - ``floorplan``
     - the placed layout and the flow's settings against the floorplan and
       scan targets (utilization, keep-outs, pin sides, macro columns and
       orientation, chains, routing layers)
     - the settings
   * - ``check-slvt``
     - ``slvt_share``
     - SLVT cells among the standard cells with a function. Tap and fill
       cells and the macros are left out
     - 32%
   * - ``check-restore``
     - ``restore_cycles``
     - worst cycles from a checkpoint redirect to restored map tables in the
       recovery testbench (``tests/restore``), four tests at three seeds at
       W = 5 (every test also runs at W = 8)
     - 4
   * - ``check-scan``
     - ``scan_chains``
     - a random pattern shifted through every chain of the stitched netlist
       in shift mode. Each chain's length and polarity in simulation must
       equal the chain traced in the netlist and the placement's chain
       report, and every scan flop must lie on a chain
     - 16 chains, within 5%
   * - ``check-four-state``, ``check-four-state-netlist``
     - ``four_state``
     - a run from an unknown state on the RTL and on the netlist with the
       kit's cell models: both resets, traffic with a redirect, register
       accesses and a memory test. ``fe_ready``, ``disp_valid``, ``rp_ack``,
       ``bist_done`` and ``bist_fail`` are sampled in every cycle from the
       third edge that sees their domain's reset low
     - no unknown sample
   * - ``check-idle-power``
     - ``idle_power_ratio``
     - standard-cell power in the workload run's idle window over its
       sustained window, on the netlist with parasitics, at the typical
       corner. The macros are left out
     - 15%

The layout checks read the layout that the make variables ``CHECK_DEF``,
``CHECK_NETLIST``, ``CHECK_SPEF`` and ``CHECK_CHAINS`` name. By default they
read the placed DEF, a netlist written from it, parasitics estimated from
placement and the placement's chain report. Point them at the routed result
for sign-off, for example:

.. code-block:: sh

   make checks CHECK_DEF=build/hylia_drn/results/10_final.def \
     CHECK_NETLIST=build/hylia_drn/results/views/hylia_drn.v \
     CHECK_SPEF=build/hylia_drn/results/views/hylia_drn_ss.spef

The PDK has Verilog models of its RVT cells only. The netlist runs use copies
renamed for the LVT and SLVT cells, which have the same function.

The idle-power check runs the workload run on the netlist three times. The
first run gives the window times from its ``FIGURE`` lines and must sustain W
micro-ops per cycle. Each later run records the activity of every net from
the start of one window and ends at its end. ``tests/power/activity.py``
moves each net's activity onto the pins of its cells, because OpenROAD's
``read_saif`` annotates pins only, and ``scripts/idle_power.tcl`` reports the
power of each window. The annotation must cover 95% of the pins. The netlist
runs from a random two-state start, because the bench checks ``fe_ready``,
``disp_valid``, ``bist_done`` and ``bist_fail`` from its first cycles, before
the resets have acted, and a four-state start fails those checks.

The assertions in the RTL are held off in the four-state run until both
resets have acted, because their ``disable iff`` terms are unknown before the
reset synchronizers have seen two edges.

``make clock-report`` prints the clock's insertion delay and skew at the port
registers and the macros of a layout with a built tree. It is a report for
the clock tree's design and judges nothing, since the sign-off command checks
the port registers' arrival.

A key stands in ``signoff/pending`` for every own check that is not yet met
on the routed layout.
