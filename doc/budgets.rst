Slice outline and port budgets
==============================

The slice is hardened once and placed four times at the top, so its outline and its port budgets
follow from the top's floorplan. This note derives both. The budgets and their ports stand in
``constraints/vcat_slice_budgets.tcl``, which the slice's port SDC sources, and the slice's sign-off
configuration repeats its bars.

Outline
-------

The slice core is sized from the synthesized netlist at about 64% utilization. We count the cells
as they will be placed, not as synthesis writes them:

* every flip-flop at the area of its mux-D twin, since the scan swap follows the floorplan,
* 15% on top of the cells for the clock tree, hold cells and repair buffers,
* the seven macros at their full size.

The core area is that sum over 0.64. Its shape comes from the top: four slices stacked under the
north strip, with the west and east strips beside them, make a die 1.1 times as tall as wide.
With the slice's die width ``w + 2m`` and height ``A / w + 2m`` (core area ``A``, margin ``m``),

    4 (A / w + 2m) + h = 1.1 (w + 2m + e)

where ``e`` = 500 um is the width that the strips, their gaps and the top's margins add, and ``h`` =
470 um the height that the north strip, the channels and the margins add. We solve for the core
width ``w`` and round both sides up to the site and row grid (0.48 um and 3.78 um).

Until RTL freeze the floorplan script solved this on every run from the synthesized netlist. The
first full pass then routed the slice at 62.8%, because its tree, hold and repair cells came to
11.9% of the scan netlist, not the 15% allowed. At RTL freeze the outline was fixed from that
routed slice instead (``core_size`` in ``flow/vcat_slice.tcl``):

.. list-table:: Outline fixed at RTL freeze, from the routed slice of the first full pass
   :header-rows: 1

   * - item
     - value
   * - routed standard cells (scan, tree, hold and repair included; fill aside)
     - 2.231 mm2
   * - macros
     - 0.891 mm2
   * - core area at 64%
     - 4.878 mm2
   * - core width ``w`` from the equation above
     - 4188.08 um, on the site grid 4188.48 um
   * - core height ``A / w``
     - 1164.78 um, on the row grid 1168.02 um (309 rows)
   * - slice die, with the margins of 4.8 um and 7.56 um
     - 4198.08 x 1183.14 um
   * - utilization of that core by the first pass's routed cells and macros
     - 63.8%

The top's die follows from the slice's, the strips and the ratio of 1.1 (``flow/floorplan_top.tcl``
prints it in its ``OUTLINE`` line), and the channels between slices stay at 20 um.

The macro rows need 2.9 mm of the core's width and two rows of 219.77 um of its height, so the
outline leaves a band of about 730 um between the rows and about 1.3 mm of full height at the east
end for the corner turn, the rotation and the egress.

Port budgets
------------

A budget is the part of the cycle that the top takes outside the slice, counted from the mean clock
arrival at the registers. The slice gets the rest. Each figure below is the slow corner's, with the
5% derate.

* A register in the top's west or east strip lies within 200 um of the slice's edge. Its
  clock-to-output (about 0.45 ns for sg13g2_sdfrbpq_1 at 20 fF), one port buffer (0.2 ns) and the
  short wire come to about 0.75 ns. An output needs the far register's setup (0.3 ns) and the same
  wire and buffer. We give both directions 1.5 ns, which leaves room for one repeater and the skew
  between the two trees.
* In hold, a mission input may change up to 0.2 ns before the slice's mean register clock (its
  minimum input delay is -0.2 ns), and an output changes no earlier than that clock. The scan
  inputs keep a minimum of 0, since the slice's flow repairs hold in its mission mode only, where
  they are cut. The strips' registers
  are balanced to the slice's at the slow corner, and their pad buffers speed up more than the
  slice's tree at the fast corner, so there they are clocked up to 0.3 ns early. Delay on the top's
  side costs 2.3 times as much at the slow corner and eats the setup budget of the same pin, while
  the slice's own paths from its inputs have several nanoseconds of setup slack, so the slice
  takes that part of the hold window.
