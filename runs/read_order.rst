Read order of plane sets, and a new layout
==========================================

After the corner-turn revision (``runs/spread_members.rst``) the back-end unit testbench's table
still gave 13.64 bytes per cycle for STS-1 members at random timeslots beside STS-3c groups of 3
and 11 members, and 36 of 120 draws of that mix fell short. We changed the order in which
``read_sched`` reads plane sets and the way side sets share the side planes (commit cc30b7f), and
laid out both levels again with four flow changes: a buffer tree for the top's ``scan_en``, the
slice's routed repair on sign-off's slow-corner capacitance, a last slice stage that repairs the
scan inputs' hold in shift, and a top global route that may end congested. Figures without a commit are from the RTL of cc30b7f and ``make -C tests/units/back_end
table`` (``+random_seeds=200`` where stated), or from ``+mode=paced`` runs of one mix. None rests
on a layout.

Read order
----------

Plane sets were read in the order they completed. With STS-1 members spread over the row, an
STS-1 set completes up to a row after its first beat, so it is often queued ahead of an STS-3c set
that completes after it. The STS-3c set's slot is due about 64 cycles after its group opens the
next set, while the STS-1 set has a row left, and the stall counters of the testbench found every
lost cycle on a beat whose set was still queued or being read::

  STALLS 14@6,39@20,3t@59,42@62,11t@104,24@115,31@139 queue_full 0 small_queued 0 plane_queued 336
    reading 140 releasing 0 queue_peak 0 5

``stage_write`` now reports the first beat of every set, and whether the group opened its
previous set within about 128 cycles (a 3-bit step of 32 cycles per group, behind a clock gate).
When such a fast group opens a set, its queued set of the other slot moves to the front of the
plane queue, which became a shifting queue of 24 sets with the candidate in front.

.. list-table:: Attempts, 120 draws of the scattered 3c11 mix (``+mode=paced +scattered=1 +seed=1..120``)
   :header-rows: 1

   * - attempt
     - draws under 16
     - worst
   * - before (completion order)
     - 36
     - 13.46 (seed 42)
   * - every group's set urgent when its group opens the next set, urgent sets in age order
     - not counted
     - 13.54 (seed 81; 15.36 before), seed 2 from 16.00 to 13.76
   * - urgent only for fast groups
     - 11
     - 15.28 (seed 11), the banks waiting for side entries
   * - and side sets in four quarters of 16 entries instead of two halves of 32
     - 0
     - 16.00

Making every group urgent moved STS-1 sets with a row left ahead of STS-3c sets that completed
later, since urgent sets keep their age order, and some draws got worse. With urgency kept to fast
groups the queued stalls went (``plane_queued 0``), and the rest were banks held by side entries:
three side groups of 11 to 24 members still met in both halves of the side planes. With a choice of
four offsets the first quarter that meets no held side set is nearly always free.

