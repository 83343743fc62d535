Top clock trunk
===============

The top's first tree, built by the tree builder alone from the north-edge port, had a latency of
9.5 to 22.9 ns (``clock_trees.rst``), and the top missed by 14.49 ns at global route. The top now
has a trunk of its own, built by ``flow/clock_trunk.tcl`` in the clock stage. These runs were made
on the RTL with a relay register beside each slice and a reset synchronizer per strip.

Structure
---------

* ``core_clk`` enters on the north edge above the west strip, where the root buffer stands.
* Trunk buffers (sg13g2_buf_16, ``trunk_pitch`` 1,000 um apart) run down the middle of the west
  strip to the level of ``u_slice0``'s clock pin, along the north strip above the north channel,
  and down the middle of the east strip. The trunk's nets keep to Metal5 and TopMetal1.
* Every register of the top goes to a tap buffer (sg13g2_buf_8) at its nearest trunk node, and the
  tree builder grows a local tree below each tap. ``pclk`` gets a plain tree in the north strip.
* Each slice's clock pin has a tap of its own beside the slice's west edge, fed from the nearest
  node of the west trunk.
* The slice's timing view gives the latency from its clock pin to its latest register (2.11 ns at
  the slow corner from the routed slice). The script brings every group, the slices' registers
  counted that way, to the latest of them. Delay that a whole branch needs goes in once at its node,
  and the rest at each tap, as chains of sg13g2_buf_2.

Runs
----

.. list-table:: Top at global route, func, slow setup and fast hold
   :header-rows: 1

   * - run
     - change
     - groups, slow
     - WNS
     - hold
   * - trunk at 400 um, balanced on the placement estimate
     - first trunk
     - target 4.77 ns, 484 pads
     - not routed
     -
   * - trunk at 1,000 um on Metal5 and TopMetal1, fences joined
     - fewer, longer stages
     - 3.12 to 4.13 ns
     - -0.04 ns
     - -0.17 ns
   * - balanced on global routes
     - the trunk judged on its routes
     - 3.33 to 3.43 ns
     - -0.22 ns
     - +0.11 ns
   * - repair on global routes
     - long nets buffered on their routes
     - as above
     - -1.40 ns
     - +0.11 ns
   * - reset synchronizers at their loads
     - placement of the per-strip synchronizers
     - as above
     - +0.92 ns
     - +0.11 ns
   * - views from the routed slice
     - the latest CI run
     - 3.32 to 3.43 ns
     - +0.19 ns
     - +0.10 ns

Trunk at 400 um. Each buf_16 stage with 400 um of wire took about 0.16 ns at the slow corner, and
the clock reached ``u_slice0``'s pin at about 2.6 ns. The north run stood inside the north strip's fence,
which the legalizer keeps clear of cells outside its group, so half of its buffers were moved to
the top of the west strip and half to the top of the east strip. One stage then drove 4.3 mm of
wire with a slew of 1.38 ns. ``join_fences`` (``flow/load.tcl``) now adds every cell placed inside
a fence to the fence's group before each legalization, trunk, tap, pad, tree and repair buffers
alike. With 1,000 um between buffers on Metal5 and TopMetal1 the clock reaches that pin in about half the
time (1.26 ns at global route), and the trunk has 14 buffers instead of 33.

Balanced on the placement estimate. The groups met to within 0.15 ns on the placement estimate,
but the global routes spread them over 1.0 ns (east groups at 3.12 ns, the north-west group at
4.13 ns). The script now legalizes, routes globally and estimates on the routes before it measures,
and runs a second round of tap padding after the new routes. The spread at global route fell to
0.10 ns.

The same two runs brought two constraint changes. The lockup latch at the end of the APB chain
(``scan_lockup_63``) starts a ``pclk`` to ``core_clk`` path, which the mission modes timed at an
arbitrary edge pair (-0.86 ns). It now keeps the same 7.5 ns bound as the other crossings, with no
hold check. In ``shift``, ``scan_en`` counted from both clocks, and the ``pclk`` reference missed hold
at the core registers by 1.31 ns, since the core tree is 2.5 ns later. It now counts from
``core_clk`` alone, whose registers are the later ones.

Repair on global routes. The remaining setup misses ran from ``u_core_bridge`` to
``u_slice_relay0``, about 4.5 mm, through sg13g2_buf_1 stages driving 0.25 pF with slews of
1.3 to 1.5 ns, which the placement estimate had not foreseen. The top now repairs its nets on their
global routes (``groute_repair``), which buffered 258 nets. That exposed the next fault:
``u_east_rst_sync3`` had been placed at x = 203 um in the west strip, and its release reached
``u_out_buffer3`` at x = 4,573 um through 40 buffers and missed recovery by 1.40 ns.

Reset synchronizers at their loads. The placer gave the synchronizers' single output net too
little weight. After the first placement, ``flow/place.tcl`` moves each per-strip synchronizer, with
its test-mode bypass, to the middle of its loads: the east ones beside their out_buffers on the east
edge and the west ones beside their stations and relays. The top then met timing in every mode.

Latest figures
--------------

.. list-table:: Insertion delay at the register clock pins, global route
   :header-rows: 1

   * - clock
     - slow corner, late
     - skew
     - fast corner, early
     - skew
   * - ``core_clk``, slices' registers included
     - 3.28 to 3.44 ns
     - 0.17 ns
     - 1.26 to 1.50 ns
     - 0.24 ns
   * - ``pclk``
     - 0.84 to 0.96 ns
     - 0.11 ns
     - 0.33 to 0.39 ns
     - 0.06 ns

The trunk has 14 buffers, 16 taps and 164 pad buffers. Repair after the tree added 1,224 hold
buffers and repair on the global routes five more. The pads are plain gates, which speed up more
at the fast corner than the slice's tree with its long wires: balanced at the slow corner, the
padded groups come up to 0.25 ns ahead of the slices' registers at the fast corner, and most of
those hold buffers sit on the station and relay paths into the slices.

.. list-table:: Latest top at global route
   :header-rows: 1

   * - mode
     - setup WNS
     - hold WNS, fast
   * - func
     - +0.19 ns (the reset bound to ``u_east_rst_sync3``)
     - +0.10 ns
   * - bist
     - +0.19 ns
     - +0.10 ns
   * - shift
     - +4.63 ns
     - +0.05 ns

The clock stage's own report on the top reads worse (func -2.92 ns) because it times the trunk on
the placement estimate, which the balance no longer uses. The top is judged at global route.

Not checked
-----------

The top is not routed in detail, so these figures rest on global routes and on the slice's timing
view, and no flat timing across both levels has run. The clock slew limit and the sign-off skew
check at the port registers have not run on the top.
