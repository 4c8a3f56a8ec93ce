Front end
=========

The front end turns fetch groups into groups of up to W micro-ops in program
order, where W is ``RENAME_WIDTH``. It has five stages, each of which ends in
a register. IN captures the fetch group, IQ queues its valid instructions, DE
decodes one instruction per lane, FU fuses adjacent pairs and places every
micro-op in an output lane, and CP expands cracked instructions into those
lanes and holds the group until rename prepare (RD) takes it.

.. list-table::
   :header-rows: 1
   :widths: 8 22 46 24

   * - Stage
     - Module
     - Work in the cycle
     - Register at the end
   * - IN
     - ``hy_fetch_in``
     - takes ``fe_group`` when ``fe_valid`` and ``fe_ready`` are high
     - fetch group and its valid bit
   * - IQ
     - ``hy_iq``, ``hy_predecode``
     - writes the valid slots of the group in IN into the queue, with the
       form and micro-op count of each instruction. In a later cycle it reads
       up to W instructions through the rotator
     - 32 queue entries, and the read register of W lanes
   * - DE
     - ``hy_decode``
     - decodes each lane and sums the micro-op counts of the lanes before it
     - W decoded lanes and their start lanes
   * - FU
     - ``hy_fuse``, ``hy_compact``
     - fuses pairs and moves each start lane down by the killed lanes before
       it
     - W lanes and their start lanes
   * - CP
     - ``hy_compact``
     - selects, for every output lane, its instruction and micro-op index, and
       forms that micro-op
     - ``cp_valid``, ``cp_uops``

A group that is handed over in cycle t can reach ``cp_valid`` in cycle t + 6
at the earliest. It is written into the queue at the end of cycle t + 1 and
read at the end of cycle t + 2.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 20 8 16 56

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst``
     - in
     - 1
     - synchronous reset, active high
   * - ``scan_en``
     - in
     - 1
     - test enable of every clock gate
   * - ``fe_valid``
     - in
     - 1
     - a fetch group is offered
   * - ``fe_group``
     - in
     - 366
     - slot s in bits ``[44s +: 44]`` as ``fe_slot_t``, fetch tag in bits
       ``[365:352]``
   * - ``fe_ready``
     - out
     - 1
     - the front end takes the group in this cycle if ``fe_valid`` is high
   * - ``cp_valid``
     - out
     - 1
     - ``cp_uops`` holds a group
   * - ``cp_uops``
     - out
     - W x ``arch_uop_t``
     - micro-ops in program order, valid lanes contiguous from lane 0
   * - ``rd_ready``
     - in
     - 1
     - RD takes the group in this cycle if ``cp_valid`` is high
   * - ``fe_squash``
     - in
     - 1
     - empties every stage at the end of the cycle
   * - ``cfg_fusion_en``
     - in
     - 1
     - fusion enable, from the ``CONTROL`` register
   * - ``bist_active``
     - in
     - 1
     - memory test running
   * - ``frontend_idle``
     - out
     - 1
     - every stage and the queue are empty

Input stage
-----------

IN takes the group in every cycle in which ``fe_valid`` and ``fe_ready`` are
both high. ``fe_ready`` comes from a register that is masked by ``rst``. The
register is high in cycle t + 1 when, in cycle t, ``rst`` and ``bist_active``
were low and the queue will hold at most 24 instructions at the start of cycle
t + 1. IN writes its group into the queue in every cycle in which the queue
holds at most 24 instructions, so a group that was taken while ``fe_ready``
was high always leaves IN in the next cycle. The queue therefore never
overflows and IN is never overwritten, which an assertion in ``hy_fetch_in``
checks. IN keeps its group only while the queue holds more than 24
instructions, which can only happen after ``fe_ready`` has gone low.

Instruction queue
-----------------

The queue holds 32 instructions in 8 banks of 4 entries. Queue position p lives
in bank p mod 8 at row (p div 8) mod 4. When IN writes a group, its valid slots
go in slot order to consecutive positions from the write pointer, and the
write pointer advances by their number. An invalid slot therefore costs
neither a queue entry nor an output lane. Each entry holds the instruction,
its fault code, predicted-taken bit and predictor metadata, the fetch tag and
slot number, the form and micro-op count from ``hy_predecode``, and a group
bit. The group bit toggles with every group that writes at least one entry,
and fusion uses it to tell neighbouring fetch groups apart. The write and read
pointers carry a lap bit, and their difference is the occupancy.

