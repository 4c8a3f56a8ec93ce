=====================
Integrating Hylia-DRN
=====================

Hylia-DRN is a hard block of one flat level, ``hylia_drn``, which every core
instantiates once between instruction fetch, dispatch, commit and the branch
unit. You connect it by edge as below, supply two clocks and two resets, and
place it with its long edges north and south. The interface document gives
every port's width, budget and protocol, and these notes cover what you need
around it.

Ports by edge
=============

The pins are placed in the order of the table along each edge, with the bits
of a bus from the lowest index up. North and south pins run from west to east,
and east and west pins from south to north.
The pin counts are for W = 8. The south edge changes with W (100 + 113 W
pins), and the ``ID`` register reports W.

.. list-table::
   :header-rows: 1
   :widths: 10 52 10 28

   * - Edge
     - Ports, in pin order
     - Pins
     - Layers
   * - north
     - ``fe_group`` bits 0 to 182, ``fe_valid``, ``fe_ready``, ``fe_group``
       bits 183 to 365, and ``clk`` on the free track nearest the centre
     - 369
     - M5
   * - south
     - for each lane l from 0 to W - 1, ``disp_valid[l]`` then its 112
       ``disp_uop`` bits from the lowest. ``disp_credit`` and ``cmt_free``
       stand before lane W / 2
     - 1,004
     - M5 and M7, alternating
   * - east
     - ``rdr_valid``, ``rdr_target``, centred on the edge
     - 17
     - M6
   * - west
     - ``scan_in``, ``scan_out``, ``scan_en``, ``bist_fail``, ``bist_done``,
       ``rp_rdata``, ``rp_ack``, ``rp_wdata``, ``rp_addr``, ``rp_we``,
       ``rp_req``, ``rp_rst_n``, ``rp_clk``, ``rst_n``
     - 117
     - M6

Every input is captured in a register beside its edge and every output is
driven from one. Your side of each port therefore has the whole budget of the
interface document, measured at the block's pin with a BUFx4_ASAP7_75t_R
driver and a 10 fF load.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 26 26 34

   * - Clock
     - Func and bist
     - Shift
     - Notes
   * - ``clk``
     - 851 ps (1.175 GHz)
     - 10 ns
     - the core clock, at the centre of the north edge
   * - ``rp_clk``
     - 5 ns (200 MHz)
     - 10 ns
     - asynchronous to ``clk`` outside shift

The block is timed with 25 ps of setup and 8 ps of hold uncertainty on both
clocks. In shift mode both clocks must come from one source with the same
edges, because the scan chains cross between the domains through lockup
latches.

Resets
======

``rst_n`` resets the ``clk`` domain and ``rp_rst_n`` the ``rp_clk`` domain.
Both are asynchronous active-low inputs, synchronized inside the block by two
flops of their own clock. The reset itself is synchronous, so each clock must
run while its reset is held. A domain is held in reset from the second clock
edge after its pin falls, and runs normally from the second edge after the
first edge that samples the pin high.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Reset
     - Minimum low time
     - In ``clk`` cycles
     - In ``rp_clk`` cycles
   * - ``rst_n``
     - 15 ns
     - 18
     - 3
   * - ``rp_rst_n``
     - 20 ns
     - 24
     - 4

At power-up, run both clocks, pull both resets low in any order, hold each for
at least its minimum and release them in any order. After both have ended
``CONTROL`` reads 0x3, the core domain uses it, and ``fe_ready`` rises on its
own. Either reset can also be used alone, and the test section gives what it
does to the other domain.

A core reset empties the block and returns its 64 credits, so dispatch, commit
and the branch unit must be reset with it. After a core reset, dispatch must
not return a credit for a micro-op sent before it, and commit must not report
such a micro-op.

Register port
=============

The register port is a request and acknowledge interface on ``rp_clk`` with a
12-bit word address and 32-bit data. Every register is in the ``rp_clk``
domain, so an access completes in the cycle after its request whatever the
core domain is doing. Its protocol and map are in the register section of the
interface document.

Memory test
===========

The March C- covers all 26 + W macros in parallel at the core clock. To run
it, you drain the core first, because the test starts only with no micro-op
between rename and commit, no live checkpoint and no group in flight. Then
write 1 to ``BIST_CTRL`` bit 0 and wait for ``bist_done`` or poll
``BIST_STATUS``. A passing or failing test reports within 1,000 core cycles,
with one fail flag per macro in ``BIST_FAIL0`` and ``BIST_FAIL1``. A start that
finds the core busy is refused, and ``BIST_STATUS.refused`` says so.

While the test runs, ``fe_ready`` is low, and the core must send no redirect
and no commit report. When it ends, traffic can resume at once, with or
without a core reset. The macros then hold zeros, which are never read as
state.

Scan
====

Every flop outside the macros is a scan flop in one of 16 chains, balanced
within 5% (about 750 flops each at W = 8). Chain c runs from ``scan_in[c]``
to ``scan_out[c]``. ``scan_en`` high selects shift in every scan flop and
holds every clock gate open. In func and bist mode ``scan_en`` must be low,
and the scan ports then have 20% of the core period as their budget. The
macros are not on any chain, and their contents are undefined after shift.
The stitching rules are given in the test section.

Hand-off views
==============

The Makefile builds every view from a clean checkout into the build folder.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - View
     - Contents
   * - GDS
     - the routed block with the macros merged
   * - LEF
     - the abstract with the outline, every signal pin's shape, layer and
       place in the order above, the power pins on M9, and the obstructions
   * - Liberty
     - timing views at the SS, TT and FF corners, one per corner
   * - netlist
     - the routed Verilog netlist with scan, macros as instances
   * - SPEF
     - parasitics of the routed block, one per corner
   * - SDC
     - the block's constraints for the func, shift and bist modes

Power
=====

The block uses M8 and M9 only for power, as part of the core's grid, and
takes its supply from feed points on M9. Its static IR drop is at most 3% of
the supply on VDD and on VSS, counted from those feed points with 1.0 mW
added for each macro at full access rate. That 3% is the block's share of the
drop. The drops of the levels above it (core grid, package and bumps) add to
it, so your budget for those levels must leave the block its 3%.
