First synthesis and the choice of RENAME_WIDTH
==============================================

The first synthesis of the whole RTL was run at W = 8, 6 and 5 with the
project's synthesis script (SS libraries, RVT first, flow constraints, 4
threads), to set the sizing parameter by the plan's rule: the width whose cell
count lies nearest 80,000.

.. list-table::
   :header-rows: 1

   * - W
     - Cells
     - RVT
     - LVT
     - SLVT
     - Macros
   * - 8
     - 127,291
     - 98,618
     - 17,923
     - 10,716
     - 34
   * - 6
     - 105,167
     -
     -
     - 7,287
     - 32
   * - 5
     - 96,448
     - 67,003
     - 14,292
     - 15,122
     - 31

By unit at W = 8 (from the synthesis that keeps modules apart, 136,113 cells
in all), the rename datapath holds 94,664 cells, the front end 25,295, the
checkpoint macro wrappers 5,028, recovery 4,933, the log macro wrappers 1,410,
the register port 350 and BIST 176. The rename datapath is over three times its
planned share, mostly in the free lists, reference counts and the 4 x W map
read ports.

Decision
--------

W = 5 lies nearest 80,000 and is taken. Its count is still about 20% over the
plan's 80,000, so the specification states the planned size as about 96,000
cells at W = 5 and the function is neither padded nor cut. W = 5 also keeps the
design below the about 110,000 synthesized cells that one sign-off run fits on
the build machine. The block then has 31 macros (26 checkpoint and 5 log
macros), a 320-entry rename log, and a throughput target of 5 micro-ops per
cycle.

These counts were taken while the rename datapath was still being completed,
so they move with the RTL; the count at RTL freeze is the one that fixes the
outline.
