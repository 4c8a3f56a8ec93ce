Recovery
========

Recovery keeps the rename log and the 64 checkpoints, and undoes rename when
the core redirects. It captures the redirect at the east edge, squashes the
front end and rename, restores the map tables from a checkpoint, and walks the
squashed log entries so that the datapath can return their tags. It is
``hy_recovery_core``, which contains three units.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Module
     - Contents
   * - ``hy_rename_log``
     - log head and tail, free count, the log writes of the group in OUT and
       the inputs of the W log macros
   * - ``hy_checkpoint``
     - checkpoint allocation and release, the pointer array, the snapshot
       writes and the restore read of the 26 checkpoint macros, the restore
       register
   * - ``hy_recovery``
     - east register, squash and hold, the new head after a redirect, the walk
       and its output register

Rename log
----------

The log holds one entry per renamed micro-op, 64 x W entries in all. Position
p lives in log macro p mod W at row p div W, so the k entries of a group go to
k different macros in one cycle. An entry has this layout.

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Bits
     - Field
     - Meaning
   * - [4:0]
     - ``arch``
     - architectural destination, 0 without one
   * - [6:5]
     - ``cls``
     - destination class, ``CLS_NONE`` without one
   * - [15:7]
     - ``old_tag``
     - tag the destination mapped before the micro-op
   * - [24:16]
     - ``new_tag``
     - tag the micro-op took, or the source tag of an eliminated move
   * - [25]
     - ``elim``
     - eliminated move
   * - [27:26]
     - spare
     - written as 0

``log_head`` is the position of lane 0 of the next group, and ``log_free``
the number of free entries (0 to 64 x W). Both are registers and already count
a group that advanced into RN in the previous cycle. The head advances by
``rn_count`` at the edge at which ``rn_enter`` is high. ``cmt_count`` is
registered first, so the tail and the free count take a commit one cycle
after ``cmt_count`` shows it, or later when a redirect is applied in that
cycle (see the special cases). This keeps the commit count's adder out of
the free count's sums.

Positions repeat every 64 x W entries, and a full log has its head equal to
its tail. Every age comparison therefore uses sequence numbers instead, which
count entries modulo 2 to the power of ``LOG_PTR_BITS`` + 3, at least
8 x 64 x W (12 bits at W = 5 and at W = 8). The head and tail are kept as
both, and every checkpoint pointer is stored as a sequence number.

A group that advances into RN at the edge that ends cycle t is in RN in cycle
t + 1 and writes its entries from OUT in cycle t + 2. Recovery keeps the row
and lane of the group's first entry in one register per stage, so it drives
the macro addresses and enables from its own registers, and rotates
``log_wr_entry`` onto the macros by the registered lane. ``log_wr_pos`` is
only compared with these positions by an assertion. A group that has left RD
always completes its log write, squashed or not, because its tags have left
the free lists and the walk must find them.

A log macro has one port. A write always has it, and the walk reads only in
cycles without a write, which it knows one cycle ahead from the RN stage
register.

Checkpoints
-----------

The 64 checkpoints form a ring that is allocated in order. ``ckpt_next`` is
the ring head and ``ckpt_avail`` is a register that is high while fewer than
64 are live. A group that advances into RN with ``ckpt_take`` high takes
``ckpt_next``. Two cycles later OUT presents the snapshot, and recovery writes
it to row ``ckpt_wr_idx`` of all 26 checkpoint macros in that cycle. The
row's 728 bits are laid out as below, with bit b in macro b / 28 at bit
b mod 28.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Contents
   * - [694:0]
     - map tables in the layout of ``map_q``
   * - [703:695]
     - log position just after the branch (``ckpt_wr_ptr``)
   * - [727:704]
     - zero. Only the memory test reads these bits

In the same cycle the pointer array, 64 flop entries, takes the sequence
number of ``ckpt_wr_ptr``. Until then the checkpoint is pending. At most two
are pending, the youngest ones, and a pending checkpoint is never released
by the tail.

Each entry has a sticky flag that is set once the log tail reaches its
pointer and cleared when the entry is written. The oldest held checkpoint is
released when its flag is set, one per cycle. Checkpoints can commit faster
than that for a few cycles, and the flag keeps the release exact while they
wait.

A report sampled at the edge that ends cycle t moves the tail at the end of
t + 2, sets the flags at the end of t + 3 and allows a release at the end of
t + 4. Commit reports at most eight micro-ops per cycle, so 64 branches are
reported over eight cycles at least. With the first eight in cycle t - 7 and
the last in cycle t, the 64 releases come at the ends of t - 3 to t + 60. A
report that meets an applied redirect waits in the held count, and the tail
takes it at the end of the first cycle without an apply. With redirects
applied up to cycle a, the flags of all held reports are set at the end of
a + 2, and 64 checkpoints are released at the ends of a + 3 to a + 66. These
are the 60 and 66 cycles of the interface.

