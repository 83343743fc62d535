Release 1.1
===========

Release 1.1 hands over ``vcat_sink`` with the slice's revised read and drain path, which takes 16
bytes per cycle in every slice of every run of the locked sink bench (14.88 in release 1.0). The
hand-off is the same set of files as release 1.0's: the block GDS with its four ``vcat_slice``
partitions merged in, the views in ``doc/integration.rst`` and the hand-off manifest, the pin
orders (``doc/pin_order.rst``, regenerated), the slice's port budgets (``doc/budgets.rst``) and the
scan and BIST description (``doc/test.rst``, now 17 chains per slice and 72 block chains).

The release is commit 8702fe2. Its figures come from the release run (``runs/release.rst``): a clean
checkout of that commit with an empty build folder at four threads, ``make handoff``, ``make signoff
SIGNOFF_FLAGS=--record`` and ``signoff run --release`` on each level in a folder of its own.

What changed since 1.0
----------------------

* **Read and drain path of the slice** (``doc/specification.rst``, read scheduling, corner turn,
  throughput): a third lane region through the tail's window, side planes for bands 2 and 3 of
  plane sets of up to 32 members, three plane slots, five small-set entries (three of 7 beats and
  two of 2 beats), an 8-set plane queue, decoded and replicated small-gather selects, drain rules
  (an urgent set before other groups' plane sets, a set's last piece first) and sticky
  completeness. Reviews TR-1 to TR-9 are in ``doc/design_review.rst``; the cycle-model table of the
  back-end unit testbench is in ``runs/throughput.rst``.
* **Scan**: 17 chains per slice (15 in 1.0), so the block has 72 scan-in and 72 scan-out ports.
* **Slice layout**: the last repair mends the capacitance and slew limits on a full extraction
  first; each input port's buffer stays beside its port after timing-driven placement
  (``runs/slice_budgets.rst``). In the RTL, the SRAM wrappers drive the macro pins from kept nets
  that also feed the observation registers.
* **Top**: the clock trunk is balanced on estimates from the extraction rules; each antenna diode
  joins the fence of the nearest cell on its net (``runs/top_antenna.rst``); the slices' scan inputs
  have their hold repaired against the budget views (``doc/budgets.rst``); ``out_buffer`` drives the
  slice's ``df_ready`` from its own register, a copy of ``slice_ready``, instead of through the
  station's enable tree (``runs/slice_budgets.rst``).

What was run and what passed
----------------------------

.. list-table:: Release run of 1.1 (``runs/release.rst``)
   :header-rows: 1

   * - run
     - result
     - main figures
   * - slice, whole sign-off run
     - SIGNOFF PASS, 29 checks (the 30th, ``record``, wrote the figures)
     - setup +0.071 ns (func), +0.367 ns (bist), +3.063 ns (shift); hold +0.052 ns; 96,723 cells
       synthesized, 93,023 counted by the size check, 27,471 registers in 17 chains of 1,615 and
       1,616; utilization 74.6%; 128.8 mW; IR drop 0.057%; 16.0 bytes per cycle
   * - slice, ``signoff run --release``
     - SIGNOFF PASS, 30 checks
     - the same
   * - top, whole sign-off run
     - SIGNOFF OPEN, 29 checks passed; open: ``mutants`` (25 of 30 caught, at least 26)
     - setup +0.461 ns (func and bist), +3.434 ns (shift); hold +0.228 ns; 14,388 cells of its own
       counted, 4,523 registers in 4 chains of 1,130 and 1,131; 563.4 mW; IR drop 0.20%; 16.0 bytes
       per cycle; BIST 6,222 cycles; DRC and LVS pass
   * - top, ``signoff run --release``
     - SIGNOFF FAIL, 30 checks passed; failed: ``mutants``, which a release run admits only when met
     - the same
   * - flat timing of both levels on sign-off's parasitics (``make flat-timing-signoff``)
     - pass in all three modes at the slow and fast corners
     - setup +0.069 ns, hold +0.084 ns
   * - flat timing on the flow's parasitics (``make flat-timing``)
     - pass
     - setup +0.454 ns, hold +0.100 ns
   * - slice port budgets at the top (``make check-budgets``)
     - pass
     - setup margin 0.211 ns and hold margin 0.149 ns at worst
   * - scan shift through the 17 slice chains and the 72 block chains (``make scan-sim``,
       ``make scan-sim-top``)
     - pass
     -
   * - four-state reset check (``make reset-sim``)
     - pass
     -
   * - March C- on the block netlist (``make bist-netlist``)
     - pass
     - 6,220 cycles, each macro's fault in its own bit
   * - equivalence of both levels' final netlists to the RTL (``make equiv``)
     - pass
     - as limited under Release 1.0
   * - floorplan and scan check (``make check-floorplan``)
     - pass, with the utilization row of ``signoff/pending``
     - routed slice utilization 74.6% against the window of 58 to 70%
   * - observation of the SRAM inputs (``make check-macro-observe``)
     - pass
     - 1,058 of 1,058 pins observed or constant
   * - hand-off constraints read alone (``make handoff-sdc-check``)
     - pass
     - 18 of 18 files
   * - strict antenna check of the block's GDS (``make antenna-strict``)
     - pass
     - 0 violations of 31 rules
   * - current density (``make current-density``)
     - pass
     - slice 0.168 of the DC limit; top 0.702 (VDD) and 0.424 (VSS)

