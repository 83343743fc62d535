Scan and BIST
=============

Every flip-flop of ``vcat_sink`` and of its four slices is a mux-D scan flip-flop
(sg13g2_sdfrbpq_1 or sg13g2_sdfrbpq_2) on one of 80 chains, and the 28 SRAMs are tested by March C-
BIST, started and read back over APB. The macros themselves are not on the chains. The chain
figures below are those of the final netlists, ``build/vcat_slice/final.v`` and
``build/vcat_sink/final.v``, traced from each ``scan_in`` port through the flip-flops' scan inputs.

Scan chains
-----------

Each slice has 19 chains of its own. The top passes chain k of slice s straight between the top's
``scan_in[19s+k]`` and ``scan_out[19s+k]`` and the slice's ``scan_in[k]`` and ``scan_out[k]``,
through buffers and the shift repair's delay cells only. The top's own flip-flops form four more
chains on bits 76 to 79.

.. list-table:: Chains per level, from the routed netlists
   :header-rows: 1

   * - level
     - chains
     - top-level bits
     - flip-flops
     - lengths
     - clock
     - lockup latches
   * - ``vcat_slice`` (each of ``u_slice0`` to ``u_slice3``)
     - 19
     - 19s to 19s+18 for slice s
     - 30,930
     - 1,627 (chains 0 and 9), 1,628 (the other 17)
     - ``core_clk``
     - none
   * - ``vcat_sink``, own logic
     - 4
     - 76 to 79
     - 4,533
     - 1,133 (chains 76 to 78), 1,134 (chain 79)
     - ``core_clk``, with chain 79 starting on ``pclk``
     - ``scan_lockup_79``

The block holds 128,253 scan flip-flops in all. The limit is 1,700 flip-flops a chain, with lengths
within 10% of each other at each level. The slices' chains set the shift length, so a tester that
loads all 80 chains at once needs 1,628 shift cycles, or 65.1 us at 40 ns.

.. list-table:: Slice chains, with the top-level bits for slices 0 to 3
   :header-rows: 1

   * - chain
     - top-level bits
     - flip-flops
     - units, largest share first
   * - 0
     - 0, 19, 38, 57
     - 1,627
     - ``u_stage_write``, ``u_ingress``, ``u_config``, order table registers, ``u_rst_sync``
   * - 1
     - 1, 20, 39, 58
     - 1,628
     - ``u_stage_write``, ``u_order_lookup``, ``u_config``, order table registers
   * - 2
     - 2, 21, 40, 59
     - 1,628
     - ``u_stage_write``, ``u_order_lookup``, order table registers, ``u_read_sched``, ``u_ingress``, ``u_mbist``
   * - 3
     - 3, 22, 41, 60
     - 1,628
     - ``u_stage_write``, ``u_read_sched``, ``u_order_lookup``, order table registers, staging bank 2 registers
   * - 4
     - 4, 23, 42, 61
     - 1,628
     - ``u_read_sched``, ``u_stage_write``, ``u_mbist``, staging bank 2 registers, staging bank 0 registers, ``u_rotate_merge``
   * - 5
     - 5, 24, 43, 62
     - 1,628
     - ``u_corner_turn``, ``u_read_sched``, staging bank 0 registers, staging bank 2 registers, ``u_mbist``, staging bank 3 registers, staging bank 1 registers
   * - 6
     - 6, 25, 44, 63
     - 1,628
     - ``u_corner_turn``, staging bank 1 registers, staging bank 3 registers, ``u_read_sched``, staging bank 0 registers
   * - 7
     - 7, 26, 45, 64
     - 1,628
     - ``u_corner_turn``, staging bank 3 registers, staging bank 1 registers, staging bank 0 registers, staging bank 2 registers, ``u_read_sched``
   * - 8
     - 8, 27, 46, 65
     - 1,628
     - ``u_corner_turn``, ``u_rotate_merge``, residue 0 registers, residue 1 registers, staging bank 1 registers, staging bank 3 registers
   * - 9
     - 9, 28, 47, 66
     - 1,627
     - ``u_corner_turn``, residue 1 registers, residue 0 registers
   * - 10
     - 10, 29, 48, 67
     - 1,628
     - ``u_corner_turn``, residue 1 registers, residue 0 registers, staging bank 0 registers
   * - 11
     - 11, 30, 49, 68
     - 1,628
     - ``u_corner_turn``, ``u_rotate_merge``, ``u_egress``, residue 0 registers, residue 1 registers
   * - 12
     - 12, 31, 50, 69
     - 1,628
     - ``u_corner_turn``, ``u_egress``
   * - 13
     - 13, 32, 51, 70
     - 1,628
     - ``u_corner_turn``
   * - 14
     - 14, 33, 52, 71
     - 1,628
     - ``u_corner_turn``
   * - 15
     - 15, 34, 53, 72
     - 1,628
     - ``u_corner_turn``
   * - 16
     - 16, 35, 54, 73
     - 1,628
     - ``u_corner_turn``
   * - 17
     - 17, 36, 55, 74
     - 1,628
     - ``u_corner_turn``
   * - 18
     - 18, 37, 56, 75
     - 1,628
     - ``u_corner_turn``

