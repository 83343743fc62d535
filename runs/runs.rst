Runs
====

Each row is one run of the flow at full size. Timing is at the slow corner in ``func``, hold at the
fast corner, from the database of the stage reached (ideal clocks before the tree, extracted wires
after detailed routing). Overflow is the global router's count of gcell edges over their adjusted
capacity. DRC is the detailed router's count of violations left. Area is the cells and macros
placed in the core.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - first synthesis
     - vcat_slice
     - synthesis
     - -3.30 ns (estimate)
     -
     -
     -
     -
     - 2.94 mm2
     - ``first_synthesis.rst``
   * - first placement
     - vcat_slice
     - placement
     - -2.31 ns
     - -1655 ns
     -
     -
     -
     - 3.46 mm2
     -
   * - first placement
     - vcat_sink
     - placement
     - -4.15 ns
     - -69.2 ns
     - 0.13 ns
     -
     -
     - 23.05 mm2 with the slices
     - ``top_placement.rst``
   * - north fence
     - vcat_sink
     - global route, failed on congestion
     - -7.21 ns
     - -220.8 ns
     - 0.12 ns
     - 1121 nets over 1024 tracks
     -
     - 22.35 mm2 with the slices
     - ``top_placement.rst``
   * - no skew bound
     - vcat_slice
     - global route
     - -1.53 ns
     - -2129 ns
     -
     - 282 edges, free tracks
     -
     - 3.30 mm2
     - ``clock_trees.rst``
   * - skew bound, wider west strip
     - vcat_slice
     - global route
     - -1.40 ns
     - -883.8 ns
     - -0.08 ns
     - 208 edges, free tracks
     -
     - 3.29 mm2
     - ``clock_trees.rst``
   * - skew bound, wider west strip
     - vcat_sink
     - global route
     - -5.91 ns placed, -18.93 ns behind the tree
     - -192.3 ns placed
     - 0.11 ns placed
     - 184 edges, free tracks
     -
     - 22.23 mm2 with the slices
     - ``top_placement.rst``, ``clock_trees.rst``
   * - CI run through .ci/run, empty HOME
     - vcat_slice
     - global route
     - +0.09 ns (bist -0.06 ns)
     - 0 (bist -0.14 ns)
     - -0.14 ns
     - 352 edges, free tracks
     -
     - 3.07 mm2
     - ``first_synthesis.rst``
   * - CI run through .ci/run, empty HOME
     - vcat_sink
     - global route
     - -7.93 ns placed, -14.49 ns behind the tree
     - -268.9 ns placed
     - 0.12 ns placed
     - 161 edges, free tracks
     -
     - 20.9 mm2 with the slices
     - ``top_placement.rst``, ``clock_trees.rst``
   * - fifteen chains, SRAMs clocked early
     - vcat_slice
     - global route
     - +0.34 ns (bist +0.10 ns)
     - 0
     - +0.02 ns
     - free tracks
     -
     -
     - ``sram_clock.rst``, ``scan_chains.rst``
   * - first detailed route
     - vcat_slice
     - detailed route
     - not timed
     -
     -
     - free tracks
     - 0
     -
     - ``slice_route.rst``
   * - trunk on the placement estimate
     - vcat_sink
     - global route
     - -0.04 ns
     - -0.09 ns
     - -0.17 ns
     - free tracks
     -
     -
     - ``top_clock_trunk.rst``
   * - trunk on global routes, repair on global routes
     - vcat_sink
     - global route
     - -1.40 ns
     - -18.3 ns
     - +0.11 ns
     - free tracks
     -
     -
     - ``top_clock_trunk.rst``
   * - reset synchronizers at their loads
     - vcat_sink
     - global route
     - +0.92 ns
     - 0
     - +0.11 ns
     - free tracks
     -
     -
     - ``top_clock_trunk.rst``
   * - CI run in a clean clone, empty HOME
     - vcat_slice
     - detailed route
     - +0.22 ns (bist +0.26 ns)
     - 0
     - +0.04 ns
     - 227 edges, free tracks
     - 0
     - 3.12 mm2
     - ``slice_route.rst``
   * - CI run in a clean clone, empty HOME
     - vcat_sink
     - global route
     - +0.19 ns
     - 0
     - +0.10 ns
     - 204 edges, free tracks
     -
     - 20.6 mm2 with the slices
     - ``top_clock_trunk.rst``
   * - diodes at the slices, first detailed route, CI run in a clean clone
     - vcat_sink
     - detailed route
     - +0.13 ns
     - 0
     - +0.09 ns
     - 194 edges, free tracks
     - 0, after 23 s of routing
     - 20.6 mm2 with the slices
     - ``top_route.rst``
   * - first whole sign-off run (previous routed slice with fill)
     - vcat_slice
     - GDS, sign-off
     - -0.151 ns
     - -0.748 ns
     - +0.022 ns
     - 227 edges, free tracks
     - 0
     - 3.12 mm2
     - ``signoff.rst``
   * - top timing and layout run, north group spread over its strip
     - vcat_sink
     - GDS, sign-off timing
     - -1.295 ns (reset bound)
     - -7.38 ns
     - -0.011 ns
     - free tracks
     - 0
     - 20.6 mm2 with the slices
     - ``signoff.rst``
   * - flat timing, first run
     - both
     - flat timing
     - -1.880 ns
     - -16.09 ns
     - -0.030 ns
     -
     -
     -
     - ``flat_timing.rst``
   * - north group compacted, ordered pins
     - vcat_sink
     - GDS, sign-off timing
     - +1.015 ns
     - 0
     - +0.107 ns
     - free tracks
     - 0
     - 20.6 mm2 with the slices
     - ``signoff.rst``
   * - placement margin 0.4 ns, no routed repair
     - vcat_slice
     - sign-off slack
     - -0.141 ns
     - -0.141 ns
     -
     - free tracks
     - 0
     - 3.12 mm2
     - ``signoff.rst``
   * - routed repair to 0.5 ns
     - vcat_slice
     - sign-off slack
     - +0.235 ns
     - 0
     - +0.083 ns
     - free tracks
     - 0
     - 3.12 mm2
     - ``signoff.rst``
   * - frozen outline, whole sign-off run
     - vcat_slice
     - GDS, sign-off
     - +0.099 ns (bist +0.267 ns)
     - 0
     - +0.044 ns
     - free tracks
     - 0
     - 3.12 mm2 (63.9%)
     - ``signoff.rst``
   * - frozen outline, hold margin 0.25 ns at the top, whole sign-off run
     - vcat_sink
     - GDS, sign-off
     - +0.932 ns (shift +5.152 ns)
     - 0
     - +0.081 ns
     - free tracks
     - 0
     - 24.3 mm2 die
     - ``signoff.rst``
   * - flat timing of the frozen layout
     - both
     - flat timing
     - +0.534 ns (bist +0.404 ns)
     - 0
     - +0.084 ns
     -
     -
     -
     - ``flat_timing.rst``
   * - W = 10 with the two-set drain (trial, not kept)
     - vcat_slice
     - synthesis
     - +0.03 ns (estimate)
     -
     -
     -
     -
     - 2.57 mm2 (79,640 cells)
     - ``first_synthesis.rst``
   * - frozen outline, current bench, whole sign-off run (SIGNOFF PASS)
     - vcat_slice
     - GDS, sign-off
     - +0.099 ns (bist +0.267 ns)
     - 0
     - +0.044 ns
     - free tracks
     - 0
     - 3.12 mm2 (63.9%)
     - ``signoff.rst``
   * - scan outputs' hold repaired in shift, whole sign-off run
     - vcat_sink
     - GDS, sign-off
     - +0.932 ns (shift +5.152 ns)
     - 0
     - +0.081 ns
     - free tracks
     - 0
     - 24.3 mm2 die
     - ``signoff.rst``
   * - flat timing on sign-off's parasitics, before the scan output repair
     - both
     - flat timing
     - +0.099 ns
     - 0
     - -0.044 ns (shift, ``scan_out[63]``)
     -
     -
     -
     - ``flat_timing.rst``
   * - flat timing on sign-off's parasitics, after it
     - both
     - flat timing
     - +0.099 ns (bist +0.097 ns)
     - 0
     - +0.082 ns
     -
     -
     -
     - ``flat_timing.rst``
   * - observation registers clocked only in test, whole sign-off run (failed, not kept)
     - vcat_slice
     - GDS, sign-off
     - +0.178 ns
     - 0
     - +0.083 ns
     - free tracks
     - 0
     - 3.15 mm2
     - ``macro_observe.rst``
   * - observation registers on the free clock, whole sign-off run (SIGNOFF PASS)
     - vcat_slice
     - GDS, sign-off
     - +0.179 ns (bist +0.183 ns)
     - 0
     - +0.057 ns
     - free tracks
     - 0
     - 3.14 mm2 (64.3%)
     - ``macro_observe.rst``
   * - the same slice in the top, whole sign-off run (open on the throughput goal)
     - vcat_sink
     - GDS, sign-off
     - +0.979 ns (shift +2.176 ns)
     - 0
     - +0.161 ns
     - free tracks
     - 0
     - 24.3 mm2 die
     - ``macro_observe.rst``
   * - flat timing of that layout on sign-off's parasitics
     - both
     - flat timing
     - +0.179 ns
     - 0
     - +0.064 ns
     -
     -
     -
     - ``macro_observe.rst``
   * - third throughput attempt, whole sign-off run (SIGNOFF PASS)
     - vcat_slice
     - GDS, sign-off
     - +0.196 ns (bist +0.512 ns)
     - 0
     - +0.078 ns
     - free tracks
     - 0
     - 3.17 mm2 (64.7%)
     - ``throughput.rst``
   * - the same slice in the top, whole sign-off run (open on the throughput goal)
     - vcat_sink
     - GDS, sign-off
     - +0.783 ns (shift +3.381 ns)
     - 0
     - +0.065 ns
     - free tracks
     - 0
     - 24.3 mm2 die
     - ``throughput.rst``
   * - flat timing of that layout on sign-off's parasitics
     - both
     - flat timing
     - +0.196 ns
     - 0
     - +0.065 ns
     -
     -
     -
     - ``throughput.rst``
   * - release run of 0519c24, slice budgets kept at the top, whole sign-off run
     - vcat_slice
     - GDS, sign-off
     - +0.172 ns (bist +0.511 ns)
     - 0
     - +0.085 ns
     - free tracks
     - 0
     - 3.17 mm2 (64.7%)
     - ``release.rst``, ``slice_budgets.rst``
   * - the same top, whole sign-off run
     - vcat_sink
     - GDS, sign-off
     - +0.426 ns (shift +4.120 ns)
     - 0
     - +0.226 ns
     - free tracks
     - 0
     - 24.3 mm2 die
     - ``release.rst``, ``slice_budgets.rst``
   * - flat timing of that layout on sign-off's parasitics
     - both
     - flat timing
     - +0.172 ns
     - 0
     - +0.085 ns
     -
     -
     -
     - ``release.rst``
   * - top grid, TopMetal1 strap pitch 50.4 um everywhere
     - vcat_sink
     - GDS
     - +0.50 ns (flow)
     - 0
     - +0.25 ns
     - free tracks
     - 0
     - 24.3 mm2 die
     - ``current_density_top.rst`` (two slice pins over budget)
   * - top grid, second set of strip straps a quarter pitch off the first
     - vcat_sink
     - GDS, sign-off's power and IR
     - +0.40 ns (flow)
     - 0
     - +0.25 ns
     - free tracks
     - 0
     - 24.3 mm2 die
     - ``current_density_top.rst``
   * - release run of 1.0, clean build of b31faae, whole sign-off run
     - vcat_slice
     - GDS, sign-off, ``--release``
     - +0.172 ns (bist +0.511 ns)
     - 0
     - +0.085 ns
     - free tracks
     - 0
     - 3.17 mm2 (64.7%)
     - ``release.rst``
   * - the same build's top, whole sign-off run (one capacitance limit over)
     - vcat_sink
     - GDS, sign-off
     - +0.405 ns
     - 0
     - +0.209 ns
     - free tracks
     - 0
     - 24.3 mm2 die
     - ``release.rst``
   * - the top rebuilt in that build on d568e8a, whole sign-off run and ``--release``
     - vcat_sink
     - GDS, sign-off, ``--release``
     - +0.404 ns (shift +4.141 ns)
     - 0
     - +0.206 ns
     - free tracks
     - 0
     - 24.3 mm2 die
     - ``release.rst``
   * - flat timing of that layout on sign-off's parasitics
     - both
     - flat timing
     - +0.172 ns
     - 0
     - +0.085 ns
     -
     -
     -
     - ``release.rst``
   * - slice eco stage with the limits mended on a full extraction first, on a build of c19acb4
     - vcat_slice
     - eco, sign-off's electrical check
     - +0.57 ns (flow)
     - 0
     - +0.10 ns
     - free tracks
     - 0
     -
     - ``slice_limits.rst``
   * - the top rebuilt from the clock stage on the release 1.0 build, trunk balanced on estimates
       from the extraction rules
     - vcat_sink
     - final, sign-off ``slack`` and ``clocks``
     - +0.55 ns
     - 0
     - +0.25 ns
     - free tracks
     - 0
     - 24.3 mm2 die
     - ``top_clock_skew.rst``
   * - the same, with the trunk's cells held in place instead
     - vcat_sink
     - final, sign-off ``slack`` and ``clocks``
     - +0.37 ns
     - 0
     - +0.25 ns
     - free tracks
     - 0
     - 24.3 mm2 die
     - ``top_clock_skew.rst``
   * - the same, with both
     - vcat_sink
     - final, sign-off ``slack`` and ``clocks``
     - +0.67 ns
     - 0
     - +0.25 ns
     - free tracks
     - 0
     - 24.3 mm2 die
     - ``top_clock_skew.rst``
   * - release 1.1 path with side planes, two plane slots and sixteen chains
     - vcat_slice
     - eco, routed utilization 72.5%
     - +0.38 ns (flow)
     - 0
     - +0.10 ns
     - free tracks
     - 0
     - 2.65 mm2 cells
     - ``throughput.rst``
   * - release 1.1 path at 696f6d1 (three plane slots, five small entries, seventeen chains)
     - vcat_slice
     - final, sign-off ``slack`` and ``electrical``
     - -0.123 ns (sign-off, small gather); flow ``bist`` -0.09 ns
     - -0.36 ns (sign-off)
     - +0.035 ns (sign-off)
     - free tracks
     - 0
     - 2.72 mm2 cells, 73.8%
     - ``throughput.rst``
   * - the same with the top on it
     - vcat_sink
     - final, sign-off ``slack`` and ``electrical``
     - +0.441 ns (sign-off)
     - 0
     - +0.223 ns (sign-off)
     - free tracks
     - 0
     - 24.3 mm2 die
     - ``throughput.rst``
   * - replicated small-gather selects, registered bank sequence, no interrupt of a side set past
       band 1 (550c82a)
     - vcat_slice
     - final, sign-off ``slack`` and ``electrical``
     - +0.117 ns (sign-off); flow +0.53 ns
     - 0
     - +0.067 ns (sign-off)
     - free tracks
     - 0
     - 2.73 mm2 cells, 74.0%
     - ``throughput.rst``
   * - the top on it, trunk places held (760d8dd)
     - vcat_sink
     - global route, over capacity
     -
     -
     -
     - over capacity at the north-west corner
     -
     - 24.3 mm2 die
     - ``top_clock_skew.rst``
   * - the top on it, trunk places free, estimates from the rules (314a187)
     - vcat_sink
     - final, ``make check-budgets``
     - +0.39 ns (flow)
     - 0
     - +0.25 ns
     - free tracks
     - 0
     - 24.3 mm2 die
     - ``top_clock_skew.rst``
   * - whole sign-off runs on a build of b53f22c (``make handoff``, ``make signoff``, four threads)
     - vcat_slice
     - sign-off, 29 checks passed, record failed
     - +0.074 ns (sign-off, func)
     - 0
     - +0.078 ns
     - free tracks
     - 0
     - 2.75 mm2 cells, 74.4%
     - ``throughput.rst``
   * - the same
     - vcat_sink
     - sign-off, 27 checks passed; antenna, levels and record failed, mutants open
     - +0.272 ns (sign-off, func)
     - 0
     - +0.168 ns
     - free tracks
     - 0
     - 24.3 mm2 die
     - ``top_antenna.rst``, ``mutants.rst``
   * - top rebuilt from the global route of b53f22c's flow with diodes in the fences and the scan
       inputs' hold repaired (``--only antenna,routing,slack,electrical``)
     - vcat_sink
     - sign-off, those four checks passed
     - +0.317 ns (sign-off)
     - 0
     - +0.240 ns
     - free tracks
     - 0
     - 24.3 mm2 die
     - ``top_antenna.rst``
   * - slice rebuilt from placement with its input port buffers held at their ports, top with
       ``out_buffer``'s copy register (``--only slack,electrical`` and ``--only
       antenna,routing,slack,electrical``)
     - both
     - sign-off, those checks passed
     - slice +0.071 ns, top +0.461 ns (sign-off)
     - 0
     - slice +0.052 ns, top +0.228 ns
     - free tracks
     - 0
     - 2.76 mm2 cells, 74.6%
     - ``slice_budgets.rst``
   * - release run of 1.1, commit 8702fe2 (clean clone, ``make handoff``, ``make signoff`` with
       ``--record``, ``--release`` at each level)
     - vcat_slice
     - sign-off, SIGNOFF PASS (29 passed)
     - +0.071 ns (sign-off, func)
     - 0
     - +0.052 ns
     - free tracks
     - 0
     - 2.76 mm2 cells, 74.6%
     - ``release.rst``
   * - the same
     - vcat_sink
     - sign-off, SIGNOFF OPEN (29 passed, mutants open)
     - +0.461 ns (sign-off, func)
     - 0
     - +0.228 ns
     - free tracks
     - 0
     - 24.3 mm2 die
     - ``release.rst``
   * - repairs after release 1.1, commit 34ccae4 (``make handoff`` and ``make signoff`` with
       ``--record``, four threads)
     - vcat_slice
     - sign-off, SIGNOFF FAIL (28 passed, mutants failed)
     - +0.068 ns (sign-off, func)
     - 0
     - +0.081 ns
     - free tracks
     - 0
     - 2.91 mm2 cells, 77.6%
     - ``repairs.rst``
   * - the same
     - vcat_sink
     - sign-off, SIGNOFF FAIL (28 passed, clocks and levels failed)
     - +0.370 ns (sign-off, func)
     - 0
     - +0.239 ns
     - free tracks
     - 0
     - 24.3 mm2 die
     - ``repairs.rst``
   * - corner-turn revision with nineteen scan chains, commit d29c122 (``make handoff`` at four
       threads, ``make signoff`` with ``--record`` at six)
     - vcat_slice
     - sign-off, SIGNOFF FAIL (27 passed, slack failed, mutants open)
     - -0.008 ns (sign-off, func); +0.48 ns (flow)
     - -0.008 ns
     - +0.075 ns
     - free tracks
     - 0
     - 3.10 mm2 cells, 81.7%
     - ``spread_members.rst``
   * - the same
     - vcat_sink
     - sign-off, SIGNOFF FAIL (26 passed; mutants, clocks and levels failed; slack open)
     - +0.153 ns (sign-off, func); -13.117 ns (shift)
     - func 0
     - +0.239 ns
     - free tracks
     - 0
     - 24.3 mm2 die
     - ``spread_members.rst``
   * - the same layout, the top's scan_en net repaired against the shift constraints at placement
       (commit 09e7d9e, taken back in 8d76850)
     - vcat_sink
     - global route, congested
     - shift met at placement (+4.9 ns estimated)
     -
     -
     - 1,487 regions over capacity
     -
     - 24.3 mm2 die
     - ``spread_members.rst``
   * - the layout of d29c122 with the scan_en tree (commit 604946d), top only
     - vcat_sink
     - final, and sign-off's slack check
     - +0.443 ns (sign-off, func); +4.073 ns (shift)
     - func 0
     - +0.180 ns
     - 388 edges, free tracks
     - 0
     - 24.3 mm2 die
     - ``read_order.rst``
   * - the layout of d29c122 with the routed repair on sign-off's slow-corner capacitance (commit
       58e6fc7), slice only
     - vcat_slice
     - final, and sign-off's slack check
     - +0.107 ns (sign-off, func)
     - func 0
     - +0.055 ns
     - 0
     - 0
     - 82.0% routed
     - ``read_order.rst``
   * - read-order revision, first top build with the scan_en tree and the new slice
     - vcat_sink
     - global route, GRT-0116
     - -4.48 ns (placement)
     -
     -
     - gcells 1 to 6 tracks over capacity in the north-west corner
     -
     - 24.3 mm2 die
     - ``read_order.rst``
   * - read-order revision (commit c5dcdd1), routed
     - vcat_slice
     - final (eco, eco_shift)
     - +0.07 ns
     - 0
     - +0.10 ns
     - 326 edges, free tracks
     - 0
     - 84.4% routed
     - ``read_order.rst``
   * - read-order revision (commit c5dcdd1), routed
     - vcat_sink
     - final (eco, eco_scan)
     - +0.28 ns; shift +4.98 ns
     - 0
     - +0.24 ns
     - 393 edges, free tracks
     - 0
     - 24.3 mm2 die
     - ``read_order.rst``
   * - read-order revision (commit c5dcdd1), whole sign-off
     - vcat_slice
     - sign-off, SIGNOFF OPEN (28 passed; mutants open)
     - +0.142 ns (sign-off, func); +0.257 ns (bist); +8.193 ns (shift)
     - 0
     - +0.060 ns
     - 326 edges, free tracks
     - 0
     - 84.4% routed
     - ``read_order.rst``
   * - read-order revision (commit c5dcdd1), whole sign-off
     - vcat_sink
     - sign-off, SIGNOFF OPEN (28 passed; mutants and levels open)
     - +0.313 ns (sign-off, func); +4.809 ns (shift)
     - 0
     - +0.230 ns
     - 393 edges, free tracks
     - 0
     - 24.3 mm2 die
     - ``read_order.rst``
   * - due-order revision (commit f204b0b), routed
     - vcat_slice
     - final (eco, eco_shift); failed the SRAM observation check, laid out again
     - not reported
     - 0
     - not reported
     - 328 edges, free tracks
     - 0
     - 83.5% placed
     - ``due_order.rst``
   * - due-order revision with the slice's logic kept (commit ef95324), routed
     - vcat_slice
     - final (eco, eco_shift)
     - +0.26 ns; shift +2.89 ns
     - 0
     - +0.07 ns
     - 683 edges, free tracks
     - 0
     - 83.7% placed
     - ``due_order.rst``
   * - due-order revision with the slice's logic kept (commit ef95324), routed
     - vcat_sink
     - final (eco, eco_scan)
     - +0.24 ns; shift +4.52 ns
     - 0
     - +0.19 ns
     - 535 edges, free tracks
     - 0
     - 24.3 mm2 die
     - ``due_order.rst``
   * - top laid out again on commit ef95324's netlist, leaves inside the fences and the slices' output trees rebuilt, routed
     - vcat_sink
     - final (eco, eco_scan)
     - +0.35 ns; shift +2.49 ns
     - 0
     - +0.24 ns
     - 405 edges, free tracks
     - 0
     - 24.3 mm2 die
     - ``top_relayout.rst``
   * - small-set order revision and the new top flow (commit a996d12), routed
     - vcat_slice
     - final (eco, eco_shift)
     - +0.29 ns; shift +2.66 ns
     - 0
     - +0.09 ns
     - 304 edges, free tracks
     - 0
     - 83.8% routed
     - ``small_order.rst``
   * - small-set order revision and the new top flow (commit a996d12), routed
     - vcat_sink
     - final (eco, eco_scan)
     - +0.29 ns; shift +3.21 ns
     - 0
     - +0.23 ns
     - 282 edges, free tracks
     - 0
     - 24.3 mm2 die
     - ``small_order.rst``
