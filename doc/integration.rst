=====================
Integrating Hylia-DRN
=====================

Hylia-DRN is a hard block of one flat level, ``hylia_drn``, which every core
instantiates once between instruction fetch, dispatch, commit and the branch
unit. You place it with its long edges north and south, connect it by edge,
supply two clocks and two resets, and join its M9 straps to the core's grid.
The interface document gives every port's width, budget and protocol. These
notes cover what you need around the block, with the figures of the current
layout.

Release 1.5 is a new layout of the block, built through the whole flow from
its RTL. The outline, pin order, grid and bumps are those of the earlier
releases, and every spare group is unused. Unless a row says otherwise, the
layout figures below come from the routed layout of release 1.5, which
``make signoff`` built from a clean checkout of commit 8e4f3a0 in the record
run (run record Release 1.5), and the views were written and checked by
``make views check-views`` in that same run. Each figure stands in one place
only. Figures marked *(estimate)* rest on the macro's model, which has a
typical view only and stands in at SS and FF.

Outline and pins
================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - block outline (the abstract's size)
     - 204.822 x 137.970 um
   * - core, inside a 2.16 um margin
     - 200.502 x 133.650 um
   * - signal pins
     - 1,168 at W = 5, on the edges only, on M5 to M7
   * - routing inside the block
     - signals on M2 to M7, clocks on M4 to M7, M8 and M9 for power only
   * - supply pins
     - VDD and VSS, vertical straps on M9 (see Power)

The pins lie along each edge in the order below. North and south pins run
from west to east, and east and west pins from south to north. The exact
order, layer and centre of every pin are in the pin list
(``hylia_drn_pins.csv``), and the abstract lists its pins in the same order.
Take the order from that file, because on the south edge the M5 and M7 pins
stand on tracks of their own. There a bit can lie up to 1.24 um west of the
bit below it, and 186 of the 559 steps from one ``disp_uop`` bit to the next
go west.

.. list-table::
   :header-rows: 1
   :widths: 10 54 9 27

   * - Edge
     - Ports, in pin order
     - Pins
     - Layers and span
   * - north
     - ``fe_group`` bits 0 to 182, ``fe_valid``, ``clk``, ``fe_ready``,
       ``fe_group`` bits 183 to 365
     - 369
     - M5, x from 4.524 to 200.268 um
   * - east
     - ``rdr_valid``, ``rdr_target`` bits 0 to 15
     - 17
     - M6, y from 59.472 to 77.712 um
   * - south
     - lanes 0 and 1 (``disp_valid[l]``, then its 112 ``disp_uop`` bits from
       the lowest), ``disp_credit``, ``cmt_free``, then lanes 2 to 4
     - 665
     - M5 and M7, x from 4.572 to 200.272 um
   * - west
     - ``scan_in``, ``scan_out``, ``scan_en``, ``bist_fail``, ``bist_done``,
       ``rp_rdata``, ``rp_ack``, ``rp_wdata``, ``rp_addr``, ``rp_we``,
       ``rp_req``, ``rp_rst_n``, ``rp_clk``, ``rst_n``
     - 117
     - M6, y from 4.816 to 133.200 um
   * - south, by W
     - 100 + 113 W pins, so the south edge changes with W and the ``ID``
       register reports W
     -
     -

The core clock ``clk`` enters at x = 102.396 um on the north edge (M5), on
the free track nearest the centre. Every input is captured in a register
beside its edge and every output is driven from one, so your side of each
port has the whole budget of the interface document, measured at the
block's pin with a BUFx4_ASAP7_75t_R driver and a 10 fF load.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 26 26 34

   * - Clock
     - Func and bist
     - Shift
     - Pin
   * - ``clk``
     - 851 ps (1.175 GHz)
     - 10 ns
     - north edge, centre
   * - ``rp_clk``
     - 5 ns (200 MHz), asynchronous to ``clk``
     - 10 ns, same source and edges as ``clk``
     - west edge

The block is timed with 25 ps of setup and 8 ps of hold uncertainty on both
clocks, and with 5% early and late derates on cells and nets (10% on the
macros). In shift mode both clocks must come from one source with the same
edges, because the scan chains cross between the domains through lockup
latches.

``clk`` may stop only while no memory test is requested. Register accesses
still complete, and a ``CONTROL`` change is taken up within its bound counted
from the first ``clk`` edge after ``clk`` runs again.

The insertion delay is the clock's arrival at the block's registers, counted
from the clock pin with an ideal edge there. The mean is over the registers
that the clock tree reaches (macros and clock gates left out), midway between
early and late. The earliest and latest arrivals are those of the Liberty
view's clock tree arcs at zero input slew, with the derates.

.. list-table:: Insertion delay
   :header-rows: 1
   :widths: 16 12 24 24 24

   * - Clock
     - Corner
     - Mean
     - Earliest
     - Latest
   * - ``clk``
     - SS
     - 231.2 ps
     - 207.1 ps
     - 275.2 ps
   * - ``clk``
     - FF
     - 135.8 ps
     - 120.1 ps
     - 166.0 ps
   * - ``rp_clk``
     - SS
     - 120.3 ps
     - 110.8 ps
     - 130.5 ps
   * - ``rp_clk``
     - FF
     - 71.9 ps
     - 67.3 ps
     - 78.3 ps

Balance your clock tree so that the core's registers at the block's ports see
the core clock at the block's mean register arrival, because the port budgets
count from it.

Each macro is clocked through a clock gate of its own, enabled by the
macro's chip enable, with a BUFx4 between the gate and the macro's clock
pin. Both sit beside the pin, inside the block, and ``scan_en`` holds every
gate open. The gates hang on the ``clk`` tree behind 3 or 4 of its buffers,
so that each macro pin sees the clock within 29.3 ps of the registers' mean
at SS and within 18.0 ps at FF
(``make check-macro-clocks``). You need do nothing for them: the macros'
clocks stay inside the block, and the views hold them.

Port budgets
============

Each budget is the delay outside the block, counted from the mean clock
arrival at the block's registers. The interface document gives them port by
port.

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 34

   * - Ports
     - Func and bist
     - Shift
     - Clock
   * - ``fe_valid``, ``fe_group``, ``fe_ready``
     - 340 ps
     - 2 ns
     - ``clk``
   * - ``disp_valid``, ``disp_uop``, ``disp_credit``
     - 380 ps
     - 2 ns
     - ``clk``
   * - ``cmt_free``
     - 465 ps
     - 2 ns
     - ``clk``
   * - ``rdr_valid``, ``rdr_target``
     - 425 ps
     - 2 ns
     - ``clk``
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 170.2 ps (20% of the period), ``scan_en`` held low
     - 2 ns
     - ``clk``
   * - register port, ``bist_done``, ``bist_fail``
     - 2 ns
     - 2 ns
     - ``rp_clk``
   * - ``rst_n``, ``rp_rst_n``
     - asynchronous, 851 ps from the pin to the first synchronizer stage
     - 2 ns
     - none, or their own clock in shift

Every minimum delay is 0. An input must hold its value until the mean clock
arrival, and the block holds each output until then.

The SDC views hold these budgets as plain numbers against the ideal clock
edge at the block's pin, so you can read them without the sign-off command's
helper. The constraints give each budget against one reference register near
the mean arrival, and the view adds that register's late arrival to an
input's maximum delay and its early arrival to an input's minimum, and takes
them off the output delays the other way round. The arrivals below include
the BUFx4_ASAP7_75t_R driver at the clock pin.

.. list-table:: Reference arrivals in the SDC views
   :header-rows: 1
   :widths: 16 12 36 36

   * - Clock
     - Corner
     - Early
     - Late
   * - ``clk``
     - SS
     - 231.17 ps
     - 273.89 ps
   * - ``clk``
     - FF
     - 133.51 ps
     - 155.79 ps
   * - ``rp_clk``
     - SS
     - 140.24 ps
     - 161.80 ps
   * - ``rp_clk``
     - FF
     - 75.73 ps
     - 89.70 ps

Sign-off times each output against the reference register and takes the
credit for the clock path that the launching register shares with it, up to
42.7 ps at SS (hold at ``disp_uop[100]``) and 11.4 ps at FF (hold at
``bist_fail``). Your core's capturing registers share none of the block's
tree, so the views carry no such credit and show that much less slack at the
outputs than the block's own report. Without the credit the block still
meets every output budget (worst +36.5 ps setup at SS through the view, in
the dispatch outputs).

Timing views
============

The Liberty views describe each mode at SS and FF, each written in a session
of its own with only that mode's constraints and that corner's cell libraries
loaded, from the routed block and its parasitics, with no driver on any input.
Read them as follows.

- Keep the block's 5% early and late cell derates on the ``hylia_drn`` cell at
  your top, as on your own cells. Its clock-to-output arcs are written without
  derates, and its setup and hold arcs already hold them. A derate of 1.0 on
  the cell made the outputs look up to 34 ps better at SS than they are, on
  an earlier layout of release 1.0 (run record ``2026-12-23-views``). It was
  not measured again on later layouts.
- Put no check derate on the cell, because that would count the derates of
  its setup and hold arcs twice.
- Put your own driver on ``clk``, because the views count none.
- Treat ``rst_n`` and ``rp_rst_n`` as asynchronous. Their setup arcs hold the
  capture register's insertion delay, which the block's own bound from the
  pin ignores. The same holds for ``scan_in[0]``, whose first flop is in the
  register port.

With the views read that way, ``make check-views`` times a top level that holds
the Liberty view with the SDC view's budgets, and compares it port by port
with the routed block's own timing. The table gives the worst of the three
modes' views at each corner.

.. list-table:: Liberty view against the routed block, worst difference of one port
   :header-rows: 1
   :widths: 16 28 28 28

   * - Corner
     - Inputs
     - Outputs
     - Worst slack at the top
   * - SS
     - -2.2 to +1.7 ps
     - -2.6 to +1.7 ps
     - +34.8 ps hold, north inputs (``fe_group[353]``)
   * - FF
     - -2.3 to +1.9 ps
     - -2.6 to +1.9 ps
     - +10.3 ps hold, register port inputs (``rp_req``, bist)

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
     - 25 ns
     - 30
     - 5
   * - ``rp_rst_n``
     - 20 ns
     - 24
     - 4

At power-up, run both clocks, pull both resets low in any order, hold each for
at least its minimum and release them in any order. After both have ended
``CONTROL`` reads 0x3, the core domain uses it, and ``fe_ready`` rises on its
own. Groups renamed before the register port's first hand-off after both
resets may use any ``CONTROL`` value. Either reset can also be used alone,
and the test section of the specification gives what it does to the other
domain.

A core reset empties the block and returns its 64 credits, so dispatch, commit
and the branch unit must be reset with it. Dispatch must return no credit for
a micro-op sent before a core reset or in its first cycle, and commit must
report no such micro-op.

Register port
=============

The register port is a request and acknowledge interface on ``rp_clk`` with a
12-bit word address and 32-bit data. Every register is in the ``rp_clk``
domain, so an access completes in the cycle after its request whatever the
core domain is doing. Its protocol and map are in the register section of the
interface document.

Memory test
===========

The March C- covers all 26 + W macros (31 at W = 5) in parallel at the core
clock. To run it, you drain the core first, because the test starts only with
no micro-op between rename and commit, no held checkpoint and no group in
flight. Stop fetch, let commit report every micro-op, and wait at least 12
``rp_clk`` cycles (60 ns) after the last report, because the core releases
checkpoints one per cycle after their branches are reported. Then proceed as
follows:

#. Write 1 to ``BIST_CTRL`` (address 0x002) bit 0.
#. Wait for ``bist_done`` to rise, or poll ``BIST_STATUS`` (0x003) until
   ``busy`` (bit 0) is clear.
#. If ``refused`` (bit 3) is set and ``done`` (bit 1) is clear, the core was
   not empty or was reset, and nothing was tested.
#. If ``done`` is set, read ``fail`` (bit 2) and the per-macro flags.

.. list-table:: Fail flags at W = 5
   :header-rows: 1
   :widths: 30 70

   * - Register and bits
     - Macro
   * - ``BIST_FAIL0`` (0x004) bits 0 to 25
     - checkpoint macros 0 to 25 (checkpoint bit b is in macro b / 28)
   * - ``BIST_FAIL0`` bits 26 to 30
     - rename-log macros of lanes 0 to 4
   * - ``BIST_FAIL0`` bit 31, ``BIST_FAIL1`` (0x005)
     - unused, read as zero

A passing or failing test reports within 1,000 core cycles of ``rp_ack`` of
the starting write. The sign-off bench and ``make check-march-netlist`` on
the routed netlist measured 671 cycles in the record run. The test drives
each macro's chip enable through the BIST select, so it opens each macro's
clock gate in the cycles that it reads or writes that macro, as func mode
does; each fail flag is clocked by the free-running ``clk``, so it holds its
value while the macro's clock is stopped.
While the test runs, ``fe_ready`` is low, and the core must send no redirect
and no commit report. When it ends, traffic can resume at once, with or
without a core reset. The macros then hold zeros, which are never read as
state.

Scan
====

Every flop outside the macros is a scan flop in one of 16 chains. Chain c runs
from ``scan_in[c]`` to ``scan_out[c]``. ``scan_en`` high selects shift in every
scan flop and holds every clock gate open, the macros' own gates included,
so the macros are clocked in every shift cycle. In func and bist mode
``scan_en`` must be low. The macros are not on any chain, and their contents
are undefined after shift.

To shift, you hold ``rst_n`` and ``rp_rst_n`` high, set ``scan_en`` high, run
``clk`` and ``rp_clk`` from one source at 10 ns with the same edges, and give
768 clock cycles to load or unload every chain. The scan flops have only an
inverting output, so a chain of odd length delivers the complement of what
entered it.

.. list-table:: Chains of the routed layout (``make check-scan``, record run)
   :header-rows: 1
   :widths: 20 20 20 40

   * - Chains
     - Flops
     - Output
     - Notes
   * - 0
     - 768
     - true
     - starts in the ``rp_clk`` domain and enters ``clk`` through the one
       lockup latch
   * - 1 to 8
     - 768
     - true
     -
   * - 9 to 15
     - 767
     - inverted
     -

The 16 chains hold 12,281 flops and are balanced within 0.13%. Every chain
was shifted through on the routed netlist.

Spare cells
===========

The block holds 155 groups of spare cells for metal-only ECOs, one at each
point of a 12 um grid over the standard-cell rows. Each group contains the
13 cells below, 4.266 um of one row (1.152 um2). The cells are fixed, every
input is tied to the group's own tie cell, and every output is open. No
spare is on a scan chain or a clock net.

.. list-table::
   :header-rows: 1
   :widths: 14 36 10 40

   * - Kind
     - Cell
     - Count
     - Connection
   * - ``nand``
     - NAND2xp5_ASAP7_75t_L
     - 2
     - tied high
   * - ``nor``
     - NOR2xp33_ASAP7_75t_L
     - 2
     - tied low
   * - ``inv``
     - INVx1_ASAP7_75t_L
     - 2
     - tied low
   * - ``aoi``
     - AOI22xp5_ASAP7_75t_L
     - 1
     - tied high
   * - ``oai``
     - OAI22xp5_ASAP7_75t_L
     - 1
     - tied low
   * - ``xor``
     - XOR2xp5_ASAP7_75t_L
     - 1
     - tied low
   * - ``buf``
     - BUFx2_ASAP7_75t_L
     - 1
     - tied low
   * - ``flop``
     - SDFHx1_ASAP7_75t_L
     - 1
     - CLK, D, SE and SI tied low
   * - ``tiehi``
     - TIEHIx1_ASAP7_75t_R
     - 1
     - drives the net ``spare_C_R_high``
   * - ``tielo``
     - TIELOx1_ASAP7_75t_R
     - 1
     - drives the net ``spare_C_R_low``

The gates and the flop are LVT and the tie cells RVT, and no spare is SLVT.
When you take one input of a NAND, the other stays high, and when you take
one input of a NOR, XOR or buffer, the others stay low, so the gate passes
that input (inverted by the NAND and NOR, unchanged by the XOR). An AOI22
or OAI22 is different, because its tied inputs hold it at a constant. With
every input high, an AOI22 whose A1 you take gives 0 whatever A1 is, and
with every input low, an OAI22 gives 1. When you take one input of either,
leave the other input of the same pair where it is, and move one input of
the other pair to the group's other tie net (B1 of an AOI22 to
``spare_C_R_low``, B1 of an OAI22 to ``spare_C_R_high``). The gate then
inverts the input that you took.

