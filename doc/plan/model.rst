Reference model
===============

The reference model is a Python package, ``hylia``, in ``model/``. It follows
the specification at the level of transactions. It turns fetch slots into the
micro-ops that leave the front end, forms the groups that the instruction
queue reads, fuses and compacts them, renames each group, and applies commit
reports, credits and redirects to the rename state. It has no notion of
cycles, so it can't tell you when something happens, only what the result
must be. The one exception is the restart of rename after a redirect, which
``restart`` times cycle by cycle. The model also writes the test vectors that the testbench reads, and
its own tests hold it to the specification.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Module
     - Contents
   * - ``fields``
     - constants and field maps of ``hy_pkg`` (``fe_slot_t``, ``uop_t``,
       ``arch_uop_t``, the map layout), with packing and unpacking
   * - ``asm``
     - A64 instruction words for every decoded form, built from the encodings
   * - ``decode``
     - field decode and cracking, as in the micro-op functions of the decode
       contract
   * - ``fusion``
     - the pair rules and the fused micro-ops
   * - ``frontend``
     - the queue read rule, fusion inside a read group, and compaction
   * - ``freelist``
     - free-list banks with their pre-selected tags, and reference counts
   * - ``rename``
     - map tables, dependencies inside a group, move elimination, bank rank,
       credits, the rename log, checkpoints, commit, both redirect kinds and
       the walk
   * - ``restart``
     - the walk, trim and hold of a recovery cycle by cycle, and the cycle in
       which rename takes the first group after it
   * - ``checker``
     - a rename consistency check of a dispatched micro-op stream
   * - ``pipeline``
     - a run of a whole slot list with a fixed commit latency and credit
       delay, which gives throughput and stall counts
   * - ``regs``
     - the register map, the memory test outcomes and a March C- over macro
       models with a stuck bit
   * - ``vectors``
     - reading and writing the test vector files

Running it
----------

The model needs Python 3.11 and pytest. From the top of the repository:

.. code-block:: sh

   python3 -m pytest -q model/tests
   python3 model/gen_vectors.py --widths 5 6 7 8

The tests take about 20 seconds. They check each row of the decoded-forms
table on hand-assembled words (and the assembler against well-known words),
cracking, the fusion rules and their near misses, the rename rules of design
review findings R2, R4, R5, R7 and S1 to S5, the restart cycles of the
recovery chapter, the register map and the memory test. They also regenerate every vector file and fail if a committed file
differs, so a change to the model or the generator must be committed
together with the files that it writes.

The generator writes ``tests/cases/`` and prints, for each case, its size,
its number of fusible pairs and the model's throughput at a commit latency of
20 cycles for each width that you name.

Using the model
---------------

A ``Renamer`` holds the rename and recovery state for one width (5 to 8).
You give it groups of micro-ops in lane order, as ``frontend.compact`` forms
them. ``rename`` returns the dispatched micro-ops, ``stall_reason`` says why
rename prepare would hold a group, ``commit`` takes the reports of
``cmt_free`` (``commit_reports`` gives the ones that the log expects), and
``redirect`` takes a redirect as ``rdr_target`` encodes it. A redirect
restores at once and leaves a walk in place, which ``walk_step`` advances by
one log row and ``finish_walk`` completes. Rename refuses a group while a walk
is open. A second, older redirect during the walk only lowers its stop.

Two decisions of the hardware depend on timing, and you pass them in. The
first is whether the previous group is still in RN while the new one is in
RD (``back_to_back``, true by default), which decides whether a move whose
source that group writes can be eliminated and which count rename prepare
sees. The second is when commit reports and credits arrive. Note that the
model refills a bank's pre-selected tags as soon as a tag is taken or freed,
while the hardware refills them one cycle later. The tag numbers that the
model picks therefore match the hardware only when frees reach both at the
same point of the stream.

``restart.recover`` times one recovery. You give it the width, the log head
when the first redirect is applied, each redirect as a ``Redirect`` (its
cycle, kind, squashed entries and the checkpoints that its trim releases), a
function that tells whether the log entry at a position has a destination and
one that tells whether the walk is refused in a cycle. The ``Timeline`` that
it returns holds the cycles of every row captured and accepted, every trim
release and the first cycle with ``rn_hold`` low. ``rename_cycle(taken)``
gives the cycle in which rename takes the first group, with ``taken`` the
cycle whose ending edge took that group at the north port, and
``dispatch_cycle`` the cycle in which dispatch sees it. The testbench follows
the same rules.

