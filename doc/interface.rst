===================
Hylia-DRN interface
===================

Hylia-DRN takes fetch groups from instruction fetch at its north edge and
sends renamed micro-ops to dispatch at its south edge. Commit returns freed
tags at the south edge, and the branch unit's redirects arrive at the east
edge. The register port, the memory test status and scan are at the west edge.
Every port other than the clocks, the resets, the register port and the
memory test status belongs to ``clk`` and is sampled or changes at its rising
edge. Every input is captured
in a register beside its edge and every output is driven from a register.

W is the rename width (``RENAME_WIDTH``, 8 unless the plan's sizing rule sets
it lower). Bit ranges are given MSB first, and a field of lane, slot or entry
i of a port lies at ``i`` times the field width above bit 0.

Ports
=====

The budget is the delay outside the block, taken from the clock's arrival at
the port registers. It applies in func and bist mode. In shift mode every port
has a budget of 2 ns against the 10 ns test clocks. Every input is driven by
a BUFx4_ASAP7_75t_R and every output drives 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 16 7 12 9 11 45

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Budget and use
   * - ``clk``
     - in
     - 1
     - north
     -
     - core clock, 851 ps, at the centre of the edge
   * - ``fe_valid``
     - in
     - 1
     - north
     - ``clk``
     - input 340 ps, a group is offered
   * - ``fe_group``
     - in
     - 366
     - north
     - ``clk``
     - input 340 ps, eight instruction slots and a fetch tag
   * - ``fe_ready``
     - out
     - 1
     - north
     - ``clk``
     - output 340 ps, a group can be taken
   * - ``disp_valid``
     - out
     - W
     - south
     - ``clk``
     - output 380 ps, one bit per lane
   * - ``disp_uop``
     - out
     - 112 x W
     - south
     - ``clk``
     - output 380 ps, one micro-op per lane
   * - ``disp_credit``
     - in
     - 4
     - south
     - ``clk``
     - input 380 ps, credits returned, 0 to 8
   * - ``cmt_free``
     - in
     - 96
     - south
     - ``clk``
     - input 465 ps, eight commit reports
   * - ``rdr_valid``
     - in
     - 1
     - east
     - ``clk``
     - input 425 ps, a redirect is presented
   * - ``rdr_target``
     - in
     - 16
     - east
     - ``clk``
     - input 425 ps, redirect kind and point
   * - ``rst_n``
     - in
     - 1
     - west
     -
     - asynchronous active-low reset of the ``clk`` domain
   * - ``rp_clk``
     - in
     - 1
     - west
     -
     - register port clock, 5 ns, asynchronous to ``clk``
   * - ``rp_rst_n``
     - in
     - 1
     - west
     -
     - asynchronous active-low reset of the ``rp_clk`` domain
   * - ``rp_req``, ``rp_we``
     - in
     - 1 each
     - west
     - ``rp_clk``
     - input 2 ns, request and write
   * - ``rp_addr``
     - in
     - 12
     - west
     - ``rp_clk``
     - input 2 ns, word address
   * - ``rp_wdata``
     - in
     - 32
     - west
     - ``rp_clk``
     - input 2 ns, write data
   * - ``rp_ack``
     - out
     - 1
     - west
     - ``rp_clk``
     - output 2 ns, acknowledge
   * - ``rp_rdata``
     - out
     - 32
     - west
     - ``rp_clk``
     - output 2 ns, read data
   * - ``bist_done``, ``bist_fail``
     - out
     - 1 each
     - west
     - ``rp_clk``
     - output 2 ns, memory test status
   * - ``scan_en``
     - in
     - 1
     - west
     - ``clk``
     - input 20% of the period (170 ps) outside shift, held low in func and bist
   * - ``scan_in``
     - in
     - 16
     - west
     - ``clk``
     - input 20% of the period outside shift, one bit per chain
   * - ``scan_out``
     - out
     - 16
     - west
     - ``clk``
     - output 20% of the period outside shift, one bit per chain