The group in column C (from 0 at the west) and row R (from 0 at the south)
is centred within 1 um of x = 6.411 + 12 C and y = 8.985 + 12 R um, counted
from the block's lower left corner. Columns run from 0 to 16 and rows from 0
to 10. Columns 0, 1, 15 and 16 have no group in rows 0 to 7, where they lie
over the macro columns and their pin-face keep-outs, which leaves 155 groups
and 2,015 cells. Each cell is named ``spare_C_R_`` followed by its kind and
its number in the group, counted from 0 (``spare_3_7_nand0``,
``spare_3_7_nand1``, ``spare_3_7_flop0``). You find the group nearest a
place by its column and row, and its cells by name, for example with
``get_cells spare_3_7_*``.

To take a gate, you clear dont_touch on the gate and on its tie net, because
the database refuses to connect or disconnect a pin of a held cell or net
(ODB-0370, ODB-0372 and ODB-0373). Move the inputs that you use from the tie
net to their logic nets, leave the others tied, and connect the output to
the net it drives. Then hold the tie net and the gate again, so that no
later repair resizes the gate, since a new size would change the base
layers. Route only the nets that you changed, with every other net held as
special wiring, and splice their wiring into the layout, as the hold ECO of
release 1.4 did (``eco/route.tcl`` and ``eco/splice.py``, which run at its
commit 838c1e7). The router moves
neighbouring wires and clock wires that stay regular, even FIXED or
dont_touch ones.

