Throughput with a group's members spread over the row
=====================================================

The back-end unit testbench's table gave under 16 bytes per cycle for mixes whose groups are
spread over the row: STS-3c groups at adjacent timeslots (each member at t, t + 64 and t + 128),
and unequal STS-1 groups with every member at a random timeslot. We counted why the banks stopped
in each case, changed ``corner_turn`` and ``read_sched`` in commit ba15e54, and measured the table
again. All figures here are from ``make -C tests/units/back_end table`` (``+mode=table``, 40
random mixes) or the same run with ``+random_seeds=200``, and from ``+mode=paced`` runs of single
mixes. None rests on a layout.

What stopped the slice
----------------------

Every lost cycle is a beat that waits because its staging slot still holds its member's previous
set. The beats wait because the banks had stopped reading earlier: at 16 bytes per cycle a read
cycle lost is never made up, and the backlog of complete sets grows until a slot is due. A
counter of the banks' idle cycles in a scratch copy of the testbench (not kept) sorted them by what
held the bank:

.. list-table:: Idle bank cycles by cause, paced runs on the RTL of commit 8b5fe62
   :header-rows: 1

   * - mix
     - bytes per cycle
     - side entry busy
     - band-plane entry busy
     - no plane slot
     - one band ahead
   * - 31t, 17t, 7t, 8t, 1t (adjacent)
     - 14.63
     - 340
     - 0
     - 0
     - 68
   * - 9t, 31t, 24t (adjacent)
     - 14.62
     - 289
     - 0
     - 0
     - 119
   * - 112, 44, 14, 8, 8, 4, 2 (scattered, seed 1)
     - 15.44
     - 0
     - 0
     - 120
     - 0

* **Side entries.** The side planes held 32 entries, indexed by column modulo 32. Adjacent
  STS-3c groups of 31 and 17 members (columns 0 to 30 and 31 to 47) and of 31 and 8 (55 to 62)
  meet there, and the later set waited for the earlier one's bands 2 and 3 to drain.
* **Plane slots.** With scattered members the longest group completes last in the row and is
  read just before the short sets of the next round. Its last band drains about 3N/16 cycles
  after its reads end, and two short sets filled the other two plane slots in that time. A trace
  of the 112-member set (slot S0, side entries already at 64) with two eight-member sets read and
  waiting::

    edge  reads  credit  slots
    3000  1111   0       S0 g5 n112 drained 1688 of 1792, S1 g153 n8 sampled, S2 g116 n8 sampled
    3001  0000   0       (the banks wait until S0 retires at 3007)

* **Band-plane entries.** Given a fourth slot, the same run lost the cycles elsewhere: a
  44-member set read behind the long set and two short ones reached band 2 while its own band 0
  was still behind their drain (edges 3041 to 3049, all four banks held, 448 idle bank cycles in
  the window).

What was changed
----------------

.. list-table:: Attempts, measured on the table of 329 cases (40 random mixes)
   :header-rows: 1

   * - attempt
     - result
   * - side planes of 64 entries, indexed by column modulo 64
     - STS-3c adjacent mixes 16.00; scattered mixes unchanged (15.20 to 15.58); 24 cases under 16
   * - the set being read drains first whenever it has a whole piece
     - worse: the scattered 112-member mix 14.58 to 14.75, older sets held the slots longer
   * - a fourth plane slot alone
     - scattered mixes unchanged (waits moved to band-plane entries); wrong data in
       ``paced_random_3c8_seed7`` (below)
   * - fourth slot, and a set of more than ``SIDE_MAX`` members drains first once its band 0 is
       sampled
     - both scattered mixes 16.00 in every draw; 7 cases still under 16 (15.20 at worst), by side
       entries
   * - side sets in two halves of 32 entries, half chosen by which is in use
     - adjacent STS-3c mixes fell back to 14.62, since their sets then met modulo 32; dropped
   * - side entries by column modulo 64, moved by 32 for the half in which the set meets no held
       side set
     - 3 of 329 under 16; with 200 random mixes 10 under 16 (15.12 at worst), and a deadlock
       (below)
   * - ``SIDE_MAX`` of 16, fewer sets on the side planes
     - sets of 18 and 22 members lose again (15.56, 15.65)
   * - ``SIDE_MAX`` of 24
     - kept: 1 of 329 under 16, 8 of 489 with 200 random mixes, 15.37 at worst