For that reason ``StreamChecker`` checks the rules of the interface rather
than tag numbers. You give it each dispatched group with the micro-ops that
the front end sent, and every commit, credit return and redirect. It takes the
tags and eliminations from the dispatched micro-ops and fails when a source
does not hold the current mapping, an old tag is not the previous one, a new
tag is not free or not from the bank that the rank rule gives, an
elimination could take a count past 3, a log position is out of order, a
checkpoint is taken by the wrong micro-op, or a tag leaks. With ``exact`` set,
it compares every field with the model's own choice instead.

Test vectors
------------

Each case ``NAME`` has three files in ``tests/cases/``. Each begins with a
comment line that names the generator, and every other line is one hex
number, so ``$readmemh`` reads them directly.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - File
     - Lines
   * - ``NAME.prog``
     - one fetch slot per line as ``fe_slot_t`` (11 hex digits), in program
       order, eight lines per fetch group. Fetch group g (lines 8g to 8g + 7)
       is sent with fetch tag g mod 16384
   * - ``NAME.uops``
     - every micro-op of every valid slot, unfused, in program order (34 hex
       digits). Bits [135:120] hold the line of its instruction in
       ``NAME.prog`` and bits [119:0] the ``arch_uop_t`` that leaves the front
       end, with ``fetch_tag`` and ``slot`` from that line and the fields that
       rename fills at zero. An invalid slot has no line
   * - ``NAME.fused``
     - one line for each instruction i that fuses with instruction i + 1 when
       both are in one read group, in the same format, with bits [135:120]
       holding i and the fused micro-op below

A redirect does not rewind ``NAME.prog``. After a redirect you continue with
the next fetch group that has not been sent, and the expected stream is the
file's stream without the squashed instructions. A pair in ``NAME.fused``
fuses only if both instructions land in one read group, so you must accept
either form, except where the read rule guarantees the group. That is the
case at W = 8 with every slot valid and no cracked instruction, where each
read is one fetch group.

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - Case
     - Groups
     - Contents
   * - ``workload``
     - 2,048
     - single-micro-op integer, load, store, vector and SVE instructions with
       dependencies, eliminable moves and W-register moves, flag writers and
       about one conditional branch per group, every slot valid and no
       fusible pair. It holds 48 groups beyond the 2,000 of the sustained
       window, for the start of the run and for traffic after the idle window
   * - ``fusion``
     - 76
     - each of the five pair rules at lanes 0-1 to 6-7 of a fetch group, the
       offset limits of the compare-and-branch forms, near misses (offset out
       of range, shifted or extended compare, high immediate, CMP and CBZ,
       predicated MOVPRFX, other registers, ``Zm`` equal to ``Zd``, ADR, W
       forms, XZR), pairs across a fetch-group edge, around an invalid slot
       and with a fault, chains where the older pair wins, and 64 pairs back
       to back
   * - ``crack``
     - 405
     - the forms of R1 and S2 (``ldr x3, [x1], #8``, ``subs x2, x2, #1`` with
       ``b.ne``, ``ldp x29, x30, [sp], #16``, ``whilelo p0.s, x4, x3``,
       ``adcs``, ``ldp x0, x1, [x0]``, LD4 with post-index) followed by
       readers of their results, each starting at every lane of W = 5 to 8,
       at every fetch slot and across fetch groups. Then cracked instructions
       back to back, many of which don't fit the lanes left, every other
       cracked form of the table, and the second review's cases
       (``ldp x0, x1, [x0]``, ``ldp x0, x1, [x1]``, ``adcs x0, x0, x1``,
       ``ld4 {v0.4s-v3.4s}, [x0], #64``, LD4 without writeback, LD3 with
       writeback, four-register LD1) after 0 to 7 fillers
   * - ``moves``
     - 306
     - the cases of R2 and S3: three moves of one register in one group,
       moves of one tag through two names, moves of one tag in consecutive
       groups, a move whose source the previous lane or group writes, W, V
       and ORR forms that are never eliminated, ``mov w0, w1``,
       ``mov v0.8b, v1.8b``, ``mov v0.16b, v1.16b``, ``mov x0, x1`` and
       ``mov z0.d, z1.d`` alone, SVE moves, self moves, and a
       random storm of moves over six registers. Each directed case stands
       after 0 to 7 fillers, so that at every W some copy of it lands in one
       group
   * - ``redirect``
     - 1,024
     - a stream in which a quarter of the instructions are conditional
       branches, with moves, flag writers and some cracked forms, for
       checkpoint and log redirects
   * - ``exhaust``
     - 976
     - sections that run out of one resource each when you hold back commit
       reports or credits (table below)
   * - ``random``
     - 512
     - random fields of every decoded form, random words, fusible pairs,
       faults, invalid slots and predicted-taken bits

