Observation of the SRAM inputs (SR-6)
=====================================

The review finding SR-6 showed that neither scan nor BIST tests the logic that ends at the macros'
functional inputs: the staging write rotation, the column adder, and the order-table and residue
addressing. Each SRAM wrapper now folds its 152 functional input pins into eight observation
flip-flops through XOR trees (``doc/test.rst``), 56 flip-flops in a slice. This record covers the
two versions that went through the flow and the slice's sign-off, and the port buffer that the
first run lost.

First version, clocked only in test
-----------------------------------

The registers were clocked through a clock gate that only ``test_mode`` opened, so that they would
not toggle in mission mode. The slice went through the flow without trouble (routed repair: setup
+0.529 ns, hold +0.100 ns), and the chains took the 56 registers (1,546 to 1,547 flip-flops a
chain). The slice's whole sign-off run (``signoff run signoff/vcat_slice.toml -j 6``) then failed
two checks::

  FAIL  electrical   27 of 28 items passed
          fail port_buffers: 1 ports meet logic with no buffer or pad between: df_ready
  FAIL  constrained  23 of 26 items passed
          fail endpoints/func: 28 endpoints are unconstrained: u_config.cfg_rdata[0]$_DFFE_PP0P_/SCD, ...
          note: 28 register inputs are timed in no mode, by exceptions or case analysis

Flat timing (``make flat-timing``) found the same registers from the other side: 224 unexpected
unconstrained endpoints in ``func`` and ``bist``, the D inputs of the 56 registers of each slice,
and in ``shift`` at the fast corner a hold slack of +0.007 ns into ``u_residue0.observe[0]`` of
slice 1, whose clock arrived 0.27 ns after that of the flip-flop before it on the chain::

  1.44 ^ u_slice1/u_corner_turn.g_small_entry[0].g_tile[4].words[8]$_DFF_PP0_/CLK
  1.59 v u_slice1/u_residue0.observe[0]$_DFF_P_/SCD
  1.68 ^ u_slice1/u_residue0.observe[0]$_DFF_P_/CLK
  0.01   slack (MET)

The ``func`` and ``bist`` constraints hold ``test_mode`` at 0, so those modes see no clock on the
registers. In ``shift`` the scan inputs that the registers drive were not timed either, so they
were timed in no mode. We take that to be the timer passing no edge through a gate whose test
enable is held at 1, but did not trace it. The flow leaves ``test_mode`` free and had timed all of
it.

Second version, on the free clock
---------------------------------

The registers now run on ``core_clk`` without a gate. They are then timed in every mode like the
other registers, the tree balances them with their neighbours, and the scan inputs that they drive
are timed in ``shift``. The cost is 56 clock pins a slice. The gate's test-mode path in the scan
stitching and in the unit testbenches went with it.

Port buffer
-----------

``df_ready`` met logic with no buffer in the first run because the tree stage's timing repair had
taken out the buffer that ``buffer_ports`` put there (the placed netlist still had one, the tree
stage's database drove ``_057014_`` (sg13g2_nor2_2) from the port). The second run kept that
buffer, since its repair went another way, so a rule is needed rather than luck. After timing
repair in the tree stage and in the global-route repair, ``buffer_bare_ports`` (``flow/load.tcl``)
now puts a buffer next to any port whose net reaches a cell other than a buffer, delay cell or
antenna diode. In a session on the first run's tree-stage database it added buffers on
``df_ready`` and on ``test_mode`` and, run again, none. In the second run it found nothing to add.

Results
-------

Figures of the whole sign-off runs of the slice, slow corner for setup and fast for hold. The
frozen slice is the run recorded in ``runs/signoff.rst``.

.. list-table::
   :header-rows: 1

   * - figure
     - frozen slice
     - first version
     - second version
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF FAIL (electrical, constrained)
     - SIGNOFF PASS, 28 checks
   * - setup slack
     - +0.099 ns
     - +0.178 ns
     - +0.179 ns
   * - hold slack
     - +0.044 ns
     - +0.083 ns
     - +0.057 ns
   * - cells (``synth_cells``)
     - 76,751
     - 77,632
     - 77,373
   * - cells that the size check counts (buffers and ties aside; ceiling 78,000 at the time, 120,000
       since the planned size was corrected to 80,000)
     - 73,685
     - 74,426
     - 74,346
   * - power
     - 101.9 mW
     - 102.9 mW
     - 105.2 mW
   * - flat timing on the flow's parasitics
     - 0 of 6 sessions failed
     - 4 of 6 failed (unconstrained)
     - 0 of 6 failed, setup +0.488 ns, hold +0.056 ns

The observation registers take 0.33 mW of the second version's power, against 0.07 mW gated (per
instance, from sign-off's power report). The rest of the rise of 2.4 mW between the two versions
lies in the other logic of a different layout and was not traced.

The top was rebuilt on the second version's slice views and judged in a whole run
(``signoff run signoff/vcat_sink.toml -j 5``): SIGNOFF OPEN, 29 checks passed, open on the
throughput goal alone, as before. Flat timing ran on both the flow's and sign-off's parasitics.

.. list-table:: Top and flat timing, second version
   :header-rows: 1

   * - figure
     - before (frozen layout)
     - second version
   * - top setup slack, func and bist
     - +0.932 ns
     - +0.979 ns
   * - top hold slack (shift)
     - +0.081 ns
     - +0.161 ns
   * - top power
     - 451.0 mW
     - 464.3 mW
   * - top static IR drop
     - 0.19%
     - 0.19% (2.2 mV)
   * - flat timing, sign-off's parasitics (``make flat-timing-signoff``)
     - setup +0.099 ns, hold +0.082 ns
     - setup +0.179 ns, hold +0.064 ns, 0 of 6 sessions failed
   * - current density, worst of the limit
     - slice 0.169, top 0.354
     - slice 0.173, top 0.399

The project's other checks passed on this build: the scan shift through the 15 slice chains and the
64 block chains, the strict antenna check of the top's GDS (0 violations of its 31 rules, 54 minutes
on one core), the four-state reset check, March C- on the block netlist (6,220 cycles, each macro's
injected fault in its own bit), equivalence of both final netlists, the floorplan and scan check
(routed slice utilization 64.3%) and the flow check, each with its bad-input test where it has one.

``make check-macro-observe`` on the second version's routed slice reports every functional input
pin of the seven macros observed or constant::

  OBSERVE u_order.u_macro 85 observed, 65 constant
  OBSERVE u_stage0.u_macro 54 observed, 98 constant
  OBSERVE PASS: 1058 pins of 7 macros, 56 observation registers

``make check-macro-observe-test`` cuts the tree off ``A_DIN[5]`` of staging bank 0 in a copy of the
routed slice, and the check then fails on that pin alone. No pattern set or fault simulation has
measured the coverage that the registers give.
