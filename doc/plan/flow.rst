Physical flow
=============

The layout is built by make in stages, each a Tcl script in ``flow/`` that
reads the previous stage's database and writes its own database and DEF into
``build/hylia_drn/results``. You run ``make place`` for a placed design with
scan chains, ``make timing`` for its timing at SS in the func and bist modes,
and ``make check-floorplan`` to hold it to the floorplan and scan targets.
``make final`` takes the design on through the clock trees, routing and the
ECO to the final DEF and GDS, ``make views`` writes the hand-off views, and
``make signoff`` builds all of it and runs the sign-off.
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
     - ``place.tcl``, ``spares.tcl``
     - global placement, spare cells, 16 stitched chains, port buffers,
       repair, legal placement
   * - clock trees
     - ``cts.tcl``
     - trees for ``clk`` and ``rp_clk``, setup and hold repair
   * - routing
     - ``route.tcl``
     - global route, repair, antenna check, detailed route, parasitics
   * - ECO
     - ``eco.tcl``
     - repair of the violations left after routing, incremental routing
   * - final
     - ``final.tcl``, ``gds.py``
     - fill, supply connections, final DEF and GDS, IR feed points
   * - views
     - ``views.tcl``
     - LEF, pin order, netlist, SPEF, SDC and Liberty of each mode at SS and FF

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
repair. It also keeps the hold checks between ``clk`` and ``rp_clk``, which
the other modes drop, because in shift the two clocks share their edges while
the ``clk`` tree is about 90 ps later than the ``rp_clk`` tree. Without them
four crossings into synchronizers missed hold in shift by up to 93 ps. Port budgets count from the mean clock arrival at the registers
(``at_mean_arrival``), which is the clock source until the tree is built.

The flow SDC also gives the inputs that ``clk`` captures (``fe_valid``,
``fe_group``, ``disp_credit``, ``cmt_free``, ``rdr_valid``, ``rdr_target``
and ``scan_in``) a minimum input delay of -10 ps, so that hold repair pads
them as if their data came 10 ps early. The block's own bar for these ports
is +10 ps of hold at FF, at sign-off and through the FF Liberty view. A layout
repaired to the 10 ps margin alone read +4.80 ps at sign-off and +3.10 ps
through the view, because the repair runs on global routes and the flow's
reference register is chosen before parasitics, and the view lost up to 2.2
ps more. The 10 ps covers both. ``make check-port-hold`` extracts the final
layout with sign-off's rules and holds every such port to the bar in each
mode.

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
     - 12,999 um2
     - netlist of 100,966 cells
   * - macro area, 31 x 14.63 x 6.0 um
     - 2,721 um2
     - macro LEF
   * - core area at 62%
     - 25,356 um2
     - (12,999 + 2,721) / 0.62
   * - core height, the square root of area / 1.5
     - 130.14 um
     - 482 rows
   * - core width, 1.5 x height
     - 195.21 um
     - 3,615 sites
   * - die
     - 199.53 x 134.46 um
     - core and 2 x 2.16 um

These figures are from the netlist of the RTL before freeze. They will move
with the RTL until the outline is fixed, and the plan's estimate of 190 by
127 um is superseded by them.

Macros
------

The macros are found by their master (``fakeram7_64x28``) and sorted by
instance path into 26 checkpoint macros (``*ckpt*``) and W log macros
(``*log*``). Each column holds 13 checkpoint macros and half of the log
macros (the west column takes the odd one when W is odd), stacked from the
south core edge with a gap of 0.192 um (four M4 tracks), with the log macros
lowest, next to the dispatch outputs that write them. The west column is
flush with the west core edge in MY, and the east column is flush with the
east core edge in R0, so that the pins of every macro (all on its left edge,
on M4) face the centre.

With W = 5 the west column holds 16 macros and is 16 x 6.0 + 15 x 0.192 =
98.9 um tall, which leaves 31 um of rows above it in a core 130.1 um high. At
W = 8 a column of 17 macros is 105.1 um tall. The gap is needed because the
lowest macro pin (``rd_out[0]``) lies 0.048 um above the macro's edge. With
abutted macros every such pin broke M4 spacing against the macro below, and
at W = 5 the router could not clear those 29 markers.

Rows are cut 1.08 um from the macros' sides and 0.54 um above and below
them, and this halo holds no cell. Each pin face also has a soft placement blockage 3.24 um wide, over the whole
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
track nearest the centre of the north edge. After global placement every
port except the clocks gets a buffer of its own, since sign-off wants a
buffer between each switching port and the logic. Once legalized, these
buffers are fixed beside their pins, because the repairs after the clock
tree place cells again for wire length and would pull them inward. A port
wire of tens of micrometres is modelled a few picoseconds off by the timing
views, and one buffer moved 103 um put ``scan_in[10]`` 6.5 ps off in the SS
views.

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

