Top layout: clock slew and slice 3's al_ready budget
=====================================================

The whole sign-off run of commit ef95324 left two misses at the top, both beside the west station
of slice 3 (``runs/due_order.rst``). Sign-off's clock check read 281 ps of slew at the clock pin of
``u_in_station3.port_ready`` at the typical corner, against 150 ps, and ``make check-budgets``
found ``u_slice3``'s ``al_ready`` using 1.640 ns of its 1.5 ns output budget. We mended both in the
top's flow and laid out the top again from its floorplan, on the same synthesized netlist and the
same slice views.

Clock leaves outside the fences
-------------------------------

The leaf was made by the tree builder in the clock stage, and no later step changed it: the
driver, an ``sg13g2_inv_1`` 314 um from its one register, is the same in the tree, global route,
route, eco, eco_scan and final databases. The builder keeps its own cells out of a fence whose
group they are not in. The stations and the output buffers are fenced beside their slices, so
every leaf of their registers stood outside the fence, 200 to 340 um away, and the builder eased
its slew aim there. Its own report on the tap of that register read::

  Clock net "clock_tap_west_1_net" has 168 sinks.
  Latency 503.6 - 975.0 ps, skew 471.4 ps, largest slew at a register 355.1 ps, wire 8370 um

We measured every pin of the top's clock network (register clock pins, the slices' clock pins and
the inputs of every tree, trunk and pad cell, 5,551 pins) with OpenSTA on the flow's parasitics,
one session for each mode and corner. At the slow corner 126 pins were over 150 ps: the fenced
registers, the inputs of their leaves, and the trunk, whose nodes stood 1,000 um apart (176 ps at
``clock_trunk_west_1/A``).

The clock stage now lifts the fences while the local trees are built and sets them again after, so
each leaf stands beside its registers and joins their group. A slew repair before the balance
sizes up every tree cell whose clock pins read over 120 ps on the global-route estimates, and
copies a driver that is already the largest cell, giving the copy the farther half of its loads.
The stage stops if any clock pin is still over 150 ps at the slow corner on those estimates. The trunk pitch went from
1,000 to 750 um, the local trees keep at most 250 um of wire between two cells, and ``pclk`` gets a
root buffer beside its pin, which alone had left its tree's first inverter at 146 ps. The builder
now reports skews of 6 to 23 ps and at most 78 ps at a register for every tree.

Enable tree behind al_ready
---------------------------

``al_ready`` reaches the beat register of its station through the enable ``main_free`` and 145
flip-flops. Synthesis had buffered that net into a tree of fanout 8 before any cell was placed, so
each branch spanned the whole station. The placement and later repairs kept those buffers and added
their own, and behind ``u_slice3`` the path ran through an inverter and eight buffers in series,
1.33 ns from the pin to the flip-flops. The timing repair did work on it, on the slices'
budget views, but ended at -0.31 ns after global routing and -0.17 ns after the routed repair,
with ``u_in_station3.main_beat[5]`` as its worst end.

The top's floorplan now removes the buffers within three logic gates of every slice output, once
the fences have their members, and the fanout repair of placement rebuilds those trees from the
placed loads. The floorplan removed 173 buffers behind the four slices. The worst path behind
``u_slice3``'s ``al_ready`` now runs through an inverter and four buffers, 0.94 ns from the pin to
the flip-flops.
On the budget views the repair ends with no negative slack after the tree and after the routed
repair, and at -0.02 ns after global routing, on ``u_in_station2.port_ready`` rather than an
enable. On the final layout the paths through the four ``al_ready`` pins have 0.370, 0.262, 0.121
and 0.190 ns of slack on those views, where they had 0.172, 0.146, 0.050 and -0.170 ns.

Results
-------

The new layout was built with ``make build/vcat_sink/final.odb build/vcat_sink/final_slow.spef
THREADS=4``. The clock figures are our own OpenSTA sessions on the flow's parasitics, the same in
all three modes. Setup and hold are the flow's reports at eco_scan, sign-off's slack is its own
extraction with 5% OCV, and flat timing is ``make flat-timing`` on the flow's parasitics. The
figures before come from the whole sign-off run of commit ef95324 and its layout.