.. list-table:: Top chains
   :header-rows: 1

   * - chain
     - flip-flops
     - clock
     - units
   * - 76
     - 1,133
     - ``core_clk``
     - west strip (``u_in_station0`` to ``u_in_station2``, ``u_slice_relay0``, ``u_slice_relay1``,
       14 of ``u_slice_relay2``, 6 of ``u_frame_timing``, the west reset synchronizers of slices 0 to
       2), then 98 flip-flops at the south end of the east strip (``u_out_buffer3``,
       ``u_out_buffer2``)
   * - 77
     - 1,133
     - ``core_clk``
     - east strip (``u_out_buffer0`` to ``u_out_buffer3``, the east reset synchronizers of all four
       slices)
   * - 78
     - 1,133
     - ``core_clk``
     - east strip (``u_out_buffer0`` to ``u_out_buffer3``)
   * - 79
     - 1,134
     - 204 on ``pclk``, then 930 on ``core_clk``
     - ``u_apb_regs``, ``u_apb_rst_sync`` and ``u_core_rst_view`` on ``pclk``, then
       ``scan_lockup_79``, then ``u_in_station3``, ``u_core_bridge``, ``u_bist_seq``,
       ``u_slice_relay3``, 81 of ``u_slice_relay2``, 63 of ``u_in_station2``, 32 of
       ``u_frame_timing``, ``u_lcas_seq``, ``u_west_rst_sync3``, ``u_frame_rst_sync`` and
       ``u_core_rst_sync``

Each chain's first and last flip-flop are named in the ``SCAN chain`` lines of the placement log.
All 160 top-level scan pins, ``scan_en`` and ``test_mode`` are on the north edge, on Metal2 and
Metal4. The position of every bit is in ``doc/pin_order.rst``.

Order
~~~~~

The flip-flops are swapped for their mux-D twins after the floorplan (``flow/scan_swap.tcl``) and
stitched by location after the first global placement (``flow/scan_stitch.tcl``). The stitching
orders each clock domain's flip-flops in a serpentine over 50 um columns of the core, from west to
east, running north in one column and south in the next. It then cuts the order into equal pieces,
one per chain, so chain 0 starts at the slice's west edge and chain 18 ends in the east part of the
corner-turn buffer. The second stage of every synchronizer follows its first stage directly, so a
first stage feeds only the next flip-flop and no chain ends on one.

The stitching prints each chain as ``SCAN chain N: M flops`` in
``build/vcat_slice/logs/place.log`` and ``build/vcat_sink/logs/place.log``. The scan shift
simulation takes its lengths from those lines, and ``scripts/check_floorplan`` holds them to the
limit and the balance.

