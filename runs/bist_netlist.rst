March C- on the block netlist
=============================

We ran the testbench's ``bist`` run on the netlist of the whole block. The top's netlist
``build/vcat_sink/final.v`` was read with the slice netlist ``build/vcat_slice/final.v`` in
``u_slice0`` to ``u_slice3``, and the 28 macros were the project's SRAM models in ``tb/``. The
simulation is four-state and starts from unknown state, on the kit's cell models with timing off.
The testbench holds ``scan_en`` low throughout and releases ``test_mode`` about 30 ns after time
zero, so BIST runs in the functional configuration. ``make bist-netlist`` and
``make bist-netlist-test`` run it from ``tests/gates/gates.mk``.

Neither file changed while the runs read it (the same checksum before and after). At this point
each ``final.v`` was identical to the level's ``route.v``.

.. list-table:: Netlists simulated
   :header-rows: 1

   * - level
     - instances
     - cells
     - scan flip-flops
     - tie cells
     - antenna diodes
     - fill cells
   * - ``vcat_sink``
     - 1
     - 25,280
     - 4,519
     - 507
     - 1,702
     - 0
   * - ``vcat_slice``
     - 4
     - 105,399
     - 23,146
     - 1,380
     - 0
     - 0

The run simulates 446,876 cells and 28 SRAM models.

Results
-------

The clean run (``+test=bist +seed=6``) passes with the same figures as the RTL bench of that time
(6,230 cycles; the bench of the mutant tests reads 6,234 on the RTL). Then each macro in turn reads
one bit stuck at 1 (``+test=bist_fault``), and each of these 28 runs passes only where
``BIST_RESULT`` reads back that macro's bit alone over APB. Every macro's result therefore reaches
its own bit of the register.

::

  FIGURE bist_cycles 6230
  [71531000] bist: BIST took 6230 cycles from the request to bist_done, BIST_CYCLES 6221
  BENCH PASS

.. list-table:: Runs on 4 simulator threads, with the machine shared
   :header-rows: 1

   * - run
     - result
     - bist_cycles
     - wall time
     - peak memory
   * - RTL, ``+test=bist +seed=6``
     - BENCH PASS
     - 6,230
     - 7.3 s
     - 0.91 GB
   * - netlist, ``+test=bist +seed=6``
     - BENCH PASS
     - 6,230
     - 8.9 s (12.4 s CPU)
     - 0.80 GB
   * - netlist, one fault in each of the 28 macros
     - 28 BENCH PASS
     - 6,229 each
     - about 7 s each
     - at most 0.87 GB
   * - ``make bist-netlist``, all 29 runs in sequence
     - pass
     - 6,230
     - 3 min 33 s
     - 0.87 GB
   * - ``make bist-netlist-test``
     - pass (both cases fail as they must)
     -
     - 15 s
     - 0.81 GB

At about 9 s a run, the four-state run of the whole block takes far less than 20 minutes, so no
part of the netlist was replaced by RTL. An earlier top netlist (``route.v`` with 24,881 cells and
1,705 antenna diodes) gave the same results in every run.

Bad inputs
----------

In the first case the clean run is given a stuck-at-1 read of bit 31 at address 255 of residue 1
in slice 3 (``+sram_fault=3,6,255,31``). The run fails, and ``BIST_RESULT`` shows bit 27 (7s + m
for s = 3, m = 6) alone::

  SRAM model: slice 3 macro 6 (vcat_sink_tb.dut.u_slice3.u_residue1.u_macro.u_model) reads bit 31 of address 255 as 1
  BENCH FAIL: BIST_RESULT (028) reads 08000000, expected 00000000 under mask ffffffff (at 71471000, core edge 9112)

In the second case ``tests/cases/bist/crossed_result.sed`` swaps the slice's ``bist_fail[3]`` and
``bist_fail[4]`` output buffers in a copy of the slice netlist. A fault in staging bank 3 of
slice 1 (macro 4, bit 11) then shows as macro 3::

  BENCH FAIL: BIST_RESULT (028) reads 00000400, expected 00000800 under mask ffffffff (at 68751000, core edge 8765)

In both cases the simulator exits 1 and the log has no ``BENCH PASS``, so the pass check of
``make bist-netlist`` fails.

Not checked
-----------

* Neither netlist contained fill or decap cells, so their models took no part in this run. The
  kit's models define them as modules without ports.
* Timing checks and cell delays are off, and the SRAM models are behavioural. The run checks
  function and the result path, not timing.
* The two-state stand-in was not needed, because the four-state run completed.