The cost is 768 flip-flops (the step registers, 576, and the queue's urgent bits) and a shifting
queue in place of the circular one. The slice synthesizes to 118,173 cells and 31,540 registers,
under sign-off's ceiling of 120,000 (1.5 times the planned 80,000); the first synthesis of the
change with a 4-bit step and no clock gates gave 120,740 and would have failed it.

Figures before and after
------------------------

.. list-table:: Back-end unit table, RTL of commit ec35249 against commit cc30b7f
   :header-rows: 1

   * - cases
     - before
     - after
   * - ``paced_scattered_3c11`` (seed 42)
     - 13.64
     - 16.00
   * - 120 draws of the same mix
     - 36 under 16, 13.46 at worst
     - 16.00 in every draw
   * - ``paced_scattered_random_seed1`` to ``seed16``
     - 2 under 16 (15.54, 15.92)
     - 2 under 16 (15.83, 15.92)
   * - default table
     - 17 of 472 under 16, 13.64 at worst
     - 16 of 473 under 16, 15.37 at worst
   * - with 200 random mixes
     - 24 of 632 under 16, 13.64 at worst
     - 22 of 633 under 16, 15.37 at worst

The new case ``paced_scattered_3c11_seed11`` (15.28 with fast urgency and halves) gives 16.00. One
scattered random mix got worse, ``seed2`` from 16.00 to 15.83, and one got better, ``seed3`` from
15.54 to 16.00. The worst case left, ``paced_random_3c8_seed12`` (15.37, the same as before),
needs more than the 64 side entries: two sets of its 24-member STS-3c group and two smaller side
sets. The rest (15.60 to 15.99) wait for side entries, for band-plane entries of sets of more than
24 members that have not drained, or for a bank a band behind, and are the known misses listed in
the testbench and in ``signoff/pending``.

The review
----------

The review of the revision (``doc/design_review.rst``, RO-1 to RO-7) ran about 5,100 simulations of
the back-end unit testbench, with a copy of it that also places STS-3c members at random STS-3
positions (t, t + 64, t + 128), which the testbench could not do. It found no data fault, and these
shortfalls, now table cases and known misses (``+scattered_3c=1`` gives the placement):

.. list-table:: The review's mixes, paced runs and the table's figures
   :header-rows: 1

   * - mix
     - before the revision
     - after (paced run)
     - table case
   * - ``8t@0,3@8,86@11,7@97,72@104``, scattered, seed 251
     - 16.00
     - 15.25
     - 15.20
   * - ``83@19,85@102,8t@190``, scattered, seed 383
     - 16.00
     - 15.32
     - 15.28
   * - ``68@0,64@68,8@132,12t@145,5t@157,1@162``, scattered, seed 369
     - 16.00
     - 15.86
     - 15.81
   * - ``165@0,9t@165``, scattered, seed 10
     - 14.75
     - 14.75
     - 14.83
   * - 21 small groups beside one 8-member STS-3c set, scattered, seed 94
     - 14.88
     - 14.88
     - 14.93
   * - ``75@0,39t@75``, STS-1 and STS-3c members scattered, seed 1
     - 12.88
     - 12.88
     - 13.03

The first three are losses of the revision: the urgent STS-3c set goes ahead of an older scattered
STS-1 set, and the group's next set then interrupts that set and waits for its own earlier entries
while all four plane slots are held. The others are older. With STS-3c members spread over the
row, a set's slot is due about 65 cycles after it completes instead of about 129 - N + m, and a set
too large to interrupt the one being read waits behind it. A sweep of one STS-3c group of N members
(N even, 2 to 62) at scattered STS-3 positions beside one scattered STS-1 group of 192 - 3N gives 26
of 31 short, 14.21 at worst (N = 8), and the review found 102 of 300 random such mixes short (156
before the revision), 12.91 at worst.

A third change was tried on that class and not kept: an urgent set may interrupt a set up to its own
size, not only up to half. ``75@0,39t@75`` went from 12.88 to 15.68, but the sweep above still gave
23 of 31 short, 14.21 at worst, and two table cases fell from 15.99 to 15.93 (``paced_3c27_3c37``
and ``paced_3c37_3c27``). The worst figure over such mixes therefore stays 12.88, under the 14.82
that the README gave before the repairs after release 1.1, and remains a fault of the design.

Other runs on this RTL: the back-end unit testbench's ``bench`` (4 seeds) and ``review`` (56 runs,
none failed), the front-end unit testbench (4 seeds; it now checks that every offered set was
opened by a write, and was seen to fail on an open notice one beat late), and the locked sink bench
at both levels (``signoff run --only lock,design,bench``: 16.0 bytes per cycle, 6,222 BIST cycles).

The new layout
--------------

Both levels were laid out again with ``make handoff THREADS=4`` (commit da16362, whose flow and
design are those of c5dcdd1). The scan_en tree and the capacitance factor answer misses of the whole
sign-off run of commit d29c122; eco_shift and the congested global route answer this layout's own
flow reports.

