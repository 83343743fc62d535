Small-set order, resumed sets and side-set drain, and a new layout of both levels
================================================================================

The review of the due-order revision (``doc/design_review.rst``, DO-1 to DO-4) left mixes with
members at random timeslots at 12.29 bytes per cycle at worst, and the whole sign-off run of commit
ef95324 left the top with one clock pin over its slew limit and slice 3's ``al_ready`` over its
output budget. We changed four rules of ``read_sched`` and one of the corner turn's drain choice
(commit a34384e), laid out the top with a new clock tree and with the synthesis buffers behind the
slices' outputs removed (``runs/top_relayout.rst``), and laid out both levels again. Figures without a
commit are paced runs of the back-end unit testbench (``+mode=paced +scattered=1 +scattered_3c=1``)
or its table, on the RTL named.

Causes
------

Cycle traces of a copy of the testbench with bank-idle counters, on the RTL of commit addfbb6:

* One STS-3c plane group among many small groups (``9t@0,6@9,...`` seed 50234, 12.29). With no
  current plane set, a small set that could start always went first, and the small sets of 20 groups
  came one after another, so the 9-member set stayed in the plane queue for about 28 cycles while
  the banks read small sets. Its group's next beats then waited for its slot, and the banks stood
  idle for 948 bank cycles of 4,812 in the measurement::

      T 3027 ts 59 | cur 0:153/1 | wait 1111 | pq 1 sq 1 sm 1:132 | reads 1111
      ...
      T 3054 ts 86 | cur 0:153/1 | wait 1111 | pq 1 sq 0 sm 0:14  | reads 1111
      T 3055 ts 87 | cur 1:5/9   | wait 0000 | pq 0 sq 0          | reads 1111
      T 3065 ts 97 | cur 0:58/1  | wait 1111 | pq 0 sq 0          | reads 0000   (14 idle cycles)

* A mark lost at the start (DO-1): the queue front that starts in the cycle of its group's open
  notice left with that cycle's mark.
* Small sets behind urgent sets (DO-2): with two STS-3c groups an urgent set is current about 63
  cycles of every 64, and the small set waited the whole time.
* Due sets interrupted again and again (DO-3): a resumed due set was interrupted by the next due
  short set, 21 times for one set in ``82@0,...`` seed 40090.
* Side sets that wait for each other (``...,113@55,19@168,...`` seed 5731, 14.52, the worst after
  the first three mends). A set of at most 24 members being read waited in band 2 for side entries
  still held by an older side set, and the drain, told that a bank waited, served the set being
  read, which frees none of them. The banks stood idle until the drain had emptied the set being
  read as far as it was sampled.

Mend
----

* A plane set that can start or interrupt in a cycle goes before a small set that could start in it.
* Small sets wait for an urgent plane set for at most eight cycles.
* A due set that has resumed is not interrupted by a short set again (an urgent set still may).
* A set that starts in the cycle of its group's open notice takes the notice into its marks.
* While a bank waits for an entry, the corner turn serves the set being read first only if it has
  more than 24 members; a side set never waits for its own earlier band, so the older sets go first.

Attempts
--------

Each row adds one change to the row above it, except where stated. The table is the 496 cases of
commit addfbb6; the review mixes are the 2,728 of the due-order revision's review with the 300 of
each of its two small-group families and its 22 worst (3,028 mixes in all); the random mixes are
seeds 1 to 3,300 of the review's generator of scattered mixes.