The flop needs its clock, reset path, scan pins and data:

- Connect CLK to a leaf net of the clock tree that clocks the registers it
  works with, of the same clock and behind the same clock gate, and check
  hold at FF, since the leaf's arrival differs from the tree's mean.
- The flop has no reset pin, and the block's registers reset synchronously.
  Fold the synchronized reset of its domain into D with a gate of the
  group, for example a NOR2 of the reset and the inverted next state for a
  flop that resets to 0. The reset is active high on the QN pin of
  ``u_reset_core.second_q`` for ``clk`` and of ``u_reset_rp.second_q`` for
  ``rp_clk``.
- To keep the flop testable, connect SE to the nearest net of the
  ``scan_en`` tree and splice it into the nearest chain, SI from one chain
  flop's QN and its QN to the next flop's SI. The chain then holds one flop
  more and inverts once more, so the test patterns and the chain report
  must follow. Otherwise leave SE and SI tied low, and the flop is not
  covered by scan.
- Connect D to its next-state logic. The flop has only QN, so the value
  that you read there is inverted: take the group's inverter, or fold the
  inversion into the logic that reads it.

Input hold
==========

Every input that ``clk`` captures keeps at least +10 ps of hold at FF in
every mode, in the block and at a top level through the FF Liberty view. The
flow repairs hold on these paths as if their data came 10 ps early, and
``make check-port-hold`` holds the block to the bar after extracting it with
sign-off's rules. The table gives the worst hold at FF of each interface in
the block's own timing (OpenSTA on that extraction) and through the FF view
of the mode. The three modes give the same figures, and ``scan_in`` is shown
in shift, where it is timed as a data input.