At the top the APB domain has only 204 flip-flops, too few for a chain of its own within 10% of the
others. Chain 79 therefore takes the 930 core flip-flops nearest its last APB flip-flop, behind the
lockup latch ``scan_lockup_79`` (sg13g2_dllrq_1, enable on the last APB flip-flop's clock, reset
tied high). The latch holds the last APB bit while ``pclk`` is high, so the first core flip-flop
still takes the bit from before the edge when its ``core_clk`` edge comes up to half a period after
the ``pclk`` edge.

The chains exist only in the layout. In the RTL, ``scan_out`` is tied to 0, and the first netlist
with chains is the placed one (``place.v``).

Modes
-----

.. list-table:: Test controls
   :header-rows: 1

   * - signal
     - mission and BIST
     - shift
     - capture
   * - ``test_mode``
     - 0
     - 1
     - 1
   * - ``scan_en``
     - 0
     - 1
     - 0
   * - ``core_clk``, ``pclk``
     - 7.843 ns and 20 ns, asynchronous
     - 40 ns, one waveform
     - 40 ns, one waveform
   * - ``core_rst_n``, ``presetn``
     - as the application needs
     - held high
     - high, or low to test the reset tree

Shift and capture
~~~~~~~~~~~~~~~~~

A scan test keeps ``test_mode`` at 1 from before the first shift to after the last unload. Both
clocks get the same 40 ns waveform from one tester source, rising at 0 and falling at 20 ns.

#. Set ``test_mode`` and ``scan_en`` to 1 and hold both resets high.
#. Apply 1,616 clock pulses. Each pulse moves every chain by one flip-flop, from ``scan_in[k]``
   towards ``scan_out[k]``. A chain shorter than 1,616 takes its padding bits first, so that its
   pattern ends in the right flip-flops.
#. Set ``scan_en`` to 0 and apply one capture pulse, or a pulse on a reset port to test the reset
   tree.
#. Set ``scan_en`` to 1 and shift again. The captured values leave on ``scan_out`` while the next
   pattern loads, and the last flip-flop's value is on ``scan_out[k]`` before the first pulse.

``scan_in`` and ``scan_en`` may change up to 8 ns after a clock edge at the block's registers, and
``scan_out`` is valid 8 ns before the next edge (``doc/integration.rst``, "Port budgets").

In test mode each reset synchronizer (``cell_rst_sync``) passes its port through, so a reset port
drives the asynchronous reset pins of its whole domain directly and shifting never resets a chain.
A reset pulse in capture clears its domain at once. Note that the per-strip synchronizers at the top
and ``u_rst_sync`` in each slice are themselves on the chains.

Every clock gate (``cell_clkgate`` on sg13g2_slgcp_1, 1,166 in each slice and none at the top) takes
``scan_en`` as its test enable. The gate is open for every shift cycle, and in capture the
functional enable decides, so capture exercises the enable logic.

The ``shift`` constraints time both shift and capture at 40 ns, with ``scan_in``, ``scan_out`` and
``scan_en`` at 8 ns of the period at the top (20 ns at the slice) and the reset ports within 20 ns
of every register (10 ns at the slice). ``scan_in[79]`` counts from ``pclk``, and every other scan
port from ``core_clk``, ``scan_out[79]`` included, since chain 79 ends on core flip-flops. Capture
at the functional clock rate is not constrained. In the whole sign-off runs of commit 8e632d0
(``runs/throughput.rst``, third attempt) ``shift`` has a setup slack of +3.290 ns at the slow corner
and a hold slack of +0.078 ns at the fast corner in the slice, and +3.381 ns and +0.065 ns at the
top, and the worst hold path of the top ran from the APB chain's ``scan_in`` into
``u_apb_regs.armed``.

At the top, ``scan_en`` reaches the 4,533 scan flip-flops and the four slices' pins through a
buffer tree of its own, built at placement (``flow/scan_enable.tcl``): a spine of 14 large buffers
at 1 mm steps from the port down the west strip, along the north strip and down the east strip, on
Metal5 and TopMetal1, and below it 88 branch and 571 leaf buffers driving groups of at most eight
pins, with one buffer beside each slice's pin. The mission constraints hold ``scan_en``, so no
timing repair would otherwise see the net. In the layout of commit c5dcdd1, on the flow's
extraction at the slow corner, the tree takes 0.5 to 0.9 ns from the port to the slices' pins and
at most 1.5 ns to a flip-flop, and ``shift`` keeps 27.4 ns of setup slack on those paths and 20.5 ns
within the slices' budgets. In the slice, the last stage of the
flow (``eco_shift``) repairs the scan inputs' hold in ``shift``, since the first flip-flop of a
chain can sit behind a clock gate.

