Slice port budgets at the top
=============================

Each slice signs off against its port budgets (``doc/budgets.rst``), so the top must keep within
them at every pin of ``u_slice0`` to ``u_slice3``. ``make check-budgets`` measures that on the top's
final layout with its extracted parasitics, setup at the slow corner and hold against 0 at the fast
one, in all three modes. Its first run, on the build of commit 8e632d0, found 481 pins over.

Before
------

.. list-table:: Worst pin of each slice, build of commit 8e632d0
   :header-rows: 1

   * - slice
     - setup, ``func`` and ``bist``
     - setup, ``shift``
     - hold, every mode
   * - ``u_slice0``
     - ``bist_fail[3]`` 3.24 ns of 1.5
     - ``scan_en`` 16.78 ns of 10
     - ``cfg_wdata[2]`` -0.030 ns
   * - ``u_slice1``
     - ``cfg_rdata[20]`` 3.43 ns of 1.5
     - ``scan_en`` 14.31 ns of 10
     - ``cfg_wdata[15]`` -0.027 ns
   * - ``u_slice2``
     - ``al_ready`` 2.72 ns of 1.5
     - ``scan_en`` 14.86 ns of 10
     - ``cfg_wdata[26]`` -0.002 ns
   * - ``u_slice3``
     - ``al_ready`` 2.64 ns of 1.5
     - ``scan_en`` 14.15 ns of 10
     - ``cfg_wdata[0]`` -0.065 ns

We read the worst paths of each kind and found four causes.

* The relay, station and output buffer cells had no place of their own. ``u_slice_relay0``'s
  registers spread from 0.93 to 3.39 mm up the west strip, ``u_in_station1``'s up to 0.6 mm above
  its slice, so the slices' outputs (``cfg_rdata``, ``bist_fail``, ``al_ready``) reached their
  capturing registers through chains of sg13g2_buf_1 repair buffers.
* The top's repair never saw a budget. The slice's timing view times a path into a pin against the
  slice's own logic behind it, which is much shorter than the budget assumes, so the top reported
  1.5 ns of slack on ``df_ready`` while it used 2.2 ns of a 1.5 ns budget. ``df_ready`` came from
  ``slice_ready`` at the sixth level of that register's 146-load enable tree, and ``al_ready``
  drives the west station's load enable, a tree of about 130 loads.
* The strips' registers are balanced to the slice's registers at the slow corner by pad buffers,
  which speed up more than the slice's tree at the fast corner. There they were clocked up to
  0.29 ns before the slice's mean register clock, so inputs from the strips broke the hold budget.
* The scan ports stand on the north edge, up to 4.8 mm from the slices' scan pins, and the flow's
  mission mode does not time them. Their routes and the ``scan_en`` tree were built from weak
  repair buffers and carried hold delay, and took 6 to 9 ns against the 2 ns that the old scan
  budget of 10 ns left for them.

Fixes
-----

* Regions by query (``flow/floorplan_top.tcl``, ``SLICE NEIGHBOURS``). Each slice's stations and
  relay stand in the west strip, and its output buffer in the east strip, over the span of the slice
  pins that their registers reach, grown to the height their cells need at half density. The gates
  between their registers join the region whose cells alone they meet, since synthesis flattened
  the top and only registers keep a module name. Without that step the placer pushed those gates out
  of the fences and the first global route overflowed (1,504 nets across the west strip's edge).
* Budget views (``scripts/budget_view``, ``flow/budgets.mk``). The top's repair sessions (placement,
  tree, global route, routed repair) read each slice as a view in which every budgeted pin's arcs
  are its budget, from the slice's mean register clock at that corner: setup and hold for inputs,
  and for outputs the latest change at the slow corner and the earliest at the fast one. Reports,
  parasitics, hand-off views and sign-off read the slice's own views. A first version gave each
  corner only the arcs it judges, and the timer dropped the fast corner's hold arcs, since a cell
  must have the same arcs at every corner.
* Inputs on high-fanout nets (``flow/place.tcl``, ``HARDENED BLOCK INPUTS``). Where a net reaches
  a slice input and more than two other loads, the other loads move behind a buffer before repair,
  so the pin stays on its driver: ``df_ready`` on ``slice_ready``, ``al_valid`` on the station's
  valid, and ``scan_en`` at its port, whose tree to 4,300 top registers no longer carries the
  slices' pins.