* The configuration, page-switch and BIST signals pass a relay register for each slice
  (``u_slice_relay0`` to ``u_slice_relay3``), meant to stand in the west strip beside the slice's
  pins. The long route down from the north strip, about 4 mm to ``u_slice0``, then lies between two
  registers of the top and has a whole cycle, so at the slice's pins these signals are station
  signals and take the same 1.5 ns.
* ``core_rst_n`` reaches the slice straight from the top's port and is released by the slice's own
  synchronizer (``u_rst_sync``) beside its west edge. The port has no input delay, only a bound on
  the way to that synchronizer: 2.0 ns in ``func`` and ``bist``. The top bounds the release from its
  north-edge pin to every synchronizer at 10 ns (``constraints/vcat_sink_ports.sdc``), so the slice's
  2.0 ns leaves 8.0 ns for the route down the west strip to the slice's pin, about 4.8 mm to
  ``u_slice0``. In ``shift`` the synchronizer passes the port through to every register, and the
  slice's bound is 10 ns, against the top's 20 ns from the pin to every register of the block, which
  leaves 10 ns for the same route. All of these lie far inside the minimum reset of 200 ns.
* The scan ports pass from the top's north-edge ports, with their own 8 ns, down the same route
  to the slice's west edge. That route is up to 4.8 mm long (to ``u_slice0``), the flow's mission
  mode does not time it, and the top's hold repair puts delay on it at the fast corner, so it took
  up to 9.3 ns at the top (``runs/slice_budgets.rst``). The slice's scan budget in shift is
  therefore 20 ns of the 40 ns period, 12 ns for that route. ``scan_en`` takes 20 ns as well. The
  slice's own scan paths leave over 11 ns of slack at that budget (its shift mode on the routed
  slice: 11.8 ns from ``scan_en``, 15.0 ns from ``scan_in``, 14.6 ns to ``scan_out``). An earlier
  derivation gave 10 ns, which counted only 2 ns for the route.

.. list-table:: Slice port budgets against ``core_clk``
   :header-rows: 1

   * - ports
     - edge
     - input
     - output
     - modes
   * - ``al_*``
     - west
     - 1.5 ns
     - 1.5 ns
     - all
   * - ``df_*``
     - east
     - 1.5 ns
     - 1.5 ns
     - all
   * - ``cfg_*``, ``lcas_*``, ``mframe``, ``page``, ``bist_*``, ``slice_idle``
     - west
     - 1.5 ns
     - 1.5 ns
     - all (``bist_active`` is held at 1 in ``bist``)
   * - ``core_rst_n``
     - west
     - bound of 2.0 ns to ``u_rst_sync``
     -
     - ``func``, ``bist`` (10 ns to every register in ``shift``)
   * - ``scan_in*``, ``scan_out*``
     - west
     - 20 ns
     - 20 ns
     - ``shift``, and cut in ``func`` and ``bist``, where ``scan_en`` is held low
   * - ``scan_en``
     - west
     - 20 ns
     -
     - ``shift``

Every input is driven by sg13g2_buf_4 and every output loads 10 fF, as at the top.

Clock latency
-------------