The macros are not held in test mode. Their enables and addresses come from logic behind scan
flip-flops, and each engine's ``BIST_EN`` register is on a chain, so a shift can write any macro.
Pattern generation must treat each macro as a black box with unknown outputs, so the capture
registers under its read ports capture unknown data. The macros' contents are undefined after scan
test.

Observation of the SRAM inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The staging write rotation, the column adder and the residue and order-table addressing end at
macro pins, where no scan flip-flop would capture a fault. Each SRAM wrapper therefore folds its
152 functional input pins (both ports' data, bit masks, addresses and enables, with the 256-word
macros' address padded by two constant bits) into eight observation flip-flops through XOR trees.
Pin vector bit i feeds register i mod 8, so the eight copies of one byte strobe, the three enables
of one port and the same address bit of the two ports fall into different trees, since equal nets
in one tree cancel. The pin vector and the registers are kept through synthesis, so every tree
starts at the nets that reach the pins.

.. list-table:: Observation registers in each slice
   :header-rows: 1

   * - wrapper
     - macros
     - flip-flops
   * - ``sram_2p_512x32`` (``u_stage0`` to ``u_stage3``)
     - 4
     - 8 each
   * - ``sram_2p_256x32`` (``u_order``, ``u_residue0``, ``u_residue1``)
     - 3
     - 8 each

The registers run on ``core_clk`` without a gate and have no reset, and their outputs are read only
by the chains. They capture in every capture cycle and shift with their chains, and the paths into
them are timed in every mode like any other register's. The 56 registers of a slice are stitched
with the rest by location (see the table above).

A first version clocked them through a gate that only ``test_mode`` opened, so that they would not
toggle in mission mode. The ``func`` and ``bist`` constraints hold ``test_mode`` at 0, so the
registers had no clock there and flat timing found their D inputs unconstrained. In ``shift`` their
clock came 0.27 ns after that of the chain's registers before them, which left 7 ps of hold
(``runs/macro_observe.rst``). The free clock costs 56 clock pins a slice.

``make check-macro-observe`` reads the routed slice and follows every observation register's D
input back through logic cells. It counts a macro input pin as observed where the pin's net, or a
net before it through buffers, inverters and delay cells, lies in one of those cones, and as
constant where a tie cell drives it. It skips the BIST, clock and delay-select pins. On the routed
slice it reports 1,058 pins of the 7 macros observed or constant and none missed.
``make check-macro-observe-test`` cuts the tree off staging bank 0's ``A_DIN[5]`` in a copy of the
routed slice (``tests/cases/observe/cut_tree_input.tcl``) and shows that the check then fails on
that pin alone, and that it fails on a missing layout.

Scan shift simulation
~~~~~~~~~~~~~~~~~~~~~

``make scan-sim`` shifts a pseudo-random pattern, with a seed of its own for each chain, through all
19 chains of the routed slice netlist at 40 ns, once in four states and once in two states from a
random start, and ends with ``SCAN PASS: 19 chains`` in both runs.
``make scan-sim-test`` shows that it fails on a netlist with one chain's input crossed and on a
length one flop too long.

BIST
----

Each slice's ``mbist_engine`` (``u_mbist``) drives the BIST ports of its seven macros, and the top's
``bist_seq`` starts the four engines in the same cycle, so all 28 macros run in parallel. The
engines run March C-, ⇕(w0); ⇑(r0,w1); ⇑(r1,w0); ⇓(r0,w1); ⇓(r1,w0); ⇕(r0), with two data
backgrounds: 0x0000_0000 written on port A and read on port B, then 0x5555_5555 written on port B
and read on port A. The compare reads the capture registers, never the macro pins. Each engine
changes ``BIST_EN`` from its own register, with every MEN and BIST_MEN low for four cycles on either
side. BIST runs in mission mode (``test_mode`` and ``scan_en`` at 0) at the full core clock.

.. list-table:: BIST registers, with their bit fields in "APB slave" of ``doc/interface.rst``
   :header-rows: 1

   * - register
     - address
     - used for
   * - ``BIST_CTRL``
     - 0x020
     - start a run
   * - ``BIST_STATUS``
     - 0x024
     - busy, done and fail of the run
   * - ``BIST_RESULT``
     - 0x028
     - one fail bit per macro
   * - ``BIST_CYCLES``
     - 0x02C
     - ``core_clk`` cycles of the last run, quiesce included
   * - ``STATUS``
     - 0x008
     - the same busy, done and fail, beside ``lcas_busy`` and ``core_reset``

The ports ``bist_done`` and ``bist_fail`` on the north edge show done and fail on ``pclk``, for a
tester that does not poll.

Procedure
~~~~~~~~~

#. Run the core clock at 7.843 ns and ``pclk`` at 20 ns, with ``test_mode`` and ``scan_en`` at 0 and
   both resets released.
#. Keep ``df*_ready`` high, or let the deframers take words, since the block starts only once every
   beat it holds has left through the east ports. Check that no page switch is pending
   (``LCAS_STATUS`` bit 0 at 0).
#. Write 1 to bit 0 of ``BIST_CTRL``. PSLVERR means the run was refused, because BIST was already
   busy, a page switch was pending or the core domain was in reset.
#. The block stops accepting beats (``al*_ready`` low), drains, and runs. While it is busy, any
   access to ``ORDER``, ``GROUP_EN``, ``DROP_COUNT`` or ``DISCARD_COUNT`` answers PSLVERR.
#. Poll ``BIST_STATUS`` until ``done`` (bit 1) is 1, or wait for ``bist_done``. The fail bit is set
   before done rises, so a read that sees done also sees the result.
#. Read ``BIST_RESULT``. A set bit names a failing macro, numbered as below. Read ``BIST_CYCLES``
   for the length of the run.
#. Wait until ``BIST_STATUS.busy`` falls, about 16 ``core_clk`` cycles after done.
#. Bring the traffic back. Every group is now disabled and both pages of every order table hold the
   test's data. Write the standby page of each slice, write 1 to ``LCAS_CTRL``, wait for
   ``LCAS_STATUS.busy`` to fall (the switch needs ``fp_mframe`` pulses) and enable the groups in
   ``GROUP_EN``. Until then the block accepts beats and drops them, counting each in
   ``DROP_COUNT``. The page that is now standby still holds the test's data, so it must be written
   before the next switch.

A core reset during a run ends it and clears the results. An APB reset leaves the run going. What
the ports and registers show after each reset is given in the interface specification, section BIST.

Cycle count
~~~~~~~~~~~

.. list-table:: BIST runs of the top-level testbench, whole sign-off run of the top on commit 8e632d0
   :header-rows: 1

   * - run
     - ``FIGURE bist_cycles`` (write of ``BIST_CTRL`` to ``bist_done``)
     - ``BIST_CYCLES``
     - limit
   * - ``bist``, seed 6, started with traffic present
     - 6,234
     - 6,224
     - 12,000
   * - ``bist_fault``, bit 17 of address 300 (44 in the 256-word macros) reads 1 in 27 macros
     - 6,197
     - 6,187
     - 12,000

``BIST_CYCLES`` counts from the request's arrival in the core domain, so it reads a few cycles less
than the testbench's figure, which runs from the end of the APB write to the ``bist_done`` port. The
fault run injects the fault into every macro but macro 5 of slice 1 and reads ``BIST_RESULT`` =
0x0FFF_EFFF, as the numbering below gives. Both runs are RTL simulations with the testbench's SRAM
models, not the kit's. On the block netlist ``make bist-netlist`` takes 6,220 cycles (build of
commit 8e632d0, ``runs/throughput.rst``; method in ``runs/bist_netlist.rst``).