* The strips' lag (``strip_clock_lag``, 0.2 ns in ``flow/vcat_sink.tcl``). The trunk balances the
  strips' registers 0.2 ns after the slice view's latest register, about 0.3 ns after the slice's
  mean register clock. Outputs into the strips (``al_ready`` into the station's enable tree) gain
  that time at the slow corner, and inputs from them need less hold delay at the fast one.
* The hold window. The strips' registers, balanced at the slow corner, come up to 0.3 ns early at
  the fast one, and every 0.1 ns of delay that the top adds there costs about 0.23 ns of the same
  pin's setup budget. With a hold budget of 0 at the slice's inputs no setting closed both sides:
  a hold margin of 0.25 ns pushed 59 inputs over their setup budget, 0.1 ns left 9 pins over, and
  0.05 ns met the budgets but left the top's own output ports 0.002 ns short in flat timing, whose
  mean arrival over both levels comes later. The slice's paths from its inputs have several
  nanoseconds of setup slack, so the slice now takes 0.2 ns of the window: its minimum input delay
  is -0.2 ns (``constraints/vcat_slice_budgets.tcl``), and its own hold repair pads its inputs. The
  top keeps its hold margin of 0.25 ns for its ports, and the budget views ease the slices' hold
  checks by 0.1 ns, so the top aims 0.15 ns past each slice's hold budget.
* The scan budget of the slice is 20 ns, not 10 (``doc/budgets.rst``). The routes from the north
  edge need up to 9.3 ns at global route, and the slice's own scan paths keep over 11 ns of slack
  at 20 ns.
* ``eco_scan`` repairs every hold miss of ``shift`` except those into and out of the slices, and
  the flow check reads the top at that stage. With a lower hold margin a station input from a west
  port missed hold in ``shift`` by 0.03 ns, since shift counts the ports from a later mean arrival
  than ``func``.

Tried and dropped: a slew limit of 0.4 ns on every net in the flow's sessions. It brought the
worst scan route to 6.4 ns, but the repair then rebuilt the reset tree as chains of up to 55 buffers
in a row, and the reset's recovery at ``u_core_bridge`` failed by 0.68 ns. Splitting the pins of
``core_clk`` and the test and reset nets is left out, after the first version buffered the clock
net to ``u_slice3``.

After
-----

The last run rebuilt both levels from synthesis at four threads on the tree that commit
6175ccf holds. ``make check-budgets`` ends in ``BUDGETS PASS``. Every pin keeps at least
0.117 ns of its setup budget and 0.217 ns of its hold budget, in every mode. The 0.2 ns aim is met
in hold but not everywhere in setup: ``df_ready`` and ``al_ready`` keep 0.12 to 0.17 ns, since the
enable trees of ``slice_ready`` and of the west station's load enable stand behind them. Flat timing
of both levels on the flow's parasitics passes in all three modes (setup +0.514 ns, hold +0.100 ns
at worst), and the flow check passes on the top (setup +0.43 ns, hold +0.25 ns).

.. list-table:: Worst pin of each slice after, every mode
   :header-rows: 1

   * - slice
     - setup, slow corner
     - hold, fast corner (margin)
   * - ``u_slice0``
     - ``df_ready`` 1.364 ns of 1.5
     - ``cfg_rdata[4]`` 0.220 ns
   * - ``u_slice1``
     - ``df_ready`` 1.373 ns of 1.5
     - ``cfg_rdata[9]`` 0.223 ns
   * - ``u_slice2``
     - ``al_ready`` 1.383 ns of 1.5
     - ``al_ready`` 0.217 ns
   * - ``u_slice3``
     - ``df_ready`` 1.328 ns of 1.5
     - ``al_data[4]`` 0.022 ns after the reference, 0.222 ns inside -0.2 ns

The scan pins take at most 16.1 ns of their 20 ns in ``shift`` (``scan_en`` of ``u_slice2``), and
the reset release reaches ``u_slice0`` in 4.9 ns of its 8 ns. Not counted: 120 scan ports in ``func``
and ``bist``, which the slice's SDC cuts there, and ``scan_en`` and ``test_mode`` where they are
held.

.. list-table:: Runs of the top, slice budgets
   :header-rows: 1

   * - run
     - change
     - pins over (setup func, hold fast, setup shift)
     - worst setup margin, func
   * - build of 8e632d0
     - none
     - 101, 285, 195 (481 pins)
     - -1.925 ns
   * - 1, global route
     - regions
     - 22, 243, 117
     - -1.850 ns
   * - 2, global route
     - budget views, one check a corner
     - 2, 524, 98
     - -0.178 ns
   * - 3, global route
     - both checks at each corner
     - 8, 26, 102
     - -0.181 ns
   * - 3, final
     - the same, routed
     - 59, 0, 151
     - -0.207 ns
   * - 4, final
     - hold margin 0.1 ns, slew limit 0.4 ns
     - 2, 0, 88 (reset recovery -0.68 ns)
     - -0.080 ns
   * - 5, final
     - scan budget 20 ns, no slew limit, reset bound in the view, lag 0.2 ns
     - 9 pins
     - -0.028 ns
   * - 6, final
     - lag 0.1 ns, block inputs split, ``scan_en`` left out
     - 5 pins
     - -0.025 ns
   * - 7, final
     - ``scan_en`` split, hold margin 0.05 ns
     - none
     - +0.013 ns (shift hold of a station input -0.03 ns)
   * - 8, final
     - hold margin 0.1 ns
     - 9 pins
     - -0.023 ns
   * - 9, final
     - slice input hold budget -0.2 ns, hold margin 0.25 ns with the views eased by 0.1 ns, lag 0.2 ns
     - none
     - +0.117 ns

