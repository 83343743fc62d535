Integration notes
=================

``vcat_sink`` is one hard block for the chip. It holds four hardened slices (``vcat_slice``,
``u_slice0`` to ``u_slice3``) stacked from south to north, and the top's own logic in a west strip,
an east strip and a north strip around them. Beats from the aligner enter on the west edge beside
their slice, words for the deframers leave on the east edge beside theirs, and APB, scan, test,
clocks and resets use the north edge. Ports and registers are specified in ``doc/interface.rst``,
and the scan and BIST description for test is in ``doc/test.rst``.

The figures below come from the build of commit 8e632d0 (``make handoff`` at four threads from a
clean build folder) and from the whole sign-off runs of both levels on it, recorded in
``runs/throughput.rst`` (third attempt). Where a figure comes from elsewhere, its source is named.

Outline
-------

The outline was fixed at RTL freeze (``doc/budgets.rst`` derives it), and the die area of each
level is a goal of its sign-off.

.. list-table:: Outline, from ``build/vcat_sink/final.def``
   :header-rows: 1

   * - item
     - value
   * - block die
     - 4698.72 x 5171.04 um, 24,297,269 um2 (goal: at most 24,300,000 um2)
   * - block core
     - 4638.24 x 5110.56 um, 30.24 um inside every edge of the die
   * - slice die
     - 4198.08 x 1183.14 um, 4,966,916 um2 (goal: at most 4,967,000 um2), unflipped
   * - slice origins
     - x = 300.48 um; y = 30.24, 1236.06, 2441.88 and 3647.70 um for slices 0 to 3
   * - channels between slices
     - 22.68 um, with no cells
   * - west strip
     - 250 um wide, 20 um from the slices (stations, relays, frame timing)
   * - east strip
     - 150 um wide, 20 um from the slices (output buffers)
   * - north strip
     - about 287 um high above the slices, its logic fenced into the west 600 um

The cells of the block lie at least 30.24 um inside the die edge. The band between holds only the
pins and their wires.

Pins
----

Each interface has its own stretch of edge and keeps its pins together in a fixed order, with bus
bits ascending from south to north on the west and east edges and from west to east on the north
edge (``west_order``, ``east_order`` and ``north_groups`` in ``flow/vcat_sink.tcl``). The pin placer
chooses where within its stretch a group lies, so positions follow the layout while the order
holds. The south edge has no pins.

.. list-table:: Pin groups of commit 8e632d0, from ``build/vcat_sink/route.def``
   :header-rows: 1

   * - edge
     - pins
     - count
     - along the edge (um)
     - layer
   * - west
     - ``al0_`` to ``al3_``, beside slices 0 to 3
     - 147 each
     - 792.1 to 914.8, 2017.7 to 2140.3, 3221.4 to 3344.0, 4423.4 to 4546.1
     - Metal3
   * - west
     - ``fp_frame``, ``fp_mframe``
     - 2
     - 4854.4
     - Metal3, Metal5
   * - north
     - ``core_clk``
     - 1
     - 70.1
     - Metal2
   * - north
     - ``apb_*``
     - 88
     - 202.6 to 286.1
     - Metal2
   * - north
     - ``bist_done``, ``bist_fail``
     - 2
     - 222.7 to 223.7
     - Metal4
   * - north
     - ``pclk``, ``presetn``, ``core_rst_n``
     - 3
     - 231.4 to 271.7
     - Metal4
   * - north
     - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - 130
     - 270.7 to 625.0
     - Metal2, Metal4
   * - east
     - ``df0_`` to ``df3_``, beside slices 0 to 3
     - 147 each
     - 852.6 to 975.2, 2210.0 to 2332.7, 3502.0 to 3624.6, 4707.4 to 4830.0
     - Metal3

