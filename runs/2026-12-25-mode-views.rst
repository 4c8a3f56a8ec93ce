Liberty views of every mode
===========================

The hand-off views held one Liberty file a corner, written from the func
constraints, so a top level had no timing model of shift or bist. The view
stage now writes six, ``hylia_drn_<mode>_<corner>.lib`` for func, shift and
bist at SS and FF, each in a session of its own with one mode's constraints
and one corner's libraries loaded, and names each library after its mode and
corner (``hylia_drn_shift_ff``). The cell stays ``hylia_drn``. The check
times each view at a top level with the SDC view of the same mode and
corner, and compares it port by port with the block timed with that mode's
own constraints.

The layout session (abstract, pin list, netlist and parasitics) has its own
target, ``make layout-views``, and its own stamp, which no longer holds the
constraints. A change of constraints then reruns the constraints and
Liberty sessions and leaves the netlist as it is.

Run
---

The views were written from a routed layout of the working tree at commit
9dd7092, built by ``make final`` in another build folder and copied into
``build/views``. It is not a release layout, and its ECO stage reported
-1.0 ps of setup at SS. Flow scripts of earlier stages had changed in the
working tree after that build began, so every make call was given
``-o build/views/results/10_final.odb -o build/views/results/10_final.gds``
to keep the copied layout. Both calls ran with 4 threads.

``make views`` took 1 min 42 s. A second run, after the netlist was deleted,
first ran ``make layout-views``, which ran the layout session alone in 9 s,
and then ``make views check-views``, which redid the 12 timing sessions and
the check in 4 min 43 s.

.. list-table:: Session times, first run and second run
   :header-rows: 1

   * - Session
     - SS
     - FF
   * - layout (both corners)
     - 10 s, 9 s
     -
   * - SDC, each mode
     - 4 s
     - 4 s
   * - Liberty func
     - 11 s, 11 s
     - 11 s, 11 s
   * - Liberty shift
     - 10 s, 9 s
     - 10 s, 10 s
   * - Liberty bist
     - 12 s, 10 s
     - 12 s, 10 s

Every Liberty session gave the same file in both runs. Each func and bist
session warned that the model leaves out path exceptions with ``-through``
or ``-to`` (LPN-0006), and the shift sessions, whose constraints have no
exceptions, did not.

Check
-----

.. code-block:: text

   check_views: liberty func ss hylia_drn_func_ss.lib, library hylia_drn_func_ss, cell hylia_drn
   check_views: liberty shift ss top level reads the shift constraints less 1 lines (current_design) that name the block's inside or its name
   check_views: liberty bist ss top level reads the bist constraints less 2 lines (current_design, set_case_analysis) that name the block's inside or its name
   check_views: block shift ss takes up to 35.9 ps of clock reconvergence credit at its ports (scan output hold at scan_out[5]), which plain numbers leave out
   check_views: PASS, 0 failures, bound 5.0 ps

.. list-table:: Each view against the block in its own mode, worst difference of one port in ps
   :header-rows: 1

   * - View
     - Inputs
     - Outputs
     - Worst slack of the view
   * - Liberty func SS
     - -2.4 to +2.1
     - -2.8 to +2.1
     - +21.0 setup, dispatch outputs
   * - Liberty func FF
     - -2.7 to +2.2
     - -2.8 to +2.3
     - +7.2 hold, north inputs
   * - Liberty shift SS
     - -2.4 to +2.1
     - -2.8 to +2.1
     - +27.8 hold, north inputs
   * - Liberty shift FF
     - -2.7 to +2.2
     - -2.8 to +2.3
     - +7.2 hold, north inputs
   * - Liberty bist SS
     - -2.4 to +2.1
     - -2.8 to +2.1
     - +21.0 setup, dispatch outputs
   * - Liberty bist FF
     - -2.7 to +2.2
     - -2.8 to +2.3
     - +7.2 hold, north inputs
   * - SDC, each mode and corner
     - 0.0
     - 0.0
     - as the block
   * - netlist func SS, reported only
     - -0.3 to +6.1
     - -0.4 to +0.4
     - +22.7 setup, dispatch outputs
   * - netlist func FF, reported only
     - -0.1 to +2.7
     - -0.1 to +0.2
     - +8.1 hold, north inputs

In func and bist the resets and ``scan_in[0]`` keep their explained setup
differences, up to 260.0 ps (``rst_n`` at SS). In shift no exception bounds
them, and they are timed against the clocks, so the explanations now apply
to func and bist only. In shift the three ports agree within 2.7 ps and are
judged with the rest (shift at FF):

.. code-block:: text

   reset          input  hold      2          +15.6          +14.2       -2.7  rp_rst_n
   reset          input  setup     2        +7881.6        +7882.1       +2.2  rp_rst_n
   scan           input  hold     16          +11.8          +11.2       -2.4  scan_in[0]

The func Liberty view, renamed to ``hylia_drn_shift_ss`` and put in place of
the shift view at SS, failed the check, because it has no hold arcs on the
resets:

.. code-block:: text

   check_views: FAIL liberty shift ss reset input hold: timed on one side only at 2 ports, rp_rst_n rst_n

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - Liberty views
     - ``hylia_drn_ss.lib``, ``hylia_drn_ff.lib``, func only
     - six, ``hylia_drn_<mode>_<corner>.lib``
   * - library names
     - ``hylia_drn_ss``, ``hylia_drn_ff``
     - ``hylia_drn_<mode>_<corner>``
   * - Liberty views checked at a top level
     - 2
     - 6
   * - netlist needs
     - every view session
     - ``make layout-views``, one session

Not checked
-----------

The func and bist views came out the same but for their library names, and
the block times its ports alike in the two modes. The check therefore
cannot tell a func view from a bist view, and only the library name and the
session's own log show which mode a file holds. No view has an arc on
``scan_en``, which every mode holds constant. The netlist in OpenSTA is
still timed in func mode only. The first try of the swapped-view test
stopped before any timing because the check was started by hand without the
environment that make exports, and it was run again with it.
``make equiv-routed`` still waits for ``views``. It was not changed, and
equivalence was not run. The layout is not a release layout, so no figure
here replaces one of the integration notes.