``clk`` enters at the centre of the north edge and ``rp_clk`` in the middle
of the west pins. Up to placement both are ideal. The clock tree stage
builds a tree for each with LVT buffers (BUFx4, BUFx8 and BUFx12f, with a
BUFx16f root), leaf clusters of at most 24 sinks within 40 um, and a skew
bound of 40 ps. Clock wires are estimated on M5, where they are routed, since
the platform's average value is more than twice M5's resistance. The clock
gates are sinks of the root tree, and each gated clock has a tree of its own
below its gate. The root tree spans the core, so a gate of ``clk`` hangs one
to four buffers below the root buffer, most of them two or three. The stage
log gives the count of buffers from the port to the gates, root included.

Each macro's clock gate is taken off ``clk`` before the tree is built,
because the tree builder would give the gates a tree of their own, clocked
well ahead of the registers. The gate (ICGx1, which the layout does not
resize) can't drive the macro's 25 fF clock pin within the slew limits, so
the stage puts a BUFx4 between gate and pin and places the buffer 3 um
inward of the pin with the gate beside it. Once the trees stand, each gate's
CLK pin is joined to a net of the ungated part of the ``clk`` tree. The net
is the one that brings the macro pin nearest the registers' mean arrival at
SS and at FF, counting the delay of gate and buffer at each corner, with
0.3 ps charged for each um between the net's driver and the gate. A first
guess of that delay (80 ps at SS, 45 ps at FF) places every gate. The delay
is then measured, and a macro pin more than a quarter of the skew bound from
the mean at either corner moves its gate to the net that makes up the miss,
in up to four rounds. The stage fails, naming the macros, unless every macro
clock arrives within the skew bound of the registers' mean at both corners.
``cts_macro_clocks.txt`` records each gate's tree net, its depth below the
root, the delay of gate and buffer and the pin's offset at each corner.

After the tree the flow SDC is read again with ``clock_tree_built`` set, so
that the port budgets count from the mean arrival of the built tree, and the
clocks are propagated. Setup is then repaired at SS, hold at SS and FF with a
margin of 10 ps, and the cells are legalized. The stage fails unless
``scan_en`` reaches every SE pin through a buffer tree whose nets drive at
most 64 loads.

Timing from the clock tree stage on is run at two corners in one session,
SS and FF, each with its own cell libraries. The macro has a typical view
only, which stands in at both corners with the 10% derate of
``environment.sdc``. After routing, the extracted parasitics are read once
for each corner, because a single read leaves the FF corner without them.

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
5. A synchronizer's first stage (a flop fed by a reset port or by the other
   domain) that would end a chain, or its domain's run in a chain, is swapped
   with the nearest earlier flop of its domain that is no first stage.
6. ``scan_in[i]`` drives the first SI, and the last QN drives ``scan_out[i]``
   through the port's buffer, in place of the tie cell.

The SDFH cells have only QN, so each flop inverts the shifted data. With the
present netlist (W = 5) the 11,922 flops form 16 chains of 745 or 746 flops
(0.13% apart) with one lockup latch, and repair builds a tree of 636 buffers
and inverters on ``scan_en``.

Spare cells
-----------

Right after global placement, ``flow/spares.tcl`` places a group of spare
cells at each point of a regular grid, so that a metal-only ECO finds a gate
or a flop near any logic. ``SPARE_CELLS`` lists the cells of a group, which
Integrating Hylia-DRN describes (section Spare cells). A group takes 4.266 um
of one row (1.152 um2).

The pitch of 12 um (``SPARE_PITCH``) puts a grid point within 6 um in x and
in y of any place in open rows, so no more than 8.5 um from it. The grid has
as many columns and rows as the pitch fits best into the core, and is centred
on it. A point is dropped where a group centred on it would overlap a macro
grown by its halo or a placement blockage, which covers the macro columns
and their pin-face keep-outs.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Quantity
     - Value
     - Source
   * - columns
     - 17, the first 4.251 um inside the west core edge
     - 200.502 / 12 = 16.7
   * - rows
     - 11, the first 6.825 um above the south core edge
     - 133.650 / 12 = 11.1
   * - grid points
     - 187
     - 17 x 11
   * - points in keep-outs
     - 32
     - columns 0, 1, 15 and 16 in rows 0 to 7
   * - groups
     - 155
     - 187 - 32
   * - cells
     - 2,015
     - 13 a group
   * - area
     - 178.5 um2
     - 0.75% of the 23,764 um2 of rows

