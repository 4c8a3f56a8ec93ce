=============
Design review
=============

The plan was reviewed against the requirements before design work started.
Each finding below was shown with a concrete failing case, and the plan was
then fixed. Rows R1 to R9 come from the first review. Rows S1 to S5 come from
a second review of the fixed plan, and their fixes are part of the
specification as well. Rows R10 and R11 come from the review of release 1.1,
which gates each macro's clock by its chip enable. The last column names the testbench runs that check
the case (the verification section describes them), and says planned where no
run checks it yet.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - ``ldr x3, [x1], #8`` writes two integer registers, ``subs x2, x2, #1``
       writes x2 and NZCV, ``ldp x29, x30, [sp], #16`` three registers and
       ``whilelo p0.s, x4, x3`` P0 and NZCV. A micro-op, log entry and commit
       report carry one destination, so a result is lost and a later B.NE
       reads stale flags.
     - high
     - Such instructions are cracked into one micro-op per destination, flags
       first. The instruction queue predecodes the count and reads only what
       fits, and compaction expands it. Fusion takes single-micro-op pairs
       only.
     - crack (every cracked form of the case at every lane and fetch slot),
       random
   * - R2
     - x0 maps tag T with count 1 or 2. Three moves of x0 in one group, or a
       move in RN while another in RD reads the stale count, take the count
       to 4, which two bits hold as 0, and T is reused while four registers
       map it. A count test in RN would also put a 384:1 count read into the
       rename loop.
     - high
     - Elimination is decided in RD from registered maps and counts. The
       source must not be written by an older lane or by the group in RN, its
       count must be at most 1, and one tag is eliminated at most once per
       group. Counts then stay at or below 3.
     - moves (every eliminated move against the rules, no count above 3),
       and in every run the reference-count assertions that no count wraps
   * - R3
     - A credit is away for five cycles (RD, RN, OUT, dispatch, the credit
       register), so 32 credits allow only 6.4 micro-ops per cycle.
     - high
     - The dispatch buffer and the credit count after reset are 64, derived
       from the round trip.
     - workload (``uops_per_cycle``, and ``slow_credit_uops_per_cycle`` with
       each credit back 64 / W - 5 cycles later), exhaust
       (``credit_stall_in_use``)
   * - R4
     - A group renamed in the cycle before a redirect (positions 200 to 207)
       has its log write cancelled. The head falls below 200, and the walk
       frees the tags of the previous lap's row 25, which are still mapped,
       while the group's own tags leak. About 22 such redirects empty the
       integer free list.
     - high
     - A group that has left RN always completes its log write. Tags leave a
       bank only when their group enters RN, and the walk starts after the
       last log write of a squashed group.
     - redirect (all three kinds at offsets 0 to 4 after a group reaches the
       port, then the leak probe), exhaust (bank fills), and in every run the
       free-list assertions that no tag is given out or freed twice
   * - R5
     - A redirect to checkpoint 9 (pointer 351, head 400) starts a walk, and a
       redirect to checkpoint 3 (pointer 151) arrives four cycles later.
       Restarting the walk skips rows that the first had not reached, and two
       walks decrement squashed eliminated moves twice.
     - high
     - There is one walk with a position and a stop register, backward from
       the head before the first redirect. An older redirect during recovery
       restores again and only lowers the stop.
     - redirect (second, older redirects at offsets 1 to 16, checkpoint then
       checkpoint, checkpoint then log and log then log). The restore bound
       of 4 cycles is measured as ``restore_cycles``, not by the testbench
   * - R6
     - The core waits on a cache miss with 300 uncommitted micro-ops and 20
       live checkpoints when the memory test starts. Commit reports are
       dropped, the march leaves zeros in every checkpoint, and the next
       mispredict maps every register to tag 0.
     - high
     - A test start is accepted only with the log empty, no live checkpoint
       and no group or walk in flight. Otherwise it is refused, and the
       status register says so.
     - bist (a start with micro-ops in flight is refused, a group offered in
       each cycle around the start, traffic with redirects after a test)
   * - R7
     - Bank rotation advanced by the group size is 0 mod 8 for full groups,
       so lane j always draws from bank j. A loop of eight instructions with
       one flag writer drains one flag bank while 95 other flag tags are free,
       and rename runs at 6.4 micro-ops per cycle with a commit latency of 20
       cycles.
     - medium
     - Banks are assigned by rank within each class, and each class's
       rotation advances by the group's number of destinations of that class.
     - exhaust (``flag_writer_uops_per_cycle`` at a commit latency of 24),
       and in every run the bank of each new tag
   * - R8
     - The rename-loop budget used SLVT figures. With the kit's RVT figures at
       SS, the read-then-write loop came to about 917 ps of 851, and a count
       lookup would have added about 545 ps.
     - high
     - Elimination tags come from RD, so the loop is only the map write from
       known tags. The read path into the output register is about 670 ps in
       RVT. RN uses RVT and LVT, and SLVT only where still needed.
     - runs 2026-12-23-placed-closed and 2026-12-23-routed (setup met at SS), ``make check-slvt`` (26.0% on the routed layout)
   * - R9
     - Eight commit frees per cycle over 896 tags, up to three decrements per
       count, the walk decode, increments and flops come to about 34,000
       cells against a budget of 10,000. The block totals 104,000 to 110,000
       cells before the sizing rule.
     - medium
     - The unit is budgeted at 28,000 cells and the block at 110,000 at
       W = 8. Commit frees and the walk share the tag decoders, and W is set
       at first synthesis by the sizing rule.
     - run 2026-12-23-width (cell count by unit, W = 5 chosen)
   * - S1
     - With 8 predicate and flag banks of 16 tags, the 17 architectural
       predicate and flag registers can hold all 16 tags of one bank (PTRUE
       p0 and seven compares, then the same for p1 and onwards to p15). Rank
       assignment then waits on that bank forever.
     - high
     - 4 banks of 32 tags, each with two pre-selected tags. A bank then
       always keeps tags that no architectural register holds.
     - exhaust (the predicate bank loop, 8 times PTRUE p0 to p15 each with
       seven compares, at a commit latency of 24 must not stop)
   * - S2
     - In ``ldp x0, x1, [x0]`` and ``adcs x0, x0, x1`` a cracked micro-op
       reads a result of an earlier micro-op of its own instruction.
     - high
     - Rename ignores older micro-ops of the same instruction when it
       resolves sources. Commit reports an instruction's old tags only after
       all of its micro-ops have executed.
     - crack (``ldp x0, x1, [x0]``, ``ldp x0, x1, [x1]`` and
       ``adcs x0, x0, x1`` after 0 to 7 other instructions)
   * - S3
     - Move elimination also covered moves that clear upper bits
       (``mov w0, w1``, ``mov v0.8b, v1.8b``, and ``mov v0.16b, v1.16b`` with
       SVE vectors longer than 128 bits), which would keep stale upper bits.
     - high
     - Only whole-register moves are flagged, the X-form MOV and the SVE
       MOV of Z registers.
     - moves (``mov w0, w1``, ``mov v0.8b, v1.8b`` and ``mov v0.16b, v1.16b``
       never eliminated, ``mov x0, x1`` and ``mov z0.d, z1.d`` eliminated
       wherever the elimination conditions hold)
   * - S4
     - With the log or the checkpoints full, a log redirect by position
       could not tell releasing nothing from releasing everything.
     - high
     - The log position names a live micro-op, and ``ckpt_idx[0]`` says
       whether it survives. Checkpoints to release are chosen by their stored
       log pointers.
     - exhaust (with 64 x W entries live, a survivor redirect to the youngest
       and an undone one to the oldest, and with 64 checkpoints live, a
       checkpoint redirect and log redirects that release the younger half,
       none and all), redirect
   * - S5
     - A micro-op count of 1 to 3 can't hold LD4 with post-index, which needs
       five micro-ops.
     - high
     - Counts are 1 to 5, and the multi-register vector loads and stores are
       in the crack table.
     - crack (``ld4 {v0.4s-v3.4s}, [x0], #64``, LD4 without writeback, LD3
       with writeback and the four-register LD1)
   * - R10
     - The macro's clock gate is an ICGx1, which synthesis keeps and the
       layout may not resize. Driving the macro's 25 fF clock pin directly
       it gives about 364 ps of slew at SS and 224 ps at TT, over the 320 ps
       transition limit and the 60 ps clock-pin slew bound at TT. To land the
       pin on the registers' mean arrival its CLK pin would have to be fed
       near the root, 120 to 215 um away, and a pin set on the mean at SS
       lands about 30 ps early at FF, because the gate's delay scales
       differently from the tree's.
     - high
     - A BUFx4 stands between each gate and its macro pin, both placed at
       the pin by the clock-tree stage. The gate is hung on the tree net
       that brings the pin nearest the registers' mean at SS and at FF with
       the gate's and buffer's delay counted at each corner, and the stage
       stops and names any macro whose pin lies beyond the 40 ps skew bound.
     - ``make check-macro-clocks`` (every macro pin at SS and FF, slew at
       TT, gate depth), sign-off clocks and electrical
   * - R11
     - Hold at a macro input falls as the macro clock comes later (a log
       macro pin 20 ps late at FF loses 20 ps of hold on ``addr_in``). The
       enable is timed at the gate's CLK pin, which is earlier than the
       macro pin by the gate's and buffer's delay. One checkpoint
       ``macro_ce_q`` drives the 26 checkpoint gates in both columns, about
       170 um apart.
     - low
     - A late macro clock is budgeted against the restore read and hold at
       the macro inputs, an early one against the snapshot write. The enable
       path is budgeted against the macro pin's arrival less the gate's and
       buffer's delay, and the restore register and the gates keep their
       cycle with the macro pins inside the skew bound.
     - sign-off slack in func, shift and bist at SS and FF, with the worst
       enable, restore read and macro-input hold paths from ``make
       macro-paths`` in the release 1.1 run record

