Register port and memory test
=============================

The register port is a request and acknowledge interface on ``rp_clk``
(200 MHz), which is asynchronous to the core clock ``clk``. Every register
that you can read or write lives in the ``rp_clk`` domain, so an access never
waits on the core domain. Configuration reaches the core domain through a
handshake, and the memory test (BIST) is started and read back through the
same port.

Access protocol
---------------

A request is sampled at a rising edge of ``rp_clk``. You present it for one
cycle with ``rp_req`` high and ``rp_we``, ``rp_addr`` and ``rp_wdata`` valid.
``rp_ack`` is high for exactly one cycle, in the cycle after the request.
For a read, ``rp_rdata`` carries the register value in that cycle. In every
other cycle, and for a write, ``rp_rdata`` is zero.

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 68

   * - Port
     - Dir
     - Width
     - Use
   * - ``rp_clk``
     - in
     - 1
     - register port clock, 5 ns
   * - ``rp_rst_n``
     - in
     - 1
     - asynchronous active-low reset of the ``rp_clk`` domain
   * - ``rp_req``
     - in
     - 1
     - request, one cycle per access
   * - ``rp_we``
     - in
     - 1
     - 1 for a write, 0 for a read
   * - ``rp_addr``
     - in
     - 12
     - word address, all 12 bits decoded
   * - ``rp_wdata``
     - in
     - 32
     - write data
   * - ``rp_ack``
     - out
     - 1
     - acknowledge, the cycle after the request
   * - ``rp_rdata``
     - out
     - 32
     - read data while ``rp_ack`` is high after a read, otherwise zero
   * - ``bist_done``
     - out
     - 1
     - copy of ``BIST_STATUS.done``
   * - ``bist_fail``
     - out
     - 1
     - copy of ``BIST_STATUS.fail``

The protocol lets you start a new request in the cycle after ``rp_ack``. The
port accepts a request at every edge, so a request in the same cycle as
``rp_ack`` is acknowledged too, one cycle later. Every input is sampled only
while ``rp_req`` is high.

All outputs are driven from ``rp_clk`` registers. A read returns the state
left by every request sampled at an earlier edge, so a read sampled in the
cycle after a write (or in the same cycle as its ``rp_ack``) returns the
written value.

While ``rp_rst_n`` holds the domain in reset, no request is acknowledged and
``rp_ack``, ``rp_rdata``, ``bist_done`` and ``bist_fail`` are low. If edge n is
the first rising edge that samples ``rp_rst_n`` high, a request sampled at
edge n + 2 or later is acknowledged, and one sampled at edge n or n + 1 is
dropped.

Register map
------------

Unmapped addresses read as zero and ignore writes. Writes to read-only
registers and to unused bits are ignored, and unused bits read as zero.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 14 50

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``ID``
     - R
     - 0x4859_0100 plus W (0x4859_0105 at W = 5)
     - identifies the block and its rename width W
   * - 0x001
     - ``CONTROL``
     - R/W
     - 0x0000_0003
     - feature enables for the core domain
   * - 0x002
     - ``BIST_CTRL``
     - W
     - 0
     - writing 1 to bit 0 requests a memory test. Reads as zero
   * - 0x003
     - ``BIST_STATUS``
     - R
     - 0
     - state of the memory test and of the core domain's reset
   * - 0x004
     - ``BIST_FAIL0``
     - R
     - 0
     - bit i is the fail flag of macro i, for i from 0 to 31
   * - 0x005
     - ``BIST_FAIL1``
     - R
     - 0
     - bit j is the fail flag of macro 32 + j, for macros 32 to 26 + W - 1 (none below W = 7)
   * - 0x006
     - ``SCRATCH``
     - R/W
     - 0
     - 32 bits with no effect on the design

``CONTROL``

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Bit
     - Name
     - Meaning
   * - 0
     - ``fusion_en``
     - 1 lets the front end fuse instruction pairs. 0 passes every instruction through unfused
   * - 1
     - ``move_elim_en``
     - 1 lets rename prepare eliminate register moves. 0 renames every move as an ordinary micro-op
   * - 31:2
     -
     - zero

``BIST_STATUS``

.. list-table::
   :header-rows: 1
   :widths: 8 16 76

   * - Bit
     - Name
     - Meaning
   * - 0
     - ``busy``
     - a start request has been accepted and its result has not come back
   * - 1
     - ``done``
     - the last accepted test ran to the end. The fail flags belong to it
   * - 2
     - ``fail``
     - OR of all bits of ``BIST_FAIL0`` and ``BIST_FAIL1``
   * - 3
     - ``refused``
     - the last start request was refused, or its test was ended by a reset of the core domain
   * - 4
     - ``core_reset``
     - the core domain is in reset, as seen through a two-flop synchronizer
   * - 31:5
     -
     - zero

Macro numbers follow the memory layout. Macros 0 to 25 hold the checkpoints
(checkpoint bit b is in macro b / 28), and macro 26 + l is the rename-log
macro of lane l.

Configuration
-------------

The core domain keeps its own copy of ``CONTROL``. After a write that changes
the value, the copy takes the new value at one ``clk`` edge, at most 12
``rp_clk`` cycles after ``rp_ack``, and at most 6 when no earlier change is
still on its way. Every group that enters the fusion stage after that edge
is fused according to the new ``fusion_en``, and every group that enters
rename prepare after it follows the new ``move_elim_en``. Groups already past
those stages keep the decision that was made for them, so no group is lost,
repeated or half converted. If you write several values in quick succession,
the core domain may skip the intermediate ones but always ends with the last
one.