Each project check's ``-test`` target passed in the same run. DRC and LVS pass at both levels with no
waiver, and the router left no violation.

What is open
------------

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - cause
   * - the top's mutant score with the locked bench
     - 25 of 30 caught (83.3%, at least 85%); 16 of 20 in control (at least 70%)
     - the top's draw places survivors in slice instances whose bench traffic does not reach the
       mutated rules (no side set or three-region piece in ``u_slice2``'s groups of 3 and 63
       members), one in a lane that no window of its parity reads, one in the scan-mode pass of a
       reset synchronizer (``runs/mutants.rst``). The bench is locked, and the back-end unit tests
       fail on the same kinds of fault. The item stands in ``signoff/pending``.
   * - the routed slice's utilization
     - 74.6% in the outline fixed at RTL freeze, against the floorplan check's window of 58 to 70%
     - the release 1.1 read and drain path adds about 17,000 cells and the plan keeps the outline;
       the slice routes with no violation and meets timing. The row stands in ``signoff/pending``.
   * - throughput outside the bench
     - 29 of 200 random mixes of the back-end unit testbench under 16 bytes per cycle (14.82 at
       worst); four of the table's 260 cases (15.36 to 15.99)
     - two groups whose columns meet modulo 32 share side-plane entries while all three plane
       slots are held (``runs/throughput.rst``). Every run of the sink bench gives 16.0.

A ``signoff run --release`` admits nothing open, so the top's fails while its mutant score is open.
Without a sign-off pass at every level the block is not signed off.

Rebuilding release 1.0
----------------------

Release 1.0 is commit d568e8a. From a clean checkout of that commit the steps under "Rebuilding" below
rebuild it, with 15 chains per slice and the release 1.0 read path; its figures are in the Release
1.0 section and in ``runs/release.rst``. Its sign-off records are the rows of ``runs/signoff.csv``
in that commit.

Release 1.0
===========

Release 1.0 hands over ``vcat_sink``, the VCAT sink byte reassembler, as one hard block: the block
GDS with its four ``vcat_slice`` partitions merged in, the views listed under "Hand-off views" in
``doc/integration.rst`` and in the hand-off folder's manifest, the pin orders
(``doc/pin_order.rst``), the slice's port budgets (``doc/budgets.rst``), and the scan and BIST
description (``doc/test.rst``).

The release is commit d568e8a. Its figures come from the release run (``runs/release.rst``): a
clean checkout of commit b31faae with an empty build folder at four threads, in which the top was
rebuilt after two fixes to its last repair (commits b14cac2 to d568e8a) and every step but the
slice's whole run ran again. No input of the slice's stages changed in those commits, so the
slice's layout is the clean build's.