Release 1.2
===========

The change of release 1.2, which takes the predicate rank from the free counts
of the banks, was reviewed together with its ECO on the routed database of
release 1.1 and the frozen testbench, in one independent reading that hunted
failures in ordinary operation, at limits and mode changes, and in budgets. It
also recomputed the arithmetic of the cause. Rows R12 to R16 give the
findings, and their fixes are part of the specification. Judged as R14 asks,
the reviewed rule (the bank with the most free tags in every group) lowered
the loop of three predicate writers per group, so the chosen rule keeps the
rotation and leaves it only for a bank that is short by more than 3 tags.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R12
     - The frozen testbench checks every new predicate tag against the bank
       that the count rule gives, so no other rule can pass it. After reset
       the predicate free vectors hold 25, 26, 26 and 26 tags. With groups
       of five predicate writers and the most-free rule, group A starts at
       bank 0 and group B at bank 1. Once A has taken 2, 1, 1 and 1 tags the
       counts read 23, 25, 25 and 25, so group C starts at bank 1, and the
       1.1 check expects bank 2.
     - high
     - The ECO testbench differs from that of release 1.1 only in this check,
       which is replaced by a check of the new rule, and in the checks and
       vectors that it adds. Every other check and vector is kept, and the
       1.1 build must still pass the frozen testbench.
     - the ECO bench (the sign-off function checks of the ECO
       configuration) on the patched RTL and its netlists, its new checks
       seen to fail on the 1.1 RTL, and the 1.1 testbench on the 1.1 build
       (release 1.2 run record, 2026-12-25-release-1.2)
   * - R13
     - An ECO cut at registers alone copies the whole stall decision.
       ``pred_rank_q`` loads only on ``rd_advance``, whose fan-in runs
       through ``banks_ok``, ``need``, ``class_ge`` and the log and credit
       checks back to many registers.
     - medium
     - The cut is made at nets that the 1.1 database already has: the
       ``free_q`` and ``pred_rank_q`` outputs, the load condition and reset.
       Only the new next-state logic is inserted, and equivalence with the
       patched RTL proves it.
     - sign-off equivalence and RTL checks on the ECO netlist, and the
       frozen group's figures (``cells_added`` at most twice the estimate,
       ``cells_moved`` 0) in the release 1.2 run record
   * - R14
     - A rule that starts the next group one bank past the last bank used
       (count plus one) stops moving at three predicate writers per group.
       At W = 5 the loop PTRUE Pk, CMP, CMP, ADD, ADD advances the rank by 4,
       so every PTRUE lands in one bank and the loop runs at about 2.8
       micro-ops per cycle, where release 1.1 runs at 5. At five writers per
       group the same rule deals the banks 3:2:3:2.
     - medium
     - Count plus one is dropped. A candidate rule is judged on one-group
       loops of 1 to 5 predicate writers as well as the stress loop and the
       workload, and it must lower none of them against release 1.1.
     - run 2026-12-24-predicate-bank-rule (each loop's rate as a figure
       beside that of release 1.1)
   * - R15
     - Not every rank value is a valid start. At 0000 a predicate lane takes
       no tag and is given tag 0. A rule in which a bank wins when its count
       is at least every other count gives 1110 on 25, 26, 26 and 26, and one
       destination then takes three tags and is given their OR. Equivalence
       against the same RTL cannot see either.
     - low
     - Exactly one bank wins, the lowest on a tie, and an RTL assertion
       checks that ``pred_rank_q`` is one-hot.
     - the ECO bench (the assertion in every run, and a mutant of the tie
       rule that it catches)
   * - R16
     - The arithmetic of the cause took the pre-selected tags off the loaded
       bank as well, 32 - 2 - 16 = 14, which predicts 1.9 micro-ops per
       cycle against the measured 2.235. Pre-selected tags are handed out,
       as the exhaust run shows by stopping at 110 = 128 - 17 - 1 writers in
       flight.
     - low
     - The loaded bank keeps 16 tags for micro-ops in flight, and
       16 / (0.25 x 29) = 2.2 agrees with 2.235.
     - the specification's derivation of the 1.1 figure and of the pool
       bound (sizes and margins, predicate tag turnaround)

