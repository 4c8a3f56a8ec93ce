Physical flow
=============

The layout is built by make in stages, each a Tcl script in ``flow/`` that
reads the previous stage's database and writes its own database and DEF into
``build/hylia_drn/results``. You run ``make place`` for a placed design with
scan chains, ``make timing`` for its timing at SS in the func and bist modes,
and ``make check-floorplan`` to hold it to the floorplan and scan targets.
Settings are kept by stage in ``flow/settings.mk``. A stage runs again only
when the content of its inputs or settings changes, since make compares a
hash of them and not their dates. ``tools/README.rst`` says which tool runs
each step.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Stage
     - Script
     - Result
   * - synthesis
     - ``tools/synth.tcl``
     - flat netlist, cell count by flavour
   * - floorplan
     - ``floorplan.tcl``
     - die, core, rows and tracks, sized from the synthesized area
   * - macros
     - ``macros.tcl``
     - two macro columns, halos, keep-outs, taps and end caps
   * - pins
     - ``pins.tcl``
     - every port on its interface edge
   * - power grid
     - ``pdn.tcl``
     - rails, straps and macro connections
   * - scan swap
     - ``scan.tcl``
     - every flop replaced by its SDFH twin
   * - placement
     - ``place.tcl``
     - global placement, 16 stitched chains, repair, legal placement

Constraints
-----------

The constraints are written by mode: ``constraints/hylia_drn_func.sdc``,
``_shift.sdc`` and ``_bist.sdc``. Each sets its mode and sources the shared
files, which are arranged by clock and by edge.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - File
     - Contents
   * - ``clocks.sdc``
     - ``clk`` and ``rp_clk`` with their periods by mode, uncertainty
   * - ``environment.sdc``
     - derates of 5% on cells and nets and 10% on the macros, drivers, loads
   * - ``test_modes.sdc``
     - case analysis on ``scan_en`` and on the BIST select register
   * - ``north.sdc``, ``south.sdc``, ``east.sdc``, ``west.sdc``
     - port budgets of each edge, from the mean clock arrival
   * - ``exceptions.sdc``
     - the bounds on clock crossings and asynchronous resets

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Mode
     - Clocks (ps)
     - Case analysis
     - Exceptions
   * - func
     - ``clk`` 851, ``rp_clk`` 5,000
     - ``scan_en`` 0, BIST select 0
     - crossings and resets
   * - bist
     - ``clk`` 851, ``rp_clk`` 5,000
     - ``scan_en`` 0, BIST select 1
     - crossings and resets
   * - shift
     - both 10,000, same edges
     - ``scan_en`` 1
     - none

The BIST select register (``bist_sel_q`` in ``u_bist``) is found by query. Its
flop drives QN, so the value held on that pin is the inverse of the mode's
select. Every crossing between ``clk`` and ``rp_clk``, and each of ``rst_n``
and ``rp_rst_n``, takes ``set_max_delay -ignore_clock_latency`` of 851 ps and
no hold check outside shift. In shift the two clocks share their edges, so
crossings are timed as ordinary paths and the resets take a 2 ns budget.

Synthesis and layout read ``hylia_drn_flow.sdc``, which times func and bist
together, without case analysis, and leaves ``scan_en`` free. The layout is
then repaired for every path that either mode times, and shift paths get hold
repair. Port budgets count from the mean clock arrival at the registers
(``at_mean_arrival``), which is the clock source until the tree is built.

Floorplan
---------

The core is sized from the synthesized netlist. The floorplan stage sums the
LEF area of every cell and macro, divides it by the utilization of 62%, and
makes a 3:2 core with its long edges north and south, rounded to whole rows
(0.27 um) and sites (0.054 um). The die adds a margin of 2.16 um on each
side. At RTL freeze you fix the outline by setting ``CORE_WIDTH`` and
``CORE_HEIGHT`` in ``flow/settings.mk``, and later netlists keep it.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Quantity
     - Value
     - Source
   * - cell area
     - 16,558 um2
     - netlist of 126,691 cells
   * - macro area, 34 x 14.63 x 6.0 um
     - 2,985 um2
     - macro LEF
   * - core area at 62%
     - 31,521 um2
     - (16,558 + 2,985) / 0.62
   * - core height, the square root of area / 1.5
     - 144.99 um
     - 537 rows
   * - core width, 1.5 x height
     - 217.51 um
     - 4,028 sites
   * - die
     - 221.83 x 149.31 um
     - core and 2 x 2.16 um

These figures are from the netlist of the RTL before freeze. They will move
with the RTL until the outline is fixed, and the plan's estimate of 190 by
127 um is superseded by them.

Macros
------

The macros are found by their master (``fakeram7_64x28``) and sorted by
instance path into 26 checkpoint macros (``*ckpt*``) and W log macros
(``*log*``). Each column holds 13 checkpoint macros and W/2 log macros,
stacked without gaps from the south core edge, with the log macros lowest,
next to the dispatch outputs that write them. The west column is flush with
the west core edge in MY, and the east column is flush with the east core
edge in R0, so that the pins of every macro (all on its left edge, on M4)
face the centre.

A column of 17 macros is 17 x 6.0 = 102 um tall, which leaves 43 um of rows
above each column at the present core height. Rows are cut 1.08 um from the
macros' sides and 0.54 um above and below them, and this halo holds no cell.
Each pin face also has a soft placement blockage 3.24 um wide, over the whole
column height. It keeps global placement from crowding the 69 pins of each
macro, while legalization and repair can still use it. The BIST multiplexers
and comparators can therefore be placed just beyond it. Taps are placed every
25 um in each row, and rows end in end caps.

