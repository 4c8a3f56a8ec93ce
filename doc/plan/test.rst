Test, clocks and resets
=======================

Hylia-DRN has two clock domains, a memory test that runs at the core clock,
and full scan with 16 chains. This section covers how the memory test works,
how scan is organized, where signals cross between the domains, and what each
reset does.

Memory test
-----------

Every fakeram7_64x28 stands in its own wrapper (``hy_sram_64x28``). The
wrapper holds a two-input multiplexer on the macro's ``ce_in``, ``we_in``,
``addr_in`` and ``wd_in``, selected by ``bist_sel``, and a comparator whose
sticky fail flop is set when a checked read differs from the expected word.
The functional path therefore gains one multiplexer level and nothing else.

The controller (``hy_bist``) drives all 26 + W macros (31 at W = 5) in
parallel with one address, one operation and one data bit, which is
replicated to the 28 bits. It runs a March C-, one operation per cycle:

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 44

   * - Element
     - Address order
     - Operations
     - Cycles
   * - 0
     - ascending
     - w0
     - 64
   * - 1
     - ascending
     - r0, w1
     - 128
   * - 2
     - ascending
     - r1, w0
     - 128
   * - 3
     - descending
     - r0, w1
     - 128
   * - 4
     - descending
     - r1, w0
     - 128
   * - 5
     - ascending
     - r0
     - 64

That is 10 operations per word and 640 cycles for 64 words. A read is checked
in the cycle after its address, when the macro's data appears. The
controller registers the check enable and the expected word one cycle behind
the macro inputs, so the comparison has a whole cycle.

``bist_sel`` is the output of one register, ``u_bist.bist_sel_q``. The bist
timing mode sets it to 1 by case analysis and the func mode to 0, so the
functional checkpoint and log paths are timed through the multiplexer in func
mode.

A test runs as follows:

#. The register port raises its start request, which reaches the core domain
   through a two-flop synchronizer.
#. If the core domain is empty, the controller raises ``bist_active`` for 4
   cycles to hold ``fe_ready`` low, and checks again that the core is empty and
   that no group was taken at the north port since its first check. Otherwise
   it answers refused.
#. It clears the fail flops and runs the 640 operations with ``bist_sel`` high,
   then waits 3 cycles, so that the last check has reached the fail flops
   before the response rises.
#. It drops ``bist_sel`` and ``bist_active`` and raises its response. The fail
   flops are held until the register port has copied them and dropped its
   request.

The figure ``march_cycles`` is the number of rising ``clk`` edges after the
``rp_clk`` edge that raises ``rp_ack`` for the starting write, up to and
including the first ``clk`` edge that sees ``bist_done`` high. The
specification's limit is 1,000. The parts of the expected figure are:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Step
     - ``clk`` cycles
   * - request through the synchronizer
     - 2 to 3
   * - core-empty check and hold
     - 5
   * - clear, 640 operations and last check
     - 643
   * - response back through the synchronizer and into the status register
     - 12 to 18 (2 to 3 ``rp_clk`` cycles)
   * - total
     - about 665 to 675

The bench sets a stuck bit in one macro through ``hy_bench_pkg`` (variables
``stuck_macro``, ``stuck_bit`` and ``stuck_value``), which the macro model
applies to every word that it stores or reads. The test must then flag
exactly that macro.

Scan
----

Every flop except those inside the macros is replaced by a scan flop after
the floorplan and stitched into one of 16 chains, ordered by placement after
the first global placement. The chains are balanced within 5%, about 770 flops
each at W = 5. ``scan_en`` holds every clock gate open (``test_enable``), and
in shift mode both clocks run at 10 ns with the same edges.

The rules for stitching are:

- A chain changes clock domain only through a lockup latch, which is open in
  the low phase of the clock of the flop before it.
- A synchronizer's first stage never ends a chain, nor its domain's run in a
  chain, where ``scan_out`` or a lockup latch would read it. It may drive the
  scan input of the next flop of its domain, which is deselected while
  ``scan_en`` is low.
- ``scan_out`` is tied low in the RTL and is connected by stitching.

Clock domains and crossings
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Clock
     - Reset
     - Logic
   * - ``clk``
     - ``rst_n``
     - front end, rename, recovery, macros, BIST controller, the core-domain side of every crossing
   * - ``rp_clk``
     - ``rp_rst_n``
     - register port, ``BIST_STATUS`` and fail registers, the ``rp_clk`` side of every crossing