Release 1.3
===========

Release 1.3 takes the rank rule of release 1.2 into the RTL, builds the whole
layout again with spare cells for metal-only ECOs, and adds a timing view of
every mode. Its plan was read in the same way as the earlier ones, against
the records of release 1.2. Rows R17 to R20 give the findings.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R17
     - At 1.2 the whole-block synthesis built the four popcounts of the rank
       choice from 79 full adders in long chains, and the ECO's layout of
       that form read -292.6 ps at SS. Positive slack then took the choice
       synthesized alone, 132 flops swapped to SLVT by script and four
       drivers swapped after routing, and the flow still read only +4.7 ps.
       Leaving the merged path to the ordinary repair risks a routed miss
       that CI's slack check stops on.
     - high
     - The path is built fast on purpose and chosen by trial layouts: the
       count is a balanced tree in the RTL, kept by one whole-block
       synthesis, and the 132 flops at its ends are made SLVT by name in the
       scan swap. The function is that of 1.2, which the locked testbench
       checks cycle by cycle.
     - run 2026-12-25-rank-path-trials (+26.3 ps on the path in the flow,
       against +21.2 and +20.0 for the other forms); sign-off slack and
       equiv in the release 1.3 run record
   * - R18
     - About 150 spare SDFHx1 flops, tied and on no chain, among about 12,280
       chained flops break every step that collects scan flops or SE pins.
       Added before stitching, the stitcher finds no clock port for them;
       added after, the tree builder counts 150 SE pins that scan_en does not
       reach. The floorplan check and the scan shift check would report
       scan flops on no chain, and a dont_touch flop stops the tree builder.
     - medium
     - Every step and check that collects scan flops or SE pins leaves
       ``spare_*`` out by name, and the floorplan check holds the spare grid
       instead. Spare flops are held by FIXED placement only.
     - run 2026-12-25-spare-cells (the floorplan check failing on a missing
       group, an incomplete group, a spare input driven by logic, a spare on
       a chain and a spare on a clock net); the scan shift check through all
       16 chains in the release 1.3 run
   * - R19
     - Every CI time so far is over 1,800 s (1,911 s at 1.0, 2,221 s at
       1.1). Release 1.3 adds the spare step and four timing views, and the
       routed proof and the march waited for every view, so CI would run
       about 2,270 s with no cut named.
     - medium
     - CI runs the function checks and the layout side by side, each on its
       own threads, the routed proof waits for the netlist alone, and the
       march on the routed netlist and the placed timing report move to
       ``make signoff``, which runs them on the same layout. Each target
       prints its time.
     - the CI run of the release 1.3 run record, from a clean checkout,
       alone on the machine
   * - R20
     - 30.39% of 133,333 cells is about 40,520 SLVT cells. About 1,950 spare
       cells in SLVT would take the share to about 31.4%, close to the
       limit of 32% before the new synthesis moves it.
     - medium
     - Spare logic and flops are LVT, tie cells RVT and none SLVT, and the
       spare count follows from the grid alone. The SLVT share is reported
       with and without the spares.
     - the SLVT check on the release 1.3 layout, with and without
       ``spare_*``

