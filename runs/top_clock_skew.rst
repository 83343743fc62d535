Clock skew at the top
=====================

Sign-off's clock skew is the spread of the clock arrival over the top's own registers at the slow
corner, without the slices' registers and without derates. It is the same in all three modes. The
release run of 1.0 read 0.545 ns for ``core_clk``, against 0.44 ns in the release run of 0519c24,
whose layout is no longer at hand. The earliest register was ``u_frame_timing.length[5]`` at
3.672 ns, on ``clock_tap_west_1`` in the west strip (x = 212 um, y = 3,704 um), and the latest
``u_out_buffer0.station_entry[78]`` at 4.217 ns, on ``clock_tap_east_4`` in the east strip beside
``u_slice0`` (x = 4,547 um, y = 843 um). No path joins the two.

The groups follow the trunk. Those nearest the root, in the north-west corner, came earliest, and
those at the south end of the east strip, the far end of the trunk, came latest:

.. list-table:: Groups of the release 1.0 layout, sign-off's arrivals at the slow corner
   :header-rows: 1

   * - tap
     - registers
     - mainly
     - pads above it
     - mean
     - latest
   * - ``clock_tap_west_0``
     - 702
     - ``u_in_station3``, ``u_core_bridge``, ``u_bist_seq``
     - 25
     - 3.715 ns
     - 3.784 ns
   * - ``clock_tap_west_1``
     - 136
     - ``u_in_station3``, ``u_slice_relay2``, ``u_frame_timing``
     - 23
     - 3.805 ns
     - 3.950 ns
   * - ``clock_tap_west_2`` to ``west_4``
     - 1,119
     - stations and relays of slices 0 to 2
     - 20 to 23
     - 3.895 to 3.958 ns
     - 4.079 ns
   * - ``clock_tap_east_1`` and ``east_2``
     - 899
     - ``u_out_buffer2``, ``u_out_buffer3``
     - 18, 17
     - 3.898, 3.976 ns
     - 4.105 ns
   * - ``clock_tap_north_4``
     - 305
     - ``u_out_buffer3``
     - 21
     - 4.013 ns
     - 4.099 ns
   * - ``clock_tap_east_3`` and ``east_4``
     - 1,156
     - ``u_out_buffer1``, ``u_out_buffer0``
     - 15, 14
     - 4.025, 4.058 ns
     - 4.217 ns

What it cost
------------

We timed the release layout on the flow's parasitics and traced the worst hold path to each of the
10,904 endpoints in ``func`` at the fast corner.

* Hold cells. Only 434 of those paths run between two of the top's groups, and they hold 54 of the
  5,786 hold cells, 30 of them where the capture group is the later one. The pairs with the most
  skew, ``u_core_bridge`` to ``u_slice_relay0`` (0.17 ns at the fast corner), keep over 1.1 ns of
  hold slack. Counted along the same paths, most hold cells sit within one local tree (3,763),
  where the hold margin of 0.25 ns asks for them, on paths from the slices' outputs (1,156) and at
  ports (1,002).
* Setup at the slice pins. ``df_ready`` is launched by ``u_out_buffer0.slice_ready`` to
  ``u_out_buffer3.slice_ready`` on the east taps. The trunk aims to clock the strips 2.337 ns after
  the slice's clock pin (the view's latency and the strips' lag). These four registers came 0.06 to
  0.20 ns later than that, and ``df_ready`` kept 0.051 to 0.110 ns of its 1.5 ns budget.
* Hold at the slice pins. ``scan_in[0]`` of ``u_slice3`` comes from its port on the north edge
  through one buffer, so its hold in ``shift`` counts from the top's mean arrival at the fast
  corner. That lay 0.06 ns before the slice's reference, and the path adds 0.12 ns. The margin
  follows the top's groups as a whole, not the spread between them.

Cause
-----