.. list-table:: Sections of ``exhaust``
   :header-rows: 1
   :widths: 30 12 58

   * - Section
     - From group
     - Contents
   * - integer tags
     - 0
     - 512 integer destinations, against 352 free tags
   * - vector tags
     - 64
     - 512 vector destinations
   * - predicate and flag tags
     - 128
     - PTRUE and CMP, 192 destinations against 111 free tags
   * - log entries
     - 152
     - 640 stores, more than the 64 x W log entries
   * - checkpoints
     - 232
     - 80 groups, each with one CBZ or CBNZ
   * - credits
     - 312
     - 24 groups without destinations
   * - one flag writer per group
     - 336
     - the loop of R7, a CMP and seven ADDs, 128 times
   * - bank stress loop
     - 464
     - PTRUE pN and seven CMPs for N = 0 to 15, eight times (S1)
   * - integer banks
     - 592
     - for each bank b, 16 groups whose integer destinations at positions
       n with n mod 8 = b write x0 to x15, so that after a reset bank b holds
       their 16 tags. The first group moves x19 to x24
   * - vector banks
     - 720
     - the same for the vector banks, with one SVE move in lane 0
   * - integer writers
     - 848
     - 512 integer destinations among x16 to x28
   * - vector writers
     - 912
     - 512 vector destinations among v16 to v31

Results
-------

The generator's run of the model gives these figures at W = 8 with commit
reports 20 cycles after rename and credits 4 cycles after it. Fused pairs
count as one micro-op.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Case
     - Micro-ops per cycle
     - Stalls
   * - ``workload``
     - 8.00
     - none
   * - ``moves``
     - 8.00
     - none
   * - ``redirect``
     - 7.91
     - none (no redirect in this run)
   * - ``crack``
     - 7.60
     - none, cracked instructions leave lanes empty
   * - ``random``
     - 7.54
     - none
   * - ``fusion``
     - 6.79
     - none, fused pairs leave lanes empty
   * - ``exhaust``
     - 6.61
     - 206 cycles waiting for tags, in the predicate sections

The model's front end was also compared with the front-end RTL, outside the
repository, by sending every case through ``hy_frontend`` and matching each
``cp_uops`` lane against ``NAME.uops`` and ``NAME.fused``. Every micro-op of
every case matched, with and without random stalls at both ends.

Limits
------

- The model has no cycles. Stall decisions that need the hardware's timing
  (the pre-selected tag refill, the stale count of the group in RN) are
  approximated or passed in, as described above.
- ``Renamer`` walks row by row without cycles. ``restart`` gives the cycles of
  the walk from the refusals that you pass in, and covers the map writes of
  the group in RN only in that rename is held for the whole walk.
- The register port model covers the register map and the memory test
  outcomes. It does not model clock crossings, the reset lengths or the
  number of cycles that the test takes.
- The checkpoint and log macros are not modelled. ``checkpoint_row`` gives
  the 704-bit row that a checkpoint write must carry.
- Tag t lives in bank t / 48 (t / 32 for predicate and flag tags), and after
  reset architectural register i maps tag ``(i mod banks) * (tags per bank) +
  i div banks``, so the reset mappings are spread over the banks. The
  integer and vector rank rule still lets a loop gather the registers that
  it writes rarely in one bank, when the loop's destinations of a class per
  iteration are a multiple of that class's banks. In the model of release
  1.1 the bank stress loop (eight predicate and flag destinations per
  iteration, run three times) runs at about 3.8 micro-ops per cycle at W = 5
  with a commit latency of 16 cycles and at about 2.6 with 24, because P0 to
  P15 come to map tags of one bank. The model since release 1.2 leaves a
  predicate bank that is more than 3 tags short as the RTL does and runs
  that loop at about 4.0 with 24. It is not
  cycle-exact on these rates (the RTL gives 3.330).
