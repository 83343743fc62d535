Current density at the top
==========================

The release run of 0519c24 failed ``make current-density`` at the top on one segment. The VSS
rail on Metal1 at y = 1701.0 um, beside ``u_slice1``'s output buffer in the east strip, carried
0.254 mA into the rail via under the TopMetal1 strap at x = 4585.14 um::

  FAIL vcat_sink VSS Metal1 (4583.905, 1700.575) (4584.055, 1701.325): 0.254 mA over 0.25 um, limit 1 mA/um, 1.016 of the limit

The rails in the strips were fed only from TopMetal1 straps 75.6 um apart for each net, so each
rail via collected the current of 75.6 um of its row. Since the budget work, the stations,
relays and output buffers stand packed in regions beside their slices' pins, and those rows draw
the most current in the top. Every segment over 0.2 mA lay in the west or the east strip; the
middle of the north strip stayed under 0.07 mA. The segment that failed joins two shapes, so the
check takes the narrower of them (0.25 um) as the width.

Two changes were built on the same synthesis, from the floorplan on, at four threads, and judged
by sign-off's ``power`` and ``ir`` checks (``--only power,ir``, in a folder of its own), by
``scripts/check_current_density`` on those currents and by ``make check-budgets``.

* Strap pitch 50.4 um over the whole top (``strip_strap_pitch``). The placement and routing
  moved everywhere, and two slice pins went over their budgets, so the currents were not judged::

    WORST func slow u_slice3 setup al_ready used 1.562 budget 1.500 margin -0.062
    WORST shift fast u_slice3 hold scan_in[0] used -0.035 budget 0.000 margin -0.035
    BUDGETS FAIL: 2 pins over

* The 75.6 um straps kept, and a second set added in the west and east strips only, a quarter
  pitch off the first (``flow/floorplan_top.tcl``, section GRID): three pairs in the west strip
  from x = 68.04 um and two in the east strip from x = 4528.44 um. The widest gap between rail vias
  of one net there is now 56.7 um, and a via collects 37.8 um of rail. This is the change kept.

.. list-table:: Top, before (release run of 0519c24) and after (second set of strip straps)
   :header-rows: 1

   * - figure
     - before
     - after
   * - current density, VSS, worst of the limit
     - 1.016 (east strip, beside ``u_slice1``)
     - 0.533 (east strip, beside ``u_slice3``)
   * - current density, VDD, worst of the limit
     - 0.753 (east strip)
     - 0.614 (west strip)
   * - static IR drop, worst rail
     - 0.65% (7.8 mV)
     - 0.21% (2.47 mV, VDD)
   * - power, workload, typical corner
     - 487.9 mW
     - 487.8 mW
   * - flow's setup slack, func, slow corner (``eco_scan``)
     - +0.50 ns
     - +0.40 ns
   * - flow's hold slack, fast corner
     - +0.25 ns
     - +0.25 ns
   * - slice pins' setup margin to budget, worst of each slice
     - 0.136, 0.127, 0.117, 0.172 ns
     - 0.067, 0.050, 0.109, 0.095 ns (``df_ready`` in each)
   * - slice pins' hold margin to budget, worst of each slice
     - 0.220, 0.223, 0.217, 0.222 ns
     - 0.197, 0.189, 0.172, 0.059 ns (``u_slice3`` ``scan_in[0]`` in shift)

.. code-block:: text

   DENSITY vcat_sink VDD PASS worst 0.614 of the limit, Metal1 (198.505, 3443.580) (198.530, 3442.902): 0.1596 mA over 0.26 um, limit 1 mA/um
   DENSITY vcat_sink VSS PASS worst 0.533 of the limit, Metal1 (4607.725, 4112.640) (4607.805, 4113.135): 0.1387 mA over 0.26 um, limit 1 mA/um
   DENSITIES vcat_sink: PASS
   BUDGETS PASS

The straps' via stacks take Metal2 to Metal5 tracks in the strips, and the placement there moved
with them, so the slice pins keep less margin than before: every pin still meets its budget, and
``df_ready`` keeps 0.05 to 0.11 ns, against an aim of 0.2 ns that was already missed at 0.12 to
0.17 ns. The whole runs of both levels follow in the release record.

Release 1.1: the top's check on b53f22c
---------------------------------------

In the whole runs on the build of commit b53f22c the top's current-density check stopped on "a VDD
current segment at (31.15, 1561.14) um with no Metal1 VDD shape". The check reads the DEF that the
top's sign-off configuration names, ``build/vcat_sink/final.def``, and that file had been rewritten
at 21:03 by the rebuild of the top described in ``runs/flat_timing.rst``, while
the currents came from sign-off's drop analysis of the layout that it exported at 20:24. Run on
that exported DEF (``scripts/check_current_density vcat_sink build/signoff/vcat_sink/ir --def
build/signoff/vcat_sink/layout/final.def``), the check passed::

  DENSITY vcat_sink VDD PASS worst 0.525 of the limit, Metal1 (183.380, 193.287) (183.525, 192.227): 0.1365 mA over 0.26 um, limit 1 mA/um (279559 wire segments, 5590 across shapes, 49860 vias)
  DENSITY vcat_sink VSS PASS worst 0.484 of the limit, Metal1 (196.705, 3809.815) (196.855, 3810.565): 0.1209 mA over 0.25 um, limit 1 mA/um (280324 wire segments, 5413 across shapes, 53818 vias)
  DENSITIES vcat_sink: PASS

The row is taken out of ``signoff/pending``.