Two faults came out on the way, both reached first with four slots, and both are mended in the
same commit:

* A wholly sampled set keeps its sequence number while it drains. Starved by a run of short
  STS-3c sets, one stayed so long that the number came round, and the corner turn took it for the
  interrupted set: the set being read then looked wholly sampled and its bytes were drained before
  they were read (``paced_random_3c8_seed7``, group 42 byte 36 wrong). Only a set still being read
  is now taken as the interrupted one.
* An urgent set was placed ahead of every plane set of another group, including one older than
  the urgent set's own group's held set. The age order then closed into a loop, and the drain
  stopped with all four slots full (``paced_random_seed200``, 0.00 bytes per cycle, four groups
  still owing bytes at the end). Sets older than a held set of the urgent set's group now stay
  older.

Figures before and after
------------------------

.. list-table:: Back-end unit table, RTL of commit 8b5fe62 against commit ba15e54
   :header-rows: 1

   * - cases
     - before
     - after
   * - 112, 44, 14, 8, 8, 4, 2, members at random timeslots, 8 draws
     - 15.28 to 15.42
     - 16.00
   * - 89, 40, 32, 14, 4, 3, 3, 2 and five of 1, random timeslots, 8 draws
     - 15.20 to 16.00 (7 under 16)
     - 16.00
   * - 8 random mixes of STS-1 groups of 8 to 96, random timeslots
     - 14.88 to 16.00 (3 under 16)
     - 16.00
   * - 31t, 17t, 7t, 8t, 1t and 9t, 31t, 24t at adjacent timeslots
     - 14.63, 14.62
     - 16.00
   * - 16 random mixes with STS-3c groups of 8 or more
     - 5 under 16 (15.30 at worst)
     - 1 under 16 (15.37)
   * - 40 random mixes
     - 3 under 16 (15.36 at worst)
     - 16.00
   * - 200 random mixes
     - 27 under 16 (14.82 at worst, the run recorded in ``runs/repairs.rst``)
     - 7 under 16 (15.60 to 15.97)
   * - all 329 cases of the table
     - 29 under 16 (14.62 at worst)
     - 1 under 16 (15.37)

The scattered and large-group cases are new in the table and failed before the change. The
report that asked for this work gave 14.32 for the first scattered mix in 3 of 8 draws of its
own; the table's draws did not reproduce that figure and gave 15.28 at worst before.

After the review
----------------

The review of the revision (``doc/design_review.rst``, RV-7 to RV-10) ran mixes that the table did
not hold. Its worst, STS-1 members at random timeslots beside STS-3c groups of 3 and 11
(``+mode=paced +sizes=14@6,39@20,3t@59,42@62,11t@104,24@115,31@139 +scattered=1``), gave 13.69 in
one draw, against 13.16 on the RTL before the revision, and 96 of the review's 500 random
scattered mixes stayed under 16. Its counters found no bank held by a busy entry and none waiting
for a plane slot: the banks had no complete set to read, while beats waited for slots whose sets
sat in the plane queue or were being read. The scattered draw now has a generator state of its
own, so that a seed draws the same row in the table and in a paced run; of 120 draws of that mix,
36 fall under 16, the worst (seed 42) at 13.52 in a paced run::

  STALLS 14@6,39@20,3t@59,42@62,11t@104,24@115,31@139 queue_full 0 small_queued 0 plane_queued 504
    reading 210 releasing 0 queue_peak 0 5

Plane sets are read in the order they complete. An STS-3c set's slot is due about two thirds of a
row after the set completes, and it waits behind longer STS-1 sets whose slots are due a row or
more later; the interruption reads it early only while no following set has started. Reading the
sets in the order their slots are due would mend this, and was not attempted in this revision.

The table gained that draw (``paced_scattered_3c11``), 16 random mixes with scattered STS-1
members and the sweeps of one STS-3c group of N members beside one STS-1 group of 192 - 3N or one
STS-3c group of 64 - N. The sweeps show the revision's small costs: ``15t,147`` gives 15.98 (16.00
with three plane slots), and seven pairs near 28 to 37 STS-3c members give 15.99 (16.00 with
``SIDE_MAX`` of 32), while ``39t,75`` to ``43t,63`` give 15.68 to 15.94 before and after.