.. list-table:: Worst input hold at FF, every mode (ps)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Interface
     - Block
     - FF view
     - Port
   * - ``fe_group``
     - +17.24
     - +14.75
     - ``fe_group[349]``
   * - ``fe_valid``
     - +50.57
     - +49.74
     - ``fe_valid``
   * - ``disp_credit``
     - +48.60
     - +47.56
     - ``disp_credit[3]``
   * - ``cmt_free``
     - +28.30
     - +27.69
     - ``cmt_free[89]`` (``cmt_free[28]`` in the view)
   * - ``rdr_valid``
     - +28.77
     - +29.41
     - ``rdr_valid``
   * - ``rdr_target``
     - +23.45
     - +23.83
     - ``rdr_target[7]``
   * - ``scan_in`` (shift)
     - +36.67
     - +38.82
     - ``scan_in[5]``

Power
=====

The block uses M8 and M9 only for power. Its grid ends in vertical straps on
M9, VDD and VSS in pairs, whose width, spacing, pitch and offset from the
core's west edge are given by ``PDN_M9`` in ``flow/settings.mk``. These straps
are the block's supply pins in the abstract. Your core's grid must join every
one of them from above, or at the straps' ends, with vias of the pitch that
the rules allow on M9.

The static IR figure assumes a bump array over the block. The bumps of each
rail stand on a square grid of 35 um pitch (``BUMP_PITCH``), the VSS grid
shifted by half a pitch in both directions, and the array is centred on the
die, so that each rail has 24 bumps and neighbouring bumps of the two rails
are 24.7 um apart. Each 16 um pad (``BUMP_SIZE``) feeds every M9 strap of its
rail that lies under it, at points 2 um apart (``flow/bumps.tcl``). If your
bumps lie farther apart, or off these places, the block's drop will be
larger.

