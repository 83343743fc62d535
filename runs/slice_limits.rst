Limits on a full extraction in the slice's last repair
======================================================

Since commit d568e8a the top's last repair mends capacitance and slew limits on a full extraction
before its routed repair (``runs/release.rst``). The routed repair prices only a share of the nets
exactly, and at the top it passed a ``scan_en`` branch at 90% of its capacitance limit that
sign-off's slow corner read as 300.9 fF against 300 fF. The slice's last repair is its eco stage,
which read the limits the same way and kept no margin, so the slice had the same exposure.

Change
------

* The step moved out of ``flow/eco_scan.tcl`` into a procedure in ``flow/limits.tcl``, which both
  ``flow/eco.tcl`` and ``flow/eco_scan.tcl`` read. It extracts the routed layout in full, repairs
  the limits with the given margins, lets only the repaired cells move in detailed placement, and
  removes the wires of their nets so that the routed repair that follows routes them again.
* The eco stage runs the step where it is the level's last repair, which is the slice. The routed
  repair then keeps the same margins. The top's eco stage is unchanged, because its shift-mode
  stage comes later and runs the step itself.
* The slice keeps 20% of each capacitance limit and 10% of each slew limit in hand, as the top
  does. Sign-off reads about 8% more wire capacitance than the flow, and its slow corner 1.12 times
  that, so a net that the flow reads at 80% of its limit comes to about 97% in sign-off.

Runs
----

All runs were made at four threads on the routed slice and top of one build of commit c19acb4.
Only the eco stage and the stages after it ran again. Note that ``flow/vcat_slice.tcl`` is an input
of every slice stage, so a plain ``make`` rebuilds the slice from its floorplan after this change.
To keep the routed database, make was told to treat it as up to date
(``make -o build/vcat_slice/route.odb build/vcat_slice/eco.odb``).

* The slice's eco stage took 20 s (25 s in an earlier run of the same commands). The step found
  nothing to repair, so no cell moved and no net was routed again::

    LIMITS vcat_slice 0 cells repaired, 0 nets to route again
    ECO vcat_slice drc 0 seconds 13

  The routed repair then took the same two rounds as before (22 cells resized and 88 hold buffers,
  then 1 and 9), and the eco stage's DEF is byte for byte the one from before the change. The
  final stage's DEF is the same as well.
* ``signoff run signoff/vcat_slice.toml --only electrical`` passed 28 of 28 items, before the change
  (456 s) and after it (492 s), with the same worst pins::

    slew/func/slow_1p08V_125C: 0 pins over; worst u_stage1.u_macro/A_DIN[12] 0.3299 ns (at most 0.5952)
    capacitance/func/slow_1p08V_125C: 0 pins over; worst u_stage0.u_macro/B_DOUT[11] 44.81 fF (at most 64)

  These are the pins with the least slack, and every mode gives the same ones.
* The top's eco and eco_scan stages ran again on their own routed databases with the new scripts.
  Both DEFs are byte for byte those from before. The shift-mode stage repaired 7 cells and routed
  14 nets again, as it did before the change.

.. list-table:: Slice, eco stage and sign-off's electrical check, before and after
   :header-rows: 1

   * - figure
     - before
     - after
   * - cells repaired on the full extraction, nets routed again
     - no such step
     - 0, 0
   * - router violations after the eco stage
     - 0
     - 0
   * - setup WNS, slow corner (``func``, ``bist``, ``shift``)
     - +0.57, +0.51, +4.33 ns
     - +0.57, +0.51, +4.33 ns
   * - hold WNS, fast corner (``func``, ``bist``, ``shift``)
     - +0.10, +0.10, +0.09 ns
     - +0.10, +0.10, +0.09 ns
   * - pin with the least capacitance slack, slow corner
     - 44.81 of 64 fF (0.70)
     - 44.81 of 64 fF (0.70)
   * - pin with the least slew slack, slow corner
     - 0.330 of 0.595 ns (0.55)
     - 0.330 of 0.595 ns (0.55)

The timing figures come from the flow's eco reports in every mode (``make
build/vcat_slice/reports/eco.done``). On this layout the step is a guard only. No whole sign-off run
was made, and the slice's views, the top's final stage and the GDS of either level were not built
again.
