March test and idle power on the routed netlist
===============================================

These runs take the hand-off netlist of the current routed layout, which the
flow of commit 6d3b41f builds (its flow inputs are unchanged since cfe7c95, so
it is the layout of ``2026-12-23-routed-frozen``). The layout was rebuilt from
synthesis in a build folder of its own, and the netlist, the final DEF and the
SPEF came out byte for byte equal to the current layout's (netlist sha256
136db434c63e...). Both checks take the layout as make variables, so you can
rerun them on a later layout with one command:

.. code-block:: sh

   make check-march-netlist check-idle-power CHECK_DEF=build/hylia_drn/results/10_final.def \
     CHECK_NETLIST=build/hylia_drn/results/views/hylia_drn.v CHECK_SPEF=build/hylia_drn/results/views/hylia_drn.spef

Naming the views netlist lets make bring the layout up to date first, which
takes about 6 minutes from synthesis on 4 threads when the build folder is
empty.

March test
----------

``check-march-netlist`` runs ``tests/march/march_tb.sv`` on the netlist with
the kit's cell models in four states, from an unknown start and without
delays. The testbench releases both resets, checks ``ID`` and an idle
``BIST_STATUS``, writes 1 to ``BIST_CTRL``, waits for ``bist_done`` and reads
``BIST_STATUS``, ``BIST_FAIL0`` and ``BIST_FAIL1``. The core ports are held
quiet, so the core is empty when the test starts. It watches ``bist_done``
and ``bist_fail`` in every ``rp_clk`` cycle after the register port's reset
has acted.

The check runs the testbench twice. The clean run passes only if all 31
macros read pass, ``BIST_STATUS`` reads done alone, ``bist_fail`` stays low
and is never unknown, and the march ends within 1,000 core cycles. The second
run sets bit 13 of macro 28 (``g_log_ram[2]``) stuck at 1 in the macro model,
through the bench's ``hy_bench_pkg`` variables, so the netlist is the same in
both runs. It passes only if exactly macro 28 reads fail, ``BIST_STATUS``
reads done and fail, and ``bist_fail`` rises with ``bist_done``. Make
variables ``MARCH_STUCK_MACRO``, ``MARCH_STUCK_BIT`` and ``MARCH_STUCK_VALUE``
choose the fault.

.. code-block:: text

   march_netlist: clean run, 31 of 31 macros pass, 0 fail, bist_fail 0, march 671 core cycles (limit 1000)
   march_netlist: PASS clean
   march_netlist: stuck run, 30 of 31 macros pass, 1 fail, bist_fail 1, march 671 core cycles (limit 1000)
   march_netlist: PASS stuck
   march_netlist: PASS, 31 of 31 macros pass clean in 671 core cycles (limit 1000), macro 28 alone fails with bit 13 stuck at 1

.. list-table:: Status read back, by macro
   :header-rows: 1

   * - Macros
     - Instances
     - Clean run
     - Stuck bit in macro 28
   * - 0 to 25
     - ``g_ckpt_ram[0]`` to ``g_ckpt_ram[25]``
     - pass
     - pass
   * - 26
     - ``g_log_ram[0]``
     - pass
     - pass
   * - 27
     - ``g_log_ram[1]``
     - pass
     - pass
   * - 28
     - ``g_log_ram[2]``
     - pass
     - fail
   * - 29
     - ``g_log_ram[3]``
     - pass
     - pass
   * - 30
     - ``g_log_ram[4]``
     - pass
     - pass
   * - ``BIST_STATUS``
     -
     - 0x0000_0002 (done)
     - 0x0000_0006 (done, fail)
   * - ``BIST_FAIL0``, ``BIST_FAIL1``
     -
     - 0x0000_0000, 0x0000_0000
     - 0x1000_0000, 0x0000_0000

The logs list every macro on a line of its own. The march takes 671 core
cycles from the ``rp_ack`` of the starting write to the first core edge that
sees ``bist_done``, against the limit of 1,000. The RTL gives 671 cycles with
the same testbench, and the top-level testbench gives 670 and 671 for its
starts at other phases of ``rp_clk``.

Each run takes about 1 s, so the whole check takes 4 s once the cell models
are copied.

