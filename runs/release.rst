Release run, 1.1
================

The release run started from a clean clone of commit 8702fe2, checked out with an empty build
folder (a link to a new folder under ``/var/cache``) on this machine, at four threads, at 23:16 on
2026-12-25:

* ``make handoff THREADS=4``: 612 s, both levels from synthesis to GDS with every hand-off view.
  The working tree was clean after it, and ``build/handoff/MANIFEST.rst`` names commit
  8702fe297da4fec48987920be72570693e38b791 with no uncommitted changes. The pin orders and layout
  pictures had been regenerated from a build of the same flow and RTL and committed before the run
  (commit 8702fe2), so ``make pin-order images`` was not part of it.
* ``make signoff THREADS=4 SIGNOFF_FLAGS=--record``: 6,880 s, exit 0, ``SIGNOFF STEPS PASSED`` for
  all 26 steps. The whole runs wrote their figures to ``runs/signoff.csv``, which is committed
  after the run.
* ``signoff run signoff/vcat_slice.toml --release -j 4 --out build/signoff/release_vcat_slice``,
  started once the slice's whole run had ended, beside the top's whole run, and
  ``signoff run signoff/vcat_sink.toml --release -j 4 --out build/signoff/release_vcat_sink``,
  started once the top's whole run had ended.

Nothing was rebuilt or changed during the run.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - main figures
   * - ``make handoff``, both levels to GDS and every view
     - pass, 612 s
     - 37 files in ``build/handoff``, ``MANIFEST.rst`` and ``SHA256SUMS`` among them
   * - slice, whole run (``make signoff``)
     - SIGNOFF PASS, 29 passed (``record`` wrote the figures)
     - setup +0.071 ns (func), +0.367 ns (bist), +3.063 ns (shift); hold +0.052 ns; clock skew
       0.28 ns; 96,723 cells synthesized, 93,023 counted, 27,471 registers; utilization 74.6%;
       128.8 mW; IR drop 0.057%; mutants 26 of 30, 15 of 20 in control; coverage 100% of lines,
       99.8% of branches; 16.0 bytes per cycle; BIST 6,222 cycles
   * - slice, ``signoff run --release``
     - SIGNOFF PASS, 30 passed
     - the same layout and figures
   * - top, whole run (``make signoff``)
     - SIGNOFF OPEN, 29 passed; open: ``mutants``; ``record`` wrote the figures
     - setup +0.461 ns (func and bist), +3.434 ns (shift); hold +0.228 ns; clock skew 0.49 ns;
       16,102 cells synthesized, 14,388 counted, 4,523 registers; 563.4 mW; IR drop 0.20%
       (2.45 mV); mutants 25 of 30, 16 of 20 in control; coverage 100% of lines, 99.9% of branches;
       16.0 bytes per cycle; BIST 6,222 cycles
   * - top, ``signoff run --release``
     - SIGNOFF FAIL, 30 passed; failed: ``mutants`` (a release run admits nothing open)
     -

Last lines of each report
-------------------------

Slice, whole run::

  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS vcat_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Slice, ``--release``::

  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS vcat_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

