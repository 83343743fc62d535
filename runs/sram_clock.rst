SRAM clock ahead of the registers (DR-13)
=========================================

The 512x32 macros give read data 6.6 ns after their clock at the slow corner, so the path into the
capture register beside each macro has about 0.3 ns once the derate, the uncertainty and the scan
flop's setup are counted. The macros' input hold reaches 1 ns at the slow corner. The plan answers
both by clocking every SRAM about 0.5 ns ahead of the registers around it.

How the tree does it
--------------------

The slice's clock stage puts a latency of -0.5 ns (``sram_clock_lead``) on the 28 clock pins of the
seven macros and asks the tree builder to build pin latency as skew (the hook ``build_clock_tree``,
see ``tools/README.rst``). The builder places the macros' branches that much earlier and then drops
the latency from all 28 pins, since the tree now gives it.

No constraint carries the lead: the sign-off SDC has no latency on any pin, and the early clock is
a property of the tree alone. Placement sees the same lead on its ideal clocks, in its own session
only, so that it does not buffer the read paths for a margin that the tree will give them.

``flow/report.tcl`` now prints a table per stage and mode with, for every macro, the clock arrival
at the macro, the mean arrival at its capture registers, the lead between them, the read path's
setup slack, the setup slack at its inputs and the hold slack at its inputs at both corners. The
``REPORT`` line takes the worst of each macro type.

Before and after
----------------

Both trees were built on the same placement, and both databases went through the same repair and
global route. Figures are from ``func`` at global route, setup at the slow corner and hold at the
stated corner, worst over the macros of each type.

.. list-table:: Same placement, tree without and with the lead
   :header-rows: 1

   * - figure
     - no lead
     - 0.5 ns lead
   * - 512x32 clock lead over its capture registers
     - 0.07 to 0.16 ns
     - 0.48 to 0.54 ns
   * - 512x32 read path
     - +0.16 ns
     - +0.52 ns
   * - 512x32 input setup
     - +1.21 ns
     - +0.95 ns
   * - 512x32 input hold, fast
     - -0.07 ns
     - +0.09 ns
   * - 512x32 input hold, slow
     - +0.03 ns
     - +0.23 ns
   * - 256x32 clock lead
     - 0.15 to 0.18 ns
     - 0.50 to 0.58 ns
   * - 256x32 read path
     - +1.32 ns
     - +1.63 ns
   * - 256x32 input hold, fast
     - -0.04 ns
     - +0.02 ns
   * - 256x32 input hold, slow
     - -0.08 ns
     - +0.13 ns
   * - slice func WNS / fast hold
     - +0.16 / -0.07 ns
     - +0.34 / +0.02 ns
   * - tree latency, slow corner
     - 1.89 to 2.12 ns
     - 1.75 to 2.33 ns

The lead costs the inputs what it gives the outputs: input setup fell by 0.26 ns on the 512x32
macros, which had over 0.9 ns to spare. The hold repair after the tree no longer needs delay cells
at the macro inputs to reach its margin.

Routed slice
------------

The latest slice (fifteen chains, routed in detail, extracted parasitics, ``func``):

.. list-table:: Per macro, routed, func
   :header-rows: 1

   * - macro
     - lead
     - read path
     - input setup
     - input hold, fast
     - input hold, slow
   * - ``u_stage0`` (512x32)
     - 0.49 ns
     - +0.62 ns
     - +0.86 ns
     - +0.10 ns
     - +0.23 ns
   * - ``u_stage1`` (512x32)
     - 0.48 ns
     - +0.66 ns
     - +1.04 ns
     - +0.06 ns
     - +0.16 ns
   * - ``u_stage2`` (512x32)
     - 0.48 ns
     - +0.57 ns
     - +1.11 ns
     - +0.12 ns
     - +0.29 ns
   * - ``u_stage3`` (512x32)
     - 0.47 ns
     - +0.74 ns
     - +1.05 ns
     - +0.11 ns
     - +0.32 ns
   * - ``u_order`` (256x32)
     - 0.48 ns
     - +1.27 ns
     - +2.40 ns
     - +0.05 ns
     - +0.13 ns
   * - ``u_residue0`` (256x32)
     - 0.50 ns
     - +2.06 ns
     - +1.68 ns
     - +0.04 ns
     - +0.06 ns
   * - ``u_residue1`` (256x32)
     - 0.47 ns
     - +1.73 ns
     - +1.72 ns
     - +0.08 ns
     - +0.21 ns

In ``bist`` the engines drive the macro inputs, whose setup is then 3.1 to 4.9 ns and whose fast
hold is at least 0.06 ns on the 512x32 macros and 0.41 ns on the 256x32 macros.

Not checked
-----------

These are the flow's own figures, on the layout tool's extraction. Sign-off's timing on the final layout has
not run, and the SRAM models are the kit's Liberty views at each corner.
