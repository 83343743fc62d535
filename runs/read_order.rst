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

Other runs on this RTL: the back-end unit testbench's ``bench`` (4 seeds) and ``review`` (56 runs,
none failed), the front-end unit testbench (4 seeds; it now checks that every offered set was
opened by a write, and was seen to fail on an open notice one beat late), and the locked sink bench
at both levels (``signoff run --only lock,design,bench``: 16.0 bytes per cycle, 6,222 BIST cycles).