Top, whole run::

  OPEN  mutants      1 of 2 items passed, 2528 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent); ...
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN vcat_sink (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

Top, ``--release``::

  FAIL  mutants      1 of 2 items passed, 2388 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent); ...
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF FAIL vcat_sink (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults

Project checks
--------------

Every project step of ``make signoff`` passed: the scan shift through the 17 slice chains and the
72 block chains and their tests, the four-state reset check and its test, March C- on the block
netlist (6,220 cycles) and its test, flat timing on the flow's parasitics and on sign-off's and its
test, the floorplan and scan check (with the utilization row of ``signoff/pending``), the SRAM
observation check (1,058 of 1,058 pins) and its test, ``check-budgets`` and its test, equivalence of
both levels, the hand-off SDC check (18 of 18 files) and its test, the abstract's test, the strict
antenna check (0 violations of 31 rules) and its test, and current density and its test.

.. code-block:: text

   FLAT func slow setup_wns 0.454 setup_tns 0.000 hold_wns 0.218       (flow's parasitics)
   FLAT func fast setup_wns 2.696 setup_tns 0.000 hold_wns 0.100
   FLAT func slow setup_wns 0.069 setup_tns 0.000 hold_wns 0.237       (sign-off's parasitics)
   FLAT func fast setup_wns 2.741 setup_tns 0.000 hold_wns 0.084
   FLAT 0 of 6 sessions failed
   WORST func slow u_slice3 setup df_data0[37] used 1.289 budget 1.500 margin 0.211
   WORST shift fast u_slice3 hold scan_out[14] used 0.149 budget 0.000 margin 0.149
   BUDGETS PASS
   ANTENNA build/antenna/vcat_sink.lyrdb rules 31 violations 0
   OBSERVE PASS: 1058 pins of 7 macros, 56 observation registers
   HANDOFF SDC CHECK 0 of 18 files failed
   DENSITY vcat_slice VDD PASS worst 0.168 of the limit, Metal1 (1282.600, 343.980) (1282.750, 343.350): 0.04373 mA over 0.26 um, limit 1 mA/um
   DENSITY vcat_sink VDD PASS worst 0.702 of the limit, Metal1 (4622.410, 2604.927) (4622.565, 2603.750): 0.1826 mA over 0.26 um, limit 1 mA/um
   DENSITY vcat_sink VSS PASS worst 0.424 of the limit, Metal1 (4603.945, 3318.840) (4604.065, 3318.345): 0.1103 mA over 0.26 um, limit 1 mA/um
   SCAN PASS: 17 chains
   SCAN PASS: 72 chains

The slice's chains hold 1,615 and 1,616 flip-flops, the top's four 1,130 and 1,131.

Release run, 1.0
================

The release run started from a clean checkout of commit b31faae with an empty build folder on this
machine, at four threads: ``make handoff`` (628 s, both levels from synthesis to GDS with every
hand-off view), ``make pin-order images``, ``make signoff SIGNOFF_FLAGS=--record``, which records
each level's figures in ``runs/signoff.csv``, and ``signoff run --release`` on each level in a
folder of its own (``build/signoff/release_vcat_slice``, ``build/signoff/release_vcat_sink``).

The slice passed everything in that build. The top's whole run failed one electrical item, and two
fixes to the top's last repair followed in the same build. Each time ``make handoff`` rebuilt the
top alone, since no input of the slice's stages changed, and every step of ``make signoff`` but the
slice's whole run ran again, with the top's ``--release`` run beside them. The figures in the README
are those of the last pass, on commit d568e8a.

* **First pass (b31faae).** Sign-off's capacitance check failed one pin at the slow corner in all
  three modes::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst max_length5952/X 303.7 fF (at most 300)

  The buffer drives a BIST result from the west strip to ``u_bist_seq`` in the north strip, and
  its route runs round the north strip's crowded west end. Sign-off reads the slow corner's wire
  capacitance as 1.12 times its nominal, and its nominal is above the flow's, while the flow
  repaired to the limit itself. Commits b14cac2, bf9d28f and f9797bc give the top's last repair
  (``flow/eco_scan.tcl``) 20% of each capacitance limit and 10% of each slew limit in hand.
* **Second pass (f9797bc).** One pin was still over, in ``shift`` alone::

    fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst max_length5724/X 300.9 fF (at most 300)

  That buffer drives a branch of ``scan_en``, which is held constant in ``func`` and ``bist``.
  The flow read it at 271.6 fF, 90% of its limit, so the margin should have caught it, but the
  routed repair reads most nets quickly and its design repair passed this one. The top's
  ``--release`` run on this layout gave SIGNOFF FAIL, 29 passed, failed ``electrical`` and
  ``goals``. Commit d568e8a repairs the limits first on a full extraction (7 cells resized, 14 nets
  routed again, worst capacitance 0.22 of 0.30 pF in the flow), then runs the routed repair as
  before. The strict antenna check of this pass was stopped, since the next layout replaced it.
* **Third pass (d568e8a).** The top's whole run gave SIGNOFF OPEN: 29 checks passed, ``goals``
  open on the throughput goal alone, and ``record`` wrote its figures. The electrical check passed
  in every mode and corner. Its ``--release`` run gave SIGNOFF FAIL with 30 checks passed and
  ``goals`` failed, since a release run admits nothing open. Every project step passed again, the
  strict antenna check of the new GDS among them.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - main figures
   * - ``make handoff``, both levels to GDS and every view
     - pass, 628 s (the top again in 408 s and in the third pass)
     - 35 files in ``build/handoff`` with ``MANIFEST.rst``
   * - slice, whole run (``make signoff``)
     - SIGNOFF PASS, 29 passed (``record`` wrote the figures)
     - setup +0.172 ns (func), +0.511 ns (bist), +4.144 ns (shift); hold +0.085 ns; clock skew
       0.23 ns; 76,225 cells; 109.6 mW; IR drop 0.044%; utilization 64.7%; mutants 27 of 30, 16 of
       20 in control; coverage 100%
   * - slice, ``signoff run --release``
     - SIGNOFF PASS, 30 passed
     - the same layout and figures
   * - top, whole run, first pass
     - SIGNOFF FAIL, 28 passed; failed: ``electrical``; open: ``goals``
     - setup +0.405 ns; hold +0.209 ns; one pin at 303.7 fF against 300 fF
   * - top, whole run, third pass
     - SIGNOFF OPEN, 29 passed; open: ``goals`` (throughput); ``record`` wrote the figures
     - setup +0.404 ns (func and bist), +4.141 ns (shift); hold +0.206 ns; clock skew 0.55 ns; 14,407
       cells; 487.8 mW; IR drop 0.21% (2.47 mV); mutants 28 of 30, 17 of 20 in control; coverage
       100%; throughput 14.88 bytes per cycle against 16
   * - top, ``signoff run --release``, third pass
     - SIGNOFF FAIL, 30 passed; failed: ``goals``
     -

Last lines of each report
-------------------------

Slice, whole run::

  PASS  mutants      2 of 2 items passed
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS vcat_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Slice, ``--release``::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS vcat_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

Top, whole run, third pass::

  PASS  levels       1 of 1 items passed, 0 s
  OPEN  goals        2 of 3 items passed, 0 s
          fail bench_min_slice_bytes_per_cycle: 14.88 (at least 16) [open: the slowest slice accepts 14.88 bytes per cycle ...]
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN vcat_sink (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record

Top, ``--release``, third pass::

  PASS  levels       1 of 1 items passed, 0 s
  FAIL  goals        2 of 3 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF FAIL vcat_sink (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, faults

Project checks
--------------

Every project step of ``make signoff`` passed in the first pass, and every step but the slice's
whole run again in the third: the scan shift through the 15 slice chains and the 64 block chains and
their tests, the four-state reset check and its test, March C- on the block netlist (6,220 cycles)
and its test, flat timing on the flow's parasitics (setup +0.514 ns, hold +0.100 ns) and on
sign-off's (setup +0.172 ns, hold +0.085 ns) and its test, the floorplan and scan checks, the SRAM
observation check (1,058 of 1,058 pins) and its test, ``check-budgets`` and its test, equivalence of
both levels, the hand-off SDC check (18 of 18 files) and its test, the abstract's test, the strict
antenna check (0 violations of 31 rules), and current density (slice 0.153, top 0.614 of the DC limit) and its
test.

.. code-block:: text

   FLAT func slow setup_wns 0.172 setup_tns 0.000 hold_wns 0.238
   FLAT func fast setup_wns 2.719 setup_tns 0.000 hold_wns 0.085
   FLAT 0 of 6 sessions failed
   WORST func slow u_slice1 setup df_ready used 1.449 budget 1.500 margin 0.051
   WORST shift fast u_slice3 hold scan_in[0] used 0.059 budget 0.000 margin 0.059
   BUDGETS PASS
   DENSITY vcat_sink VDD PASS worst 0.614 of the limit, Metal1 (198.505, 3443.580) (198.530, 3442.902): 0.1596 mA over 0.26 um, limit 1 mA/um
   DENSITIES vcat_sink: PASS

The worst pin of each slice against its budget, from ``check-budgets`` in the third pass:

.. list-table::
   :header-rows: 1

   * - slice
     - setup, slow corner
     - hold, fast corner (margin)
   * - ``u_slice0``
     - ``df_ready`` 1.432 ns of 1.5
     - ``df_group1[0]`` 0.197 ns
   * - ``u_slice1``
     - ``df_ready`` 1.449 ns of 1.5
     - ``cfg_rdata[27]`` 0.189 ns
   * - ``u_slice2``
     - ``df_ready`` 1.390 ns of 1.5
     - ``cfg_addr[7]`` 0.172 ns inside -0.2 ns
   * - ``u_slice3``
     - ``df_ready`` 1.404 ns of 1.5
     - ``scan_in[0]`` 0.059 ns, in ``shift``

The hand-off manifest of the third pass names commit d568e8a with uncommitted changes: the
regenerated layout picture and ``runs/signoff.csv`` as ``--record`` wrote it, both committed after
the run.

Against the previous release run
--------------------------------

The previous release run, on commit 0519c24, gave no clean verdict: the slice's whole run failed on
a wrong port entry of its configuration and passed once that was corrected (b4e8fc5), the top's
DRC and LVS stopped for want of the slice's report until the step order was corrected (7243785),
the top's ``levels`` and ``record`` items failed on that history, both ``--release`` runs ran out of
memory, and current density at the top failed at 1.016 of the DC limit. The strip straps of commit
fec131e mended the last (``runs/current_density_top.rst``).

.. list-table:: Against the release run of 0519c24
   :header-rows: 1

   * - figure
     - 0519c24
     - this run
   * - slice, whole run
     - FAIL on a configuration entry, then PASS
     - PASS, and PASS in ``--release``
   * - top, whole run
     - FAIL (``levels``, ``record``), goals open
     - OPEN on the goals alone
   * - top setup, func
     - +0.426 ns
     - +0.404 ns
   * - top hold
     - +0.226 ns
     - +0.206 ns
   * - flat timing, sign-off's parasitics
     - +0.172 ns, hold +0.085 ns
     - +0.172 ns, hold +0.085 ns
   * - slice pins, least setup and hold margin to budget
     - 0.117 ns, 0.217 ns
     - 0.051 ns, 0.059 ns
   * - top IR drop
     - 0.65%
     - 0.21%
   * - top current density, worst
     - 1.016 of the limit (fails)
     - 0.614 of the limit
   * - top cells (size check)
     - 14,407
     - 14,407
   * - power, block
     - 487.9 mW
     - 487.8 mW
   * - mutants, top and slice
     - 28 of 30 (17 of 20), 27 of 30 (16 of 20)
     - the same

The slice's figures are the same, since nothing that its stages read has changed. The top's cells
moved with the strip straps, which take Metal2 to Metal5 tracks in the strips with their via
stacks, so its setup slack and the slice pins' margins to their budgets are smaller.