Redirects
---------

``rdr_valid`` and ``rdr_target`` are captured in the east register. For a
checkpoint redirect the checkpoint macro address register is loaded from the
port at the same edge, so the macros see the index in cycle 1 through nothing
but the memory-test multiplexer. With cycle 0 the cycle in which
``rdr_valid`` is high, a checkpoint redirect runs as follows.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Work
   * - 0
     - The east register and the checkpoint address register capture the
       redirect. A group may still advance into RN at the end of this cycle,
       and it is squashed
   * - 1
     - ``fe_squash`` and ``rn_squash`` are high. The 26 checkpoint macros read
       the named row. The pointer of the named checkpoint is read from the
       pointer array. A snapshot write due in this cycle is cancelled
   * - 2
     - The read data is captured in the restore register with no logic in
       between. The new head, the squashed count and the checkpoint ring are
       updated at the end of the cycle. ``rn_hold`` is high. The last
       squashed group writes its log entries. The walk requests its first
       row
   * - 3
     - ``restore_valid`` is high, and the datapath writes ``restore_map`` into
       the map tables. The walk reads its first row
   * - 4
     - The map tables hold the restored state, and the checkpoint bound of 4
       cycles is met
   * - 5
     - The first walked entries are presented on ``walk_*``, one row per
       cycle from here
   * - end
     - ``rn_hold`` is low from the second cycle after the last walked entry
       is accepted, because it is registered

A log redirect names a live micro-op (``log_pos``) and says whether it
survives (``ckpt_idx[0]``). It runs like a checkpoint redirect without the
macro read and the restore. Every walked entry carries ``walk_undo``, and the
datapath maps each architectural register back to the old tag of its oldest
undone entry. Rename waits until the walk ends.

The new head and the number of squashed entries are both measured back from
the head, so a full log never reads as empty. For a checkpoint redirect the
new head position is taken from the pointer bits of the snapshot row, which
the macros deliver in cycle 2, and an assertion checks it against the pointer
array. For a log redirect the new head and both forms of the step back from
the head (with and without the wrap of the log) are formed in cycle 1 from
the east register, so cycle 2 only compares the target with the head and
adds.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Kind
     - New head
     - Squashed entries
   * - checkpoint
     - the checkpoint's pointer
     - head minus pointer, in sequence numbers
   * - log, survivor
     - ``log_pos`` + 1
     - (head - 1 - ``log_pos``) mod 64 x W
   * - log, undone
     - ``log_pos``
     - (head - 1 - ``log_pos``) mod 64 x W, plus 1

A checkpoint redirect releases every checkpoint younger than the named one by
setting the ring head to ``ckpt_idx`` + 1. A log redirect releases the pending
checkpoints in cycle 2. From cycle 3 it then reads the pointer of the youngest
held checkpoint once per cycle and releases it while the pointer lies after
the new head, one per cycle. Each pointer is compared with the new head in
the cycle after its read and acted on in the cycle after that. The compare
takes the new head from the log's head register, loaded in cycle 3. Rename is
held until this trim ends, because a pointer can't be read for a checkpoint
that is taken meanwhile.

The walk
--------

The walk keeps a position register (row and lane) and the count of entries
still to walk. Its stop is the new head, which is the position minus the
count. A count is kept instead of a stop position because with 64 x W
squashed entries the stop would equal the position.

Each cycle the walk reads the row just below its position in all W log
macros. The read data is captured in the walk register, and the entries
between the stop and the position are presented in the next cycle. An entry
without destination is not presented. Lane i of the walk is log macro i, so a
higher lane holds a younger entry. The read of the next row is started before
the datapath accepts the current one. The cycle in which a redirect is
applied always requests a read, also when nothing was squashed, and a row
read with nothing left to walk is dropped. When the datapath holds
``walk_ready`` low the walk register keeps its entries, and the row that was
read meanwhile is read again, which costs two cycles per refusal. Every count
and read address is formed both with and without a capture, and
``walk_ready`` only chooses between them. No row is captured in a cycle in
which a redirect is applied, and that row is read again, so the squashed
count is never added in the same cycle as a capture.

