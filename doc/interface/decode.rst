Micro-op functions
==================

Each instruction of a fetch group becomes one to five micro-ops, or one fused
micro-op with its neighbour. This section gives, for every decoded form, the
function code, the registers and the immediate of each micro-op, so that you
can predict the micro-op stream of any instruction sequence from the
instruction bits alone. Tags, log positions and checkpoint fields are added by
rename and are described in the rename and recovery sections.

Conventions
-----------

The instruction is ``instr[31:0]``. The register fields are
``Rd = instr[4:0]``, ``Rn = instr[9:5]``, ``Rm = instr[20:16]``,
``Ra = instr[14:10]``, ``Rt = instr[4:0]`` and ``Rt2 = instr[14:10]``.

Registers are written as follows.

================ ===========================================================
Notation         Meaning
================ ===========================================================
``X(n)``         integer register n, where 31 is the zero register
``XSP(n)``       integer register n, where 31 is the stack pointer (architectural integer entry 31)
``V(n)``         vector register n (the V and Z registers share one map entry)
``P(n)``         predicate register n, 0 to 15
``NZCV``         the flags, predicate/flag entry 16
``R(n)``         ``V(n)`` when the form's V bit is set, else ``X(n)``
================ ===========================================================

A destination ``X(31)`` means no destination: the micro-op gets destination
class none with ``dst_tag`` zero and allocates no tag. A source ``X(31)`` is a
register source of class none, which reads as zero and is sent as all zeros.

The function code ``func[10:0]`` is ``{family[4:0], flags, sub[4:0]}``. The
``flags`` bit is set in every micro-op whose destination is ``NZCV``. The
decoded forms table gives the code of each family.

Register sources fill ``src0`` first, then ``src1``, then ``src2``, and are
flagged in ``src_reg``. The immediate ``I`` of a micro-op fills ``imm[13:0]``
with ``I[13:0]``, then the source fields that hold no register, from ``src2``
down to ``src0``, 11 bits each. For example a micro-op with one register
source carries ``I[24:14]`` in ``src2`` and ``I[35:25]`` in ``src1``. Bits of
``imm`` and of free source fields beyond the width of ``I`` are zero.

For branches, ``taken`` and ``meta`` are the slot's predicted-taken bit and
predictor metadata from ``fe_group``. A branch immediate always begins with
``I[7:0] = meta`` and ``I[8] = taken``.

Decoded forms
-------------

The forms are tried in the order of the table. An instruction that matches
none is ``F_OTHER``. A slot with a non-zero fault code is ``F_FAULT``,
whatever its instruction bits.