.. list-table:: Known misses of the back-end table on commit ec35249 (632 cases with 200 random mixes)
   :header-rows: 1

   * - cases
     - bytes per cycle
     - what the banks wait for
   * - ``paced_scattered_3c11``
     - 13.64
     - no complete set (read order)
   * - ``paced_scattered_random_seed3``, ``seed5``
     - 15.54, 15.92
     - as above
   * - ``paced_random_3c8_seed12``
     - 15.37
     - side entries of another group
   * - random mixes 89, 128, 135, 145, 183, 189, 192
     - 15.60 to 15.97
     - side or band-plane entries, a bank a band behind
   * - ``paced_3c39_75`` to ``paced_3c43_63``
     - 15.68 to 15.94
     - as above, the same before the revision
   * - ``paced_3c15_147``; seven pairs of 27 to 37 STS-3c members
     - 15.98; 15.99
     - as above

The 472 cases of the default table hold 17 of them; each is listed in the testbench with its
figure. The worst, 13.64, is under the 14.82 that the README gave before the repairs after release
1.1, and remains a fault of the design. It stands in ``signoff/pending`` with the rest.

Cost and other runs
-------------------

The slice synthesized to 113,111 cells and 30,930 registers, against 103,833 and 28,663 (2,048
more side-plane flip-flops, the fourth slot's drain state and the half logic). The back-end
unit testbench's ``bench`` target (4 seeds) passed, as did the front-end unit testbenches and the
locked sink bench at both levels (``signoff run --only lock,design,bench``, 16 bytes per cycle,
6,222 BIST cycles). Of the review runs, ``event_random`` left some of its 16 bins of event, action
and delay unhit on seeds 2 and 4 with 12 events a seed, since fewer pieces now span three lane
regions; it now takes 48 events a seed, and all 8 seeds hit every bin.

Sign-off of the new layout
--------------------------

Both levels were laid out again at four threads (``make handoff``) and signed off with ``make
signoff THREADS=6 SIGNOFF_FLAGS=--record`` on commit d29c122, whose design is that of ec35249 with
nineteen scan chains a slice. Three earlier starts of the run were stopped: the first found the
slice's chains at 1,819 and 1,820 flip-flops (seventeen chains, over the limit of 1,700), which the
review found as well (RV-7); the second was killed by the machine's memory limit while CI ran beside
it; the third could not empty its output folder after that kill.

The slice's run ends SIGNOFF FAIL with 27 checks passed, ``slack`` failed and ``mutants`` open:

::

  FAIL  slack        59 of 60 items passed, 2607 s
  OPEN  mutants      1 of 2 items passed, 4803 s
  SIGNOFF FAIL vcat_slice (not signed off): 27 passed; failed: slack; open: mutants

The one failing path misses by 7.9 ps in ``func`` at the slow corner, from a staging capture
register through the gather into the drain's piece register, behind a sg13g2_buf_1 that the
routed repair left driving 170 fF::

  Startpoint: u_stage0.b_rdata[13]$_DFF_P_
  Endpoint: u_corner_turn.piece_data[13]$_DFFE_PP0P_
       4  169.8609    0.8736    0.7693    6.3551 v rebuffer52820/X (sg13g2_buf_1)
       1   46.1460    0.9943    1.1982    7.5533 ^ _101339_/Y (sg13g2_a221oi_1)
                                        -0.0079   slack (VIOLATED)

The flow's own report of the routed slice gave +0.48 ns for ``func``, so its parasitics run about
half a nanosecond optimistic on this path against sign-off's extraction. No ECO was run on the
routed slice in this session; resizing that buffer is the obvious first step.

The slice's mutant score on this RTL is 22 of 30 (73.3%), with 14 of 20 in control. Among the
survivors are three of the new logic that change only which half or which set comes first
(``slot_past`` held at 0, a bit of the side-range test, ``following_half`` held at 0 in control),
which the locked bench, whose mixes already give 16 bytes per cycle, cannot see. The back-end unit
testbench's table would, and it is not an extra bench of the slice's sign-off yet.

.. list-table:: Slice figures, whole sign-off run of commit d29c122
   :header-rows: 1

   * - item
     - before (commit 34ccae4)
     - after
   * - setup, slow corner (func, bist, shift)
     - +0.068, +0.338, +3.052 ns
     - -0.008, +0.236, +3.020 ns
   * - hold, fast corner
     - +0.081 ns
     - +0.075 ns
   * - cells synthesized, registers
     - 103,833, 28,663
     - 112,988, 30,930
   * - routed utilization (``make check-floorplan``)
     - 77.6%
     - 81.7%
   * - scan chains
     - 17 x 1,686 to 1,687
     - 19 x 1,627 to 1,628
   * - static IR drop, power at the typical corner
     - 0.102%, 136.2 mW
     - 0.07%, 141.6 mW
   * - mutants
     - 24 of 30
     - 22 of 30

The top's run ends SIGNOFF FAIL with 26 checks passed:

::

  OPEN  slack        68 of 69 items passed, 926 s
  FAIL  mutants      1 of 2 items passed, 2312 s
  FAIL  clocks       24 of 25 items passed, 1833 s
          fail pending/*: nothing fails under the pending row vcat_sink:clocks: remove the row
  FAIL  levels       0 of 1 items passed, 0 s
  SIGNOFF FAIL vcat_sink (not signed off): 26 passed; failed: mutants, clocks, levels; open: slack

The clock slew at the typical corner, which failed in the layout of commit 34ccae4, passes in this
one, so the clock check failed on its own pending row, which is now removed. The top's mutant score
fell to 25 of 30 (83.3%; 15 of 20 in control) as the slice's RTL moved the draw. Setup is +0.153 ns
in ``func`` and ``bist`` and -13.117 ns in ``shift`` (below), hold +0.239 ns; IR drop 0.20%, power
615.8 mW. Flat timing on sign-off's parasitics gives -0.007 ns in ``func`` and -0.008 ns in
``bist`` (the slice's gather path above) and -12.882 ns in ``shift``. Every other project step of
``make signoff`` passed: the scan shift through 19 slice chains and all 80 of the block, the reset
check, March C- on the block netlist (6,220 cycles), the floorplan, observation and budget checks
(0.085 ns of setup budget and 0.170 ns of hold left at worst), equivalence, the hand-off constraint
checks, the strict antenna check (0 violations) and current density (0.658 of the limit at worst).

The top's scan_en net
~~~~~~~~~~~~~~~~~~~~~

Flat timing of this layout fails in ``shift`` at the slow corner by 9.47 ns (``make flat-timing``),
and the flow's report of the top's last stage by 9.81 ns; the other five sessions of flat timing
pass (``func`` +0.484 ns, ``bist`` +0.463 ns setup, +0.100 ns hold at worst). Every failing path
runs from the ``scan_en`` port to the scan-enable pins of the top's own flip-flops::

  Startpoint: scan_en (input port clocked by core_clk)
  Endpoint: u_core_bridge.rdata_q[9]$_DFF_P_
                            8.00   12.48 ^ input external delay
       1    0.15    0.93    0.87   13.52 ^ max_length1986/X (sg13g2_buf_1)
       ...  (about 70 buffers and inverters, most sg13g2_buf_1 of the wire repair)
                                   50.65   data arrival time
                                   43.61   data required time
                                   -7.04   slack (VIOLATED)

The functional constraints hold ``scan_en`` at 0 by case analysis, so no repair of the flow times
the net, and at the top it spans the die. In the layout of commit 34ccae4 the same net met shift
with +2.6 ns, so the margin was never large. A repair against the shift constraints at the end of
placement (commit 09e7d9e: read them, release ``scan_en``, ``repair_timing -setup`` sizing up only,
read the functional constraints again) met the shift paths by sizing up 302 buffers and inverters,
but the top's global route then ended congested, with 1,487 regions over capacity, most in the
north-west corner under the APB and scan ports. It was taken back, and the miss stands in
``signoff/pending``. A buffer tree built for the net on its own, as for a clock, is the next thing
to try.