The block is **not signed off**. The slice passes its whole sign-off run and ``signoff run
--release``. The top passes every check but the throughput goal, which three attempts have missed,
and the release goes out from the best routed database with that goal open.

What was run and what passed
----------------------------

.. list-table:: Release run (``runs/release.rst``)
   :header-rows: 1

   * - run
     - result
     - main figures
   * - slice, whole sign-off run
     - SIGNOFF PASS, 29 checks (the 30th, ``record``, wrote the figures)
     - setup +0.172 ns (func), +0.511 ns (bist), +4.144 ns (shift); hold +0.085 ns; 76,225 cells
       counted by the size check; utilization 64.7%; 109.6 mW; IR drop 0.044%
   * - slice, ``signoff run --release``
     - SIGNOFF PASS, 30 checks
     - the same
   * - top, whole sign-off run
     - SIGNOFF OPEN, 29 checks passed; open: the throughput goal
     - setup +0.404 ns (func and bist), +4.141 ns (shift); hold +0.206 ns; 14,407 cells of its own;
       487.8 mW; IR drop 0.21%; BIST 6,234 cycles; DRC and LVS pass
   * - top, ``signoff run --release``
     - SIGNOFF FAIL, 30 checks passed, failed: ``goals`` (the throughput goal, which a release run
       admits only when met)
     - the same
   * - flat timing of both levels on sign-off's parasitics (``make flat-timing-signoff``)
     - pass in all three modes at the slow and fast corners
     - setup +0.172 ns, hold +0.085 ns
   * - flat timing on the flow's parasitics (``make flat-timing``)
     - pass
     - setup +0.514 ns, hold +0.100 ns
   * - slice port budgets at the top (``make check-budgets``)
     - pass
     - 1,680 pins, setup margin 0.051 ns and hold margin 0.059 ns at worst
   * - scan shift through the 15 slice chains and the 64 block chains (``make scan-sim``,
       ``make scan-sim-top``)
     - pass
     - chains of 1,557 and 1,558 (slice), 1,129 and 1,130 (top)
   * - four-state reset check (``make reset-sim``)
     - pass
     - no control output unknown after reset
   * - March C- on the block netlist (``make bist-netlist``)
     - pass
     - 6,220 cycles, each macro's fault in its own bit
   * - equivalence of both levels' final netlists to the RTL (``make equiv``)
     - pass
     - see the limits below
   * - floorplan and scan check (``make check-floorplan``)
     - pass
     - routed slice utilization 64.7%
   * - observation of the SRAM inputs (``make check-macro-observe``)
     - pass
     - 1,058 of 1,058 pins observed or constant
   * - hand-off constraints read alone (``make handoff-sdc-check``)
     - pass
     - 18 of 18 files
   * - strict antenna check of the block's GDS (``make antenna-strict``)
     - pass
     - 0 violations of 31 rules
   * - current density (``make current-density``)
     - pass
     - slice 0.153 of the DC limit; top 0.614 (VDD) and 0.533 (VSS)

Each project check has a ``-test`` target that shows it failing on a bad input kept in
``tests/cases/``, and each passed in the same run. DRC and LVS pass at both levels with no waiver,
and the router left no violation.

What is open
------------

.. list-table::
   :header-rows: 1

   * - goal
     - best figure
     - cause
   * - 16 bytes per cycle accepted by every slice, for any group mix
     - 14.88 bytes per cycle (workload run, slice 3), after three attempts: 14.53, 15.29 and 14.88,
       the last in the RTL
     - pieces cover two lane regions only, so groups of 9 to 11, 13 and 14 members drain in pieces
       of 12 to 16 bytes; plane sets that complete late in a long set's read wait in completion
       order; two small-set entries are too few after sets of six or seven members

The goal stands in ``signoff/pending``. The second attempt exceeded the size ceiling then in force,
and the third left out the third lane region for the same reason. With the corrected planned size
the ceiling is 120,000 cells, so a fourth attempt (such as the third lane region without loops,
about 2,000 cells) would fit, but none was made for this release (``runs/throughput.rst``). An
aligner that sends at full rate sees ``al*_ready`` low in the cycles lost.