A read looks at the W positions from the read pointer, lane l at position
read pointer + l. It takes the longest run of queued instructions, starting at
lane 0, whose micro-op counts add up to at most W, and the read pointer
advances by the number taken. Because no count exceeds 5 and W is at least 5,
a read takes at least one instruction whenever the queue is not empty, and an
instruction is never split across two groups. A read happens in every cycle in
which the queue is not empty, the pipeline advances and ``bist_active`` is low.
An instruction that was written at the end of a cycle can be read in the next.

When every queued instruction has one micro-op and at least W instructions are
queued, a read takes exactly W instructions. Groups read then cut the stream
of valid instructions into consecutive blocks of W. At W = 8, with all eight
slots of every fetch group valid and no cracked instruction since reset or the
last squash, each group read is exactly one fetch group. The testbench relies
on this in the fusion run, since a pair can only fuse within one group read.

Decode
------

Each lane decodes its instruction as the decode contract (Micro-op functions)
says, from the form that ``hy_predecode`` found when the instruction was
written, and writes two things into the DE register. The first is the lane's
first micro-op, with register fields holding architectural numbers and the
immediate packed into ``imm`` and the free source fields. The second is the
crack descriptor, which gives the micro-op count, the crack kind, the second
destination and whether a writeback micro-op ends the sequence. CP forms
micro-op k of a cracked instruction from these two.

The following encodings are fixed here, because the decode contract leaves them
open. You need them to predict ``cp_uops`` bit for bit.

- A micro-op without a destination has ``dst_cls`` and ``dst_tag`` zero.
- A zero-register source is a register source (its ``src_reg`` bit is set)
  holding ``{CLS_NONE, 4'b0, 5'd31}``.
- ``old_tag``, ``log_pos``, ``ckpt_valid``, ``ckpt_idx`` and ``dst_tag[8:5]``
  are zero. Rename fills them.
- ``op`` is ``instr[31]`` in ``F_ADR`` and ``F_B``, and ``instr[24]`` in
  ``F_CB`` and ``F_TB``, as in the architecture manual. ``ADRP`` is
  ``F_ADR`` with ``op = 1``.
- ``size`` is ``instr[11:10]`` in ``F_LDM`` and ``instr[23:22]`` in the
  ``F_FP`` three-same form.
- The writeback micro-op of an ``F_LDP`` load has destination and source
  ``XSP(Rn)``, like that of ``F_LDSTI``.
- ``valid`` is set and ``fused`` is clear on every micro-op unless fusion
  sets it. ``first`` and ``last`` are both set on a fused micro-op.

Fusion
------

FU runs a detector on each pair of neighbouring lanes (i, i + 1), seven at
W = 8, with the conditions and fused forms of the decode contract (Fusion).
Two instructions come from the same fetch group when their group bits are
equal, since they are neighbours in the queue. Detector i fires only if
detector i - 1 did not, so the older pair wins an overlap. With the pairs of
the decode contract no instruction can both end one pair and start another,
so this rule never changes a result. The fused micro-op
replaces lane i, with the fetch tag and slot of lane i, and lane i + 1 is
killed. ``cfg_fusion_en`` is sampled in the FU cycle of each group.

Fusion never changes how many instructions a read takes, because the queue
counts both instructions of a pair. A group with a fused pair therefore leaves
CP with one micro-op fewer.

Placement and expansion
-----------------------

Each lane has a start lane, which is the sum of the micro-op counts of the
lanes before it, counting zero for an empty lane. DE forms these sums from the
counts in the read register. FU subtracts from each start lane the number of
killed lanes before it, because a killed lane was counted as one micro-op.
Output lane j then takes the lane whose start is at most j and whose start
plus count is greater than j, and micro-op index k = j - start. CP forms
micro-op k of that lane. ``first`` is set when k is 0 and ``last`` when k is
the count minus 1.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Crack kind
     - Micro-op k, formed from the first micro-op
   * - flags
     - k = 0 is the flags micro-op (destination ``NZCV``, ``flags`` set). k = 1
       takes the second destination and clears ``flags``
   * - load with writeback
     - k = 1 is ``F_WB`` with ``sub = 0`` and destination ``XSP(Rn)``
   * - pair load
     - k = 1 sets ``second`` and takes the second destination. k = 2 is
       ``F_WB`` with ``sub = 1``, destination ``XSP(Rn)`` and ``{V, opc}`` in
       ``imm[11:9]``
   * - multiple structures
     - k below n sets ``index = k`` and adds k to the vector register number.
       The last micro-op of a post-index form is ``F_WB`` with ``sub`` 2 or 3