Columns 0 and 16 lie over the macros and columns 1 and 15 in the keep-outs.
Rows 0 to 7 end at 90.8 um above the south core edge, below the tops of the
keep-outs (98.9 um), and rows 8 to 10 lie above both macro columns. The
edge rows leave cells at the north and south core edges up to 9.1 um from a
point, and cells in the keep-outs and beside the macros up to about 14 um.

Each group is placed on the sites nearest its point. Where a tap or end cap
is in the way, it moves to the nearest clear stretch of a row within 1 um
(``SPARE_SHIFT``). Its cells are fixed, and every input is tied to the
group's own TIEHI or TIELO cell. The gates, the tie cells and the tie nets
are held by dont_touch, so that repair never resizes, removes or buffers
them. The flop is held by its fixed place alone, because the tree builder
stops on a dont_touch flop (ODB-0370). Every step that collects scan flops
or SE pins leaves out the cells named ``spare_*``: the chain stitching, the
tree stage's count of SE pins, and the floorplan and scan shift checks. The
stage writes each group's grid point to ``reports/spares.txt``.

Routing
-------

Signals are routed on M2 to M7 and clocks on M4 to M7. M8 and M9 carry
only the power grid. Global routing takes a share of each layer's capacity
off for the detailed router (``ROUTE_ADJUSTMENT``: 0.3 on M2, 0.25 on M3 and
M4, 0.2 above) and stops with an error on any overflow. The congestion
report lists the gcells over the adjusted capacity, which still have free
tracks. Timing is then repaired on the global routes and the changed nets are
routed again incrementally.

Antennas are repaired after global routing with metal bridges alone, because
the kit has no diode cell, and checked after global and after detailed
routing. The ASAP7 technology LEF has no antenna rules, so both checks find
nothing. The stage still stops if either reports a violation.

Detailed routing runs on ``THREADS`` threads. The stage fails unless the
router ends with no violation. It then writes the database and DEF, and only
after that extracts parasitics, because extraction drops the router's
patches. The SPEF (``8_route.spef``) is read by the ECO stage.

ECO
---

The ECO stage repairs what is left after routing, on the routed database and
its extracted parasitics. It repairs hold at both corners when an end misses
it, to a margin of 2 ps (``ECO_HOLD_MARGIN``), and setup where it misses by
at most 30 ps (``ECO_SETUP_REACH``). A larger setup miss is left to the RTL,
because a repair of that size is no ECO. Only new and resized cells move in
legalization, since every unchanged cell is locked around it. The wires of
every net whose pins changed or moved are removed, and those nets are routed
again by an incremental global route and a detailed route, which must end
with no violation. When nothing needs repair the routed database is passed
on as it is.

Note that hold repair pads generously, so it runs only on a miss. On the
present netlist, where no end misses hold after routing, a repair to the 2 ps
margin inserted 754 buffers and raised the worst hold slack at FF from 0.2 to
0.9 ps.

Final layout
------------

The final stage fills every gap in the rows with FILLER and FILLERxp5 cells
of all three flavours, since a gap takes the implant of its neighbours,
joins every supply pin to VDD or VSS and fails if any is left open, and
writes ``10_final.odb`` and ``10_final.def``. ``flow/gds.py`` then merges the
cells' layouts from the kit's GDS into ``10_final.gds``, with the kit's layer
map. The macro is kept as an empty cell of its own name, a black box, because
the kit ships no layout for ``fakeram7_64x28``. Sign-off reads
``build/hylia_drn/results/10_final.def`` and ``10_final.gds``.

For the IR drop analysis each rail is fed at bumps on a square grid with a
50 um pitch, the VSS grid offset by half a pitch from the VDD grid. Each
bump is moved across the M9 straps onto the nearest strap of its rail, and
feeds that strap at points every 2 um over the width of a 16 um pad. The
points are written to ``reports/power_sources.toml`` in the form of the
sign-off configuration's ``[power]`` sources.

Hand-off views
--------------