.. list-table::
   :header-rows: 1
   :widths: 14 6 24 10 15 17 14

   * - Family
     - Code
     - Match
     - ``sub``
     - Destination
     - Sources
     - Immediate ``I``
   * - ``F_FAULT``
     - 1
     - fault code not zero
     - ``{3'b0, fault}``
     - none
     - none
     - ``{meta, taken, instr}`` (41 bits)
   * - ``F_ADDI``
     - 2
     - ``instr[28:23] = 100010``
     - ``{2'b0, sf, op, S}``
     - S: ``X(Rd)``, else ``XSP(Rd)``
     - ``XSP(Rn)``
     - ``{sh, imm12}`` (13)
   * - ``F_LOGI``
     - 3
     - ``instr[28:23] = 100100``
     - ``{2'b0, sf, opc}``
     - ANDS: ``X(Rd)``, else ``XSP(Rd)``
     - ``X(Rn)``
     - ``{N, immr, imms}`` (13)
   * - ``F_MOVW``
     - 4
     - ``instr[28:23] = 100101``, ``opc`` not ``01``
     - ``{2'b0, sf, opc}``
     - ``X(Rd)``
     - MOVK: ``X(Rd)``, else none
     - ``{hw, imm16}`` (18)
   * - ``F_ADR``
     - 5
     - ``instr[28:24] = 10000``
     - ``{4'b0, op}``
     - ``X(Rd)``
     - none
     - ``{immhi, immlo}`` (21)
   * - ``F_LOGR``
     - 6
     - ``instr[28:24] = 01010``
     - ``{1'b0, sf, opc, N}``
     - ``X(Rd)``
     - ``X(Rn)``, ``X(Rm)``; a move: ``X(Rm)``, ``X(31)``
     - ``{shift, imm6}`` (8)
   * - ``F_ADDR``
     - 7
     - ``instr[28:24] = 01011``, ``instr[21] = 0``
     - ``{2'b0, sf, op, S}``
     - ``X(Rd)``
     - ``X(Rn)``, ``X(Rm)``
     - ``{shift, imm6}`` (8)
   * - ``F_ADDX``
     - 8
     - ``instr[28:24] = 01011``, ``instr[21] = 1``
     - ``{2'b0, sf, op, S}``
     - S: ``X(Rd)``, else ``XSP(Rd)``
     - ``XSP(Rn)``, ``X(Rm)``
     - ``{option, imm3}`` (6)
   * - ``F_ADC``
     - 9
     - ``instr[28:21] = 11010000``
     - ``{2'b0, sf, op, S}``
     - ``X(Rd)``
     - ``X(Rn)``, ``X(Rm)``, ``NZCV``
     - none
   * - ``F_CSEL``
     - 10
     - ``instr[28:21] = 11010100``
     - ``{1'b0, sf, op, instr[11:10]}``
     - ``X(Rd)``
     - ``X(Rn)``, ``X(Rm)``, ``NZCV``
     - ``cond`` (4)
   * - ``F_CCMP``
     - 11
     - ``instr[28:21] = 11010010``
     - ``{2'b0, sf, op, instr[11]}``
     - ``NZCV``
     - register form: ``X(Rn)``, ``X(Rm)``, ``NZCV``; immediate form (``instr[11] = 1``): ``X(Rn)``, ``NZCV``
     - register form ``{cond, nzcv}`` (8); immediate form ``{imm5, cond, nzcv}`` (13)
   * - ``F_DP3``
     - 12
     - ``instr[28:24] = 11011``
     - ``{sf, instr[23:21], instr[15]}``
     - ``X(Rd)``
     - ``X(Rn)``, ``X(Rm)``, ``X(Ra)``
     - none
   * - ``F_DP12``
     - 13
     - ``instr[28:21] = 11010110``
     - ``{3'b0, sf, instr[30]}``
     - ``X(Rd)``
     - two-source (``instr[30] = 0``): ``X(Rn)``, ``X(Rm)``; one-source: ``X(Rn)``
     - ``{instr[20:16], instr[15:10]}`` (11)
   * - ``F_BCOND``
     - 14
     - ``instr[31:24] = 01010100``, ``instr[4] = 0``
     - ``5'b0``
     - none
     - ``NZCV``
     - ``{imm19, cond, taken, meta}`` (32)
   * - ``F_CB``
     - 15
     - ``instr[30:25] = 011010``
     - ``{3'b0, sf, op}``
     - none
     - ``X(Rt)``
     - ``{imm19, taken, meta}`` (28)
   * - ``F_TB``
     - 16
     - ``instr[30:25] = 011011``
     - ``{4'b0, op}``
     - none
     - ``X(Rt)``
     - ``{b5, b40, imm14, taken, meta}`` (29)
   * - ``F_B``
     - 17
     - ``instr[30:26] = 00101``
     - ``{4'b0, op}``
     - BL: ``X(30)``, else none
     - none
     - ``{imm26, taken, meta}`` (35)
   * - ``F_BR``
     - 18
     - ``instr[31:23] = 110101100``, ``instr[22:21]`` not ``11``, ``instr[20:10] = 11111000000``, ``instr[4:0] = 0``
     - ``{3'b0, instr[22:21]}``
     - BLR: ``X(30)``, else none
     - ``X(Rn)``
     - ``{taken, meta}`` (9)
   * - ``F_LDST``
     - 19
     - ``instr[29:27] = 111``, ``instr[25:24] = 01``
     - ``{V, size, opc}``
     - load: ``R(Rt)``; prefetch: none
     - load: ``XSP(Rn)``; store: ``XSP(Rn)``, ``R(Rt)``
     - ``imm12`` (12)
   * - ``F_LDSTI``
     - 20
     - ``instr[29:27] = 111``, ``instr[25:24] = 00``, ``instr[21] = 0``
     - ``{V, size, opc}``
     - see cracking
     - see cracking
     - ``{instr[11:10], imm9}`` (11)
   * - ``F_LDP``
     - 21
     - ``instr[29:27] = 101``, ``instr[25] = 0``
     - ``{V, opc, L, second}``
     - see cracking
     - see cracking
     - ``{instr[24:23], imm7}`` (9)
   * - ``F_LDM``
     - 22
     - ``instr[31] = 0``, ``instr[29:24] = 001100``, ``instr[21] = 0``, ``opcode`` one of the seven below
     - ``{L, index[1:0], 2'b0}``
     - see cracking
     - see cracking
     - ``{Q, opcode, size}`` (7)
   * - ``F_FP`` three-same
     - 23
     - ``instr[31] = 0``, ``instr[28:24] = 01110``, ``instr[21] = 1``, ``instr[10] = 1``
     - ``5'd0``
     - ``V(Rd)``
     - ``V(Rn)``, ``V(Rm)``
     - ``{Q, U, size, instr[15:11]}`` (9)
   * - ``F_FP`` two-source
     - 23
     - ``instr[31:24] = 00011110``, ``instr[21] = 1``, ``instr[11:10] = 10``
     - ``5'd1``
     - ``V(Rd)``
     - ``V(Rn)``, ``V(Rm)``
     - ``{ptype, instr[15:12]}`` (6)
   * - ``F_FP`` compare
     - 23
     - ``instr[31:24] = 00011110``, ``instr[21] = 1``, ``instr[13:10] = 1000``, ``instr[2:0] = 0``
     - ``5'd2``
     - ``NZCV``
     - ``V(Rn)``, and ``V(Rm)`` unless ``instr[3] = 1``
     - ``{ptype, instr[4:3]}`` (4)
   * - ``F_FP`` three-source
     - 23
     - ``instr[31:24] = 00011111``
     - ``5'd3``
     - ``V(Rd)``
     - ``V(Rn)``, ``V(Rm)``, ``V(Ra)``
     - ``{ptype, instr[21], instr[15]}`` (4)
   * - ``F_SVE_BIN``
     - 24
     - ``instr[31:24] = 00000100``, ``instr[21] = 0``, ``instr[15:13] = 000``
     - ``5'd0``
     - ``V(Rd)``
     - ``V(Rd)``, ``V(Rn)``, ``P(instr[12:10])``
     - ``{size, instr[20:16]}`` (7)
   * - ``F_SVE_PRFX``
     - 25
     - ``instr[31:10] = 0000010000100000101111``
     - ``5'd0``
     - ``V(Rd)``
     - ``V(Rn)``
     - none
   * - ``F_SVE_LOG``
     - 26
     - ``instr[31:24] = 00000100``, ``instr[21] = 1``, ``instr[15:10] = 001100``
     - ``5'd0``
     - ``V(Rd)``
     - ``V(Rn)``, ``V(Rm)``
     - ``instr[23:22]`` (2)
   * - ``F_SVE_PTRUE``
     - 27
     - ``instr[31:24] = 00100101``, ``instr[21:17] = 01100``, ``instr[15:10] = 111000``, ``instr[4] = 0``
     - ``5'd0``
     - ``P(instr[3:0])``
     - none
     - ``{size, instr[9:5]}`` (7)
   * - ``F_SVE_WHILE``
     - 28
     - ``instr[31:24] = 00100101``, ``instr[21] = 1``, ``instr[15:13] = 000``
     - ``5'd0``
     - ``P(instr[3:0])``
     - ``X(Rn)``, ``X(Rm)``
     - ``{size, instr[12:10], instr[4]}`` (6)
   * - ``F_SVE_CMP``
     - 29
     - ``instr[31:24] = 00100100``, ``instr[21] = 0``
     - ``5'd0``
     - ``P(instr[3:0])``
     - ``V(Rn)``, ``V(Rm)``, ``P(instr[12:10])``
     - ``{size, instr[15:13], instr[4]}`` (6)
   * - ``F_OTHER``
     - 0
     - anything else
     - ``5'd0``
     - none
     - none
     - ``instr`` (32)

Immediates list their fields from the most significant end, so ``{sh, imm12}``
has ``imm12`` in ``I[11:0]`` and ``sh`` in ``I[12]``. The field names are the
Arm Architecture Reference Manual's for the encoding (``sf = instr[31]``,
``op = instr[30]`` except in ``F_ADR`` and ``F_B`` (``instr[31]``) and in
``F_CB`` and ``F_TB`` (``instr[24]``), ``S = instr[29]``, ``opc = instr[30:29]`` in the integer
forms, ``sh = instr[22]``, ``size = instr[31:30]`` in loads and stores and
``instr[23:22]`` in SVE, ``V = instr[26]``, ``L = instr[22]``,
``Q = instr[30]``, ``ptype = instr[23:22]``, ``opcode = instr[15:12]`` in
``F_LDM``). In ``F_SVE_BIN`` the source ``V(Rn)`` is the ``Zm`` field at
``instr[9:5]``.

In ``F_LDST``, ``F_LDSTI`` and ``F_LDP`` a form is a load when ``V = 0``
and ``opc`` is not ``00``, or ``V = 1`` and ``opc[0] = 1`` (``F_LDP``: when
``L = 1``), and a store otherwise. A prefetch (``V = 0``, ``size = 11``,
``opc = 10``) is a load without a destination.

In the two-source SVE predicate and compare forms only ``P0`` to ``P7`` can be
named as the governing predicate, because the field is three bits wide.

Cracking
--------

An instruction with more than one destination becomes one micro-op per
destination, in the order below. Every micro-op of an instruction reads its
sources as they were before the instruction, even where an earlier micro-op of
the same instruction writes one of them. Where two micro-ops of one
instruction write the same register, the later one defines the mapping.
``first`` is set on the first micro-op of every instruction and ``last`` on its
last.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Instruction
     - Micro-ops
     - Order and contents
   * - ``F_ADDI``, ``F_ADDR``, ``F_ADDX``, ``F_ADC`` with ``S = 1``; ``F_LOGI``, ``F_LOGR`` with ``opc = 11``
     - 2, or 1 when ``Rd = 31``
     - flags micro-op (destination ``NZCV``, ``flags`` set), then the result micro-op (destination as in the table, ``flags`` clear); both have the instruction's sources and immediate. With ``Rd = 31`` (CMP, CMN, TST) only the flags micro-op is sent.
   * - ``F_SVE_PTRUE`` with ``instr[16] = 1``, ``F_SVE_WHILE``, ``F_SVE_CMP``
     - 2
     - flags micro-op, then the predicate micro-op
   * - ``F_LDSTI`` load with ``instr[11:10] = 01`` or ``11``
     - 2
     - load (destination ``R(Rt)``, source ``XSP(Rn)``), then the writeback micro-op ``F_WB`` (family 30) with ``sub = 0`` (destination and source ``XSP(Rn)``, the same immediate)
   * - ``F_LDSTI`` store with writeback
     - 1
     - destination ``XSP(Rn)``, sources ``XSP(Rn)``, ``R(Rt)``
   * - ``F_LDSTI`` without writeback
     - 1
     - load: destination ``R(Rt)`` (none for a prefetch), source ``XSP(Rn)``; store: sources ``XSP(Rn)``, ``R(Rt)``
   * - ``F_LDP`` load (``L = 1``)
     - 2, or 3 with writeback (``instr[24:23] = 01`` or ``11``)
     - first register (``second = 0``, destination ``R(Rt)``), second register (``second = 1``, destination ``R(Rt2)``), both with source ``XSP(Rn)``, then ``F_WB`` with ``sub = 1`` and ``I = {V, opc, instr[24:23], imm7}`` (12)
   * - ``F_LDP`` store (``L = 0``)
     - 1
     - sources ``XSP(Rn)``, ``R(Rt)``, ``R(Rt2)``; with writeback also destination ``XSP(Rn)``
   * - ``F_LDM``
     - n, or n + 1 with post-index (``instr[23] = 1``)
     - n = 4 for opcode ``0000`` and ``0010``, 3 for ``0100`` and ``0110``, 1 for ``0111``, 2 for ``1000`` and ``1010``. Micro-op j (``index = j``) of a load has destination ``V((Rt + j) mod 32)`` and source ``XSP(Rn)``; of a store, sources ``XSP(Rn)``, ``V((Rt + j) mod 32)``. The post-index micro-op ``F_WB`` has destination and first source ``XSP(Rn)``; with ``Rm = 31`` it has ``sub = 2``, else ``sub = 3`` and second source ``X(Rm)``; its immediate is the instruction's.

The micro-op count of every instruction is therefore 1 to 5. The instruction
queue reads an instruction only when all its micro-ops fit in the lanes that
are left, so a cracked instruction never straddles two groups.

Moves
-----

Two forms are flagged as eliminable moves: ``ORR Xd, XZR, Xm`` with
``sf = 1``, ``N = 0``, ``shift = 00``, ``imm6 = 0``, ``Rn = 31``,
``Rd`` and ``Rm`` not 31 (MOV between X registers), and ``ORR Zd.D, Zn.D, Zn.D``
(``F_SVE_LOG`` with ``instr[23:22] = 01`` and ``Rn = Rm``, MOV between Z
registers). Both copy the whole architectural register. Moves of W registers,
of V registers in their 64-bit or 128-bit forms and of predicates clear or keep
bits that the source does not hold, so they are never eliminated. For the X
move the micro-op names ``X(Rm)`` in ``src0`` and the zero register in
``src1``, which is the same operation because ORR is commutative. Rename
decides whether a flagged move is eliminated; an eliminated move is sent with
``func = {F_MOVE, 5'b0, vector}``, where ``F_MOVE`` is family 31, and the
source's tag as its destination tag.

Fusion
------

Seven detectors look at lanes i and i + 1 of the group read from the
instruction queue. A pair is fused when fusion is enabled in the ``CONTROL``
register, both instructions are valid single-micro-op instructions without a
fault, both come from the same fetch group and sit in adjacent slots
(slot of the second = slot of the first + 1), the pair matches a row below, and
the first instruction is not already the second of a fused pair. The older pair
therefore wins an overlap. The fused micro-op takes lane i with ``fused`` set
and the fetch tag and slot of the first instruction. The second instruction
sends nothing.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Pair
     - Condition
     - Fused micro-op
   * - ``MOVPRFX Zd, Zn`` and a destructive ``F_SVE_BIN``
     - the second's ``Rd`` equals ``Zd`` and its ``Zm`` field (``instr[9:5]``) differs from ``Zd``
     - the second micro-op with ``src0 = V(Zn)``
   * - CMP or CMN (immediate) and ``B.cond``
     - ``F_ADDI`` with ``S = 1``, ``Rd = 31``, ``sh = 0``; the branch's ``imm19`` is the sign extension of its low 11 bits
     - ``func = {F_BCOND, 1'b1, sf, op, 2'b0, 1'b0}``, destination ``NZCV``, source ``XSP(Rn)``, ``I = {imm19[10:0], imm12, cond, taken, meta}`` (36), conditional branch
   * - CMP or CMN (shifted register, no shift) and ``B.cond``
     - ``F_ADDR`` with ``S = 1``, ``Rd = 31``, ``shift = 00``, ``imm6 = 0``; the branch's ``imm19`` is the sign extension of its low 12 bits
     - ``func = {F_BCOND, 1'b1, sf, op, 2'b0, 1'b1}``, destination ``NZCV``, sources ``X(Rn)``, ``X(Rm)``, ``I = {imm19[11:0], cond, taken, meta}`` (25), conditional branch
   * - ``ADRP Xd`` and ``ADD Xd, Xd, #imm``
     - ``ADD`` is ``F_ADDI`` with ``sf = 1``, ``op = 0``, ``S = 0``, ``Rd = Rn = d``, and ``d`` is not 31
     - the ADRP micro-op with no source, ``I = {imm12, sh, immhi, immlo}`` (34)
   * - ``MOVZ`` and ``MOVK`` of one register
     - both ``F_MOVW``, the first with ``opc = 10``, the second with ``opc = 11``, same ``sf`` and ``Rd``, ``Rd`` not 31
     - the MOVZ micro-op with no source, ``I = {hw, imm16}`` of the MOVK above ``{hw, imm16}`` of the MOVZ (36)

``taken`` and ``meta`` in a fused compare and branch are those of the branch's
slot. A compare and branch whose offset does not fit, or whose compare uses a
shift or the high immediate, is not fused, because its fused form would not fit
in 112 bits. Neither is ``MOVPRFX`` with a governing predicate, which would
need a fourth source.