Valid output lanes are contiguous from lane 0. Lane 0 can never be killed, so
a group read always leaves CP with at least one micro-op.

Flow control
------------

The stages from the queue read to CP advance together whenever CP is empty
or RD takes its group (``!cp_valid || rd_ready``). While ``rd_ready`` is low
with ``cp_valid`` high, DE, FU and CP hold and the queue is not read, but IN
and the queue write go on until ``fe_ready`` falls.

With ``fe_valid`` and ``rd_ready`` always high and single-micro-op
instructions, one fetch group enters and W micro-ops leave in every cycle, with
no bubble. At W = 8 the queue then stays at 8 instructions. Below 8 it fills
up, and ``fe_ready`` goes low in some cycles while W micro-ops still leave in
every cycle.

Invalid and faulting slots
--------------------------

A slot with its valid bit clear is dropped at the queue write, whatever its
other fields hold. A group without any valid slot leaves IN in the next cycle
and writes nothing. A valid slot with a non-zero fault code becomes one
``F_FAULT`` micro-op without a destination or source, and it is never fused.

Squash
------

When ``fe_squash`` is high in cycle t, IN, the queue, DE, FU and CP are all
empty at the start of cycle t + 1, and ``cp_valid`` is low in that cycle. A
group that is handed over in cycle t is dropped. The front end also forgets
the group that CP presents in cycle t, whether or not ``rd_ready`` is high, so
RD must drop it too. ``fe_ready`` does not fall because of a squash, since the
queue is then empty.

Reset and memory test
---------------------

``rst`` is synchronous and active high, and one cycle of it is enough. It
clears the valid bits of every stage, the queue pointers, the
group bit and the ``fe_ready`` register. Data registers are not reset. The
register is masked by ``rst``, so ``fe_ready`` falls in the cycle in which
``rst`` rises. It is still low in the first cycle after ``rst`` falls, and
rises in the second. A cycle of warning would have to come from the reset
synchronizer's first stage, which can be metastable, so the mask is used
instead. A group that is handed over in a cycle in which ``rst`` is high is
dropped, like one handed over during a squash.

``fe_ready`` is low from the cycle after ``bist_active`` rises to the cycle
after it falls. The queue is not read while ``bist_active`` is high, so a group
that was taken in the cycle in which the test started waits in the queue until
the test ends. ``frontend_idle`` is formed from the valid bits and the queue
occupancy alone, so it never depends on an input in the same cycle.

Clock gating
------------

Every data register stands behind a ``hy_clock_gate`` whose enable is the load
condition of that register. An idle front end therefore clocks only its
control registers (valid bits, the write pointer, the occupancy, the group bit
and ``fe_ready``).

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Registers
     - Gates
     - Enable
   * - IN group
     - 1
     - ``fe_valid && fe_ready``
   * - queue entry
     - 32
     - the entry is written
   * - read pointers
     - 1
     - a read, ``rst`` or a squash
   * - read register lane
     - W
     - the lane is read
   * - DE lane
     - W
     - the pipeline advances and the read register lane is valid
   * - DE start lanes
     - 1
     - the pipeline advances and the read register holds a group
   * - FU lane
     - W
     - the pipeline advances and the lane has a micro-op
   * - FU start lanes
     - 1
     - the pipeline advances and DE holds a group
   * - CP lane
     - W
     - the pipeline advances and the output lane has a micro-op

Timing
------

Three loops set the pace of the front end, and each is cut as follows.

- The queue read goes from the read pointer through the rotated counts and
  their sums to the next read pointer. Each possible read size is added to the
  pointer ahead, so the take mask only selects among them. The rotator for
  the entries has a pointer copy of its own, so that its load stays off this
  loop.
- ``rd_ready`` arrives late in the cycle from RD. It only opens clock gates and
  picks between precomputed values of the occupancy and ``fe_ready``, and never
  passes through the queue arithmetic.
- The room test for ``fe_ready`` depends on the number of valid slots in IN.
  The occupancy is therefore held as a thermometer code of 32 bits (bit t set
  while at most t positions are filled), and the slot count, the slot ranks,
  the window counts and the lane sums of the take mask are thermometer codes
  too. Every sum of the occupancy and a write or read size is then a shift of
  the code, selected one-hot, so that synthesis builds no adder on these paths.
- Decode starts from the form that ``hy_predecode`` stored, and the start
  lanes are summed in DE, so FU only subtracts the killed lanes.
- CP finds the last micro-op of each output lane from the start registers and
  the stored counts, and steps the register numbers of a multiple transfer for
  every placed lane, so that no compare or adder follows the pick of the
  instruction.