.. list-table:: Attempts on mixes with members at random timeslots
   :header-rows: 1

   * - RTL
     - table short, worst
     - review mixes short, worst
     - random mixes short, worst
   * - commit addfbb6
     - 11, 12.49
     - 262, 12.29
     - 70, 14.80
   * - the start takes its open notice (DO-1)
     - 9, 12.49; one case below its figure (15.36 for ``yield_26t_37t``)
     - not run
     - not run
   * - and plane sets before small sets (DO-4)
     - 9, 14.70
     - not run
     - not run
   * - and small sets wait for an urgent set at most 32 cycles (DO-2)
     - 8, 14.78
     - not run
     - not run
   * - and a resumed due set is not interrupted by a short set again (DO-3)
     - 5, 14.78
     - 73, 13.41
     - 61, 14.80
   * - the same with a bound of 8 cycles
     - 6, 14.78
     - 92, 14.52
     - 65, 14.80
   * - the same without the small sets' wait
     - 10, 12.49; two cases below their figure
     - 614, 11.65
     - not run
   * - row before last, and the drain's choice for side sets (kept, commit a34384e)
     - 6, 14.78
     - 89, 14.58
     - 59, 14.80
   * - the same with a bound of 4 cycles
     - 8, 14.78; one case below its figure
     - 252, 12.38
     - 59, 14.80
   * - the kept RTL without the rule for resumed sets
     - 8, 14.78
     - 99, 14.72
     - 84, 14.80
   * - the kept RTL with up to three interrupts of a due set in place of one
     - 9, 14.78; one case below its figure
     - 105, 14.72
     - not run

A bound of 32 cycles let a 32-member urgent STS-3c set hold six small sets for its whole read, and
their own slots then fell due (13.41 for ``32t@0,4t@32,...`` seed 20263, 15.28 before). Without the
wait, small sets cut urgent sets again (11.65). With a bound of 4 urgent sets lost their slots
(12.38). Eight was kept.

The rule for resumed sets mends DO-3 (both cases 16.00) but costs mixes where short side sets must
cut a long due set more than once: ``4t@27,4t@31,9@35,112@44,...`` seed 5067 went from 16.00 to
14.58, the worst figure after the change. Without the rule the worst figure over the review mixes
is 14.72 (seed 5866, STS-3c groups of 52 and 7 members beside small groups), but 40 more mixes fall
short, DO-3 stays (14.90), and three interrupts in place of one gave no better. The rule was kept
for the count of short mixes, with the loss of seed 5067 listed.

Figures before and after
------------------------

