Due order of plane sets, and a new layout
=========================================

After the read-order revision (``runs/read_order.rst``) the back-end unit testbench still gave
12.88 bytes per cycle for STS-3c members at scattered STS-3 positions beside a scattered STS-1
group, and the slice's ``bist`` hand-off views had 576 registers without a clock. We changed how
``read_sched`` orders and interrupts plane sets, which set the corner turn drains while a bank
waits, and the open-step clock gates of ``stage_write`` (commit f204b0b), and laid out both levels
again with the flow unchanged. Figures without a commit are paced runs of the back-end unit
testbench (``+mode=paced +scattered=1 +scattered_3c=1``) on the RTL named, or its table.

Causes
------

Bank-idle counters and cycle traces added to a copy of the testbench found these causes on the RTL
of commit 92dcdf8:

* ``75@0,39t@75`` (12.88). The 39-member STS-3c set, urgent with about 64 cycles left, was more
  than half the size of the 75-member set being read, so it could not interrupt it and waited
  behind it.
* One STS-3c group beside one STS-1 group (``168@0,8t@168`` and the like). The urgent set
  completed while the long set was in band 2 or 3, where no set could interrupt it.
* ``18@13,2@31,15@33,44t@49,25@93`` (14.73). The urgent 44-member set, once started, was
  interrupted twice by short STS-1 sets.
* Mixes of STS-1 groups only, such as ``82@50`` with seven side sets (14.26). With members spread
  over the row every set completes near the row's end, in an order unrelated to when the members'
  next beats come, and the sets were read in completion order.
* ``165@0,9t@165`` (14.75). The 9-member set that interrupted waited for the entries of its own
  previous set, which the drain left behind an older long set.
* A burst of small sets held an urgent 8-member set for its whole window (the review's
  ``paced_scattered_small_8t``, 14.93).

Mend
----

* A queued plane set whose group opens its next set becomes due, and urgent as before if the group
  is fast. Urgent sets go to the front of the queue, then due sets. The current, following and
  interrupted sets keep these marks.
* An urgent set interrupts a set of any size until a bank reaches band 3. Nothing interrupts an
  urgent set, and a due set is interrupted only by a short set that is due too.
* Small sets wait while an urgent set is read.
* While a bank waits for an entry, the corner turn drains first an older set of the group being
  read that still holds those columns.
* In BIST the 192 open-step clock gates open and the steps clear (``make handoff-sdc-check``).

Attempts
--------

Each row adds one change to the row above it, except where stated. Random mixes are those of the
review's generator of scattered mixes (seeds 1 to 300, or 1 to 1,300 where a second count is
given); the sweep is one STS-3c group of N members (N even, 2 to 62) at scattered STS-3 positions
beside one scattered STS-1 group of 192 - 3N, seed 1; the table is the 479 cases of commit 92dcdf8.

.. list-table:: Attempts on the class of scattered mixes
   :header-rows: 1

   * - RTL
     - sweep short
     - random mixes short, worst
     - table short, worst
   * - commit 92dcdf8
     - 24 of 31, 13.04
     - 66 of 300, 12.95
     - 22 of 479, 13.03
   * - urgent sets interrupt any size up to band 2, not an urgent current set
     - 0
     - 29 of 300, 101 of 1,300, 14.26
     - 11, 14.83
   * - the same in band 3 too
     - 2, 14.93
     - 28 of 300, 14.26
     - 10 cases below their earlier figure
   * - the same with the interrupting set at most the current set's size
     - 4, 14.43
     - 39 of 300, 14.21
     - not run
   * - second row, and due sets ahead of unmarked ones
     - 0
     - 25 of 300, 14.73
     - 11, 14.83
   * - and no set interrupts an urgent one
     - 0
     - 17 of 300, 50 of 1,300, 14.53
     - 10, 14.83
   * - and the drain of the set that a bank waits for
     - 0
     - 45 of 1,300, 14.53
     - 4, 14.93
   * - and small sets wait for an urgent set
     - 0
     - 36 of 1,300, 14.53
     - 3, 15.50
   * - and no short set interrupts a due set
     - 0
     - 24 of 1,300, 14.72; 60 of 3,300, 14.66
     - 2, 15.99
   * - and marked sets in the order they were marked
     - not run
     - 29 of 1,300, 14.26
     - 2, 15.99
   * - row before last, and a due short set interrupts a due set (kept)
     - 0
     - 27 of 1,300, 15.03; 70 of 3,300, 14.80
     - 2, 15.99
   * - and a set due for 128 cycles not interrupted
     - 0 (13 of 93 with seeds 1 to 3)
     - 66 of 3,300, 14.80
     - not run