Later, with the strip straps
----------------------------

The second set of TopMetal1 straps in the west and east strips (``runs/current_density_top.rst``)
moved the strips' cells and routes, and the release run of 1.0 (``runs/release.rst``) keeps less
in hand. ``make check-budgets`` still passes, with 0.051 to 0.110 ns of setup budget left at
``df_ready`` of each slice and 0.059 ns of hold at ``u_slice3`` ``scan_in[0]`` in ``shift``, the
worst of every mode.

In that layout the clock trunk's branches had come apart after the balance. With the trunk
balanced on estimates from the extraction rules and its cells held in place
(``runs/top_clock_skew.rst``), every pin keeps at least 0.141 ns of its setup budget and 0.088 ns
of its hold budget.

Release 1.1
-----------

With the release 1.1 slice, the build of commit b53f22c left 5 pins over their budgets, and the
fixes of the antenna diodes and of the scan inputs' hold (``runs/top_antenna.rst``,
``doc/budgets.rst``) left one: ``u_slice0`` ``df_ready``, 0.047 ns over its setup budget.

Its path in that layout, at the slow corner on the flow's parasitics::

  u_out_buffer0.slice_ready$_DFF_PP0_/CLK   4.615 (clock)
  .../Q  sg13g2_sdfrbpq_1                   0.440
  _12367_ buf_2 -> _12368_ buf_8 -> _12369_ buf_16 (0.250 pF) -> u_slice0/df_ready   5.548

Two causes stood behind it:

* The register ``slice_ready`` drives the slice's pin, ``take`` and the load enable of the 145
  station registers of ``out_buffer``. The top's repair made a buffer tree of that net and left
  the slice's pin at the end of a chain of three to four buffers, with the enables on side
  branches.
* Inside the slice, the pin's own buffer stood 1,492 um of wire from the port (timing-driven
  placement had drawn it towards its loads), so the pin's view showed 0.243 pF. Other inputs were
  the same: ``scan_in[14]`` 1,474 um, ``scan_in[11]`` 947 um, ``al_data[90]`` 436 um.

The fixes:

* ``rtl/out_buffer.sv`` has a second register, ``station_load``, with the same next state and
  reset as ``slice_ready``, for the station's enables; ``slice_ready`` then drives the pin and
  ``take`` alone. An assertion holds the two equal in every cycle out of reset. On a version whose
  copy leaves ``take`` out of its next state, the locked bench failed 2 of its 16 runs on that
  assertion (``test=backpressure,seed=3`` and ``test=lcas,seed=4``:
  ``out_buffer.sv:111: Assertion failed in vcat_sink_tb.dut.u_out_buffer1``); the bench then passes
  on the design itself.
* ``flow/place.tcl``, where ``hold_port_buffers`` is set (the slice), moves each input port's buffer
  back beside its port after timing-driven placement and repairs the nets again. 215 buffers
  moved. On the rebuilt slice the longest wire from an input port to its buffer is 24 um
  (``scan_en``, 554 um, has three loads and is left as it was; its budget is 20 ns). Sign-off's
  slack and electrical checks on that slice (``--only slack,electrical``): setup +0.071 ns, hold
  +0.052 ns, against +0.074 ns and +0.078 ns before; both passed.

``make check-budgets`` on the rebuild of the slice (from its placement) and of the top with both
fixes: ``BUDGETS PASS``. The worst pins:

.. list-table::
   :header-rows: 1

   * - slice
     - setup, slow corner (margin)
     - hold, fast corner (margin)
   * - ``u_slice0``
     - ``cfg_wdata[3]`` 0.217 ns
     - ``df_data1[2]`` 0.180 ns
   * - ``u_slice1``
     - ``df_data1[50]`` 0.247 ns
     - ``df_data0[36]`` 0.174 ns
   * - ``u_slice2``
     - ``df_data1[31]`` 0.259 ns
     - ``df_data1[56]`` 0.182 ns
   * - ``u_slice3``
     - ``df_data0[37]`` 0.211 ns
     - ``scan_out[14]`` 0.149 ns, in ``shift``

An intermediate build with the slice's port buffers moved but without the second register read
``u_slice0`` ``df_ready`` 0.169 ns over: the pin's smaller load let the repair use smaller buffers
in the same chain, and the top's clock reached that slice 0.1 ns earlier in that layout.