The top's scan_en net
~~~~~~~~~~~~~~~~~~~~~

The mission constraints hold ``scan_en``, so only the wire repair had buffered it: a chain of
about 70 small buffers to the far flip-flops, 38 ns at the slow corner, and shift setup missed by
13.1 ns at sign-off. Placement now removes those buffers and builds a tree from the placed sinks
(commit 604946d, ``flow/scan_enable.tcl``): a spine of ``sg13g2_buf_16`` at 1 mm steps from the
port down the west strip, along the north strip and down the east strip on Metal5 and TopMetal1,
groups of at most eight pins cut by halving below the nearest spine buffer (``sg13g2_buf_8``
branches, ``sg13g2_buf_4`` leaves), and a buffer beside each slice's pin, all kept from later
repairs. On the old layout it met shift with +4.07 ns at sign-off (scan_en paths +20.2 ns), with
func and bist at +0.443 ns and hold at +0.180 ns.

.. list-table:: The top's scan_en net, flow's figures
   :header-rows: 1

   * - item
     - chain of the wire repair (commit d29c122)
     - tree (commit c5dcdd1)
   * - buffers, wire
     - 1,851, 791 mm
     - 677 (14 spine, 88 branch, 571 leaf, 4 slice pins), 99 mm on the old layout
   * - port to the farthest flip-flop, slow corner
     - about 38 ns
     - 1.5 ns
   * - shift setup of the top's last stage
     - -9.81 ns
     - +4.98 ns (the worst path is no longer on scan_en)

The slice's routed repair
~~~~~~~~~~~~~~~~~~~~~~~~~

The slice's one failing path in the run of d29c122 (-7.9 ps in ``func``) read +0.48 ns in the
flow. Timing the same database four ways split the gap::

  flow's extraction, flow's timer                    +0.514 ns
  sign-off's typical SPEF (factor 1.00), flow's timer +0.505 ns
  sign-off's slow SPEF (factor 1.12), flow's timer    -0.007 ns
  sign-off                                           -0.008 ns

Sign-off scales extracted capacitance by 1.12 at the slow corner (``*C_UNIT 1.12 PF``) and by
0.88 at the fast one; the flow did not. The slice's eco stage now extracts on rules scaled by 1.12
(commit 58e6fc7), its setup margin goes from 0.5 to 0.1 ns and its capacitance margin from 20 to
10%, which now cover only the two extractions' difference (up to 0.07 ns on a near-critical path).
On the old layout sign-off's func setup went from -0.008 to +0.107 ns, and fast-corner hold from
+0.075 to +0.055 ns, since the fast corner now reads more capacitance than sign-off gives it.

The new layout then missed hold in ``shift`` in the flow's report of the slice by 0.02 ns, from
``scan_in[2]`` into a row of ``stage_write`` behind a clock gate, which no repair saw since the
mission modes hold ``scan_en``. A last stage, ``eco_shift`` (commit 010be5e), repairs hold in
``shift`` on the same scaled extraction, as the top's ``eco_scan`` does: -0.022 to +0.100 ns in 19
s, no router violation.

The top's global route
~~~~~~~~~~~~~~~~~~~~~~

With the new slice and the tree, one build of the top ended global routing with GRT-0116: gcells
one to six tracks over capacity in the north-west corner, where the APB and BIST status logic meets
the wires from the north-edge ports into the west strip and the top of slice 3's west edge. Lower
layer adjustments (Metal2 0.2, Metal3 0.1, the others 0.05) and routability-driven placement both
left it. The same database routed with ``-allow_congestion`` gave 0 router violations, so the top
now lets global routing end congested (commit 53bcd5d) and relies on the router's count, which CI
checks. In the layout of c5dcdd1 the first global route ended with 393 gcell edges over the
adjusted capacity by 559 tracks, all with free tracks, and detailed routing with 0 violations.
This is a margin of the corner, not a mend: a later change that crowds it further can leave real
overflow there.