No port accepts a transfer while the logic behind it is in reset. While the
``clk`` domain is in reset, ``disp_credit``, ``cmt_free`` and ``rdr_valid``
are ignored. ``fe_ready`` is low from the first cycle of a core reset and
``disp_valid`` from the second. Micro-ops presented in the first cycle belong
to the stream that the reset ends. The register port's behaviour in reset is
given in the register section.

Fetch groups
============

A group is taken at each rising edge of ``clk`` at which ``fe_valid`` and
``fe_ready`` are both high. ``fe_ready`` comes from a register, and the block
places no other rule on ``fe_valid``, so fetch can raise, hold or drop it in
any cycle. ``fe_ready`` is low while the instruction queue has no room for a
group, while the ``clk`` domain is in reset and while the memory test holds
the north port.

A group holds eight slots in program order, slot 0 first. Any set of slots
can be valid, none included, and invalid slots are dropped whatever their
other fields hold. Two valid instructions in adjacent slots of one group must
be adjacent in program order, because fusion relies on it.

.. list-table:: ``fe_group``
   :header-rows: 1
   :widths: 20 14 66

   * - Bits
     - Field
     - Meaning
   * - [365:352]
     - fetch tag
     - identifies the group, from which the core finds its PC. It is copied to
       every micro-op of the group
   * - [44 i + 43 : 44 i]
     - slot i
     - slot i, for i from 0 to 7, as below

.. list-table:: Slot (``fe_slot_t``)
   :header-rows: 1
   :widths: 20 14 66

   * - Bits
     - Field
     - Meaning
   * - [43:36]
     - ``meta``
     - predictor metadata, carried in the immediate of a branch micro-op
   * - [35:34]
     - ``fault``
     - fault code of the fetch. A slot with a non-zero code becomes one
       ``F_FAULT`` micro-op
   * - [33]
     - ``taken``
     - predicted taken, carried in the immediate of a branch micro-op
   * - [32]
     - ``valid``
     - the slot holds an instruction
   * - [31:0]
     - ``instr``
     - the A64 instruction word

Micro-ops to dispatch
=====================

Each cycle, the lanes whose ``disp_valid`` bit is high hold one renamed group.
Valid lanes are contiguous from lane 0, and micro-ops are in program order
from lane 0 up and from one cycle to the next. Lane i occupies
``disp_uop[112 i + 111 : 112 i]``. Dispatch takes every micro-op presented,
and the credits below keep it from overflowing.

.. list-table:: Micro-op (``uop_t``)
   :header-rows: 1
   :widths: 14 14 72

   * - Bits
     - Field
     - Meaning
   * - [111:98]
     - ``imm``
     - low 14 bits of the immediate ``I``
   * - [97:95]
     - ``slot``
     - fetch slot of the instruction, or of the first of a fused pair
   * - [94:81]
     - ``fetch_tag``
     - fetch tag of the instruction's group
   * - [80]
     - ``fused``
     - the micro-op is a fused pair
   * - [79:71]
     - ``log_pos``
     - rename log position of the micro-op
   * - [70:65]
     - ``ckpt_idx``
     - checkpoint taken by this branch, meaningful when ``ckpt_valid`` is set
   * - [64]
     - ``ckpt_valid``
     - the micro-op took a checkpoint
   * - [63:53]
     - ``src2``
     - third source, or immediate bits
   * - [52:42]
     - ``src1``
     - second source, or immediate bits
   * - [41:31]
     - ``src0``
     - first source, or immediate bits
   * - [30:22]
     - ``old_tag``
     - tag that the destination mapped to before this micro-op
   * - [21:13]
     - ``dst_tag``
     - destination tag
   * - [12:11]
     - ``dst_cls``
     - destination class. 0 is none, 1 integer, 2 vector, 3 predicate and
       flags
   * - [10:0]
     - ``func``
     - function code, ``{family, flags, sub}``