Pins
----

Every port is placed on the edge of its interface, on a routing track that is
clear of the power straps, with bus bits in index order. The pins are spread
evenly between points 4.32 um from each corner.

.. list-table::
   :header-rows: 1
   :widths: 10 40 8 12 30

   * - Edge
     - Ports
     - Pins
     - Layers
     - Pitch
   * - north
     - ``fe_group`` in slot order, ``fe_valid`` and ``fe_ready`` beside ``clk``
     - 369
     - M5
     - 0.58 um, 12 M5 tracks
   * - south
     - lanes 0 to 3 of ``disp_valid`` and ``disp_uop``, then ``disp_credit``
       and ``cmt_free``, then lanes 4 to 7
     - 1,004
     - M5, M7
     - 0.21 um, so 0.42 um on each layer (9 M5 or 6.6 M7 tracks)
   * - east
     - ``rdr_valid``, ``rdr_target``, within 10 um of the edge's middle
     - 17
     - M6
     - 1.2 um
   * - west
     - ``scan_*``, ``bist_*``, ``rp_*``, ``rp_rst_n``, ``rp_clk``, ``rst_n``,
       south to north
     - 117
     - M6
     - 1.2 um, 19 M6 tracks

The south edge is the densest, so its pins alternate between M5 and M7. The
west and east pins are on M6 because the macro columns block M1 to M4 along
those edges, and their wires cross the columns on M6. ``clk`` sits on the M5
track nearest the centre of the north edge.

Power grid
----------

The grid carries VDD and VSS from M9 down to the cell rails. Each strap pair
(VDD and VSS) is given as width, spacing between the two, pitch of the pair,
and offset from the core edge.

.. list-table::
   :header-rows: 1
   :widths: 14 18 16 16 36

   * - Layer
     - Use
     - Width (um)
     - Pitch (um)
     - Share of the layer's tracks
   * - M1, M2
     - rails on every row
     - 0.018
     - 0.27
     - rails only
   * - M5
     - vertical straps
     - 0.12
     - 5.4
     - (2 x 0.12 + 0.072) / 5.4 = 5.8%
   * - M6
     - horizontal straps
     - 0.288
     - 5.4
     - (2 x 0.288 + 0.096) / 5.4 = 12.4%
   * - M7
     - vertical straps
     - 0.544
     - 10.8
     - (2 x 0.544 + 0.32) / 10.8 = 13%
   * - M8, M9
     - core grid, pins on M9
     - 1.6
     - 21.6
     - no signals

The M5 and M6 pitch of 5.4 um is 20 rows, so every rail is reached within
2.7 um of a via stack. The M5 and M6 straps run over the macros too, and a
macro grid joins each macro's M4 supply bars to the M5 straps that cross it.
The via arrays above M6 are spaced as the DRC deck wants, with cut pitches of
0.34 by 0.08 um from M6 to M7, 0.08 um from M7 to M8 and 0.114 um from M8 to
M9, because the default arrays break its via spacing. No signal is routed
above M7.

Clocks
------

``clk`` enters at the centre of the north edge and is to be buffered to the
centre of the core, with the 175 clock gates one level below that root. The
macros' clock pins hang on the register tree. ``rp_clk`` enters in the middle
of the west pins and has a small tree of its own, for the 118 flops of the
register port. Up to placement the clocks are ideal, and the tree is built by
the next stage.

Scan
----

Scan is inserted in layout. After the power grid, every DFFHQNx1 to x3 is
replaced by the SDFHx1 to x3 of its flavour, with SE on ``scan_en``. After
global placement the flops are ordered and stitched into 16 chains:

1. Each flop's clock domain is found by tracing its clock pin back through
   buffers and clock gates to ``clk`` or ``rp_clk``.
2. The flops of the smaller domain come first. Each domain is ordered in a
   serpentine over 16 horizontal bands of the core.
3. The order is cut into 16 chains whose lengths differ by one flop at most.
4. Where a chain passes from one domain to the other, a low-transparent latch
   (DLLx1) on the launching flop's clock holds the data for half a cycle.
5. A chain that would end on a synchronizer's first stage (a flop fed by a
   reset port or by the other domain) swaps that flop with an earlier one.
6. ``scan_in[i]`` drives the first SI, and the last QN drives ``scan_out[i]``
   through the port's buffer, in place of the tie cell.

The SDFH cells have only QN, so each flop inverts the shifted data. With the
present netlist the 13,877 flops form 16 chains of 867 or 868 flops (0.1%
apart) with one lockup latch, and repair builds a tree of 846 buffers and
inverters on ``scan_en``.

Checks
------

``scripts/check_floorplan.py`` reads the placed DEF, the floorplan DEF and
``flow/settings.mk``, and fails unless all of these hold:

- utilization at the floorplan is 62% within 0.5 points (or the fixed outline
  is kept), and the core is 3:2 with its long edges north and south
- both macro columns are flush with their core edges, in MY on the west and
  R0 on the east, each with 13 checkpoint and W/2 log macros
- no row lies in a macro halo, and each pin face has its keep-out
- every pin is on its interface edge, ``clk`` is within 1 um of the centre of
  the north edge, and the south pins alternate between M5 and M7
- no signal pin, wire or layer setting is above M7
- 16 chains, traced from ``scan_out`` back to ``scan_in``, hold every scan
  flop and are balanced within 5%, and ``scan_en`` reaches every SE pin
  through buffers and inverter pairs alone

It does not trace clock domains along the chains or find synchronizers. The
placement stage stops with an error when it cannot place a lockup latch or
keep a first stage off a chain's end.