.. list-table:: Back-end unit testbench, RTL of commit addfbb6 against commit a34384e
   :header-rows: 1

   * - runs
     - before
     - after
   * - the reported STS-1 mixes (112, 44, 14, 8, 8, 4 and 2 members; 89, 40, 32, 14, 4, 3, 3, 2 and
       five of 1) at random timeslots, 60 draws each, and adjacent, 8 draws each
     - 16.00 in every draw
     - 16.00 in every draw
   * - the reported STS-3c mix (31, 17, 7, 8 and 1 members), adjacent (8 draws) and at scattered
       STS-3 positions (60 draws)
     - 16.00 in every draw
     - 16.00 in every draw
   * - sweep of one STS-3c group beside one STS-1 group, seeds 1 to 3 (93 runs)
     - 7 short, 15.58 at worst
     - 7 short, 15.58 at worst
   * - review mixes (3,028)
     - 262 short, 12.29 at worst
     - 89 short, 14.58 at worst (seed 5067)
   * - random scattered mixes, seeds 1 to 3,300
     - 70 short, 14.80 at worst
     - 59 short, 14.80 at worst (seed 1427)
   * - table, 496 cases of commit addfbb6
     - 11 short, 12.49 at worst
     - 6 short, 14.78 at worst
   * - table, 508 cases (12 new, 7 of them the review's)
     - not run
     - 18 short, 12.93 at worst

The review's DO-1 and DO-3 cases and ``paced_scattered_3c_99_5t`` now give 16.00. The DO-2 cases
give 15.75 and 15.67 (15.68 and 14.70 before), and the DO-4 case 15.52 (12.49). The five new table
cases are the worst of the review mixes after the change: a 112- and a 113-member STS-1 group beside
side sets (14.55 and 15.20 in the table; 16.00 and 14.52 in paced runs before the change), STS-3c
groups of 52 and 56 members beside small groups (14.78 each; 15.66 and 14.81 before), and a
26-member STS-3c group among small groups (14.93; 15.44 before). The first was the worst figure
measured before the review below, 14.55 in the table and 14.58 in a paced run. Held behind the resumed 112-member set, three
side sets of 21, 12 and 9 members came to the plane slots together, the two older ones held side
entries that the 21-member set's band 2 needed, and the banks waited 18 cycles while the drain
emptied them (420 idle bank cycles in the measurement). Side planes of 64 entries in quarters of 16
cannot hold three such sets apart. The review found worse, 12.71 at worst, and every such figure is
under the 14.82 that the README gave before the repairs after release 1.1, so the goal stays open as
a fault of the design. Some mixes got worse:
besides seed 5067, ``26t@0,1@26,...`` seed 30172 went from 15.44 to 14.88 and
``9t@25,8t@34,16@42,102@58,...`` seed 5560 from 16.00 to 15.32.

Layout
------

``make handoff THREADS=4`` of commit a996d12 (the RTL of a34384e with the top flow of
``runs/top_relayout.rst``). The slice synthesized to 118,060 cells with 31,575 registers (117,465 and
31,570 before). Flow reports (``make reports``), slow corner setup and fast corner hold:

.. list-table:: Flow figures of the new layout
   :header-rows: 1

   * - level, stage
     - setup func / bist / shift
     - hold fast func / shift
     - router violations
   * - slice, route
     - +0.25 / +0.24 / +3.00 ns
     - +0.01 / +0.00 ns
     - 0
   * - slice, eco_shift (final)
     - +0.29 / +0.29 / +2.66 ns
     - +0.09 / +0.09 ns
     - 0
   * - top, eco_scan (final)
     - +0.29 / +0.29 / +3.21 ns
     - +0.25 / +0.23 ns
     - 0

``make check-macro-observe``, ``check-budgets`` (no pending row), ``check-floorplan`` and
``check-flow`` passed on this layout. The worst budget figure is slice 3's ``df_valid[0]`` hold in
``shift``, 0.193 ns used of a budget of 0.

Review
------

A review of the revision (``doc/design_review.rst``, SO-1 to SO-5) ran 20,333 paced runs in eleven
families of its own on the RTL of commit a34384e and of commit addfbb6. It found worse mixes than
the ones above. Of its 20,333 mixes 1,131 fall short after the revision and 1,099 before, and the
worst is 12.71 (``5@0,3t@5,...,22t@84,...,6t@117,...`` seed 408, 13.92 before), where a 6-member
STS-3c small set waits behind up to 12 STS-1 small sets while plane sets go first. The eight-cycle
bound lets small sets into the read of a long urgent STS-3c set (599 of 2,000 mixes of two large
STS-3c groups short, 410 before). Over all the mixes measured for this revision, 26,661, 1,279 fall
short after it and 1,431 before, and the worst figure is 12.71 against 12.29. The families are:

.. list-table:: The review's families, paced runs, short mixes after and before the revision
   :header-rows: 1

   * - family
     - mixes
     - short after
     - short before
     - worst after / before
   * - small STS-3c and STS-1 groups beside one to four plane groups
     - 2,000
     - 48
     - 155
     - 15.04 / 12.66
   * - long STS-3c groups with small STS-3c groups
     - 2,000
     - 269
     - 281
     - 12.71 / 12.46
   * - two STS-3c groups of 40 to 62 members with small groups
     - 2,000
     - 599
     - 410
     - 14.51 / 13.86
   * - several side sets
     - 1,939
     - 13
     - 21
     - 14.95 / 14.95
   * - small STS-3c groups among side sets
     - 2,000
     - 1
     - 4
     - 15.60 / 15.34
   * - STS-3c groups only
     - 2,000
     - 8
     - 7
     - 15.75 / 15.04
   * - STS-1 groups of 60 to 150 members spread over the row
     - 1,694
     - 4
     - 11
     - 15.28 / 14.57
   * - two to five groups of 25 to 60 members
     - 1,720
     - 39
     - 29
     - 15.12 / 15.12
   * - STS-3c pairs
     - 980
     - 33
     - 24
     - 15.39 / 15.39
   * - three STS-3c groups
     - 2,000
     - 52
     - 46
     - 15.44 / 13.61
   * - one long STS-1 group with side-sized groups
     - 2,000
     - 65
     - 111
     - 14.34 / 14.34

Each rule both mends and costs mixes: undoing any one of them in a copy of the RTL mends some of
the review's new short mixes and leaves more short in all, except the bound, where a fixed count
cannot compare the small set's slot with the urgent set's. The mend that the review points to is a
due mark on small sets as well, so that a small set whose slot falls due is read inside an urgent
set and the others wait for it. It was not tried in this layout, since a new layout and sign-off
would not have fitted the session. One narrower change was measured after the review on a copy of
the RTL, not laid out: plane sets go before small sets only when they are urgent (or urgent or due).
On the review's families of long STS-3c groups with small STS-3c groups, two large STS-3c groups,
small groups beside plane groups and one long STS-1 group with side-sized groups it left 255, 535,
48 (39) and 65 of 2,000 short, against 269, 599, 48 and 65, and the worst figure stayed at 12.71
(seed 408), not traced further. A second copy gave small sets a mark of their own: a small set
whose group opens its next set while it waits is marked, a marked small set at the queue's front
neither waits for an urgent set nor lets a plane set go first, and unmarked small sets wait for an
urgent set without a bound. On the same four families it left 172, 255, 40 and 65 of 2,000 short,
and 67 of the 3,028 review mixes above (89 with the kept RTL), but its worst figures were 12.77
(seed 751) and 13.83 (seed 1542, two large STS-3c groups, 14.51 with the kept RTL). With the front
taking the mark of any queued small set, the worst figures rose to 13.61 to 13.78 (the DO-4 case and
the review's families of small groups) and the counts fell back to 254, 310, 49 and 65 of 2,000 and
97 of 3,028. Neither was laid out or reviewed. The seven cases of the review are table cases and known misses.

Sign-off
--------

``make signoff THREADS=6 SIGNOFF_FLAGS=--record`` on the layout of commit a996d12 took about 1 hour
40 minutes, with every project step passed::

    SIGNOFF OPEN vcat_slice (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN vcat_sink (not signed off): 28 passed; open: mutants, levels; not applicable: frozen, rebuilt, faults, record
    SIGNOFF STEPS PASSED: signoff-slice signoff-top antenna-strict ... flat-timing-signoff current-density current-density-test

.. list-table:: Whole sign-off runs, commit ef95324 against commit a996d12
   :header-rows: 1

   * - figure
     - ef95324
     - a996d12
   * - slice setup func / bist / shift, hold
     - +0.090 / +0.323 / +7.888, +0.064 ns
     - +0.127 / +0.190 / +8.588, +0.083 ns
   * - top setup func and bist / shift, recovery, hold
     - +0.161 / +4.438, +0.692, +0.220 ns
     - +0.248 / +2.832, +0.782, +0.228 ns
   * - top clock check
     - fail, 281 ps of slew at one pin (typical corner)
     - pass, 53 ps at worst
   * - flat timing on sign-off's parasitics, func / shift, hold
     - +0.090 / +4.215, +0.064 ns
     - +0.136 / +2.833, +0.090 ns
   * - slice port budgets at the top
     - ``u_slice3`` ``al_ready`` 1.640 of 1.5 ns
     - all within
   * - IR drop, slice / top
     - 0.09% / 0.17%
     - 0.10% / 0.07%
   * - power, slice / block (typical corner, workload)
     - 141.1 / 613.1 mW
     - 145.4 / 629.0 mW
   * - mutants, slice / top
     - 21 of 30 / 24 of 30
     - 21 of 30 / 24 of 30
   * - routed slice utilization
     - 83.4%
     - 83.8%

The slice's survivors are 3, 11, 13, 14, 15, 20, 26, 27 and 30; 27, the clear of the small sets'
yield count inverted, is new and changes only the order of sets, which the locked bench does not
show. The top's are 11, 13, 19, 23, 25 and 26, as before.

Also run and failed: ``make -C tests/units/back_end review`` fails two of its 56 runs,
``event_random.3`` and ``event_random.7``, whose coverage bins miss 7 and 4 of 16 under the new read
order (three-region pieces next to a BIST event), where before ``event_random.2`` missed 3; no data
check failed. Not run: marks across BIST, core reset and a page switch (no mode of the back-end
testbench makes marks with BIST or resets in mid-traffic). After the sign-off run the front-end unit
testbench gained a check of the open-step clear in BIST (``make -C tests/units/front_end
stage_write``), seen to fail with the clear removed from ``stage_write``.

CI (``.ci/run`` with an empty home folder) on a clean clone of commit bc2e1d3 passed in about 30
minutes, and again on a clean clone of commit f936abc, after the documents, the table's known misses
and the front-end check above, in about 26 minutes.
