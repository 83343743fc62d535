Read order of plane sets, and a new layout
==========================================

After the corner-turn revision (``runs/spread_members.rst``) the back-end unit testbench's table
still gave 13.64 bytes per cycle for STS-1 members at random timeslots beside STS-3c groups of 3
and 11 members, and 36 of 120 draws of that mix fell short. We changed the order in which
``read_sched`` reads plane sets and the way side sets share the side planes (commit cc30b7f), and
laid out both levels again with three flow changes: a buffer tree for the top's ``scan_en``, the
slice's routed repair on sign-off's slow-corner capacitance, and a top global route that may end
congested. Figures without a commit are from the RTL of cc30b7f and ``make -C tests/units/back_end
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