The router's grid analysis (``make ir-estimate IR_BUMP_PITCH=N``) placed the
same centred array at other pitches on the layout of release 1.1, with that
layout's instance power from sign-off (129.0 mW, run record
``2026-12-24-release-1.1``). It was not repeated on later layouts, so the
figures in this paragraph are those of release 1.1. Every pitch
from 35 to 39 um kept both rails within 3% (at most 2.46%), and 40 um did
not (VSS 3.11%, with 15 bumps a rail). At 42 and 45 um the array happened to
fall better and kept 3% again (VSS 2.61% and 2.11%), but at 48 and 50 um (12
bumps a rail) it missed on both rails (up to 3.39%). This estimate read 22%
below sign-off's ir on VDD and 13% below on VSS at 35 um (1.32% against
1.69%, 0.78% against 0.90%). So 35 um is the pitch that sign-off has judged,
and 37 um was the coarsest at which the layout of release 1.1 kept its 3%
per rail with that difference allowed for. Above it, analyse your own bump
placement with the block's grid.

Sign-off counts each macro at the power of its Liberty view under the
workload's activity, plus the specified 1.0 mW at full access rate. The
Liberty view charges the clock pin's energy on every edge that reaches the
pin. In release 1.0 every macro's clock ran free, so each macro counted
4.3 mW *(estimate)*. From release 1.1 each macro is clocked through a gate of
its own, enabled by its chip enable, so it draws its clock energy only in the
cycles that access it, and an idle macro draws almost nothing. Over the
idle window the whole block draws 7.48% of its workload power *(estimate)*
(``make check-idle-power``, with the macros from their Liberty view and
without the specified 1.0 mW).