``walk_undo`` is set for the entries below the pointer of the last restored
checkpoint, or for every entry when no checkpoint was restored. The walk keeps
this as a second count, of the entries at the top of the remaining range that
keep their mapping (the plain count). Every entry below them needs undo. In
the cycle in which a checkpoint redirect is applied, the walk register's
entries lose their undo, since the restore that follows replaces every map
entry. A restore and an undo are therefore never presented
in one cycle, and no undo is presented after a later restore.

Second redirect during recovery
-------------------------------

A second redirect may come from cycle 1 of the first. It can only name the
first one's point or an older one, because everything younger was undone, and
the cycle table applies again from it. It squashes the front end again,
restores again if it names a checkpoint, and adds its newly squashed entries
to the walk count. The position register is left alone, so the walk goes on
downward and every squashed entry is walked exactly once, also when the second
stop lies inside a row that the walk has partly read.

A checkpoint redirect sets the plain count to the whole walk count, because
every remaining entry lies above its pointer. A log redirect leaves the plain
count alone, because all of its newly squashed entries need undo. The trim
restarts from the youngest checkpoint with the new head, and a checkpoint
redirect ends it.

Restart of rename
-----------------

Rename takes the first group of the new path in the cycle after ``rn_hold``
falls, or later when the front end brings the group later. RD loads a group
in the first cycle with ``rn_hold`` low, and rename takes it in the next.
Dispatch sees it two cycles after that. With cycle 0 the cycle of
``rdr_valid``, the cycles are as follows for a walk of N log rows without
refusals, whose last row has a destination, and for K checkpoints released by
the trim. A last row without destination ends the hold one cycle earlier.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Redirect
     - ``rn_hold`` low from
     - Rename takes the first group
     - Dispatch sees it
   * - checkpoint, nothing squashed
     - 5
     - 6
     - 8
   * - checkpoint, N rows walked
     - 6 + N
     - 7 + N
     - 9 + N
   * - log, nothing squashed
     - 7 + K
     - 8 + K
     - 10 + K
   * - log, N rows walked
     - the later of 6 + N and 7 + K
     - one cycle later
     - three cycles later
   * - second redirect in cycle c
     - the later of c + 6 + N (c + 5 + N when the first row arrives in c + 3)
       and, for a log redirect, c + 7 + K
     - one cycle later
     - three cycles later

The front end adds its own bound. A group taken at the edge that ends cycle
s is taken by rename in cycle s + 7 at the earliest and seen by dispatch in
s + 9. The first group that survives a redirect is taken at the edge that
ends cycle 2 at the earliest, so rename never restarts before cycle 9 and
dispatch never sees the new path before cycle 11. Credits, log entries and
free tags hold the group as at any other time. The rules behind the table
follow.

- The walk reads the rows of the squashed entries from the head down. A row
  counts once for every read, so the number of rows N depends on the lane of
  the head as well as on the squashed count. The first redirect's squashed
  entries include the group that rename took in cycle 0, which never reaches
  the port.
- The first row is captured in cycle 4 and presented in cycle 5. One row is
  captured per cycle after that, and each is presented in the cycle after
  its capture. A row whose entries have no destination is captured but not
  presented.
- The datapath refuses the walk (``walk_ready`` low) in every cycle after a
  cycle in which ``cmt_free`` reports a micro-op with a destination. A
  presented row is accepted in the first cycle in which the walk is not
  refused. The row after it arrives in the cycle of the first refusal, is
  lost, and arrives again every other cycle until the walk register has room
  for it. A single refusal therefore costs two cycles, and a longer one costs
  its length rounded up to an even number. A row that is not presented is
  never refused.
- The trim of a log redirect acts on its first checkpoint in cycle 5 and
  releases one checkpoint per cycle while their pointers lie after the new
  head, so it ends in cycle 5 + K. The checkpoints of the groups that rename
  took in cycles -1 and 0 are still pending and are released in cycle 2, so
  K does not count them.
- Recovery is busy from cycle 1 to the last of cycle 3 for a checkpoint
  redirect, the cycle in which the last presented row is accepted or the
  last row without destination is captured, and the last cycle of the trim.
  ``rn_hold`` is low from the second cycle after it.
