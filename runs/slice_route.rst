Detailed routing of the slice
=============================

The slice's global route leaves no gcell edge over its real tracks (227 edges over their adjusted
capacity, all with free tracks), so the flow now routes the slice in detail as a stage of its own,
``flow/route.tcl``, with its checkpoint ``build/vcat_slice/route.odb``. The router uses Metal1 to
Metal5. It reads the global route's guides and repairs antennas at its end.

Router violations by pass
-------------------------

.. list-table:: CI run in a clean clone, 4 threads
   :header-rows: 1

   * - pass
     - violations
   * - 0
     - 45,473
   * - 1
     - 6,131
   * - 2
     - 72, then 31
   * - 3 to the end
     - 0

The route ended with no violation and no antenna fault. It has 7.62 m of wire and 905,199 vias,
with nothing on TopMetal1, which carries only the grid. ``scripts/check_flow`` reads the stage's
``ROUTE`` line and fails CI on any violation that ``signoff/pending`` does not list.

.. list-table:: Runs of the stage
   :header-rows: 1

   * - run
     - router time
     - violations
     - peak memory
   * - first run, RTL before the slice's reset synchronizer
     - 138 s
     - 0
     - 5.8 GB
   * - reset synchronizer in the slice
     - 168 s
     - 0
     - 5.8 GB
   * - CI run in a clean clone
     - 148 s
     - 0
     - 5.9 GB
   * - CI run in a clean clone, with the bench checks
     - 123 s
     - 0
     - 5.9 GB

Timing on the routed slice
--------------------------

The report stage extracts the routed wires with the platform's rules and times every mode.

.. list-table:: Routed slice, extracted
   :header-rows: 1

   * - mode
     - setup WNS, slow
     - hold WNS, fast
   * - func
     - +0.22 ns
     - +0.04 ns
   * - bist
     - +0.26 ns
     - +0.06 ns
   * - shift
     - +3.64 ns
     - +0.04 ns

Setup at global route had read +0.43 ns in ``func``, so the routed wires took about 0.2 ns. The
slice's registers are clocked 2.10 to 2.34 ns after its clock pin at the slow corner, and its
timing views now come from this stage.

Cost in CI
----------

The stage adds two to three minutes of routing and half a minute of extraction for the three
routed reports and the views. The whole ``bash .ci/run`` took 7 min 20 s in a clean clone with
CI=true, an empty HOME and no build link, the bench checks of both levels included, with two jobs
of four threads side by side. That is well inside the 30 minutes aimed at, so CI routes the slice on
every landing.

Not checked
-----------

There is no fill, no GDS and no sign-off DRC yet, so the deck has not judged this layout. The top's
detailed route is recorded in ``top_route.rst``.