The block has 1,434 signal pins. ``doc/pin_order.rst`` lists every pin with its layer and position,
as ``scripts/pin_order`` (``make pin-order``) writes it from both levels' final layouts of the
release build.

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
is between ``u_apb_regs`` and ``u_core_bridge``, behind two-flop synchronizers, and each direction is
bounded by 7.5 ns. In ``shift`` both clocks have the same 40 ns waveform and are timed as one, so
the tester drives both from one source.

``core_clk`` drives a trunk of its own from its north-edge pin down the west and east strips, with
taps for the strips' local trees and one for each slice's clock pin. The trunk clocks each slice's
pin ahead of the strips by the slice's own latency and a lag of 0.2 ns, so that the strips'
registers are clocked a little after the slice's registers at the slow corner and close to them at
the fast one (``doc/budgets.rst``). ``pclk`` has a plain tree in the north strip, behind a buffer
beside its pin.

.. list-table:: Clock latency, from the clock pin to the registers
   :header-rows: 1

   * - where
     - slow
     - typical
     - fast
     - source
   * - block, ``core_clk``, mean over the top's registers
     - 3.929 ns
     - 2.477 ns
     - 1.680 ns
     - top's whole sign-off run, release run
   * - block, ``pclk``, mean over the top's registers
     - 1.171 ns
     - 0.752 ns
     - 0.505 ns
     - top's whole sign-off run, release run
   * - block, ``core_clk``, mean over the slices' registers inside it
     - 3.66 to 3.74 ns
     - not measured
     - 1.72 to 1.77 ns
     - ``make check-budgets``, the four slices' references, release run
   * - block, ``core_clk``, ``max_clock_tree_path``
     - 4.136 ns
     - 2.706 ns
     - 1.918 ns
     - block views (``vcat_sink_slow.lib`` and the others), release run
   * - slice, ``core_clk``, mean over its registers
     - 2.185 ns
     - 1.412 ns
     - 0.978 ns
     - slice's whole sign-off run, release run
   * - slice, ``max_clock_tree_path`` at the smallest slew
     - 2.115 ns
     - 1.477 ns
     - 1.107 ns
     - slice views (``vcat_slice_slow.lib`` and the others)
   * - slice, ``min_clock_tree_path`` at the smallest slew
     - 1.379 ns
     - 0.960 ns
     - 0.727 ns
     - slice views

At the slow corner the spread over the top's port registers is 0.29 ns (sign-off's port skew), the
skew over the top's registers 0.55 ns and over a slice's registers 0.23 ns (release run). The
slices' registers inside the block are clocked 3.66 to 3.74 ns after the block's ``core_clk`` pin at
the slow corner and 1.72 to 1.77 ns at the fast one, from the clock arrival at each slice's pin and
the slice's mean latency, as ``make check-budgets`` counts them. Flat timing of both levels (``make
flat-timing-signoff``) times the paths into and out of the slices whole, and passes in every mode.

The port budgets below count from the mean clock arrival at the block's registers (3.924 ns after
the ``core_clk`` pin at the slow corner, 2.469 ns typical, 1.672 ns fast), not from the clock pin.
The project's constraints take that reference from sign-off's ``at_mean_arrival``; the hand-off
SDCs carry it resolved, as a ``-reference_pin`` on the register that it takes in each corner. That
register lies within 0.05 ns of the mean, which the hand-off step checks. In the layout of the
README's run it lies within 0.002 ns in every mode and corner, and an earlier layout of the same RTL
gave 0.019 ns at the fast corner. The
chip's clock tree must allow for the difference between this arrival and the one at the aligner's
and deframers' registers.

Resets
------

