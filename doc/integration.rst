Integration notes
=================

``vcat_sink`` is one hard block for the chip. It holds four hardened slices (``vcat_slice``,
``u_slice0`` to ``u_slice3``) stacked from south to north, with the top's own logic in a west strip,
an east strip and a north strip around them. Beats from the aligner enter on the west edge beside
their slice, words for the deframers leave on the east edge beside theirs, and APB, scan, test,
clocks and resets use the north edge. Ports and registers are specified in ``doc/interface.rst``,
and the scan and BIST description for test is in ``doc/test.rst``.

Outline and pins
----------------

The block is 4,737.60 by 5,212.62 um (24.70 mm2), a rectangle 1.1 times as tall as wide, as the
floorplan's ``OUTLINE`` line and ``build/vcat_sink/route.def`` give it. The outline follows the
synthesized netlist until RTL freeze (``doc/budgets.rst``), so these figures can still change.

* Each slice is 4,236.96 by 1,190.70 um, unflipped, at x = 300.48 um and y = 30.24, 1,243.62,
  2,457.00 and 3,670.38 um for slices 0 to 3. The channels between them are 22.68 um wide.
* The west strip is 250 um wide and the east strip 150 um, each 20 um from the slices. The north
  strip is 309.3 um high.

.. list-table:: Pin sides
   :header-rows: 1

   * - edge
     - ports
     - layers
     - place along the edge
   * - west
     - ``al0_`` to ``al3_``
     - Metal3, Metal5
     - within the height of their slice
   * - west
     - ``fp_frame``, ``fp_mframe``
     - Metal3, Metal5
     - above ``u_slice3``
   * - east
     - ``df0_`` to ``df3_``
     - Metal3, Metal5
     - within the height of their slice
   * - north
     - ``apb_``, ``bist_``, ``scan_``, ``test_mode``, ``core_clk``, ``pclk``, ``core_rst_n``, ``presetn``
     - Metal2, Metal4
     - above the north strip's west end (600 um), ``core_clk`` above the west strip
   * - south
     - none
     -
     -

Every pin, with its layer and position, is in ``doc/pin_order.rst``, which ``scripts/pin_order``
writes from the routed DEFs. The floorplan gives each interface its stretch of edge and keeps its
pins together in a fixed order, with bus bits ascending from south to north on the west and east
edges and from west to east on the north edge (``west_order``, ``east_order`` and
``north_groups`` in ``flow/vcat_sink.tcl``). The pin placer chooses where within its stretch the
group lies, so the positions are those of the latest layout, while the order holds.

Clocks
------

.. list-table:: Clocks, from ``constraints/`` and ``signoff/vcat_sink.limits.toml``
   :header-rows: 1

   * - clock
     - ``func``
     - ``bist``
     - ``shift``
     - domain
   * - ``core_clk``
     - 7.843 ns (127.5 MHz)
     - 7.843 ns
     - 40 ns
     - slices, strips, sequencers, frame timing
   * - ``pclk``
     - 20 ns (50 MHz)
     - 20 ns
     - 40 ns
     - APB register block

Setup uncertainty is 0.25 ns and hold uncertainty 0.05 ns on both clocks in every mode, with a 5%
derate on cells and wires. The two clocks are asynchronous in ``func`` and ``bist``. Every crossing
is in ``u_apb_regs`` and ``u_core_bridge``, behind two-flop synchronizers, and each direction is
bounded by 7.5 ns of delay. In ``shift`` both clocks have the same 40 ns waveform and are timed as
one, so the tester drives both from one source.

``core_clk`` drives a trunk of its own from the north-edge pin down the west and east strips, with
3.38 to 3.57 ns of insertion delay and 0.19 ns of skew at the slow corner after detailed routing
(``runs/top_route.rst``). The port budgets below count from the mean clock arrival at the block's
registers, not from the clock pin, so the chip's clock tree must allow for that insertion delay
between this block's registers and the aligner's and deframers' registers.

Resets
------

``core_rst_n`` and ``presetn`` are active low, asserted asynchronously and released through a
synchronizer in each domain. Each must be held low for at least 200 ns with both clocks running
(``doc/interface.rst``, "Clocks and resets"), and either may be asserted alone or with the other.
The ports have no input delay. The block's constraints bound the release from the pin to every
synchronizer at 5 ns, and at 20 ns in ``shift``, where the synchronizers pass the pins through to
every register.

Interface budgets
-----------------

A budget is the time that the chip takes outside the block, after the clock edge for an input and
before it for an output. Every input is driven by sg13g2_buf_4 and every output loads 10 fF.

.. list-table:: Port budgets, from ``signoff/vcat_sink.limits.toml`` and ``constraints/vcat_sink_ports.sdc``
   :header-rows: 1

   * - ports
     - edge
     - clock
     - input
     - output
     - modes
   * - ``al*_valid``, ``al*_data``, ``al*_group``, ``al*_seq``, ``al*_mfs`` and ``al*_ready``
     - west
     - ``core_clk``
     - 3.1 ns
     - 3.1 ns
     - all
   * - ``fp_frame``, ``fp_mframe``
     - west
     - ``core_clk``
     - 3.5 ns
     -
     - all
   * - ``df*_ready``, ``df*_valid``, ``df*_data0``, ``df*_data1``, ``df*_group0`` and ``df*_group1``
     - east
     - ``core_clk``
     - 3.5 ns
     - 3.5 ns
     - all
   * - ``apb_*``
     - north
     - ``pclk``
     - 8.0 ns
     - 8.0 ns
     - all
   * - ``bist_done``, ``bist_fail``
     - north
     - ``pclk``
     -
     - 8.0 ns
     - all
   * - ``scan_in``, ``scan_out`` (bits 0 to 62)
     - north
     - ``core_clk``
     - 8.0 ns
     - 8.0 ns
     - ``shift``, not timed in ``func`` and ``bist``
   * - ``scan_in[63]``, ``scan_out[63]``
     - north
     - ``pclk``
     - 8.0 ns
     - 8.0 ns
     - ``shift``, not timed in ``func`` and ``bist``
   * - ``scan_en``
     - north
     - ``core_clk``
     - 8.0 ns
     -
     - ``shift``, held at 0 in ``func`` and ``bist``
   * - ``test_mode``
     - north
     -
     - static
     -
     - 1 in ``shift``, 0 otherwise
   * - ``core_rst_n``, ``presetn``
     - north
     -
     - bound inside the block, see Resets
     -
     - all

