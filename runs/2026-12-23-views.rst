Hand-off views of the frozen layout
===================================

The views were rebuilt from the routed layout of commit cfe7c95 (a copy of
its results, with every stamp unchanged, so nothing before the views ran
again), by ``make views`` and ``make check-views`` at commit b4996c5 with 4
threads. ``make views`` took 54 s: 10 s for the layout session, 3 to 4 s for
each of the six constraints sessions and 10 s for each Liberty session.
``make check-views`` took 3 min 33 s, most of it in the two netlist timing
runs of OpenSTA (191 s and 210 s).

Constraints
-----------

The earlier SDC view held func mode only, and every port delay in it still
named a reference register (2,328 lines with ``-reference_pin``), so it could
not stand alone. The view stage now writes each mode at each corner with the
register's arrival added in. The block timed with each of the six views
agrees with the block timed with the committed constraints at every port, to
0.001 ps, once the committed constraints' credit for clock reconvergence is
taken off. That credit is what a reference register inside the block earns
on the clock path that it shares with the launching register, and plain
numbers cannot hold it:

.. code-block:: text

   check_views: block func ss takes up to 31.1 ps of clock reconvergence credit at its ports (scan output setup at scan_out[6]), which plain numbers leave out
   check_views: block func ff takes up to 13.4 ps of clock reconvergence credit at its ports (register port output hold at rp_rdata[8]), which plain numbers leave out

Sign-off's port slack at the outputs is larger by that credit than what a top
level sees. Without it the worst output setup at SS is +25.1 ps
(``disp_uop[246]``, +41.4 ps with the credit).

A bare OpenSTA session with no environment, in an empty folder, read every
view on the netlist view without a warning. Given the committed func
constraints in place of a view (``--sdc constraints/hylia_drn_func.sdc``), the
check failed, as it must:

.. code-block:: text

   check_views: sdc func ss hylia_drn_func.sdc, 14 lines that are not plain SDC
     Error: hylia_drn_func.sdc, 6 couldn't read file "constraints/clocks.sdc": no such file or directory
   check_views: FAIL sdc view func ss scan output setup: +31.1 ps at scan_out[6], bound 5.0 ps
   check_views: FAIL, 22 failures, bound 5.0 ps

Liberty
-------

The first comparison of the Liberty view at a top level failed at every
output, by 10 to 30 ps in both setup and hold, with the model's cell given a
derate of 1.0. The model's clock-to-output arcs are written without the
block's derates (the late fall arc of ``fe_ready`` at zero slew and 10.97 fF,
interpolated by hand, is 605.2 ps, and the block's own late arrival 635.2 ps is 1.05 times that),
while its setup and hold arcs hold them. With the constraints' 5% derates
kept on the model's cell delays, every port but three agrees within 2.5 ps.

.. list-table:: Worst difference of one port in each group, Liberty view against the block
   :header-rows: 1

   * - Corner
     - Outputs, derate 1.0 on the model
     - Outputs, 5% derates kept
     - Inputs
   * - SS
     - +21.3 to +34.4 ps
     - -2.5 to +1.4 ps
     - -1.8 to +1.4 ps
   * - FF
     - +9.5 to +20.0 ps
     - -2.4 to +1.5 ps
     - -1.9 to +1.5 ps

The three others are explained in the script with a bound of 300 ps. The
resets and ``scan_in[0]``, whose first flop is ``u_regport.rdata_q[4]`` in the
``rp_clk`` domain, end under a maximum delay that ignores clock latency, and
the model's setup arc holds the capture register's insertion delay:

.. code-block:: text

   explained: rp_rst_n setup +117.9 ps, max delay without clock latency (up to 300 ps)
   explained: rst_n setup +251.7 ps, max delay without clock latency (up to 300 ps)
   explained: scan_in[0] setup +117.4 ps, max delay without clock latency into the register port (up to 300 ps)
   check_views: PASS, 0 failures, bound 5.0 ps

A Liberty view written without parasitics, put in place of the SS view,
failed the check at every port group (up to 381 ps at ``scan_out[7]``). An
abstract with ``fe_group[1]`` and ``fe_group[2]`` swapped failed the pin
check. A Liberty view written with the driving cells in place came out the
same as the view, byte for byte, and one written for FF with both corners
loaded differed only in its minimum period (850.96 ps for 571.00 ps).

Findings
--------

- The layout tool reads the redirect inputs at SS in func mode as missed by
  0.4 ps (``rdr_valid``, -0.35 ps), and OpenSTA reads the same netlist,
  parasitics and constraints as +4.7 ps. The two timers differ at
  ``AO332x1`` (43.15 against 38.07 ps for one arc) and ``OA332x1``, so the
  netlist comparison differs from the block by up to 5.1 ps in setup at
  ``rdr_valid`` and 7.8 ps in hold at ``rp_we``. It is reported, not judged.
  Sign-off times with OpenSTA.
- On the south edge the M5 and M7 pins stand on tracks of their own, so the
  bits of a bus do not lie strictly in index order: 186 of 559 steps between
  ``disp_uop`` bits, and 33 of 95 between ``cmt_free`` bits, go west, by up to
  1.24 um, and 95 pairs of neighbours share a layer. The integration notes
  send you to the pin list for the order.

Not checked
-----------

The Liberty view covers func mode alone, so shift and bist are not compared
at a top level. The netlist in OpenSTA was timed in func mode only, while
the shift and bist views were read there without parasitics. The GDS copy
was not opened. The IR figures of the integration notes wait for the final
grid and bump array.