``core_rst_n`` and ``presetn`` are active low, asserted asynchronously and released through a
synchronizer in each domain and floorplan region. Each must be held low for at least 200 ns (10
``pclk`` and 26 ``core_clk`` cycles) with both clocks running (``doc/interface.rst``, "Clocks and
resets"), and either may be asserted alone or with the other. The ports have no input delay. The
block's constraints bound the release from the pin to every synchronizer at 10 ns, and at 20 ns in
``shift``, where the synchronizers pass the pins through to every register. The first beat after
the release of ``core_rst_n`` is accepted no earlier than the second ``core_clk`` edge after it,
and ``al*_ready`` shows when.

Port budgets
------------

A budget is the time that the chip takes outside the block, after the clock edge for an input and
before it for an output, counted from the mean arrival above. Every input is driven by sg13g2_buf_4
and every output loads 10 fF in the constraints. Hold is checked against a minimum delay of 0 ns on
every port.

.. list-table:: Port budgets, from ``signoff/vcat_sink.limits.toml`` and ``constraints/vcat_sink_ports.sdc``
   :header-rows: 1

   * - ports
     - edge
     - clock
     - input
     - output
     - modes
   * - ``al*_valid``, ``al*_data``, ``al*_group``, ``al*_seq``, ``al*_mfs``; ``al*_ready``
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
   * - ``df*_ready``; ``df*_valid``, ``df*_data0``, ``df*_data1``, ``df*_group0``, ``df*_group1``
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
   * - ``scan_in``, ``scan_out`` (bits 0 to 78)
     - north
     - ``core_clk``
     - 8.0 ns
     - 8.0 ns
     - ``shift``
   * - ``scan_in[79]``; ``scan_out[79]``
     - north
     - ``pclk``; ``core_clk``
     - 8.0 ns
     - 8.0 ns
     - ``shift``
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
     - release bound, see Resets
     -
     - all

The scan ports are not timed in ``func`` and ``bist``, where ``scan_en`` is 0. The mission ports
keep their budgets in ``shift``.

Test pins and modes
-------------------

.. list-table:: Test controls
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - mission (``func``)
     - 0
     - 0
     - 7.843 ns and 20 ns, asynchronous
   * - BIST
     - 0
     - 0
     - as in mission, started over APB
   * - scan shift
     - 1
     - 1
     - both 40 ns, one waveform
   * - scan capture
     - 1
     - 0
     - both 40 ns, one waveform

The block has 80 chains on ``scan_in[79:0]`` and ``scan_out[79:0]``, at most 1,628 flip-flops
long, so a load takes 1,628 shift cycles. BIST runs March C- on all 28 SRAMs in about 6,230
``core_clk`` cycles and shows its end on ``bist_done`` and ``bist_fail`` for a tester that does not
poll APB. ``doc/test.rst`` gives the chains, the protocol and the BIST procedure.

Supply and power grid
---------------------

The block has one supply, ``VDD`` and ``VSS``. The SRAMs' ``VDDARRAY`` is joined to ``VDD`` inside
each slice.

* The block's supply pins are 85 ``VDD`` and 85 ``VSS`` straps on TopMetal2, 6 um wide, running east
  to west across the whole core (x = 30.24 to 4668.48 um). Each net has a strap every 60 um, and a
  ``VDD`` strap lies 30 um from each ``VSS`` strap (``top_strap_width`` and ``top_strap_pitch`` in
  ``flow/vcat_sink.tcl``, ``flow/floorplan_top.tcl``). TopMetal2 carries power only.
* Outside the slices the grid is Metal1 rails under the rows and TopMetal1 straps, 4 um wide at a
  75.6 um pitch, joined to TopMetal2. The west and east strips, where the stations and output
  buffers draw the most current per row, have a second set of straps a quarter pitch off the first,
  so that each rail via there collects half as much rail.
* Each slice has Metal1 rails, TopMetal1 straps 4 um wide at a 75.6 um pitch running north to south
  (55 ``VDD`` and 56 ``VSS``, which are its supply pins), and Metal5 straps 2 um wide at a 24 um
  pitch across each SRAM's Metal4 supply pins (``flow/floorplan.tcl``). The top's TopMetal2 straps
  land on the slices' TopMetal1 pins through TopVia2.

.. list-table:: Supply current, workload activity, typical corner (1.20 V), release run
   :header-rows: 1

   * - part
     - power
     - current on each of ``VDD`` and ``VSS``
   * - each slice
     - 109.6 mW
     - 91.3 mA
   * - strips (the top's own logic)
     - 49.5 mW
     - 41.2 mA
   * - block
     - 487.8 mW
     - 406.5 mA

The block's current is sign-off's IR solution (``build/signoff/vcat_sink/ir/VDD.current.csv`` and
``VSS.current.csv``), summed over the TopVia2 cuts under the TopMetal2 straps, and the parts' are
their power over 1.20 V. They are averages
over the workload run without cell delays, so glitch power is left out.

The static IR drop limit of 3% per rail is shared as 1% in the top's grid and 2% inside each slice
(``signoff/*.limits.toml``), since the drops add. Each level is solved with an ideal supply on its
own supply pins.

.. list-table:: Static IR drop, worst point, release run
   :header-rows: 1

   * - level
     - limit
     - ``VDD``
     - ``VSS``
   * - top grid, fed on the TopMetal2 straps
     - 1% (12 mV)
     - 2.47 mV (0.206%)
     - 1.76 mV (0.147%)
   * - slice grid, fed on its TopMetal1 straps
     - 2% (24 mV)
     - 0.53 mV (0.044%)
     - 0.49 mV (0.041%)
   * - sum, against 3% (36 mV)
     -
     - 3.00 mV (0.25%)
     - 2.25 mV (0.19%)

Current density against the technology LEF's DC limits is at most 0.614 of the limit at the top and
0.153 in the slice (``make current-density``, release run; method in ``runs/current_density.rst``,
the strips' second set of straps in ``runs/current_density_top.rst``).

Keep-outs and blockages
-----------------------

* The block uses every metal layer over its whole outline: Metal1 to Metal5 and TopMetal1 for
  signals and the grid, and TopMetal2 for its supply straps. The chip routes no signal over the
  block on any layer. The chip's own TopMetal2 grid may join the block's straps.
* The slices' abstracts block Metal1 to TopMetal1 over their whole outline, and the top routes
  around them in the strips and the channels.
* The band of 30.24 um between the die edge and the core holds no cells. The chip's wires reach
  the pins from outside the outline on the pin's layer (Metal3 on the west and east edges, Metal2
  and Metal4 on the north edge, Metal5 for ``fp_*`` too).
* Inside the block a soft placement blockage keeps the north strip east of its fence free of the
  east buffers. It does not reach the block's edge or its pins and asks nothing of the chip.

Antenna data of the pins
------------------------

Every input port drives one gate next to the pin, and 13 of them also have an antenna diode
(sg13g2_antennanp, 2.0154 um2 of diffusion). Every output port is driven by a buffer or delay cell
next to the pin. Sign-off's antenna check and the strict copy of the kit's deck
(``make antenna-strict``, 0 violations on the block's GDS) judge the nets inside the block, and
the chip's nets to the pins are judged at the chip. The gate and diffusion areas below are the
kit's cell LEF values for the cells that ``build/vcat_sink/final.def`` connects to each pin.

.. list-table:: Antenna data at the block's pins
   :header-rows: 1

   * - pins
     - cell at the pin
     - gate area (um2)
     - diffusion area (um2)
   * - ``al*_valid``, ``al*_data`` (511 of 512 bits), ``al*_group``, ``al*_seq``, ``al*_mfs``,
       ``fp_*``, one ``df*_ready``
     - sg13g2_dlygate4sd3_1
     - 0.1092
     -
   * - most ``apb_*`` inputs and ``scan_in`` bits, ``scan_en``, ``test_mode``, two ``df*_ready``,
       one ``al*_data`` bit
     - sg13g2_buf_1
     - 0.1807
     -
   * - ``apb_paddr`` (1 bit), ``apb_pwdata`` (2 bits), ``scan_in`` (9 bits)
     - sg13g2_buf_1 and sg13g2_antennanp
     - 0.1807
     - 2.0154
   * - ``core_rst_n``, ``presetn``, ``apb_pwdata`` (1 bit), ``scan_in`` (2 bits)
     - sg13g2_buf_2
     - 0.2132
     -
   * - one ``df*_ready``
     - sg13g2_buf_8
     - 0.7254
     -
   * - ``apb_pwdata`` (1 bit)
     - sg13g2_dlygate4sd1_1
     - 0.1092
     -
   * - ``pclk``
     - sg13g2_inv_4 and sg13g2_antennanp
     - 0.9672
     - 2.0154
   * - ``core_clk``
     - sg13g2_buf_16
     - 1.4508
     -
   * - ``apb_penable``, ``apb_pprot``
     - none (not read, ``doc/interface.rst``)
     -
     -
   * - outputs
     - sg13g2_buf_1, sg13g2_buf_2, sg13g2_dlygate4sd1_1 to sg13g2_dlygate4sd3_1
     -
     - 0.6324 to 0.7086

What the block needs from the chip
----------------------------------

* ``core_clk`` at 127.5 MHz and ``pclk`` at 50 MHz, asynchronous to each other, with the latency
  above allowed for in the chip's tree. In scan test both come from one 40 ns source.
* The port budgets above, with inputs driven about as strongly as by sg13g2_buf_4 and outputs
  loaded with about 10 fF, or a timing run of the chip against the block's views.
* ``VDD`` and ``VSS`` at 1.08 to 1.32 V on every TopMetal2 strap, about 400 mA each at the workload.
  The 3% of drop is the block's own, so the chip's drop up to the straps comes on top of it.
* ``test_mode`` and ``scan_en`` at 0 in mission mode, and both resets held low for 200 ns with both
  clocks running.
* An aligner that keeps the contract of ``doc/interface.rst`` (each member's beats in order, no
  member two beats ahead of its group), and deframers that take words or hold ``df*_ready`` high
  while a BIST run drains the block.
* Routing access to the pins from outside the outline, and no chip wiring over the block.

Slice abstract
--------------

The top uses each slice through its abstract and timing views, and the slice signs off against its
own port budgets, derived from the top's floorplan in ``doc/budgets.rst``. The abstract
(``build/vcat_slice/views/vcat_slice.lef``) is 4198.08 x 1183.14 um with 422 signal pins, 360 on Metal3 and 62 on Metal5
(``df_*`` on the east edge, every other pin on the west edge), its supply pins on TopMetal1, and
obstructions on Metal1 to TopMetal1 over the whole outline. Its pins carry the layout tool's antenna
gate and diffusion areas. The timing views (slow, typical and fast) come from the routed slice and
carry its clock latency, each written in a session of its own corner.

The beat, word, configuration, page-switch and BIST ports of the slice have 1.5 ns each way, its
scan ports 20 ns in ``shift``, and its reset a bound of 2.0 ns to ``u_rst_sync``. The top keeps
every slice pin within its budget (``make check-budgets``, ``runs/slice_budgets.rst``).

Hand-off views
--------------

``make handoff`` collects the views of the block and of its slice in ``build/handoff``, as links into
the level folders. ``MANIFEST.rst`` there gives each file with its content, corner, mode and target,
and the commit that the folder was collected at, with a note when the working tree had uncommitted
changes. ``SHA256SUMS`` holds the checksums. The corners are slow (1.08 V, 125 C), typ (1.20 V,
25 C) and fast (1.32 V, -40 C, with the SRAMs' fast views at -55 C).

.. list-table:: Hand-off views in ``build/handoff``
   :header-rows: 1

   * - file
     - content
     - corner or mode
     - target
   * - ``vcat_sink.gds``
     - block layout with the slices, SRAMs and fill merged in
     -
     - ``make gds``
   * - ``vcat_sink.lef``
     - block abstract
     -
     - ``make handoff``
   * - ``vcat_sink.v``
     - block netlist, slices as instances, fill cells left out
     -
     - ``make handoff``
   * - ``vcat_sink_<corner>.lib``
     - block timing view
     - each corner
     - ``make handoff``
   * - ``vcat_sink_<corner>.spef``
     - block parasitics, slices as instances
     - each corner
     - ``make handoff``
   * - ``vcat_sink_<mode>_<corner>.sdc``
     - block constraints
     - each mode and corner
     - ``make handoff``
   * - ``vcat_slice.lef``
     - slice abstract
     -
     - ``make views``
   * - ``vcat_slice.v``
     - slice netlist, fill cells left out
     -
     - ``make views``
   * - ``vcat_slice_<corner>.lib``
     - slice timing view
     - each corner
     - ``make views``
   * - ``vcat_slice_<corner>.spef``
     - slice parasitics
     - each corner
     - ``make views``
   * - ``vcat_slice_<mode>_<corner>.sdc``
     - slice constraints
     - each mode and corner
     - ``make handoff``

The block's abstract and timing views are written from ``build/vcat_sink/final.odb`` as the slice's
are. Every layer from Metal1 to TopMetal2 is blocked over the whole outline, the pins included.
``VDD`` and ``VSS`` are the 85 TopMetal2 straps of each supply. Each timing view comes from a session
of its own corner, with the slice's view of that corner and ``constraints/vcat_sink_view.sdc``, which
has no driving cell and times both mission and shift arcs. On every call ``scripts/check_block_lef``
holds the abstract's pins to the edges that ``doc/pin_order.rst`` gives, and to supply pins on
TopMetal2.

The project's SDCs take their port reference from signoff's helper, which a chip team does not
have. For the hand-off, the layout tool reads each of them on the final layout with that corner's
SPEF and writes it back out. The written files hold only SDC commands with every value resolved,
and every port delay counts from the register nearest the clock's mean arrival, named by
``-reference_pin``:

.. code-block:: tcl

   set_input_delay 3.1000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_out_buffer2.queue[0][92]$_DFFE_PP_/CLK}] [get_ports {al0_data[0]}]

That register differs by corner, so there is one file per mode and corner, and each must be read
with the hand-off netlist, whose names it uses. At the collection of commit ``9405873`` the mean
``core_clk`` arrival at the top's registers was 3.390 ns slow, 2.195 ns typ and 1.533 ns fast
(``pclk`` 0.653, 0.432 and 0.303 ns), and at the slice's registers 2.010, 1.375 and 1.014 ns. The
kit has one set of extraction rules, so the three SPEFs of a level differ only in rounding.

``make handoff-sdc-check`` reads each of the 18 SDCs alone in OpenSTA with the kit's Liberty, the
slice's timing view at the top, and the hand-off netlist. It fails on any message while the SDC is
read, on a line that is not an SDC command or holds a variable or a call, and on an unconstrained
endpoint. The 76 slice ``scan_in`` pins and four chain heads at the top, and the 19 chain heads of
the slice, are unconstrained on purpose in ``func`` and ``bist``, where only ``scan_in`` reaches them.
The slices' ``core_rst_n`` pins, which only the reset bound of 10 ns times, also count as constrained.
``make handoff-sdc-check-test`` shows the check failing on a misspelled port name.

Open items
----------

``signoff/pending`` lists every check that does not pass yet, with its figure, and the README gives
the state of sign-off. Open for the chip are:

* Throughput outside the sink bench. Every run of the bench gives 16 bytes per cycle, but 18 of
  the 508 mixes of the back-end unit testbench's table fall short, and about 5% of mixes with
  members at random timeslots, 12.71 bytes per cycle at worst for many small STS-1 groups beside
  small and mid-size STS-3c groups, where a small STS-3c set waits behind the STS-1 small sets
  (``runs/small_order.rst``, ``doc/design_review.rst`` SO-1 to SO-5). An aligner that sends at full rate sees ``al*_ready`` low for the
  cycles lost.
* The routed slice's utilization, 83.8% in the outline fixed at RTL freeze from 64% (``runs/small_order.rst``).