A ``signoff run --release`` admits nothing open, so the top's fails while the goal is open. In the
release run it passed every other check (30).

Skipped, waived and estimated
-----------------------------

* **The kit's extra DRC rules.** Both configurations set ``[decks] extra_rules = false``. Sign-off
  leaves these rules out of a ``--release`` run of a design over 10,000 cells too, because they run
  on one core. The main rules of the kit's deck (590) run and pass at both levels. Density is not
  checked, and the SRAMs are black boxes in DRC and LVS, checked at their edges.
* **Equivalence.** Every proof holds ``scan_en`` and ``test_mode`` at 0, so the scan paths and the
  reset synchronizers' test bypass are covered by the scan shift and reset simulations instead. The
  proofs of the final netlists and of the top run with the checker's control rule off, so glitches
  on clocks and resets and the crossings between ``core_clk`` and ``pclk`` are not proved. The
  slice's proof against its RTL takes the reference's reads past the end of an array as don't-care
  (``tools/README.rst``). Sign-off's own RTL check of the slice rests 5,164 of its 72,255 compare
  points on 64 random runs of 20,000 cycles instead of a proof.
* **Crossings.** Sign-off's crossing check is structural. The entries that name the raw
  ``core_rst_n`` into the slices and ``scan_in`` into the slices' scan multiplexers are listed with
  their reason and not verified.
* **Coverage exclusions.** Two saturating counters are excluded, each with its reason in
  ``signoff/*.toml``: ``BIST_CYCLES`` at 0xFFFF (top), which needs a quiesce of about 59,000
  cycles, and ``DISCARD_COUNT`` at 0xFFFF_FFFF (both levels), which needs 2\ :sup:`32` discarded
  sets (``runs/coverage.rst``). The 26 points in constant functions and in code that parameters
  switch off are not counted. Lines and branches are covered 100% at both levels.
* **SRAM models.** Every SRAM timing figure, the read paths and input hold of the macros among
  them, rests on the kit's Liberty views. The kit has no fast view at -40 C, so its -55 C view
  stands in at the fast corner. The bench and the BIST cycle counts use the testbench's behavioural
  SRAM models, and ``make bist-netlist`` runs without delays, so it checks the sequence and the
  results, not timing. The guard cycles around each ``BIST_EN`` change are held by the engine's
  sequence and an assertion in the models, since the kit's Liberty has no check on that pin.
* **Power and IR drop.** Power is the workload's average at the typical corner, from activity
  without cell delays, so glitch power is left out, and the SRAMs' share comes from their typical
  Liberty view. It is an estimate. The IR drop is static, with an ideal supply on each level's own
  supply pins, and current density uses the same average currents.
* **Parasitic corners.** The kit's extraction rules are nominal only. Sign-off takes the slow and
  fast corners' capacitance as 1.12 and 0.88 times the nominal.
* **Scan test.** No pattern set has been generated and no fault coverage is measured. The
  observation registers at the SRAM inputs are shown to reach every functional input pin by
  structure only.
* **Antennas at the block's pins.** The chip's nets to the pins are judged at the chip, with the
  pin data in ``doc/integration.rst``.

Rebuilding
----------

The build needs the tools in the README and in ``tools/README.rst``. From a clean checkout:

::

    make handoff THREADS=4
    make signoff THREADS=4

``make handoff`` builds both levels to GDS with every view (about nine minutes on this machine),
and collects them in ``build/handoff`` with ``MANIFEST.rst``. ``make signoff`` runs the whole
sign-off of each level and every project check, and takes about an hour and a half. The flow
repeats exactly at a fixed thread count.

Every step of ``make signoff`` runs even when an earlier one fails, its output goes to
``build/signoff_steps``, and the target fails at the end if any step did. ``THREADS`` sets the
threads of every tool and defaults to 4. The strict antenna check alone takes about an hour on one
core. Two whole sign-off runs of the slice at once, beside a CI run and the other steps, ran this
machine's 47 GB out of memory once, and two of the top's beside a CI run and the antenna check
did again.