The block's share of the IR limit is 3% of the supply on VDD and on VSS,
counted from those feed points. The drops of the levels above it (core grid,
package and bumps) add to it, so your budget for those levels must leave the
block its 3%.

.. list-table:: Power figures
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - M9 straps
     - 1.6 um wide, 1.0 um apart, a VDD and VSS pair every 5.2 um, the first
       0.5 um from the core's west edge
   * - bump array
     - 35 um pitch for each rail, VSS shifted by 17.5 um in x and y, 16 um
       pads, 24 bumps a rail
   * - power for IR at TT *(estimate)*
     - 128.5 mW (standard cells 42.8 mW, macros 85.7 mW); 176.3 mW at
       release 1.0
   * - static IR drop *(estimate)*
     - VDD 1.69% (11.8 mV), VSS 0.90% (6.3 mV), sign-off ir in the record run

Hand-off files
==============

``make views`` builds every view from the routed database into
``build/hylia_drn/results/views``, and ``make check-views`` checks them. None
of these files is committed. ``make signoff`` builds them too and runs the
check among its own checks. If you need only the abstract, the pin list, the
netlist and the parasitics, ``make layout-views`` writes them in one session
and does not wait for the constraints and Liberty sessions.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Contents
   * - ``hylia_drn.gds``
     - the routed block, the macros as empty cells named
       ``fakeram7_64x28``, into which you merge the memory's own layout
       (``make final`` writes it, and ``make views`` copies it)
   * - ``hylia_drn.lef``
     - abstract: outline, every signal pin's shape and layer in pin order,
       VDD and VSS on M9, obstructions
   * - ``hylia_drn_pins.csv``
     - every pin by edge, order along the edge, direction, layer and centre
   * - ``hylia_drn.v``
     - routed netlist with scan, clock tree and macro instances, without
       fill and tap cells
   * - ``hylia_drn_ss.spef``, ``hylia_drn_ff.spef``
     - parasitics of the routed block at each corner. The kit has one set of
       extraction rules, so both hold the same parasitics
   * - ``hylia_drn_MODE_CORNER.sdc``, six files
     - constraints of func, shift or bist at ``ss`` or ``ff``
       (``hylia_drn_shift_ff.sdc``, for example), with plain numbers and
       nothing sourced
   * - ``hylia_drn_MODE_CORNER.lib``, six files
     - timing model of one mode at one corner, as the cell ``hylia_drn`` in
       the library ``hylia_drn_MODE_CORNER``

