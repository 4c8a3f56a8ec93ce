Rename
======

Rename turns the architectural registers of up to W micro-ops per cycle into
physical tags. It takes three stages after compaction: RD (``hy_rename_prep``)
makes every decision that needs a comparison, RN (``hy_rename``) reads and
writes the map tables, and OUT (``hy_dispatch_out``) drives dispatch, the
rename log and the checkpoint write. The map tables (``hy_map_table``), the
free-list banks (``hy_free_list``), the reference counts (``hy_ref_count``)
and the commit and walk release path (``hy_rename_release``) sit beside them.
``hy_rename_core`` instantiates all of these, so the top has one block to
connect.

Map tables
----------

The map tables are flops: 32 integer and 32 vector entries of 9 bits, and 17
predicate and flag entries of 7 bits (P0 to P15 and NZCV at 16). You find
them on ``map_q`` in the layout of the interface document (integer entry i at
bits ``9*i``, vector entry i at ``288 + 9*i``, predicate entry i at
``576 + 7*i``). After reset the architectural registers are spread over the
free-list banks of their class, so that every bank starts with nearly as many
free tags as the others. Register i of a class with B banks of T tags maps
tag ``(i mod B) * T + i div B``, which puts it in bank ``i mod B``, as in these
examples:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Registers
     - Tags after reset
   * - x0, x1, x7, x8, x31
     - 0, 48, 336, 1, 339
   * - z0, z1, z31 (vector)
     - 0, 48, 339
   * - P0, P1, P3, P4, NZCV (entry 16)
     - 0, 32, 96, 1, 4

Each entry is written in one cycle from exactly one source, in this order of
priority:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Source
     - When
   * - restore
     - ``restore_valid`` is high. Every entry takes ``restore_map``.
   * - walk undo
     - a walked entry has ``walk_undo`` set and the walk is accepted. The
       entry takes ``walk_old_tag``. If several lanes name one register, the
       lowest lane (the oldest entry) wins.
   * - rename
     - the group in RN has a last writer of the entry. The entry takes that
       lane's new tag.

Walk undo and rename share one set of lane write ports. The walk is refused
(``walk_ready`` low) in a cycle in which it carries an undo while a group is
in RN, or while RD holds a group and none of ``rn_hold``, ``restore_valid``
and ``rn_squash`` is high. The two therefore never need the ports together,
and a group never makes its decisions in RD from a map that an undo changes
on the edge on which it advances. The second condition is taken from
registers alone, not from the advance decision, so that the release path does
not wait for the stall logic. It refuses a walk that would have been safe only
in a cycle in which RD holds a group that then stalls on its banks, log or
credits.

Dependencies in a group
-----------------------

RD compares the architectural specifiers of the group and passes one-hot
selects to RN. A source takes the new tag of the youngest older lane that
writes the same class and register, and the map table otherwise. Older lanes
of the same instruction (lanes after the most recent ``first`` at or before
the reader) are skipped, because the micro-ops of a cracked instruction read
the sources as they were before it. The old destination tag is resolved the
same way but over every older lane, including lanes of the same instruction.
That keeps the chain of old tags unbroken, so commit frees every tag once.
A lane is the last writer of its register if no younger lane of the group
writes it.

A register source of class ``CLS_NONE`` reads as zero and leaves RN as
``{2'b00, 9'b0}``. A source field whose ``src_reg`` bit is clear holds
immediate bits and passes through unchanged.

Move elimination
----------------

A micro-op with ``move`` set copies ``src0`` to its destination. RD
eliminates it, so that the destination maps the source's tag, when every one
of these holds:

- ``cfg_move_elim_en`` is set,
- ``src0`` is a register of the destination's class, integer or vector,
- no older lane of the group writes the source register,
- the group now in RN does not write the source register,
- the registered count of the source's tag is at most 1,
- no older lane of the group is an eliminated move of the same tag.

RD reads the source's tag and count from the map and count registers, one
read port of each per lane. RN adds 1 to the count at the end of its cycle,
together with its map writes.

