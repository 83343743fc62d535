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

where ``e`` = 500 um is the width that the strips, their gaps and the top's margins add, and ``h`` = 470 um the
height that the north strip, the channels and the margins add. We solve for the core width ``w``
and round both sides to the site and row grid. The floorplan script does this on every run and
prints the result in its ``OUTLINE`` line, so the outline follows the RTL until it is frozen.

.. list-table:: Outline from the latest netlist
   :header-rows: 1

   * - item
     - value
   * - cells, with scan twins
     - 2.04 mm2 (23,177 flip-flops)
   * - macros
     - 0.89 mm2
   * - core area at 64%
     - 5.06 mm2
   * - slice core
     - 4263.4 x 1186.9 um
   * - top die
     - 4773.6 x 5254.2 um, north strip 306 um

The macro rows need 2.9 mm of the core's width and two rows of 219.77 um of its height, so the
outline leaves a band of about 750 um between the rows and about 1.3 mm of full height at the east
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
* The configuration, page-switch and BIST signals come from the north strip. The farthest pins,
  those of ``u_slice0``, lie about 4 mm below it along the west strip. A repeated route on Metal3
  to Metal5 takes about 0.5 ns a millimetre at the slow corner, so the far end sees about 2.0 ns of
  wire on top of 0.45 ns of clock-to-output, 2.6 ns with the derate. The budget is 3.0 ns both ways.
  The slice's ``core_rst_n`` comes from the top's reset synchronizer in the same strip and takes
  the same budget.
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
     - 3.0 ns
     - 3.0 ns
     - all (``bist_active`` is held at 1 in ``bist``)
   * - ``core_rst_n``
     - west
     - 3.0 ns
     -
     - all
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

Check against the placed top
----------------------------

The placed top gives the arrival at each slice pin directly. On the latest placement the stations
met their budget (0.50 ns at ``u_slice0/al_data[0]``), and so did the north-strip signals into the
nearest slice (0.79 ns at ``u_slice3/cfg_wdata[0]``). Into ``u_slice0`` they arrived at 6.1 ns
(``cfg_wdata[0]``) and 6.2 ns (``core_rst_n``), because the top's repair left long unbuffered
stretches along the west strip. The 3.0 ns budget stands on the repeated route above. The top's
placement has to reach it, or those signals need a pipeline stage in the west strip.