Release 1.4
===========

Release 1.4 lifts the hold of the input ports that ``clk`` captures by a
metal-only ECO on the spare cells of the release 1.3 layout, whose base
layers stay as they are. Its plan was read in the same way, against the
records of release 1.3. Rows R21 to R25 give the findings.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R21
     - A spare gate that drives the 17 fF wire of ``fe_group[22]`` gives
       about 384 ps of transition at the D pin at SS from an XOR2xp5 or
       AOI22xp5 and about 567 ps from a NOR2xp33, against the limit of 320
       ps. Within that limit a NOR2xp33 drives about 9.5 fF, an XOR2xp5 or
       AOI22xp5 about 14, a NAND2xp5 about 18, an INVx1 about 27 and a
       BUFx2 over 50. So a group gives about three stages on a long wire,
       not six, and the 17 groups of the top row hold about 51 stages for
       367 inputs whose registers all sit behind one clock gate.
     - high
     - Each stage stands at the register end of the port's wire and drives
       only the stub to the registers that are short of hold. The port
       buffer keeps the long wire, and registers with enough hold stay on
       it. The plan checks the load of each stage's last gate against its
       kind's limit, takes at most four gates from a group, and counts the
       ports under the bar against the usable stages before any change.
     - run 2026-12-25-first-list (2 ports under the bar, 20 under the
       ECO's target, 78 usable stages); sign-off's electrical and slack
       checks on the ECO layout in the release 1.4 run record
   * - R22
     - A spare AOI22 has every input tied high, so with A1 taken it gives
       NOT(A1 + 1) = 0 whatever A1 is, and a spare OAI22 tied low gives 1.
       The integration notes told the reader that the other inputs stay at
       their non-controlling values.
     - medium
     - When an AOI22 or OAI22 is taken, the other input of its pair stays
       and one input of the other pair moves to the group's other tie net.
       The integration notes say so. This ECO takes no AOI22 or OAI22.
     - the taken-spare check's AOI22 case (fails on an AOI22 left at a
       constant); equivalence and the frozen logic item on the ECO layout
   * - R23
     - CI runs no sign-off extraction, so a stage that reads sign-off's
       SPEF cannot run there, and a SPEF of the base layout lacks the nets
       that the ECO splits or adds, exactly where the flow and sign-off
       already differ by 2.7 ps of hold.
     - medium
     - The ECO stage extracts the layout itself with OpenROAD, the same
       rules file and the same via resistances as sign-off, before it
       chooses the stages and again after routing. The 2.7 ps were traced.
     - run 2026-12-25-first-list (the stage's SPEF equals sign-off's but
       for its date); run 2026-12-25-hold-gap; the stage's figures against
       sign-off's in the release 1.4 run record
   * - R24
     - The spare grid check reads the placed DEF in CI and in ``make
       signoff``. With a list of taken spares there, every listed spare is
       listed but not taken, and applied only on request the ECO layout is
       never checked.
     - medium
     - The grid stays checked on the placed layout. A second check holds
       the list of taken spares on the ECO layout, in CI after the ECO
       stage and in ``make signoff``.
     - the taken-spare check on the ECO layout, and its cases of a spare
       taken but not listed and one listed but not taken (release 1.4 run
       record)
   * - R25
     - ``clk`` enters at x = 102.4 um, and group (8, 10) at x = 102.4, y =
       129.0 is the nearest to ``fe_group[182]``, ``fe_valid`` and
       ``fe_group[183]``, with the gated group register's leaf clock nets
       in the band that new wires cross. The router moves neighbouring
       nets and clock wires even when they are FIXED or dont_touch, and the
       frozen clock_tree item compares cells and drivers, not wires.
     - medium
     - The route holds every untouched net as special wiring in a scratch
       session, routes the touched nets alone, and splices their wiring
       into the base DEF. The wiring check fails on any untouched net whose
       wiring differs, clock nets first, and the clock arrival at every
       register is reported before and after.
     - the wiring check on the ECO layout and its case of one moved clock
       wire; the clock arrival table in the release 1.4 run record