The micro-op functions section gives ``func``, the register sources and the
immediate of every form. The function tells which source fields hold
registers. A register source holds its class in bits [10:9] and its tag in
bits [8:0]. A tag of the predicate and flag class is 7 bits wide and sits in
bits [6:0] of any tag field, with the bits above it zero. A register source of
class none is the zero register and is sent as all zeros. ``dst_tag`` and
``old_tag`` of a micro-op without destination, and ``ckpt_idx`` with
``ckpt_valid`` clear, carry no meaning, and dispatch ignores them.

Rename results
--------------

The block chooses which free tag and which checkpoint index each micro-op
gets. To check a micro-op stream, you apply the following rules in program
order rather than expect particular numbers.

- After a core reset architectural register i of a class with B free-list
  banks of T tags maps to tag ``(i mod B) * T + i div B`` (B = 8 and T = 48
  for integer and vector registers, B = 4 and T = 32 for predicate and flag
  registers), and every other tag is free. There are 32 integer, 32 vector
  and 17 predicate and flag registers (P0 to P15 and NZCV as entry 16), and
  384, 384 and 128 tags.
- A register source holds the tag that its architectural register mapped to
  just before the micro-op's instruction. Older micro-ops of the same
  instruction do not count, so every micro-op of an instruction reads the
  sources as they were before it.
- ``old_tag`` is the tag that the destination mapped to just before the
  micro-op, and here older micro-ops of the same instruction do count. After
  the micro-op the destination maps to ``dst_tag``.
- A destination that is not an eliminated move gets a tag that is free, which
  means that no architectural register maps to it, no live micro-op holds it
  as its ``dst_tag`` and, for integer and vector tags, no eliminated move
  refers to it.