.. list-table:: Top layout before and after
   :header-rows: 1

   * - item
     - commit ef95324
     - new layout
   * - worst clock slew, slow corner
     - 433.0 ps (126 of 5,551 pins over 150 ps)
     - 144.2 ps at a trunk pad (none over)
   * - worst clock slew, typical corner
     - 281.4 ps (3 pins over)
     - 107.1 ps (none over)
   * - worst clock slew, fast corner
     - 184.0 ps (1 pin over)
     - 86.9 ps (none over)
   * - sign-off's clock check, register clock pins at the typical corner
     - 281.07 ps, 1 of 4,534 over
     - 52.2 ps, none over; clock skew 0.335 ns, port skew 0.181 ns
   * - ``al_ready`` output budget used, slices 0 to 3 (1.5 ns)
     - 1.313, 1.327, 1.446, 1.640 ns
     - 1.095, 1.206, 1.341, 1.295 ns
   * - worst margin to a budget, slices 0 to 3, setup
     - 0.187, 0.173, 0.054, -0.140 ns
     - 0.186, 0.229, 0.159, 0.205 ns
   * - setup, slow corner (func and bist, shift)
     - +0.24, +4.52 ns
     - +0.35, +2.49 ns
   * - hold, fast corner (func and bist, shift)
     - +0.25, +0.19 ns
     - +0.25, +0.24 ns
   * - sign-off's slack, setup (func and bist, shift), recovery and hold
     - +0.161, +4.438 ns; +0.692 ns; +0.220 ns
     - +0.349, +2.133 ns; +1.397 ns; +0.227 ns
   * - flat timing, setup (func and bist, shift) and hold
     - +0.365, +4.524 ns; +0.085 ns
     - +0.365, +2.485 ns; +0.085 ns
   * - trunk
     - 14 buffers, 14 taps, 169 pads, groups 4.00 to 4.09 ns
     - 20 buffers, 19 taps, 278 pads, groups 4.19 to 4.35 ns
   * - global route after its repair
     - 535 edges over by 734 tracks
     - 405 edges over by 535 tracks
   * - router violations (route, eco, eco_scan)
     - 0, 0, 0
     - 0, 0, 0

The slowest pin is now the input of a pad buffer on the west trunk, at 144 ps against 150 at the
slow corner, and at 148 ps on the parasitics that sign-off's clock check extracted (101 ps typical,
74 ps fast). That margin is small. A trunk pitch of 650 um was tried as well and gave 141.7 ps on
the flow's parasitics, so the pitch stays at 750 um. Shift setup is now set by the 7.5 ns bound on the crossing from
``u_core_bridge.cfg_rdata`` to ``u_apb_regs.prdata``, which takes 4.66 ns on long wires in the
north strip in the flow's timing and leaves 2.13 ns in sign-off's. The mean ``core_clk`` arrival at the top's registers is 4.279 ns at the slow corner in
sign-off's clock check, later than before by the extra trunk stages.

Each stage of the top took, at four threads: floorplan 2 s, placement 8 s, clock tree 66 s, global
route 18 s, detailed route 22 s, eco 7 s, eco_scan 11 s, final 1 s, and 1 to 2 s for each corner's
parasitics. ``make check-budgets`` passes in all six sessions, ``make check-flow`` passes at both
levels, the floorplan check of the top passes placed and routed, the top's final netlist is proved
equal to its RTL (``make equiv-top``), and ``make scan-sim-top`` shifts all 80 chains. Sign-off's
clock, slack and electrical checks (``signoff run --only clocks``, then ``--only slack,electrical``)
pass every item on this layout, and its early run on the placed layout passes.

Not run on this layout: the whole sign-off run, the hand-off views and constraints of the block
(the block's clock latency has moved, so its views and hand-off SDCs must be made again), the GDS,
the top's DRC, LVS, antenna and IR checks, and flat timing on sign-off's parasitics.

The same top flow was then run with the slice of the small-set order revision, and the whole
sign-off run of that layout (commit a996d12) is recorded in ``runs/small_order.rst``. The clock
stage's slew stop was seen to fail on a bad input: with its limit set to 50 ps in a scratch copy of
the settings, the stage stopped with 5,050 of 5,720 clock pins over.
