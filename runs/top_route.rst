Detailed routing of the top
===========================

The top's global route left no gcell edge over its real tracks (194 edges over their adjusted
capacity, all with free tracks), so the top now routes in detail with the slice's stage,
``flow/route.tcl``, and its checkpoint ``build/vcat_sink/route.odb``. Signals use Metal1 to
TopMetal1 outside the slices, and TopMetal2 carries only the grid. The four slices are hardened
blocks, and their abstract blocks Metal1 to TopMetal1 over the whole outline, so the top's wires
keep to the strips and channels.

Antenna diodes at the slices
----------------------------

The slice's abstract has no antenna values, so a net that crosses a slice's edge can break the
antenna rule in the merged layout while the router's own check passes. Before global routing,
``flow/groute.tcl`` therefore places an sg13g2_antennanp beside each slice input and beside each
gate that a slice output drives, connects its supplies and legalizes it.

.. list-table:: Diodes in the CI run
   :header-rows: 1

   * - step
     - diodes
   * - beside the slices' inputs and the gates their outputs drive
     - 1,688
   * - router's repair after its first passes
     - 17
   * - total in ``route.v``
     - 1,705

Legalization moved the diodes by 0.9 um on average and 38 um at most. The router's repair also
laid 445 jumpers on 435 nets and 3 more in a second round, and its final check found no antenna
fault.

Router results
--------------

.. list-table:: CI run in a clean clone, 4 threads
   :header-rows: 1

   * - figure
     - value
   * - violations after pass 0
     - 9,102
   * - violations after pass 1 and at the end
     - 0
   * - router time
     - 23 s (65 s of CPU)
   * - peak memory
     - 1.0 GB
   * - wire
     - 2.77 m, 56,604 um of it on TopMetal1 and none on TopMetal2
   * - vias
     - 196,376

Timing on the routed top
------------------------

The report stage extracts the top's routed wires with the platform's rules. The slices are timed
through their views from the routed slice.

.. list-table:: Top, slow setup and fast hold
   :header-rows: 1

   * - mode
     - WNS, global route before the diodes
     - WNS, global route with diodes
     - WNS, extracted
     - hold, extracted
   * - func
     - +0.19 ns
     - +0.13 ns
     - +0.13 ns
     - +0.09 ns
   * - bist
     - +0.19 ns
     - +0.13 ns
     - +0.13 ns
     - +0.09 ns
   * - shift
     - +4.63 ns
     - +4.67 ns
     - +4.74 ns
     - +0.05 ns

The worst path in ``func`` and ``bist`` is the recovery check from ``core_rst_n`` to
``u_east_rst_sync3``, which crosses the die on a chain of 40 buffers within its 5 ns
``set_max_delay``. No diode sits on that path, and the repair on global routes, which now starts
from the legalized diodes, settled it 0.06 ns lower than before. The worst register path of
``core_clk`` reads +0.23 ns, from ``fp_frame`` into ``u_frame_timing``. The trunk now gives 3.38
to 3.57 ns of insertion delay at the slow corner, with 0.19 ns of skew.

Cost in CI
----------

The top's detailed route adds 21 to 23 s of routing, and its three extracted reports 6 s. Two runs
of ``bash .ci/run`` in clean clones, with CI=true, an empty HOME and no build link, passed in
9 min 29 s and 8 min 32 s, with two jobs of four threads side by side and other work on the
machine. The slice's route took 159 to 202 s of that. The mutant runs add about 50 minutes against
CI's hard limit of 180, so CI can afford the top's route and now runs it on every landing.
``scripts/check_flow vcat_sink route`` fails CI on any router violation or negative slack that
``signoff/pending`` does not list.

Not checked
-----------

There is no fill, no GDS and no sign-off DRC yet. The kit's antenna deck, or the stricter copy that
counts only diodes, has not judged the merged layout, so the diodes at the slices' edges are not yet
shown to be enough. Timing through the slices rests on their views, not on flat timing.