Each engine steps through six elements of 513 steps per background, 512 addresses and the write
of the last one a step later, so a run takes 6 x 513 x 2 = 6,156 cycles plus four guard cycles on
either side of each ``BIST_EN`` change. The top adds the quiesce, which depends on the traffic in
the block, and the start and the result. All 28 macros run in the same window, so the run length
does not depend on the macro count.

.. list-table:: Cycles per macro, from ``rtl/mbist_engine.sv``
   :header-rows: 1

   * - macro
     - words
     - cycles with an access, both backgrounds
     - cycles of the engine's window
   * - staging banks 0 to 3
     - 512
     - 6 x 512 x 2 = 6,144
     - 6,156
   * - order table, residue 0 and 1
     - 256
     - 6 x 256 x 2 = 3,072, in the first half of each element's steps
     - 6,156

Expected results
~~~~~~~~~~~~~~~~

.. list-table:: Reads after a run
   :header-rows: 1

   * - what
     - every macro good
     - a macro fails
   * - ``BIST_STATUS`` at ``bist_done``, while busy
     - 0x0000_0003
     - 0x0000_0007
   * - ``BIST_STATUS`` after busy falls
     - 0x0000_0002
     - 0x0000_0006
   * - ``BIST_RESULT``
     - 0x0000_0000
     - bit 7s+m set for each failing macro m of slice s, bits 28 to 31 at 0
   * - ``STATUS`` bits 1 to 3 after busy falls (``bist_busy``, ``bist_done``, ``bist_fail``)
     - 0, 1, 0
     - 0, 1, 1
   * - ``bist_done``, ``bist_fail`` ports
     - 1, 0
     - 1, 1
   * - ``BIST_CYCLES``
     - about 6,190 to 6,230 (6,187 and 6,224 in the bench), at most 12,000
     - the same