The trunk balanced its groups to within 0.12 ns at the clock stage, on global-route estimates. Two
things moved them apart afterwards, and we measured both on the release build.

* The estimates used the platform's layer values, which leave out the coupling beside the trunk.
  The extraction of the routed top gave the trunk's long nets 16 to 75% more wire capacitance than
  those estimates on the same global routes. Each stage came later once routed, so the error grew
  along each run. The output of ``clock_trunk_west_0`` came 0.02 ns later and that of
  ``clock_trunk_west_4``, at the end of the west run, 0.24 ns later. With the extraction rules read
  first, the extraction came within -2 to +26% of the estimates on the same routes.
* The trunk, taps and pads were kept from repair but not held in place. The legalizing after the
  repair in the global route stage moved 46 of those 190 cells by up to 66 um: 37 pads, the four
  buffers of the north run, the slices' taps and ``clock_tap_north_4``. The pad chains then had
  longer wires between their pads, and the north branch reached ``clock_trunk_north_1`` 0.09 ns
  later at global route than at the end of the clock stage.

Fix
---

Both are in ``flow/clock_trunk.tcl``:

* From the balance on, the clock stage's estimates follow the extraction rules. The layout tool
  reads them behind the hook ``estimate_from_rules`` (``tools/hooks_trunk.tcl``), which only the
  top's clock stage loads. The repair in the same stage then times the trunk on the same estimates.
* The trunk, taps and pads are placed FIRM once they are built, as well as kept from repair.

Runs
----

Each run rebuilt the top from the clock stage on the release 1.0 build (its slice, synthesis,
floorplan and placement) at four threads, and was judged by ``make check-budgets``, the flow's
report at ``eco_scan`` and ``signoff run signoff/vcat_sink.toml --only slack,clocks``. The first
two runs each had one change alone. The last has both, and rebuilding it again gave the same final
DEF.

.. list-table:: Top before and after
   :header-rows: 1

   * - figure
     - release 1.0
     - rules only
     - places only
     - both
   * - sign-off, ``core_clk`` spread at the slow corner
     - 0.545 ns
     - 0.456 ns
     - 0.425 ns
     - 0.353 ns
   * - sign-off, port skew
     - 0.288 ns
     - 0.240 ns
     - 0.239 ns
     - 0.175 ns
   * - sign-off, setup slack (``func``, ``shift``)
     - +0.404, +4.141 ns
     - +0.431, +1.904 ns
     - +0.446, +3.958 ns
     - +0.688, +3.547 ns
   * - sign-off, hold slack
     - +0.206 ns
     - +0.186 ns
     - +0.207 ns
     - +0.194 ns
   * - sign-off, largest clock slew at the typical corner
     - 123 ps
     - 131 ps
     - 135 ps
     - 137 ps
   * - flow, setup and hold at ``eco_scan`` (``func``)
     - +0.39, +0.25 ns
     - +0.55, +0.25 ns
     - +0.37, +0.25 ns
     - +0.67, +0.25 ns
   * - hold cells, pad buffers
     - 5,786, 162
     - 5,891, 154
     - 5,757, 162
     - 5,693, 154
   * - ``df_ready`` setup margin, ``u_slice0`` to ``u_slice3``
     - 0.068, 0.051, 0.110, 0.096 ns
     - 0.113, 0.096, 0.069, 0.059 ns
     - 0.215, 0.221, 0.201, 0.172 ns
     - 0.256, 0.256, 0.175, 0.186 ns
   * - worst setup margin at a slice pin
     - 0.051 ns (``u_slice1`` ``df_ready``)
     - 0.031 ns (``u_slice2`` ``al_data[18]``)
     - 0.164 ns (``u_slice0`` ``al_data[86]``)
     - 0.141 ns (``u_slice3`` ``mframe``)
   * - worst hold margin at a slice pin (``shift``)
     - 0.059 ns (``u_slice3`` ``scan_in[0]``)
     - 0.160 ns (the same pin)
     - 0.084 ns (``u_slice3`` ``scan_in[10]``)
     - 0.088 ns (``u_slice3`` ``scan_in[0]``)