Due order alone moved several all-STS-1 mixes to 16.00 (``82@50`` with side sets 14.26, and a
115-member group with side sets 14.44) and made one mix worse (``36@6,22t@42,13t@64``, 16.00 to
14.53): there a due STS-1 set was interrupted by four short sets in turn while its own slot fell
due. Keeping short sets off due sets mended that and cost others, where a short due set waited
behind a long due one; letting a due short set interrupt a due set kept most of both. Reading
marked sets in the order they were marked is closer to the order in which their slots fall due,
but it put more side sets into the plane slots together, and the banks then waited for side
entries (504 bank cycles in the 115-member mix). A set's age since it became due changed nothing
worth its counters.

Figures before and after
------------------------

.. list-table:: Back-end unit testbench, RTL of commit 92dcdf8 against commit f204b0b
   :header-rows: 1

   * - runs
     - before
     - after
   * - ``75@0,39t@75``, seed 1
     - 12.88
     - 16.00
   * - sweep, seeds 1 to 3 (93 runs)
     - 80 short, 12.88 at worst
     - 7 short, 15.58 at worst
   * - random scattered mixes, seeds 1 to 3,300
     - 590 short, 12.53 at worst
     - 70 short, 14.80 at worst (seed 1427), 14.81 (seed 1963)
   * - the reported STS-1 mixes, 60 draws each, and the STS-3c mix adjacent (8 draws) and
       scattered (60 draws)
     - 16.00 in every draw
     - 16.00 in every draw
   * - table, 496 cases (17 new)
     - 33 short, 12.49 at worst
     - 11 short, 12.49 at worst: 15.99 (``paced_3c27_3c37``, ``paced_3c37_3c27``), 14.78
       (``paced_scattered_3c_91_12t``, ``paced_scattered_3c_99_5t``), and the review's seven
       (12.49 to 15.68)

Of the new table cases, ten came with the revision: two sweep mixes (``72@0,40t@72`` 13.12 before, ``168@0,8t@168``
14.99), four random mixes that fell short before (13.10 to 14.70), two mixes that intermediate
attempts made worse (``36@6,22t@42,13t@64,...`` 16.00 before, ``...,86@100,...`` 14.78 before,
both 16.00 after), and the two worst of the 3,300 random mixes above (16.00 before, 14.78 after). In
those two a due STS-1 set of 91 or 99 members is interrupted by an urgent STS-3c set and then read
too late in band 3 for its first member's next beat. The other seven are the review's
(``doc/design_review.rst``, DO-1 to DO-4): a mark lost when the queue front starts in the cycle of
its group's open notice (14.03 and 14.53, the same before), small sets held behind urgent sets of
two STS-3c groups (15.68 and 14.70, from 15.75 and 16.00), due sets interrupted again and again
(14.96 and 14.90, from 16.00), and one STS-3c plane group among many small groups (12.49 in the
table, 12.29 in a paced run, the same before). The worst figure measured over the mixes that the
contract allows is therefore 12.29, under the 14.82 that the README gave before the repairs after
release 1.1, and it remains a fault of the design. The revision is kept for its gain: of the
review's 2,728 mixes 805 fell short before and 160 after, and of the 3,300 random mixes above 590 and 70.

Other runs on this RTL: the back-end unit testbench's ``bench`` (4 seeds, passed) and ``review``
(55 of 56 runs passed; ``event_random.2`` missed 3 of its 16 coverage bins, since the new drain
order gives fewer pieces over three lane regions in that seed, and stays a listed miss), the
front-end unit testbench (4 seeds, passed), and the locked bench of the slice
(``signoff run --only lock,design,bench``: 16.0 bytes per cycle, 6,222 BIST cycles). The slice
synthesizes to 117,472 cells and 31,570 registers.

Hand-off constraints in BIST
----------------------------

``make handoff-sdc-check`` on the first layout of the revision (commit f204b0b) passed all 18 SDCs,
the slice's ``bist`` views with the 19 chain heads unconstrained as expected, where the layout of
c5dcdd1 left 595 (``runs/read_order.rst``). No other clock gate of either level has an enable that
a mode's case analysis holds at 0.

Observation of the SRAM inputs
------------------------------

The first layout of the revision failed ``make check-macro-observe``, which CI runs: ``u_residue1``'s
``B_REN`` and ``B_MEN`` were not observed from the tree stage on. The timing repair after the tree
had rebuilt the cone before them, and the pins hung on a new NAND gate (``remap69153``) beside the
gate whose output the wrapper's observation tree taps, so a fault on the new gate reached no scan
flip-flop. Placement still passed, and so did every earlier layout. The slice now repairs with its
logic kept (``keep_logic``, commits bd7ae9e and ef95324): the tool rebuilds no cones and keeps the
netlist's inverters. The whole sign-off run started on the first layout was stopped after its
first project steps, and the layout was made again.

The new layout
--------------

``make handoff THREADS=4`` on commit ef95324 from synthesis took 16 min 46 s. Figures are the flow's
reports (``make reports``) and logs.