The count can never go above 3. RD sees every increment except that of the
group in RN, which can add at most 1 to one tag because a group eliminates at
most one move per tag. A move is eliminated only if its count reads 0 or 1,
so the true count before its own increment is at most 2, and at most 3 after
it. An RTL assertion in ``hy_ref_count`` checks that no count wraps in either
direction.

The last condition is checked without waiting for the count read. Two lanes
with the same tag also read the same count, so RD compares each move with the
older moves that meet every other condition. A group with ``mov x1, x0``,
``mov x2, x0`` and ``mov x3, x19``, where x19 and x0 map one tag, therefore
eliminates only the first.

An eliminated move leaves RN with its source's tag as ``dst_tag``, the old
mapping of its destination as ``old_tag``, ``func`` rewritten to
``{F_MOVE, 5'b0, is_vector}`` and the ``elim`` bit set in its log entry.

Free-list banks
---------------

Each class's free list is a bit vector split into banks. Tag t lives in bank
t / (tags per bank), and a freed tag returns there.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Class
     - Banks
     - Tags per bank
     - Pre-selected tags per bank
   * - integer
     - 8
     - 48
     - 1
   * - vector
     - 8
     - 48
     - 1
   * - predicate and flag
     - 4
     - 32
     - 2

A bank keeps its pre-selected tags in registers, found by a priority encoder
over the free vector one cycle ahead. A pre-selected tag is no longer in the
free vector. When the group in RD advances, every tag it takes leaves its bank
on that edge, and the bank refills from its vector on the same edge. A bank
therefore hands out one tag per cycle (two for predicate and flag) for as
long as its vector holds free tags. A group that RD drops has taken nothing.

Tags are given by rank within each class. The n-th destination of class c in
the group, counting from 0, uses bank ``(r_c + n) mod banks_c``. For the
integer and vector classes ``r_c`` then advances by the group's number of
class-c destinations. RD keeps ``r_c`` one-hot and forms the banks that the
group needs from the class count alone, so the stall decision waits neither
for an adder nor for the move elimination. A predicate bank visited twice in
one group gives its second pre-selected tag the second time. An eliminated
move counts as a destination for the rank but takes no tag, so its bank's tag
stays pre-selected. That keeps the bank choice independent of the count read,
which is the slowest path in RD.

Four predicate banks of 32 are used, not eight of 16, to avoid a deadlock. The
17 architectural predicate and flag registers could otherwise hold all 16 tags
of one bank, and a group whose rank fell on that bank would stall forever.
With 32 tags a bank always keeps at least 15 that no architectural register
holds.

The predicate rank ``pred_rank_q`` loads in every cycle in which a group
leaves RD (``rd_advance``, the load condition of every rank). The rotation
gives the bank ``(r + n) mod 4`` as for the other classes, where n is the
group's number of predicate and flag destinations. That bank is taken unless
it is short, which means that another bank's registered free vector holds more
than 3 free tags more than its own. A short rotated bank is passed over for the
bank with the most free tags, the lowest such bank on a tie. The counts come
from ``free_q`` of each bank, which the free list makes available as an
output, so the pre-selected tags are not counted. The group that leaves RD in
that cycle has not yet drawn on those vectors, and the next group therefore
starts from counts one group old. Reset sets bank 0. Any one-hot value is a
valid start, because of the 15 tags that every bank keeps. The integer and
vector ranks, the free-list banks, the second pick of a bank visited twice and
the stall decision do not depend on this choice.

The limit of 3 is not a free choice. The rotation alone deals the writers of a
loop evenly, but it gathers the long-lived P0 to P15 tags in one bank when a
loop's writers per iteration are a multiple of 4. Taking the bank with the
most free tags in every group spreads them, but with counts one group old two
groups in a row then start at the same bank, and a loop of three writers per
group leaves one bank unused and slows from 5.0 to 3.6 micro-ops per cycle.
With a limit of 2 or 4 that loop also loses rate (4.6 and 4.4), and from 5 on
the bank stress loop stays below 3.2. The rates of every rule that was tried
are in the run record of the predicate bank rule.

``hy_pred_rank`` forms the next rank. It counts the free tags of each of the
four 32-bit vectors to 6 bits, by a balanced tree of adders that sums pairs
first, and takes the difference of each pair of banks once. For each bank that the rotation can give it forms the choice from those
differences alone, and the rotated bank then selects its choice. The rotation
comes late out of the group's count, so it enters last. Exactly one bank is
chosen for a one-hot rotation. An assertion in
``hy_rename_prep`` checks that ``pred_rank_q`` is one-hot in every cycle.

Release 1.1 advanced the predicate rank by the group's count as well. That
dealt the predicate writers round-robin over the four banks, and the bank
stress loop ran at 2.235 micro-ops per cycle against 5.000 in the workload
(the testbench's exhaust and workload runs in the release 1.1 sign-off),
because it gathered every tag of P0 to P15 in one bank. Release 1.2 moves
the rank off a short bank for that reason. The sizes and margins section
derives the 1.1 figure and the bound that the tag pool sets on that loop
under any rule.

The count rule still drains the integer and vector banks evenly, but it does
not spread the tags that stay mapped for long. A loop in which the class-c
destinations of one iteration are a multiple of ``banks_c`` draws every lane
of every iteration from the same bank. The registers that such a loop writes
once in many iterations then all map tags of one bank, which keeps fewer free
tags for micro-ops in flight than the others and sets the loop's rate at long
commit latencies. The predicate bank stress loop of the verification plan
(with W = 5, eight flag or predicate writers per iteration) showed this under
release 1.1.

Reference counts
----------------

Every integer and vector tag has a 2-bit count of the map entries and
in-flight micro-ops that hold it. A free tag keeps the value 1, which is the
count it takes when it is given out, so allocation writes no count. In one
cycle a count changes as follows:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Event
     - Change
     - Source
   * - eliminated move of the tag
     - +1
     - RN, at most one per tag and cycle
   * - committed old tag
     - -1 each
     - commit register, up to 3 on one tag
   * - walked entry whose new tag it is
     - -1 each
     - walk, up to 3 on one tag

A tag whose count reaches 0 goes back to its bank's free vector and its
count is set to 1. A walked entry lowers the count of its new tag whether or
not it was an eliminated move. The walk goes from the youngest entry to the
oldest, so every eliminated move of a tag is walked before or with the
micro-op that allocated it, and that micro-op's decrement frees the tag.

Predicate and flag tags have no count, because no move of that class is
eliminated. A committed old tag or a walked new tag of that class is freed
directly.

Commit frees and the walk
-------------------------

``cmt_free`` is captured in the south commit register. In the next cycle the
register's valid entries with a destination class release their old tags, and
``cmt_count`` gives the number of valid entries (0 to 8) to recovery.

The eight commit entries and the W walk lanes share one set of tag decoders.
Commit always wins, because the commit port cannot be held. The walk is
refused in every cycle in which the commit register holds an entry with a
destination, and recovery then presents the same entries again. A walk and a
commit therefore never release tags in the same cycle. If they name one tag
in different cycles, each lowers the count by 1 and the order does not
matter.

Dispatch and credits
--------------------

OUT holds ``disp_valid`` and ``disp_uop`` for the group that left RN in the
previous cycle. The credit counter starts at 64 after reset. RD lets a group
advance only if the counter covers all its micro-ops, and subtracts them on
that edge. The south credit register adds ``disp_credit`` one cycle after the
port. The credit round trip and the reason for 64 are given in the sizes and
margins section.

OUT also drives the log write of each of its lanes (``log_wr_valid``,
``log_wr_pos``, ``log_wr_entry``), and the checkpoint write when the group
took a checkpoint. The snapshot is formed in OUT from ``map_q``, which then
holds the state after the whole group. Each entry that a lane younger than
the branch wrote takes the old tag of the oldest such lane, which is the value
just after the branch. ``ckpt_wr_ptr`` is the log position just after the
branch.

Stall rules
-----------

RD holds its group, and RN receives nothing, in any cycle in which one of
these holds. Every term comes from registers.

- ``rn_hold`` or ``restore_valid`` is high,
- ``rn_squash`` is high, which also drops the group,
- a bank that one of the group's destinations maps to lacks a pre-selected
  tag, counting eliminated moves as destinations,
- ``log_free`` is below the group's micro-op count,
- the credit counter is below the group's micro-op count.

A report on ``cmt_free`` in cycle c counts in ``log_free`` from cycle c + 3,
or later when a redirect is applied in cycle c + 2. A group that waits in RD
makes its decisions again in every cycle from the registers of that cycle, so
it never enters RN with a stale map or count. ``rd_ready`` is high when RD is
empty or its group advances, and low while ``rn_hold`` or ``rn_squash`` is
high.

Squash
------

``rn_squash`` drops the group in RD. The group in RN has already taken its
tags, so it completes its map and count writes and reaches OUT with its log
writes, but with ``disp_valid`` and its checkpoint write cleared. Its credits
are returned to the counter. A checkpoint write presented by OUT in the cycle
of ``rn_squash`` is cancelled at once, because the restore reads the
checkpoint macros in the next cycle. The micro-ops that OUT presents on
``disp_valid`` in the cycle of ``rn_squash`` were registered before it, and
dispatch must drop them itself.

Recovery interface
------------------

.. list-table::
   :header-rows: 1
   :widths: 26 10 64

   * - Signal
     - Dir
     - Meaning
   * - ``rn_enter``, ``rn_count``
     - out
     - the group in RD advances into RN this cycle, with its micro-op count
   * - ``ckpt_take``
     - out
     - that group takes ``ckpt_next`` for its first conditional branch
   * - ``log_head``, ``log_free``
     - in
     - position of lane 0 of the next group, and free log entries. Both must
       already count the group that entered RN in the previous cycle
   * - ``log_wr_valid``, ``log_wr_pos``, ``log_wr_entry``
     - out
     - per lane, the log write of the group in OUT, squashed or not
   * - ``ckpt_wr_valid``, ``ckpt_wr_idx``, ``ckpt_wr_map``, ``ckpt_wr_ptr``
     - out
     - checkpoint write of the group in OUT
   * - ``walk_*``, ``walk_ready``
     - in, out
     - walked entries, accepted when ``walk_ready`` is high
   * - ``cmt_count``
     - out
     - valid entries in the commit register
   * - ``rename_idle``
     - out
     - RD, RN and OUT are empty

Reset
-----

``rst`` is synchronous and active high. It returns the map tables to the
interleaved reset tags given under map tables and sets every free vector to
hold every other tag of its bank. The reset tags are the lowest of each bank,
so an integer or vector bank keeps 44 free tags, predicate banks 1 to 3 keep
28 each and predicate bank 0 keeps 27, because its tags 0 to 4 hold P0, P4,
P8, P12 and NZCV. Reset also clears the pre-selected registers, points every
rank at bank 0, sets every reference count to 1, sets the credit counter to 64
and clears every valid. The pre-selected registers fill in the first cycle
after reset, so a group can advance from the second. Data registers are not
reset.

Clock gates
-----------

The RD, RN and OUT data registers are gated by their stage's load signal. The
map tables, each free-list bank, each class of reference counts and the commit
register have gates of their own. The map tables are enabled by a write or a
restore, and a class of reference counts by a release or an increment of that
class. A free-list bank is enabled by an early superset of its takes and
releases, because the take decision arrives too late in the cycle for a gate
enable: a group held in RD, a release of the bank's class or a pending refill.
An assertion in ``hy_free_list`` checks that the enable covers every take and
release. With no group, commit or redirect moving, no gated clock runs.