Every crossing is a two-flop synchronizer (``hy_sync``, stages ``first_q`` and
``second_q``, instance names beginning with ``u_sync``), or held data that is
sampled only while a synchronized qualifier says that it is stable. The
synchronizers have no reset and no clock gate. Each path into a first stage,
and each held data path, gets set_max_delay of one core period (851 ps) with
no hold check.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - Signal
     - From
     - Kind
     - Qualified by
   * - ``u_cdc_control.valid_q``
     - ``rp_clk``
     - synchronizer
     -
   * - ``u_cdc_control.fresh_q``
     - ``rp_clk``
     - synchronizer
     -
   * - ``u_cdc_control.hold_q`` (2 bits)
     - ``rp_clk``
     - held data
     - synchronized ``valid_q``
   * - synchronized ``valid_q`` (acknowledge)
     - ``clk``
     - synchronizer
     -
   * - ``u_regport.request_q`` (BIST start)
     - ``rp_clk``
     - synchronizer
     -
   * - ``u_bist.response_q``
     - ``clk``
     - synchronizer
     -
   * - ``u_bist.refused_q``
     - ``clk``
     - held data
     - synchronized ``response_q``
   * - fail flops of the 26 + W wrappers (31 at W = 5)
     - ``clk``
     - held data
     - synchronized ``response_q``
   * - core-domain reset (``u_reset_core.reset``)
     - ``clk``
     - synchronizer
     -

Configuration uses a four-phase handshake. The ``rp_clk`` side drops
``valid_q``, waits until the acknowledge is low, loads ``hold_q`` from
``CONTROL``, raises ``valid_q`` and waits for the acknowledge to rise before
it may change again. The ``clk`` side loads its copy from ``hold_q`` in every
cycle in which the synchronized ``valid_q`` is high, so ``hold_q`` is stable
for at least two core cycles around every sample.

A register port reset sets ``fresh_q``, which is cleared once the first value
after the reset has been acknowledged and reaches the core domain through a
synchronizer of its own (``u_cdc_control.u_sync_fresh``). A core reset loads
0x3 into the copy only while the synchronized ``fresh_q`` is high. At any
other time a core reset leaves the copy as it is, so a change on its way still
reaches it at one ``clk`` edge.

The memory test also uses a four-phase handshake. ``request_q`` stays high
until the register port has copied the result, and ``response_q`` stays high
until the request drops. The controller stops a running test when the
request drops early.

Resets
------

``rst_n`` and ``rp_rst_n`` are asynchronous active-low inputs. Each is sampled
by two plain flops in its own domain (``hy_reset_sync``), whose output is a
synchronous active-high reset. No ASAP7 scan flop has an asynchronous reset,
so a reset takes effect at the second clock edge after the pin falls, and
ends in the same way. If edge n is the first edge that samples the pin high,
the domain's registers are held in reset at edge n + 1 and run normally from
edge n + 2. Only control registers are reset. Data registers, including the
held data of every crossing and the macros' fail flops, are not.

While a domain is in reset no port behind it accepts a transfer: ``fe_ready``
is low, ``cmt_free``, ``rdr_valid`` and ``disp_credit`` are ignored, and
``rp_ack`` stays low. The ``fe_ready`` register is masked by the synchronized
core reset, so that it is low from the first cycle of reset. While
``scan_en`` is low, nothing but the second stage reads a synchronizer's first
stage, which can be metastable.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - Effect in its own domain
     - What the other domain sees
   * - ``rst_n``
     - empties every stage, the rename log and the checkpoints, restores the map tables, free lists and credits, and stops a running memory test
     - ``BIST_STATUS.core_reset`` is set while the reset lasts. A pending or running test ends as refused. Registers keep their values. The core's copy of ``CONTROL`` keeps its value, and a change on its way still reaches it
   * - ``rp_rst_n``
     - returns every register to its reset value and drops a start request
     - the core's copy of ``CONTROL`` returns to 0x3 through the handshake, and a running memory test stops. Core traffic goes on

The minimum lengths below cover the two synchronizer stages, at least one
cycle of reset, and the other domain's view. ``rst_n`` must end a pending or
running memory test, which takes the way to the ``rp_clk`` domain and back.
The register port drops its start request at the ``rp_clk`` edge after it
sees the core reset, and the core domain must see the request low before it
runs again, because the test controller arms on the level of the
synchronized request. With one late edge in each synchronizer, the core
domain is in reset 2.55 ns after the pin falls, the register port sees it by
17.55 ns and drops the request by 22.55 ns, and the core domain sees the
request low by 25.1 ns. The domain stays in reset for at least a core cycle
after the pin rises, so the pin must stay low for at least 24.3 ns.
``rp_rst_n`` must hold the start request and the configuration valid low
until the core domain and the returning acknowledge have seen them, which
takes 3 ``clk`` cycles and 2 ``rp_clk`` cycles.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Reset
     - Minimum low time
     - In ``clk`` cycles
     - In ``rp_clk`` cycles
   * - ``rst_n``
     - 25 ns
     - 30
     - 5
   * - ``rp_rst_n``
     - 20 ns
     - 24
     - 4

Both resets may be asserted together, in any order and at any cycle of a
transfer between the clocks. After both end, the design is in its reset state
and ``CONTROL`` reaches the core domain as 0x3.