A write of the current value changes nothing. The copy follows ``CONTROL``
through a reset of the core domain, so after ``rst_n`` alone the core domain
uses the value in ``CONTROL``, not 0x3. A reset of the register port alone
returns ``CONTROL`` to 0x3, and the core domain follows as after a write of
0x3, while its traffic goes on.

Memory test
-----------

The test is a March C- over every macro in parallel at the core clock. It
writes and reads each word with all zeros and all ones, and sets a macro's
fail flag when any bit of any read differs from the expected value. You
request it by writing 1 to ``BIST_CTRL`` bit 0, then poll ``BIST_STATUS`` or
watch ``bist_done``.

A request is accepted when ``busy`` is clear and ``core_reset`` is clear.
Accepting it sets ``busy`` and clears ``done``, ``fail``, ``refused``,
``BIST_FAIL0`` and ``BIST_FAIL1``, all at the edge that samples the write.
The core domain then starts the test only when it is empty: no micro-op
between rename and commit (the rename log is empty), no held checkpoint, no
group in any stage, no walk or restore, and no group taken at the north port
while it decides. It decides 5 ns plus two ``clk`` cycles after the ``rp_clk``
edge that samples the start, at the earliest. Because a checkpoint stays held
for a while after its branch is reported, a start must be sampled at least 45
ns after the ``clk`` edge that samples the last commit report, or it can be
refused. If a redirect was applied in the cycle of that report, in one of the
five cycles before it or after it, the start must be sampled at least 52 ns
after that edge. Both follow from the release bounds of Rename results. The
last checkpoint is released at most 60 cycles (51.1 ns) after that edge, or 68
cycles (57.9 ns) when a redirect is applied two cycles after it, and the
decision comes 6.7 ns after the sample at the earliest. While the test runs,
``fe_ready`` is low and the core ignores ``cmt_free`` and ``rdr_valid``.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - Outcome
     - ``busy``
     - ``done``
     - ``refused``
     - ``fail`` and fail flags
   * - test ran, every macro passed
     - 0
     - 1
     - 0, or 1 after a start refused while it ran
     - all zero
   * - test ran, some macros failed
     - 0
     - 1
     - 0, or 1 after a start refused while it ran
     - one flag per failing macro, ``fail`` set
   * - refused by the core domain (not empty)
     - 0
     - 0
     - 1
     - all zero
   * - ended by a reset of the core domain
     - 0
     - 0
     - 1
     - all zero

``busy``, ``done``, ``refused``, ``fail``, the two fail registers and the
``bist_done`` and ``bist_fail`` pins change together at one ``rp_clk`` edge
when the result arrives. A passing or failing test sets ``done`` at most
1,000 ``clk`` cycles after ``rp_ack`` of the starting write (about 680 in
practice). A refusal by the core domain clears ``busy`` within 12 ``rp_clk``
cycles.

After a test every macro holds zeros. This is never read as core state,
because the start condition guarantees that no checkpoint is held and no
log entry is live.

Each macro is clocked through a clock gate of its own, enabled by the chip
enable that reaches the macro after the test multiplexer. A macro therefore
sees a clock edge exactly in the cycles in which it is read or written, in
normal operation and during the test, and every access is the same as with a
free-running macro clock. ``scan_en`` opens every macro's gate, so scan shift
clocks the macros in every cycle, with their chip enables as the shifted
registers drive them. The macros' contents are undefined after a shift.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - start request while ``busy`` is set
     - refused at once: ``refused`` is set and stays set, and the running test goes on and reports its own result, so ``done`` and ``refused`` are both set
   * - start request while ``core_reset`` is set
     - refused at once: ``refused`` is set and nothing reaches the core domain
   * - start request while the core domain holds micro-ops, checkpoints or groups
     - accepted by the port (``busy`` set), then refused by the core domain as in the table above. Traffic is not disturbed, apart from ``fe_ready`` being low for at most 6 cycles
   * - start request in the first cycles of a core reset, before ``core_reset`` is seen
     - accepted by the port, then ended as refused once ``core_reset`` is seen
   * - core reset while a test runs
     - the test stops, ``busy`` clears and ``refused`` is set once ``core_reset`` is seen. The macros' contents are undefined. A result that reaches the register port before ``core_reset`` is seen is reported as usual
   * - register port reset while a test runs
     - the core domain stops the test and releases ``fe_ready`` within 4 ``clk`` cycles of seeing the request drop. The status reads as after reset
   * - any access while the core domain is in reset
     - completes normally in the next cycle. A ``CONTROL`` write reaches the core domain's copy even during its reset
   * - write followed by a read of the same register in the next cycle
     - the read returns the written value
   * - ``BIST_CTRL`` write followed by a read of ``BIST_STATUS`` in the next cycle
     - the read shows ``busy`` set (accepted) or ``refused`` set (refused at once)
   * - result arrives in the cycle of a status read
     - the read returns either the old or the new status, never a mix, because all status bits change at one edge
   * - ``CONTROL`` write while groups flow
     - see Configuration: the change applies from one ``clk`` edge on, and no group is lost