Sign-off of the new layout
--------------------------

``make signoff THREADS=6 SIGNOFF_FLAGS=--record`` on commit c5dcdd1 took 2 h 4 min. Both levels end
SIGNOFF OPEN, with every failing item on ``signoff/pending``::

  OPEN  mutants      1 of 2 items passed, 5077 s
  SIGNOFF OPEN vcat_slice (not signed off): 28 passed; open: mutants; not applicable: frozen,
    rebuilt, levels, faults, record
  OPEN  mutants      0 of 1 items passed, 902 s
          error run: yosys had not finished after 15 minutes (patience = 3 triples every time-out)
  OPEN  levels       0 of 1 items passed, 0 s
  SIGNOFF OPEN vcat_sink (not signed off): 28 passed; open: mutants, levels; not applicable: frozen,
    rebuilt, faults, record
  SIGNOFF STEPS FAILED: handoff-sdc-check

.. list-table:: Figures, whole sign-off runs of commits d29c122 and c5dcdd1
   :header-rows: 1

   * - item
     - d29c122
     - c5dcdd1
   * - slice setup, slow corner (func, bist, shift)
     - -0.008, +0.236, +3.020 ns
     - +0.142, +0.257, +8.193 ns
   * - slice hold, fast corner
     - +0.075 ns
     - +0.060 ns
   * - top setup, slow corner (func and bist, shift)
     - +0.153, -13.117 ns
     - +0.313, +4.809 ns
   * - top hold, fast corner
     - +0.239 ns
     - +0.230 ns
   * - flat timing on sign-off's parasitics (func, bist, shift; hold)
     - -0.007, -0.008, -12.882 ns; +0.075 ns
     - +0.141, +0.114, +4.810 ns; +0.060 ns
   * - slice cells synthesized, registers
     - 112,988, 30,930
     - 118,173, 31,540
   * - routed slice utilization
     - 81.7%
     - 84.4%
   * - static IR drop, slice and top
     - 0.07%, 0.20%
     - 0.08%, 0.18%
   * - power at the typical corner, slice and block
     - 141.6, 615.8 mW
     - 142.8, 620.0 mW
   * - mutants, slice and top
     - 22 of 30, 25 of 30
     - 21 of 30, not run (time-out; 24 of 30 in a separate run)
   * - slice port budgets left at worst, setup and hold
     - 0.085, 0.170 ns
     - 0.062, 0.169 ns

The slice's survivors are listed in ``signoff/pending``; two are in the new logic (the queue's
promotion shifting every urgent bit, a bit of the open step counter held at 1), which the locked
bench, at 16 bytes per cycle in every run, cannot tell. The top's mutant check read the whole block
for longer than its time-out while the machine ran the other steps beside it, so the top now has
``patience = 3``. A separate run of that check on the same commit (``signoff run
signoff/vcat_sink.toml --only mutants -j 4``, 2,336 s, its read taking about 18 minutes) caught 24
of 30 (80%) and 15 of 20 in control; its survivors are listed in ``signoff/pending``.

``make handoff-sdc-check`` failed on the slice's three ``bist`` views: 595 unconstrained endpoints
where 19 are expected, the 576 beyond them all behind the per-group step registers, whose clock
gates take ``opening``, held at 0 in BIST. The registers never switch in BIST, so no BIST path
goes untimed, but the hand-off constraints leave them unclocked. A clock enable in BIST that clears
the steps would mend it and needs a new layout; it stands in ``signoff/pending``. Every other
project step passed: the scan shift through 19 and 80 chains, the reset check, March C- on the
block netlist (6,220 cycles), flat timing in all six sessions on both parasitics, the budgets,
equivalence, the observation and floorplan checks (but the utilization, pending), the strict antenna
check (0 violations) and current density (0.445 of the limit at worst).