- A second redirect in cycle c, before rename has taken a group of the new
  path, squashes in c + 1 and is applied in c + 2, where no row is captured. N
  counts the rows that the walk still reads after cycle c + 1, from the row
  below its position down to the row of the new head. Rows that the first walk
  captured up to c + 1 do not count, and a row that it has partly read counts
  once. The first of these rows arrives in c + 4, or in c + 3 when its read
  was started in c + 1, which happens for a second redirect in cycle 1, whose
  first row comes from the read started in the first one's apply cycle. A row
  that is being read again after a refusal keeps arriving every other cycle
  across the squash and apply cycles. One that is due in the apply cycle is
  lost there too and arrives in c + 4. As at any other time, it is captured at
  the first arrival at which the walk register has room, also when the
  register is still full in the apply cycle. The trim acts in no squash or
  apply cycle. A log redirect starts it again with its first act in c + 5, and
  K counts the held checkpoints whose pointer lies after its new head: those
  that the first trim had not released by cycle c, and those of the entries
  that the second redirect squashes. A checkpoint redirect ends the trim. A
  restore still pending from the first redirect ends by cycle 3 and the second
  one's own restore in c + 3, and the front end's bound of c + 9 covers both.

As an example, a checkpoint redirect that squashes 24 entries from a head at
lane 1 of row 35 walks six rows (35 to 30). The rows are captured in cycles
4 to 7, the walk is refused in every cycle from 8 to 38, the fifth row is
captured in cycle 40 and the sixth, without destinations, in cycle 41.
``rn_hold`` falls in cycle 43, and rename takes the first group in cycle 44.

Special cases
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - a redirect and a commit in one cycle
     - Both apply. The commit frees only survivors, so the tail never passes
       the new head. The free count adds the squashed entries when the
       redirect is applied, and a registered commit that meets the apply is
       held and added with the commit of the next cycle without an apply
   * - a group advancing into RN in cycle 0
     - It is squashed. It writes its log entries in cycle 2, its checkpoint
       write is cancelled and its checkpoint is released in cycle 2
   * - a redirect while the log is full
     - A survivor redirect to the youngest entry squashes nothing, and an
       undone redirect to the oldest squashes all 64 x W entries. The walk then
       goes once around the whole log
   * - a redirect while all 64 checkpoints are live
     - The index names one of them, and exactly the younger ones are released.
       Naming the youngest releases none
   * - a redirect that squashes nothing
     - The front end is squashed, and a checkpoint redirect still restores.
       ``rn_hold`` is low again from cycle 5, or once the trim of a log
       redirect has ended
   * - ``walk_ready`` low
     - The walk holds its entries. Rename stays held

Reset
-----

``rst`` is synchronous and active high. It clears the east, apply and hold
registers, the log head and tail to position 0, the free count to 64 x W, the
walk position and counts, the walk register's valid bits, the checkpoint ring
(empty, ``ckpt_avail`` high), the trim state and the enables of every macro.
The pointer array, the restore register, the walk entries and the macro
addresses are data and are not reset. Nothing reads them before they are
written: the walk reads only squashed rows, which were written after reset,
and a restore reads only a live checkpoint. The macro contents are never
reset.

Power and idle
--------------

Every register group has its own clock gate (``hy_clock_gate``), whose enable
is its update condition or a slightly wider one: the east register on a
redirect, the head, tail, ring and RN stage register while a group waits in
RD (a superset of ``rn_enter``, known from the RD register), on a commit or a
redirect, the OUT stage register on a group, the walk on a walk, the restore
register on a restore read and each pointer entry on its own write. With no
group in RD, RN or OUT and no commit or redirect, no gated clock runs and
every macro has its enable low.

``recovery_idle`` is high when no redirect, restore, trim or walk is in
progress, the log is empty and no checkpoint is held. The memory test start
needs it.

Verification
------------

The directed testbench in tests/restore runs the recovery block with a
behavioural stand-in of the datapath and a reference model. It renames random
groups, commits, and presents checkpoint and log redirects, second redirects
at every offset, redirects on a full log and with all 64 checkpoints live. It
checks every walked entry against the model in order, the undo flags, the map
tables and the head after each recovery, tag conservation, and that the block
is idle after draining. A directed test (``last_lane``) takes a checkpoint in
the last lane of a full group, redirects to it, and fills the log with no
commit, checking the log's free count after the redirect, that no more than
512 entries are ever in flight, and the checkpoint's release after its
branch commits. ``tests/restore/run.sh`` runs every test at W = 5 and W = 8.
The W = 5 runs print ``FIGURE restore_cycles N``, the largest number of
cycles from ``rdr_valid`` to the first cycle in which the map tables hold the
restored state, and the check fails above 4.

Assertions in the RTL check the restore bound (``restore_valid`` three cycles
after a checkpoint redirect), that the log and checkpoint writes of OUT match
the positions and indices that recovery expects, that a named checkpoint is
live, that the restored pointer bits match the pointer array, and that
rename never advances while rename is held or a walk is running. Further
assertions compare every sum and select that timing shortened (the split
adders, the one-hot pointer read, the restored head, the precomputed steps
and the full-ring flag) with its plain formula.