Hold is checked against a minimum delay of 0 ns on every port. The mission ports keep their
budgets in ``shift``.

Slice abstract
--------------

The top uses each slice through its abstract and timing views, and the slice signs off against its
own port budgets, derived from the top's floorplan in ``doc/budgets.rst``. The abstract
(``vcat_slice.lef``) has the slice's outline, its pins on Metal3 and Metal5 (``df_*`` on the east
edge, every other pin on the west edge) and its supply pins on TopMetal1. Every layer that the slice
uses is blocked over the whole outline, so the top routes around the slices. The timing views
(slow, typical and fast) come from the routed slice and carry its clock latency, 2.11 ns from the
clock pin to the mean register at the slow corner.

The beat, word, configuration, page-switch and BIST ports of the slice have 1.5 ns each way, its
scan ports 10 ns in ``shift``, and its reset a bound of 2.0 ns to ``u_rst_sync``. Two top paths
still take more than the slice's budget (``cfg_wdata[0]`` and ``df_ready``), as "Check against the
top" in ``doc/budgets.rst`` records. The abstract carries no antenna values.

Hand-off views
--------------

``make handoff`` builds every view below that has a target.

.. list-table:: Hand-off views
   :header-rows: 1

   * - view
     - path
     - built by
   * - block GDS, slices merged in
     - ``build/vcat_sink/final.gds``
     - ``make gds``
   * - block netlist
     - ``build/vcat_sink/final.v``
     - ``make final``
   * - block SPEF, per corner
     - ``build/vcat_sink/final_slow.spef``, ``final_typ.spef``, ``final_fast.spef``
     - ``make handoff``
   * - block LEF
     - none
     - not built yet
   * - block Liberty, per corner
     - none
     - not built yet
   * - slice GDS
     - ``build/vcat_slice/final.gds``
     - ``make gds``
   * - slice abstract
     - ``build/vcat_slice/views/vcat_slice.lef``
     - ``make views``
   * - slice Liberty, per corner
     - ``build/vcat_slice/views/vcat_slice_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - ``make views``
   * - slice netlist
     - ``build/vcat_slice/views/vcat_slice.v``
     - ``make views``
   * - slice SPEF, per corner
     - ``build/vcat_slice/views/vcat_slice_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - ``make views``
   * - SDC, per mode
     - ``constraints/vcat_sink_{func,bist,shift}.sdc`` with ``vcat_sink_ports.sdc``, and the slice's
       ``vcat_slice_{func,bist,shift,view}.sdc`` with ``vcat_slice_ports.sdc``, copied to
       ``build/vcat_slice/views/``
     - ``make handoff``
   * - pin orders
     - ``doc/pin_order.rst``
     - ``scripts/pin_order``

The port constraints source ``/opt/signoff/sdc.tcl`` for the mean clock arrival that the budgets
count from, so a chip-level timing run needs that file, or its own reference for the same arrival.

Power
-----

The block has one supply, ``VDD`` and ``VSS``. The SRAMs' ``VDDARRAY`` is joined to ``VDD`` inside
each slice.

* The block's supply pins are 86 ``VDD`` and 86 ``VSS`` straps on TopMetal2 across the whole width,
  6 um wide, one of each every 60 um, with ``VDD`` and ``VSS`` 30 um apart. TopMetal2 carries power
  only (``flow/floorplan_top.tcl``).
* In the strips the grid is Metal1 rails under the rows and TopMetal1 straps, 4 um wide at a 75.6 um
  pitch, joined to TopMetal2.
* Each slice has Metal1 rails, TopMetal1 straps 4 um wide at a 75.6 um pitch (56 of each supply,
  which are its supply pins), and Metal5 straps 2 um wide at a 24 um pitch across each SRAM's Metal4
  supply pins (``flow/floorplan.tcl``). The top's TopMetal2 straps land on the slices' TopMetal1
  pins.

The static IR drop limit of 3% per rail is shared as 1% in the top's grid and 2% inside each slice
(``signoff/*.limits.toml``). Sign-off feeds each level over its own supply pins; the figures of the
whole runs, and the current density against the technology LEF's DC limits, are in
``runs/signoff.rst`` and ``runs/current_density.rst``.

Open items
----------

The block is not signed off. ``signoff/pending`` lists every check that does not pass yet, with its
figure. Open for the chip are:

* The throughput goal. The slowest slice takes 14.88 bytes per cycle in the workload run against
  16, and groups of 9 to 11, 13, 14 and 18 members repeated fall short too (``runs/throughput.rst``).
  An aligner that sends at full rate sees ``ready`` low for those cycles.
* The slices' port budgets of 1.5 ns are held by the slice's own sign-off. Whether each path at
  the top stays within its share is not checked on its own; flat timing across both levels, which
  times those paths whole, passes in every mode (``runs/flat_timing.rst``).