The budgets count from the mean clock arrival at the slice's own registers, which the slice's timing
views place 2.11 ns after its clock pin at the slow corner, 1.48 ns at the typical and 1.11 ns at
the fast one (``max_clock_tree_path`` at the smallest slew, views of the routed slice of commit
8e632d0). That figure runs to the latest register, and the mean lies about 0.1 ns earlier (2.01 ns
slow, 1.01 ns fast, measured on the slice's own layout). The top's clock trunk clocks each slice's
pin ahead of the strips' registers by the view's figure and a lag of 0.2 ns (``strip_clock_lag``),
so on the routed top the strips' registers are clocked after the slice's mean by about 0.3 to 0.6
ns at the slow corner and come close to it at the fast one. The outputs into the strips gain that
time at the slow corner, where the enable trees behind ``al_ready`` and ``df_ready`` need it, and
the inputs from the strips have room to spare there (``runs/slice_budgets.rst``).

Check against the top
---------------------

``make check-budgets`` measures what the routed top leaves each slice. It reads the top's final
layout with its extracted parasitics and the slices' timing views, one session for each mode and
corner, and judges every signal pin of ``u_slice0`` to ``u_slice3`` against the budget that
``constraints/vcat_slice_budgets.tcl`` gives its port. The slice's port SDC sources the same file,
so the numbers and the port lists stand only there.

The reference is the slice's mean register clock, since the slice's constraints count from there
(``at_mean_arrival``). A session on the slice's own final layout measures the mean latency from its
clock port to its registers in each mode and corner. The top adds it to the clock arrival at the
slice's ``core_clk`` pin, midway between early and late. The view's ``max_clock_tree_path`` then
corrects the latency for the slew at that pin. The view's own figure runs to the latest register
and lies about 0.1 ns above the mean at both corners (2.11 against 2.01 ns slow, 1.11 against
1.01 ns fast), so it is not used alone.

With ``T`` the period, ``R`` the reference, and the slice's own uncertainties (0.25 ns setup and
0.05 ns hold, read from its mode SDC), the check counts:

* setup at the slow corner, for an input: latest arrival at the pin less ``R``, within the budget;
* setup for an output: ``T + R - 0.25 - required``, where required is the top's latest required time
  at the pin. The slice's ``set_output_delay -max`` takes the budget and its own uncertainty off the
  same cycle, so the top's uncertainty, already inside required, is not counted again;
* hold at the fast corner, for an input: earliest arrival less ``R``, at least the slice's minimum
  input delay (-0.2 ns, 0 for the scan inputs);
* hold for an output: ``R + 0.05 - required``, at least 0, where required is the top's earliest
  required time at the pin. This is the slice's ``set_output_delay -min 0``.

Required times come from the top's own analysis with its derates and reconvergence credit. The
release of ``core_rst_n`` is unclocked and counts from the top's port. Its arrival at the slice pin
plus the slice's own bound (2.0 ns in ``func`` and ``bist``, 10 ns in ``shift``)
must fit in the top's bound (10 ns, 20 ns in ``shift``). It has no hold check.

A pin without a timed path is listed with its reason and counted: the scan ports in ``func`` and
``bist``, which the slice's SDC cuts, pins held by case analysis or a tie (``scan_en`` outside
``shift``, ``test_mode``), and the reset in hold. Any other pin with a budget and no path, a pattern
that matches no pin of the view, or a session that stops fails the check. Each session writes
``build/vcat_sink/checks/budgets/MODE_CORNER.rpt`` with every pin's figure. The summary prints the
worst pin of each slice and ends in ``BUDGETS PASS`` or ``BUDGETS FAIL: N pins over``, with each pin
counted once. ``make check-budgets-test`` runs the check on two cases in ``tests/cases/budgets``
(a station budget of 0.3 ns, and a port list with a pin that the slice lacks) and passes only when
both fail as expected.

The top's repair is timed against budget views of the slice (``scripts/budget_view``, made from
the slice's timing views by ``flow/budgets.mk``), in which each budgeted pin's arcs are replaced by
its budget counted from the same reference. The scan pins keep the view's own arcs there, with one
exception: a scan input's hold is held to the reference itself (its minimum input delay of 0),
since the mission repair never times the scan pins and the top's shift-mode repair
(``flow/eco_scan.tcl``) then repairs their hold against the view. Before that change a scan input
of ``u_slice3`` stood 0.035 ns under its hold budget in ``shift`` in the build of commit b53f22c
(0.054 ns in the rebuild described in ``runs/top_antenna.rst``), and none after it.

Results
~~~~~~~

The runs that brought the top within every budget, with the worst pins before and after, are in
``runs/slice_budgets.rst``. ``bist_active`` is held by case analysis inside the slice in ``bist``,
but the top's case analysis on the sequencer's register does not reach the slice pin, so the pin
has a path at the top. The check times it there against the control budget, which the slice itself
does not ask for.