With the rules alone the trunk's runs kept together, but the moved pads still made the north and
east groups late, and ``al_data[18]`` of ``u_slice2`` lost its margin to a repair that left its
station register at the smallest size. With the places held alone, the far ends of the west run
(``clock_tap_west_3`` and ``west_4``) came latest. With both, the ``df_ready`` registers are clocked
0.10 ns before to 0.03 ns after the trunk's aim, and every slice pin keeps at least 0.141 ns of its
setup budget. Sign-off's clock skew figure now comes from ``pclk`` (0.371 ns), whose tree changed
with the rebuild, and no longer from ``core_clk``::

  PASS  clocks       24 of 24 items passed, 417 s
  figures: period_ns=7.843 setup_slack_ns=0.68773 hold_slack_ns=0.19404
  WORST func slow u_slice3 setup mframe used 1.359 budget 1.500 margin 0.141
  WORST shift fast u_slice3 hold scan_in[0] used 0.088 budget 0.000 margin 0.088
  BUDGETS PASS

Not checked
-----------

On the new layout only the sign-off checks ``slack`` and ``clocks`` ran, with ``make
check-budgets``, the top's flow check (``scripts/check_flow vcat_sink eco_scan``) and its routed
floorplan check, which all passed. Its GDS was not written, and the whole sign-off run, flat timing,
equivalence, the scan shift and current density were not run on it. The largest clock slew at the typical corner rose to 137 ps of the 150 ps limit in every
rebuild, and we did not look into why. The slice's clock stage lists ``flow/clock_trunk.tcl`` among
its inputs although it does not read it, so the next build redoes the slice from its clock stage;
these runs kept the release slice.

With the release 1.1 slice
--------------------------

With the slice of release 1.1 (seventeen chains, 1,418 top pins) the top's clock stage stopped in
its trunk routes (``GRT-0116``), and once those routes were allowed to end over capacity, the global
route stage stopped too. The router's note names the cut between the north strip and the rest of
the top: 1,196 nets cross it against 1,466 tracks, and the overflow lies where the north strip meets
the west strip (x 0 to 300 um, y 4,800 to 4,900 um), on the configuration read data of
``u_core_bridge``, the slice relays and the scan ports. We rebuilt the top from its clock stage in
copies of one build, each variant once:

.. list-table::
   :header-rows: 1

   * - trunk
     - global route
     - worst slice pin (``make check-budgets``)
   * - release 1.0 trunk (places free, platform estimates)
     - routes
     - ``u_slice0`` ``df_ready`` 0.208 ns over
   * - estimates from the rules, places free
     - routes
     - ``u_slice0`` ``df_ready`` 0.146 ns over, 10 pins over
   * - estimates from the rules, places held but for the pads
     - routes
     - ``u_slice0`` ``df_ready`` 0.197 ns over
   * - estimates from the rules, places held
     - over capacity
     - not run
   * - the same, with the north fence 750 um wide instead of 600
     - over capacity
     - not run
   * - the same, held only east of x = 600 um
     - over capacity
     - not run
   * - held places, Metal2 routing adjustment 0.2 instead of 0.3
     - over capacity
     - not run

Every variant with the trunk's places held left the global route over capacity, so the places are
free again and the estimates from the rules stay. The trunk's own routes may end over capacity,
since they only time the trunk; the global route stage still fails on any overflow. The slice pins
then miss their budgets, ``df_ready`` of ``u_slice0`` by 0.146 ns. Its path starts at
``u_out_buffer0.slice_ready``, clocked from ``clock_tap_east_4`` at 4.61 ns at the slow corner, and
takes 0.98 ns through four buffers to the slice's 105 fF pin. This stands in ``signoff/pending``.