A run that does not reach done within 12,000 ``core_clk`` cycles fails as well. The results stay
until the next run or a core reset.

Macro numbering
~~~~~~~~~~~~~~~

Bit 7s+m of ``BIST_RESULT`` is macro m of slice s. Bits 28 to 31 read 0.

.. list-table:: Macros of slice s
   :header-rows: 1

   * - m
     - macro
     - instance
     - type
     - place in the slice
   * - 0
     - order table
     - ``u_slice<s>.u_order.u_macro``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - north row, west end
   * - 1
     - staging bank 0
     - ``u_slice<s>.u_stage0.u_macro``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - north row, second
   * - 2
     - staging bank 1
     - ``u_slice<s>.u_stage1.u_macro``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - north row, third
   * - 3
     - staging bank 2
     - ``u_slice<s>.u_stage2.u_macro``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - south row, under staging bank 0
   * - 4
     - staging bank 3
     - ``u_slice<s>.u_stage3.u_macro``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - south row, under staging bank 1
   * - 5
     - residue 0
     - ``u_slice<s>.u_residue0.u_macro``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - north row, east end
   * - 6
     - residue 1
     - ``u_slice<s>.u_residue1.u_macro``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - south row, under residue 0

Slice 0 therefore takes bits 0 to 6, slice 1 bits 7 to 13, slice 2 bits 14 to 20 and slice 3 bits 21
to 27.

Not covered
-----------

* Fault coverage of the observation trees. ``make check-macro-observe`` shows structurally that
  every functional macro input reaches an observation register, but no fault simulation has
  measured how many faults behind the pins the registers detect.
* Capture. No pattern set has been generated, and no fault coverage is measured.
* BIST timing on the netlist. ``make bist-netlist`` runs March C- on the block netlist with the
  slice netlist in all four slices, four-state and without delays (``runs/bist_netlist.rst``), so
  it checks the sequence and every macro's result bit, not timing.
* ``BIST_EN`` timing. The kit's Liberty has no check on the macros' ``BIST_EN`` pins, so the guard
  cycles around each change are held by the engine's sequence and checked by an assertion in the
  testbench's SRAM models, not by timing analysis.