.. list-table:: Flow figures of the new layout
   :header-rows: 1

   * - item
     - vcat_slice
     - vcat_sink
   * - global route
     - 683 gcell edges over the adjusted capacity by 768 tracks, all with free tracks
     - 578 edges by 772 tracks, and 535 by 734 after its repair on the global routes, all with
       free tracks
   * - detailed route
     - 0 violations
     - 0 violations
   * - routed repair, its own extraction
     - setup +0.126 ns on the slow capacitance scaled by 1.12, hold +0.099 ns
     - setup -0.171 ns against its margin of 0.2 ns, hold +0.250 ns
   * - setup at the last stage, func and bist
     - +0.26 ns
     - +0.24 ns
   * - setup at the last stage, shift
     - +2.89 ns
     - +4.52 ns
   * - hold, fast corner
     - +0.07 ns (shift), +0.09 ns (func)
     - +0.19 ns (shift), +0.25 ns (func)
   * - utilization
     - 83.7% routed
     - 24.3 mm2 die
   * - ``make check-macro-observe``
     - passes at placement, tree, global route and the final layout
     - no SRAMs

Sign-off of the new layout
--------------------------

``make signoff THREADS=6 SIGNOFF_FLAGS=--record`` on commit ef95324 (the documents of 8f945f1 beside
it) took 2 h 14 min. The slice ends SIGNOFF OPEN, the top SIGNOFF FAIL on one clock pin::

  OPEN  mutants      1 of 2 items passed, 5232 s
  SIGNOFF OPEN vcat_slice (not signed off): 28 passed; open: mutants; not applicable: frozen,
    rebuilt, levels, faults, record
  FAIL  clocks       21 of 24 items passed, 2166 s
          fail slew/func/typ_1p20V_25C: 281.07 ps (at most 150), u_in_station3.port_ready$_DFF_PP0_/CLK;
          1 of 4534 pins over
  OPEN  mutants      1 of 2 items passed, 2554 s
  OPEN  levels       0 of 1 items passed, 0 s
  SIGNOFF FAIL vcat_sink (not signed off): 27 passed; failed: clocks; open: mutants, levels;
    not applicable: frozen, rebuilt, faults, record
  STEP check-budgets FAILED

.. list-table:: Figures, whole sign-off runs of commits c5dcdd1 and ef95324
   :header-rows: 1

   * - item
     - c5dcdd1
     - ef95324
   * - slice setup, slow corner (func, bist, shift)
     - +0.142, +0.257, +8.193 ns
     - +0.090, +0.323, +7.888 ns
   * - slice hold, fast corner
     - +0.060 ns
     - +0.064 ns
   * - top setup, slow corner (func and bist, shift)
     - +0.313, +4.809 ns
     - +0.161, +4.438 ns
   * - top hold, fast corner
     - +0.230 ns
     - +0.220 ns
   * - flat timing on sign-off's parasitics (func, bist, shift; hold)
     - +0.141, +0.114, +4.810 ns; +0.060 ns
     - +0.090, +0.090, +4.215 ns; +0.064 ns
   * - flat timing on the flow's parasitics (func and bist, shift; hold)
     - +0.277, +4.977 ns; +0.084 ns
     - +0.365, +4.524 ns; +0.085 ns
   * - slice cells synthesized
     - 118,166
     - 117,465
   * - routed slice utilization
     - 84.4%
     - 83.4%
   * - static IR drop, slice and top
     - 0.08%, 0.18%
     - 0.09%, 0.17%
   * - power at the typical corner, slice and block
     - 142.8, 620.0 mW
     - 141.1, 613.1 mW
   * - mutants, slice and top
     - 21 of 30, not run (24 of 30 in a separate run)
     - 21 of 30, 24 of 30
   * - slice port budgets
     - all within, 0.062 ns of setup left at worst
     - ``u_slice3`` ``al_ready`` 0.140 ns over its output budget

The top's one clock pin: ``u_in_station3.port_ready`` is clocked alone by a leaf of the west tap's
tree, an ``sg13g2_inv_1`` about 300 um away, and its clock slews 281 ps at the typical corner
against 150. Setup and hold meet there. The budget miss lies beside it: ``u_slice3``'s
``al_ready`` reaches the 128 flip-flops of ``u_in_station3``'s beat register through a NAND that
the top's repair rebuilt and nine buffers, 1.36 ns, and uses 1.640 ns of its 1.5 ns budget; the path
meets with 4.6 ns, since the station's clock comes late. Both need a new top layout (a leaf and a
shallower enable tree beside the west station of slice 3) and stand in ``signoff/pending``. The
slice's and the top's mutant survivors are listed there too. Every other project step passed: the
scan shift through 19 and 80 chains, the reset check, March C- on the block netlist, flat timing in
all six sessions on both parasitics, equivalence, the observation and floorplan checks (but the
utilization, pending), the hand-off SDC and LEF checks, and the strict antenna check.

CI (``.ci/run`` on a clean clone of commit b173647, empty home) passed in 34 min 32 s; its layout
gave the same budget miss, which ``signoff/pending`` lists. The commits after it change documents and
pictures only.