- An eliminated move has ``func = {F_MOVE, 5'b0, vector}`` and takes the tag
  of its source as ``dst_tag``. Only the flagged forms of the micro-op
  functions section are eliminated, never while ``CONTROL.move_elim_en`` is
  clear, and whether a flagged move is eliminated also depends on reference
  counts inside the block.
- ``log_pos`` starts at 0 after a core reset and counts up by one per micro-op,
  modulo 64 x W. After a redirect it continues from the position just after
  the last surviving micro-op.
- The first conditional branch of a group (``F_BCOND``, ``F_CB``, ``F_TB`` or
  a fused compare and branch) takes a checkpoint if one is free. Other
  branches of the group, and a branch while no checkpoint is free, get
  ``ckpt_valid`` clear. An index is never held by two checkpoints at once.

A micro-op is live from the cycle in which it is presented until it is
reported in ``cmt_free`` or squashed by a redirect. A checkpoint is live while
the branch that took it is live. A checkpoint is held from its branch's
rename until it is released. Checkpoints are released oldest first, one per
cycle, once the log tail reaches their pointer, which is when their branch is
reported, so a checkpoint can stay held up to 60 cycles after that report,
or up to 66 cycles after the last cycle in which a redirect is applied (two
cycles after its ``rdr_valid``), whichever is later, and a held checkpoint
can't be taken. The first count runs from the ``clk`` edge that samples the
report, the second from the edge that ends that apply cycle, and both end at
the edge that releases the checkpoint.

Credits
-------

After a core reset the block holds 64 credits. Every micro-op presented with
its ``disp_valid`` bit high takes one. Dispatch returns credits on
``disp_credit``, an unsigned count of 0 to 8 per cycle. It returns exactly
one for each micro-op it received, when it frees the entry, and also for a
micro-op that it drops after a redirect. The block never has more than 64
micro-ops presented and not yet returned. Micro-ops that a redirect drops
before they reach the port never take a credit from dispatch.

A micro-op presented in cycle t can have its credit returned in cycle t + 1 at
the earliest. A credit returned in cycle t can carry a micro-op presented in
cycle t + 4, so a credit is away for five cycles at best. The plan derives
the credit count from this round trip.

Commit reports
==============

``cmt_free`` carries eight reports per cycle, slot 0 oldest.

.. list-table:: Commit report (``cmt_slot_t``), slot j at ``cmt_free[12 j + 11 : 12 j]``
   :header-rows: 1
   :widths: 14 14 72

   * - Bits
     - Field
     - Meaning
   * - [11:3]
     - ``old_tag``
     - the ``old_tag`` that the micro-op was sent with
   * - [2:1]
     - ``cls``
     - the ``dst_cls`` that the micro-op was sent with, 0 for none
   * - [0]
     - ``valid``
     - the slot reports a committed micro-op

The core must keep these rules.

- Every live micro-op is reported exactly once, in program order, including
  micro-ops without destination and eliminated moves. Valid slots are
  contiguous from slot 0. Up to eight micro-ops can commit per cycle,
  whatever W is.
- The micro-ops of one instruction, from its first to its last, are reported
  only after all of them have executed. A later micro-op of a cracked
  instruction can read a register through a tag that an earlier micro-op of
  the same instruction returns as its old tag (``LDP x0, x1, [x0]``), and
  that tag must not be reused before the read.
- A report names only a micro-op that survives every redirect presented in the
  same or an earlier cycle.

The block frees each reported old tag (integer and vector tags through their
reference counts), advances the log tail by the number of valid slots and
releases the checkpoints that the tail has reached, as Rename results
describes.

Redirects
=========

.. list-table:: ``rdr_target`` (``rdr_target_t``)
   :header-rows: 1
   :widths: 14 14 72

   * - Bits
     - Field
     - Meaning
   * - [15:7]
     - ``log_pos``
     - log position of a live micro-op, for a log redirect
   * - [6:1]
     - ``ckpt_idx``
     - index of a live checkpoint for a checkpoint redirect. For a log redirect
       bit 0 of the field (``rdr_target[1]``) says whether the named micro-op
       survives
   * - [0]
     - ``kind``
     - 0 for a checkpoint redirect, 1 for a log redirect

Each cycle in which ``rdr_valid`` is high presents one redirect. It may name
only a micro-op or a checkpoint that is live and was presented before the
cycle of ``rdr_valid``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Kind
     - Outcome
   * - checkpoint (0)
     - ``ckpt_idx`` names a live checkpoint. The branch that took it and every
       older micro-op survive, and every younger micro-op is undone. The
       checkpoints younger than the named one are released. ``log_pos`` is
       ignored
   * - log, survivor (1, ``ckpt_idx[0] = 1``)
     - ``log_pos`` names a live micro-op. It and every older micro-op survive,
       and every younger micro-op is undone
   * - log, undone (1, ``ckpt_idx[0] = 0``)
     - ``log_pos`` names a live micro-op. It and every younger micro-op are
       undone
   * - log, either
     - ``ckpt_idx[5:1]`` is ignored. The checkpoints whose log pointer lies
       after the new log head are released, chosen by their pointers

Undone micro-ops are never reported in ``cmt_free``. Their destination tags
return to the free lists inside the block (for an eliminated move, its tag
loses one reference), and the architectural registers that they wrote map
again to what they mapped to before them.

With cycle 0 the cycle in which ``rdr_valid`` is high, the ports show the
following.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Cycle
     - At the ports
   * - 0
     - The redirect is presented. ``cmt_free`` in this cycle may report only
       survivors
   * - 0 and 1
     - Every micro-op presented is younger than the redirect point. Dispatch
       drops them and returns their credits
   * - up to the end of 1
     - Every group taken at the north port at an edge up to the one that ends
       cycle 1 is dropped
   * - 2 on
     - ``disp_valid`` is low until the first micro-op of the new path. Groups
       taken from the edge that ends cycle 2 on are kept
   * - 4
     - For a checkpoint redirect, a group renamed in this cycle sees the
       restored map tables. A log redirect holds rename until the log has been
       walked down to the named point
   * - 11 on
     - The first micro-op of the new path is presented in the cycle that the
       specification gives (Recovery, restart of rename). It depends on the
       redirect kind, the log rows walked, the commit reports that carry a
       destination during the walk, the checkpoints released and the edge
       that took the first surviving group, and is never before cycle 11

Micro-op fit
============

Every micro-op has the same fixed fields (function 11 bits, destination 11,
old tag 9, checkpoint 7, log position 9, fused 1, fetch tag and slot 17), and
the immediate ``I`` gets ``imm`` (14 bits) and every source field that holds
no register (11 bits each). A form with r register sources therefore has room
for an immediate of 14 + 11 (3 - r) bits. The table gives the tightest form of
each family and of each fused pair. Every form fits, and the two fused
compare-and-branch forms fill their room exactly. A pair whose fused form
would not fit (an offset or compare that is too wide, MOVPRFX with a governing
predicate) is not fused.

.. list-table::
   :header-rows: 1
   :widths: 42 12 12 12 12

   * - Tightest form
     - Registers
     - ``I`` bits
     - Room
     - Spare
   * - ``F_FAULT``
     - 0
     - 41
     - 47
     - 6
   * - ``F_ADDI``, ``F_LOGI``
     - 1
     - 13
     - 36
     - 23
   * - ``F_MOVW``, MOVK
     - 1
     - 18
     - 36
     - 18
   * - ``F_ADR``
     - 0
     - 21
     - 47
     - 26
   * - ``F_LOGR``, ``F_ADDR``
     - 2
     - 8
     - 25
     - 17
   * - ``F_ADDX``
     - 2
     - 6
     - 25
     - 19
   * - ``F_ADC``, ``F_DP3``
     - 3
     - 0
     - 14
     - 14
   * - ``F_CSEL``
     - 3
     - 4
     - 14
     - 10
   * - ``F_CCMP``, register form
     - 3
     - 8
     - 14
     - 6
   * - ``F_DP12``, two sources
     - 2
     - 11
     - 25
     - 14
   * - ``F_BCOND``
     - 1
     - 32
     - 36
     - 4
   * - ``F_CB``
     - 1
     - 28
     - 36
     - 8
   * - ``F_TB``
     - 1
     - 29
     - 36
     - 7
   * - ``F_B``
     - 0
     - 35
     - 47
     - 12
   * - ``F_BR``
     - 1
     - 9
     - 36
     - 27
   * - ``F_LDST``, store
     - 2
     - 12
     - 25
     - 13
   * - ``F_LDSTI``, store
     - 2
     - 11
     - 25
     - 14
   * - ``F_LDP``, store
     - 3
     - 9
     - 14
     - 5
   * - ``F_LDM``, store micro-op
     - 2
     - 7
     - 25
     - 18
   * - ``F_WB``, ``sub = 3``
     - 2
     - 7
     - 25
     - 18
   * - ``F_FP``, three sources
     - 3
     - 4
     - 14
     - 10
   * - ``F_SVE_BIN``
     - 3
     - 7
     - 14
     - 7
   * - ``F_SVE_PRFX``
     - 1
     - 0
     - 36
     - 36
   * - ``F_SVE_LOG``
     - 2
     - 2
     - 25
     - 23
   * - ``F_SVE_PTRUE``
     - 0
     - 7
     - 47
     - 40
   * - ``F_SVE_WHILE``
     - 2
     - 6
     - 25
     - 19
   * - ``F_SVE_CMP``
     - 3
     - 6
     - 14
     - 8
   * - ``F_OTHER``
     - 0
     - 32
     - 47
     - 15
   * - ``F_MOVE``, eliminated X move
     - 2
     - 8
     - 25
     - 17
   * - fused MOVPRFX and ``F_SVE_BIN``
     - 3
     - 7
     - 14
     - 7
   * - fused CMP (immediate) and B.cond
     - 1
     - 36
     - 36
     - 0
   * - fused CMP (register) and B.cond
     - 2
     - 25
     - 25
     - 0
   * - fused ADRP and ADD
     - 0
     - 34
     - 47
     - 13
   * - fused MOVZ and MOVK
     - 0
     - 36
     - 47
     - 11

Use of input bits
=================

Every input bit reaches the function in some case.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Input bits
     - Use
   * - ``fe_valid``
     - qualifies the transfer
   * - slot ``instr``
     - decode. ``F_OTHER`` carries all 32 bits in its immediate
   * - slot ``valid``
     - selects the slots written to the instruction queue
   * - slot ``taken``, ``meta``
     - immediates of branch and ``F_FAULT`` micro-ops
   * - slot ``fault``
     - ``F_FAULT`` function and immediate
   * - fetch tag
     - ``fetch_tag`` of every micro-op
   * - ``disp_credit``
     - the credit count
   * - ``cmt_free`` ``valid``, ``cls``
     - the number of committed micro-ops and the class of each old tag
   * - ``cmt_free`` ``old_tag``
     - the tag freed. Bits [8:7] only for integer and vector tags
   * - ``rdr_valid``, ``kind``
     - start and kind of recovery
   * - ``rdr_target`` ``ckpt_idx``
     - the checkpoint of a checkpoint redirect. Bit 0 also marks the
       survivor of a log redirect
   * - ``rdr_target`` ``log_pos``
     - the point of a log redirect
   * - ``rp_req``, ``rp_we``, ``rp_addr``, ``rp_wdata``
     - register accesses. All 12 address bits are decoded, and ``SCRATCH``
       holds all 32 data bits
   * - ``scan_en``, ``scan_in``
     - scan shift and clock-gate test enable, the macros' gates included
   * - ``rst_n``, ``rp_rst_n``
     - resets of the two domains

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - a redirect and a commit report in one cycle
     - Both take effect, and their order is free. The report names only
       survivors, so it frees old tags and advances the tail over entries
       that the redirect does not touch. A report in that cycle can't pass
       the log pointer of a checkpoint that the redirect names, so that
       checkpoint is never released under it
   * - a second redirect during recovery
     - Allowed from the cycle after the first. It names a live point, which is
       the first one's point or older, because everything younger was undone.
       The block restores again and lowers the stop of the one walk, so every
       undone micro-op's tag is freed exactly once. The cycle table of the
       redirect applies again from the second redirect
   * - a redirect and a group taken at the north port in one cycle
     - The group is dropped, as are groups taken up to the end of cycle 1
   * - a memory test start while the core is busy
     - The register section gives the outcome. A start while a test runs is
       refused at once. A start while micro-ops, checkpoints or groups are in
       the core is refused by the core domain, after ``fe_ready`` has been low
       for a few cycles, and traffic is otherwise not disturbed
   * - a register access while the other domain is in reset
     - An access during a ``clk`` domain reset completes normally, a
       ``CONTROL`` write reaches the core's copy, and a test start is refused.
       During an ``rp_clk`` domain reset no access is acknowledged, and the
       core's traffic goes on
   * - a walk and commit frees on one tag
     - This happens only for an integer or vector tag held by an eliminated
       move, when the walk undoes that move while commit returns the same tag
       as an old tag. The walk waits in every cycle in which commit frees
       tags, so the two lower the tag's reference count in different cycles,
       and the order is free. The tag is free again only when its count
       reaches zero. A tag that an undone micro-op took from a free list can't
       be a survivor's old tag, because it was taken after every survivor was
       renamed
   * - a redirect while the log is full
     - The log redirect names a live micro-op and says whether it survives, so
       undoing nothing (the youngest, surviving) and undoing everything (the
       oldest, undone) are told apart. Rename stalls while the log is full
   * - a redirect while all 64 checkpoints are live
     - Any live checkpoint can be named, and exactly the younger ones are
       released. Branches renamed while none was free carry ``ckpt_valid``
       clear and are recovered by a log redirect
   * - a redirect, commit report or credit during the memory test
     - Redirects and commit reports are not allowed while the test runs, and
       the core ignores them. Credits are counted as usual

.. include:: interface/decode.rst

.. include:: interface/registers.rst
