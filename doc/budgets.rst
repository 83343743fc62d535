Slice outline and port budgets
==============================

The slice is hardened once and placed four times at the top, so its outline and its port budgets
follow from the top's floorplan. This note derives both. The numbers in the slice's SDC
(``constraints/vcat_slice_ports.sdc``) and in its sign-off configuration are the ones given here.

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
* The configuration, page-switch and BIST signals pass a relay register for each slice
  (``u_slice_relay0`` to ``u_slice_relay3``), meant to stand in the west strip beside the slice's
  pins. The long route down from the north strip, about 4 mm to ``u_slice0``, then lies between two
  registers of the top and has a whole cycle, so at the slice's pins these signals are station
  signals and take the same 1.5 ns.
* ``core_rst_n`` reaches the slice straight from the top's port and is released by the slice's own
  synchronizer (``u_rst_sync``) beside its west edge. The port has no input delay, only a bound on
  the way to that synchronizer: 2.0 ns in ``func`` and ``bist``, of which the top's port bound of
  5.0 ns leaves about 3 ns for the route down the west strip. In ``shift`` the synchronizer passes
  the port through to every register, and the bound is the scan budget below.
* The scan ports pass from the top's north-edge ports, with their own 8 ns, down the same route
  to the slice's west edge, so the slice's scan budget in shift is 10 ns of the 40 ns period.
  ``scan_en`` takes 10 ns as well.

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
     - 10 ns
     - 10 ns
     - ``shift``, and cut in ``func`` and ``bist``, where ``scan_en`` is held low
   * - ``scan_en``
     - west
     - 10 ns
     -
     - ``shift``

Every input is driven by sg13g2_buf_4 and every output loads 10 fF, as at the top.

Clock latency
-------------

The budgets count from the mean clock arrival at the slice's own registers, which the slice's timing
views place 2.11 ns after its clock pin at the slow corner, 1.41 ns at the typical and 0.99 ns at the
fast one (``max_clock_tree_path`` at the smallest slew, from the routed slice). The top's clock trunk
clocks each slice's pin that much ahead of the strips' registers, so that a station and the slice
registers behind it see the same edge at the slow corner. At the fast corner the strips' registers
come up to 0.21 ns early, since their balancing buffers speed up more than the slice's tree, and
hold repair at the top covers the difference.

Check against the top
---------------------

The top at global route gives the arrival at each slice pin directly. Counted from the slice's mean
register clock (its pin's clock arrival plus 2.11 ns), at the slow corner:

.. list-table:: Time taken outside ``u_slice0``
   :header-rows: 1

   * - pin
     - from
     - used
     - budget
   * - ``al_data[0]``, ``al_valid``
     - ``u_in_station0``
     - 0.43 ns, 0.48 ns
     - 1.5 ns
   * - ``cfg_valid``, ``bist_start``
     - ``u_slice_relay0``
     - 1.07 ns, 0.90 ns
     - 1.5 ns
   * - ``cfg_wdata[0]``
     - ``u_slice_relay0``
     - 1.51 ns
     - 1.5 ns
   * - ``df_ready``
     - ``u_out_buffer0``
     - 2.07 ns
     - 1.5 ns
   * - ``core_rst_n``
     - top port
     - 4.26 ns after the edge, within the top's 5.0 ns bound
     - bound

The top's own timing passes on both misses, with 4.54 ns of slack on ``cfg_wdata[0]`` and 1.54 ns
on ``df_ready``, because the slice's paths behind those pins are shorter than its budget assumes.
The budget is still the contract that the slice signs off against, so both must come back inside
it: the registers of ``u_slice_relay0`` spread up to 2.2 mm north of their slice's pins along the
west strip, and the 0.2 mm from ``u_out_buffer0.slice_ready`` to ``df_ready`` passes five repair
cells of the weakest size. Fencing each relay and out_buffer beside its slice, or a
bound on these nets at the top, is open.