``make views`` writes the views into ``build/hylia_drn/results/views``, each
session of ``flow/views.tcl`` reading ``10_final.odb``. The layout views come
from one session. The constraints of each mode and the Liberty come from a
session for each mode and corner, with only that corner's libraries loaded.
A Liberty view written with both corners loaded got the slow corner's
minimum period in its fast view (850.96 ps for 571.00 ps), though its arcs
were the same.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``hylia_drn.gds``
     - copy of ``10_final.gds``
   * - ``hylia_drn.lef``
     - abstract, signal pins edge by edge in the order of the pin list
   * - ``hylia_drn_pins.csv``
     - every pin with its edge, order along the edge, direction, layer and centre
   * - ``hylia_drn.v``
     - routed netlist without the cells of ``PHYSICAL_CELLS`` (fill and taps)
   * - ``hylia_drn_ss.spef``, ``hylia_drn_ff.spef``
     - extracted parasitics of the final layout, one extraction written for
       each corner, because the kit has one set of extraction rules
   * - ``hylia_drn_MODE_CORNER.sdc``
     - constraints of func, shift and bist at SS and FF, with plain numbers
   * - ``hylia_drn_MODE_CORNER.lib``
     - timing model of func, shift and bist at SS and FF

The constraints give each port budget against the reference register that
the sign-off command's helper picks near the mean clock arrival. The view
session reads the mode's constraints on the routed block, writes them out,
and replaces each reference with the register's clock arrival at that
corner: the late arrival for an input's maximum and an output's minimum
delay, and the early arrival for the other two. The file then holds numbers
against the ideal clock edge and sources nothing. Each view begins with a
comment that gives the arrivals it holds.

Each Liberty model is written from its mode's constraints read without their
``set_driving_cell`` lines, so that a model cannot count the driver of the
clock port into its arcs. On the present layout a model written with the
drivers came out the same, byte for byte.

``make check-views`` (``scripts/check_views.py``) checks the views against the
routed block:

- The pin list must hold the abstract's signal pins in the abstract's order,
  each on the layer of its shape, on an edge that its shape reaches, and in
  rising position along the edge. VDD and VSS must be on M9.
- Every SDC view must hold SDC commands alone, with no variable, no query but
  those of objects, and no reference pin, and a bare OpenSTA session with no
  environment, in an empty folder, must read it on the netlist view without a
  warning.
- The routed block is timed in the layout tool with the committed
  constraints and with each SDC view, one corner a session, and the slack of
  every port must agree within 5 ps (``VIEW_BOUND_PS``).
- A top level that holds each Liberty view is timed in OpenSTA with the SDC
  view of the same mode and corner, less the case analysis on the block's
  inside, and must agree with the block within the same bound.
- The netlist view with its SDC and SPEF is timed in OpenSTA in func mode,
  and its difference from the block is reported but not judged, since the
  two timers differ.

The block's figures are taken without the credit for clock reconvergence,
because plain numbers cannot hold the credit that the reference register
earns, and the credit is reported by itself. Ports held by case analysis
and the clock ports are left out. Three ports, the two resets and
``scan_in[0]``, have a bound of their own (300 ps, listed in the script),
because their paths end under a maximum delay that ignores clock latency,
and the model's setup arc holds the capture register's insertion delay. The
check writes its sessions, logs and port tables into
``build/hylia_drn/checks/views``.

Sign-off
--------

``make signoff`` builds every stage that is out of date, to the final GDS,
the views and the routed picture, and then runs the sign-off command on
``signoff/hylia_drn.toml``. The project's own checks follow, as the make
targets listed in ``OWN_CHECKS``.

Checks
------

``scripts/check_floorplan.py`` reads the placed DEF, the floorplan DEF and
``flow/settings.mk``, and fails unless all of these hold:

- utilization at the floorplan is 62% within 0.5 points (or the fixed outline
  is kept), and the core is 3:2 with its long edges north and south
- both macro columns are flush with their core edges, in MY on the west and
  R0 on the east, each with 13 checkpoint macros and half of the log macros,
  the west column taking the odd one
- no row lies in a macro halo, and each pin face has its keep-out
- every pin is on its interface edge, ``clk`` is within 1 um of the centre of
  the north edge, and the south pins alternate between M5 and M7
- no signal pin, wire or layer setting is above M7
- 16 chains, traced from ``scan_out`` back to ``scan_in``, hold every scan
  flop and are balanced within 5%, and ``scan_en`` reaches every SE pin
  through buffers and pairs of inverters (clock inverters among them) alone
- every grid point that the settings and the DEF's core, macros, halos and
  blockages give holds a spare group, with every kind and count of
  ``SPARE_CELLS``, fixed within ``SPARE_SHIFT`` of its point, and no group
  lies elsewhere
- every spare input is driven by a tie cell of its own group, and no spare
  is on a scan chain, on a clock net or SLVT

The spare checks hold the base layout, in which every spare is unused. A
layout after a metal-only ECO fails them on each cell that the ECO took.

It does not trace clock domains along the chains or find synchronizers. The
placement stage stops with an error when it cannot place a lockup latch or
keep a first stage off the end of a chain or of its domain's run.