The first version of the testbench counted 683 cycles. Its pin watcher and
its access task both woke at the falling edge of ``rp_clk``, and the task
read the acknowledge time before the watcher had stored it, so the count
started at the status read before the write. The task now keeps that time
itself.

The check was seen to fail on these inputs:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - the stuck bit given to the clean run (``MARCH_CLEAN_FAULT``)
     - FAIL clean: fail flags, ``BIST_STATUS`` and ``bist_fail`` differ
   * - bit 13 stuck in macro 27 while macro 28 is expected
     - FAIL stuck: fail flags 0x0800_0000, expected 0x1000_0000
   * - bit 28 named, which the macro has not
     - FAIL stuck: no bit 28 to make stuck, and no macro fails
   * - a copy of the netlist with ``ce_in`` of macro 5 tied low
     - FAIL clean: macro 5 reads unknown, and so do ``bist_fail`` and ``fail``

What the netlist run leaves out
-------------------------------

The cell models run without timing (``SIM_GATES``), and no SDF is read, so the
run checks the function of the routed netlist and not its delays. Setup and
hold of the macro pins and of the crossings between ``clk`` and ``rp_clk``
are left to static timing. The macros are the behavioural model of the
testbench, not the memory itself. One stuck bit in one macro was tried, stuck
at 1 only. The core ports stay quiet, so a start with micro-ops in flight, a
refusal, a reset during the test and the noise checks of the top-level
testbench's ``bist`` run are covered on the RTL only. ``scan_en`` is low
throughout. The limit of 1,000 cycles was never seen to fail, because no input
makes the march longer without a change of the design.

Idle power
----------

``check-idle-power`` already read the routed netlist and its parasitics when
given them, and it printed both windows and both figures. It was only changed
to fail before its simulations, with a FAIL line, when ``CHECK_DEF`` or a named
``CHECK_SPEF`` is missing. Before, a missing SPEF ended the power step with a
read error and no result line.

The layout offers three parasitics files: the views' ``hylia_drn.spef``,
which the views step extracts from the final database, and
``8_route.spef`` and ``9_eco.spef`` from the route and ECO stages. The run
uses the views' SPEF, which belongs to the same database as the netlist. No
sign-off parasitics were in the layout's build folder.

The bench's workload run gives the windows. The workload window is the
sustained stretch at 5.000 micro-ops per cycle, and the idle window follows
it once the core has drained. Both windows are simulated on the netlist from a
random start state, and their activity is moved onto the cells' pins.

.. list-table:: Standard-cell power at TT, routed netlist with the views' SPEF
   :header-rows: 1

   * - Window
     - Span (ns)
     - Length
     - Sequential (mW)
     - Combinational (mW)
     - Clock (mW)
     - Standard cells (mW)
   * - sustained workload
     - 138.713 to 1,840.713
     - 2,000 cycles
     - 14.927
     - 19.456
     - 8.756
     - 43.139
   * - idle
     - 2,227.918 to 4,015.018
     - 2,100 cycles
     - 0.441
     - 1.471
     - 1.919
     - 3.829

.. code-block:: text

   idle_power: workload 526521 pins annotated, 10 not (100.0%)
   idle_power: idle     526521 pins annotated, 10 not (100.0%)
   FIGURE idle_power_ratio 8.88
   idle_power: 8.88% (idle 3.829 mW over workload 43.139 mW, limit 15%)
   idle_power: PASS

The ratio is 8.88% against the limit of 15%, the same as on the layout of
cfe7c95, because the layout is the same. The check took 12 minutes, 4 for the
three simulations and 8 for the power step.

The check was seen to fail twice. With the two activity files swapped, the
power step gave 1126.51% and failed on the limit. With a SPEF name that does
not exist, it failed at once with ``idle_power: FAIL, no file ...``.

Closure has not gated the macro clocks in this layout. The clock tree step
takes the 31 macro clock pins off ``clk`` and drives each from a buffer of its
own (``clkmacro_buffer_0`` to ``clkmacro_buffer_30``) on the ungated top of
the tree. The macros therefore draw 102.4 mW in the workload window and
102.0 mW in the idle window by their Liberty view, and that power is left out
of the ratio. The 31 buffers are standard cells in the clock group, so they
draw in the idle window too. Their share of its 1.919 mW was not reported.