Each Liberty view is written in a session of its own, with only its mode's
constraints and its corner's cell libraries loaded, so that it holds that
mode's case analysis and exceptions and that corner's delays alone. The
shift views carry hold arcs on ``rst_n`` and ``rp_rst_n``, which shift times
against the clocks, and the others do not. The func and bist views differ
in the BIST select only, and in the run of run record
``2026-12-25-mode-views`` and again in the views of releases 1.3 and 1.5
they came out the same but for their library names. No view has an arc on
``scan_en``, because every mode holds it constant. The views therefore do
not time its change from one mode to another. Load the view of the mode and
corner that you time, because a view of another mode can leave out arcs or
hold other constraints.

.. list-table:: Views for each step of core integration
   :header-rows: 1
   :widths: 30 70

   * - Step
     - Views
   * - floorplan and placement of the block
     - ``hylia_drn.lef`` for the outline, pins and obstructions, and
       ``hylia_drn_pins.csv`` for the order in which you place the core's
       logic along each edge
   * - top-level timing, each mode at each corner
     - the Liberty view and the SDC view of that mode and corner, such as
       ``hylia_drn_func_ss.lib`` with ``hylia_drn_func_ss.sdc``, read as
       Timing views describes
   * - top-level extraction
     - ``hylia_drn.lef`` for the top's own wires over and beside the block,
       and ``hylia_drn_ss.spef`` or ``hylia_drn_ff.spef`` for the wires
       inside it, read onto the block's instance when you time the top flat
       with ``hylia_drn.v``
   * - scan and BIST modes
     - the shift and bist views of each corner, Liberty and SDC. The shift
       SDC views run both clocks at 10 ns, and the bist views time the
       memory test at the core clock
   * - equivalence or simulation at the top
     - ``hylia_drn.v``, with the kit's cell models and your model of the
       macro. Against the RTL, hold ``scan_en`` low and leave ``scan_out``
       unchecked, because the chains are stitched in the layout
   * - GDS merge
     - ``hylia_drn.gds``, with the memory's layout put into each
       ``fakeram7_64x28`` cell
