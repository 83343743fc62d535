Mutants of the bench
====================

The mutant check draws 30 mutants over all modules and 20 more in control logic, and the bench must
catch 26 and 14 of them. The first run on the top's bench (``signoff run signoff/vcat_sink.toml
--only mutants``) met both bars with six survivors. The slice's own draw, run through the same
twelve runs with the slice as ``dut.u_slice0`` to ``u_slice3`` (``signoff run
signoff/vcat_slice.toml --only mutants``), caught 25 of 30, one short of its bar. We read each
survivor's mutation in the mutant report and its last run, and asked what the mutation changes at
the ports and registers. Where it changes something, the bench now checks what the interface
specifies for it. The RTL was not changed.

.. list-table:: Mutants caught, and the bench's run time
   :header-rows: 1

   * - level
     - draw
     - bar
     - first run
     - after the new tests
   * - ``vcat_slice``
     - all modules
     - 26 of 30
     - 25 of 30
     - 27 of 30
   * - ``vcat_slice``
     - control logic
     - 14 of 20
     - 17 of 20
     - 18 of 20
   * - ``vcat_sink``
     - all modules
     - 26 of 30
     - 26 of 30
     - 27 of 30
   * - ``vcat_sink``
     - control logic
     - 14 of 20
     - 18 of 20
     - 20 of 20
   * - twelve bench runs
     - total time
     - 40 s
     - 51 s (top)
     - 36.6 s (top), 32.7 s (slice)

Both draws come from the same RTL before and after, so the numbers of the mutants below are the
same in both runs. The slice's run took 12 minutes with 4 jobs, the top's 35 minutes. The run
times come from the bench checks (``--only lock,design,bench``) on the shared machine, with a load
of 11 to 14 on 15 cores, and change with that load.

New tests
---------

**Every group number and nearly every column in traffic (``contract``).** Slice 2 now holds
two-member groups 20 to 110 at columns 11 to 186 beside its three earlier groups. They are
disabled at bring-up and enabled after the first round of the second multiframe, and the aligner
leaves one idle cycle after each beat of that slice. Every beat of a member before its next ``mfs``
beat must be dropped and counted, and every set after it must come out byte for byte. The idle
cycles leave the check stage holding a beat that is not written. With the ``small``, ``eights``,
``sixes`` and ``sevens`` mixes, every group number from 0 to 191 now carries sets of two or more
members in some run.

This catches four mutants of ``stage_write``:

* slice 0, the slot 0 row of group 67 clocked by the group's slot 1 writes instead of its slot 0
  writes. Group 67 carried traffic only as a one-member group in the ``ones`` mix, where each
  slot 1 write flips the generation bit that the slot 0 write before it had left alone;
* slice 100, the slot 0 row of group 58 clocked without a write. Idle cycles and dropped beats now
  move the arrival count, so a set completes early;
* slice 26, the sync state of member 143 clocked in every cycle but the member's own writes. The
  member looks synchronized, and its beats before the ``mfs`` beat are taken;
* slice 28, group 92 seen as newly enabled in every cycle while it stays enabled. The first run
  caught it in the random layout of the second ``mixes`` run, which is now the ``eights`` mix.

**A switch without beats (``lcas``, ``bist``).** Each poll of ``LCAS_STATUS`` during a page switch
now checks that a slice that took no beat since the request keeps its page until the second
``fp_mframe`` pulse after arming, as the interface specifies. The switch after the BIST run, with
the aligner held, covers all four slices; in the ``lcas`` run it is slice 3. This is aimed at the
top's mutant 106, which inverts the next value of slice 2's multiframe-seen flag. The flag then
flips in every cycle and is cleared at each pulse, so it still reads 1 at the second pulse after
arming whenever the multiframe and the half point are an even number of cycles long, as they were
in every run. The ``bist`` run now uses multiframes of ten 27-cycle frames, 135 cycles from the
half point to the pulse, so slice 2 switches one multiframe early and the run fails.

**Faults in 27 macros (``bist_fault``).** The run now reads bit 17 of address 300 (44 in the
256-word macros) as 1 in every macro but macro 5 of slice 1 (``+sram_fault_mask=0FFFEFFF,300,17``),
and ``BIST_RESULT`` must read 0x0FFF_EFFF. Every result bit is seen at 0 in the ``bist`` run and
all but one at 1 here, from the macro through the status synchronizers to the register. This is
aimed at the top's mutant 16, the first stage of status synchronizer 25 (result bit 19) stuck at
0, which this run now catches. ``+sram_fault=S,M,A,B`` still names a single macro.

**Band-plane sets in slice 3 (``mixes``).** The second run's random layout in slice 3 gave way to
24 eight-member groups over all 192 columns, the smallest sets that use the band planes. It catches
the top's mutants 18 and 91, a band-plane entry of slice 3 written in every cycle.

Tests for the early slot write, the two-tile rule and the group rows
--------------------------------------------------------------------

Four survivors of the draw on the third throughput attempt's RTL change what the interface
specifies, so the sink bench now arranges the traffic that shows them. We wrote the runs from
``doc/interface.rst`` and checked each one first on a scratch copy of the RTL with the mutation made
by hand, outside the repository. The draw and the RTL are unchanged.

**Pairs of sets (``span``).** After its single sets, the span run sends pairs in slices 0, 2 and
3. A plane set of 12 to 40 members is followed by a set of another group whose last beat is
taken one or two cycles after the plane set's last beat. The second group's earlier beats go
first, so nothing is ahead of the plane set and its first word must still be taken within 13
edges. The second set has a set ahead of it, so its span is not checked. The followers are small
sets of one to three members and plane sets of half the leader's size (8 and 20 members), which
the interruption reads next. With the two-tile rule's band test stuck for all four banks, the
follower starts before the leader's first two tiles, and the run fails::

  BENCH FAIL: slice 0 group 5: first word of a set of 16 taken 14 edges after its last beat

The drawn mutant 110 sticks the test of one bank only, and it still survives (see below).

The pair of 16 and 8 members in slice 3 also stands in for the top's mutant 102, slice 3's corner
turn holding the wrong slot in the cycle in which a short set interrupts a longer one. Slice 3's
random layout in ``backpressure`` used to catch it, and that layout changed with the run (``slice
3 group 27: word 50d0a73d62ba8d6a, expected ca09abb9c1af8ea1 (set of 16)``).

**Large groups behind a slow deframer (``backpressure``).** Slice 2 now carries an STS-1-96v
group and an STS-3c-32v group, and its deframer is ready in 30% of cycles. A member's next beats
for a slot then come while the set in that slot is still being read, and each waits until the
member's own words of that set have been read, as the interface specifies. The other slices keep
their random layouts, and once the aligner is done the sets left behind drain with ``ready``
high. A beat that is written too early overwrites words that have not been read, so the words of
that set come out changed:

* slice mutant 104, the progress always showing the current set as wholly read (``slice 2 group
  101: word 0381de1d99570df6, expected 0381de790f167c45 (set of 32)``);
* top mutant 27, slice 2's early write reading the progress of bank c + 1 instead of c + 3
  (``slice 2 group 101: word c6d95a923e5199de, expected c6d95a923e516bfe (set of 32)``).

The STS-3c members send three beats a round, so they come back to slot 0 without an ``mfs`` beat.
That keeps the top's mutant 25, member 127 of slice 2 always taking slot 1, which slice 2's old
random layout caught. The member at column 127 is member 31 of the STS-3c group.

**Row sweep (``mixes`` 1 and 2, ``backpressure``).** Each of these runs writes a page of
two-member groups into the standby page of every slice while its own traffic goes on: groups 0 to
63 in the first mix, 64 to 127 in the second, and 128 to 191 in ``backpressure``, from column 32s
of slice s upwards. A group that the run's own plan already carries with two or more members is
left out (slice 1's groups 0 to 41 in the first mix, slice 3's groups 111 to 127 in the second).
The frames shorten to 12 cycles at the same time, still eight to a multiframe. Once the run's own
beats are taken, the switch is requested, and the sweep's first ``mfs`` beats take it in every
slice. Every member
sends two beats, so every group completes one set in each slot. Every group number of every slice
therefore completes sets of two or more members in both slots in one of these runs. With the
slot 1 row of group 152 in slice 1 never written (top mutant 26), that set never completes::

  BENCH FAIL: 4 words of complete sets did not come out within 20000 cycles

What still survives
-------------------

The survivors below are those of the runs with the new tests, on the RTL of the third throughput
attempt (``runs/throughput.rst``), from which the draw is unchanged::

  signoff run signoff/vcat_sink.toml --only lock,design,bench,mutants,coverage --out build/signoff/hb_top -j 4
  signoff run signoff/vcat_slice.toml --only lock,design,bench,mutants,coverage --out build/signoff/hb_slice -j 4

.. list-table:: Mutants caught
   :header-rows: 1

   * - level
     - draw
     - bar
     - before the new tests
     - with them
   * - ``vcat_slice``
     - all modules
     - 26 of 30
     - 27 of 30
     - 27 of 30
   * - ``vcat_slice``
     - control logic
     - 14 of 20
     - 15 of 20
     - 16 of 20 (104 in ``backpressure``)
   * - ``vcat_sink``
     - all modules
     - 26 of 30
     - 26 of 30
     - 28 of 30 (26 and 27 in ``backpressure``)
   * - ``vcat_sink``
     - control logic
     - 14 of 20
     - 17 of 20
     - 17 of 20

Coverage is unchanged at 100% of lines and branches at both levels (1,724 lines and 647 branches
at the top, 1,379 and 497 in the slice, with the exclusions of ``runs/coverage.rst``). The
top's mutants 25 and 102 are caught by the new slice 2 layout and the pairs in slice 3, and 106
moved from the second mix to ``workload``. Sign-off's mutant runs use the sink bench alone, so the
unit benches' catches below do not count there.

.. list-table::
   :header-rows: 1

   * - level, draw, number
     - mutant
     - why no run sees it
   * - slice, all, 11
     - the order table's ``A_BIST_CLK`` inverted
     - Port A samples on the falling edge what the engine launched on the rising edge, and its read
       data reach the capture register a cycle early. Every read of one March element expects the
       same word, and the 256-word macros are idle from step 256 to the end of each element, so
       the compare gives the same verdict for any fault. In mission mode ``BIST_EN`` selects
       ``A_CLK``. Only timing in the ``bist`` mode would see it.
   * - slice, all, 13
     - ``front_busy`` left out of ``slice_idle``
     - A beat in the lookup stages stays there two cycles on its way, fewer than the four quiet
       cycles that ``bist_seq`` waits after the west station is empty. A beat that waits there
       waits for a complete set that is being read, or for a full set register, and then the read
       scheduler's idle flag or ``set_valid`` is low.
   * - slice, all, 21
     - ``rs_tile_index`` without reset
     - It is loaded with ``rs_tile_valid``, which is reset, and read only while that is high.
   * - slice, control, 91
     - the order table's port B read enable held on during a write
     - The capture register then holds the word written. The register block answers a write with
       PRDATA 0, and every ``ORDER`` read reads the macro again.
   * - slice, control, 96
     - ``scan_done`` without reset
     - It is read only while ``switching`` is high, which is reset, and cleared in the cycle in
       which a switch starts.
   * - slice, control, 101
     - the read progress shown to the staging write kept running while ``bist_active`` is high
     - BIST starts only once the slice is idle, so no plane set is being read and ``read_valid``
       goes to 0 one cycle later in either case. The staging write takes no beat while BIST runs.
       The back-end unit bench, which starts BIST in mid-traffic, fails on it (``random_cov`` runs
       of ``make -C tests/units/back_end review``: the progress names a slot that holds no set).
   * - slice, control, 110
     - the two-tile rule's band test of one bank stuck at 0
     - The rule's loop over the four banks gives four copies of the test, and the mutant sticks one.
       A set with nothing ahead of it opens in all four banks in the same cycle, and every bank
       passes members 0 to 7 of band 0 in the first two tiles, so the other three copies hold the
       later set just as long. A bank lags only where the set opened while an earlier set was
       still being read, and the span of a set with another ahead of it is free. With all four
       copies stuck, the ``span`` pairs fail at once. The back-end unit bench's ``span`` pairs and
       the review's ``span_sweep`` and ``span_random`` runs were recorded as failing on it.
   * - top, all, 11
     - ``test_mode`` stuck at 0 in slice 0's reset synchronizer
     - It shows only in test mode, in which the bench never runs traffic. The scan shift
       simulation on the netlist covers the pass-through.
   * - top, all, 19
     - the front terms of slice 1's ``slice_idle`` stuck at 1
     - As slice mutant 13, for ``issue_valid`` and ``set_valid`` as well: a beat leaves these
       stages within the quiet window unless a busy read scheduler holds it.
   * - top, control, 97
     - slice 2's corner turn keeping its registered drain decision while ``bist_active`` is high
     - BIST starts only once the slice is idle, so the drain has no set to choose from and the
       register loads an invalid decision either way.
   * - top, control, 98
     - slice 1's read progress cleared in every cycle outside BIST instead of during it
     - The staging write then never writes early and every beat waits for the release, as in the
       frozen RTL, so only the throughput can change, and the bench prints that figure without
       failing on it. Built with the condition as ``!bist_active``, the back-end unit bench fails on
       seeds 1 and 2 of ``bench``: during its BIST the progress names a slot that holds no set.
   * - top, control, 100
     - slice 0's BIST engine holding state bit 0 at 1 while it waits in ``ENTER``
     - ``ENTER`` is encoded 3'b001, so the bit is already 1 there and nothing changes.

Run time
--------

Sign-off asks for the twelve runs to take under 40 seconds together, since gate-level simulation
and the mutant check repeat them. Most of the time went to traffic beyond what a check needs and
to register writes at bring-up. Every check that the design review and the requirements name keeps
its run.

.. list-table:: Simulated time of each run, in microseconds
   :header-rows: 1

   * - run
     - before
     - after
     - what changed
   * - ``workload``
     - 61
     - 32
     - six multiframes instead of twelve, and a window of 1,600 cycles after 500
   * - ``mixes``, 1
     - 67
     - 51
     - six multiframes, window of 1,600 cycles; most of the rest is the 96 order table words
       of the ``ones`` mix
   * - ``mixes``, 2
     - 47
     - 33
     - as ``mixes`` 1
   * - ``span``
     - 24
     - 23
     - bring-up only
   * - ``backpressure``
     - 70
     - 33
     - two multiframes instead of five
   * - ``lcas``
     - 71
     - 39
     - multiframes of 768 cycles instead of 1,536, with slice 0 spread over four rounds instead of
       eight; one multiframe of traffic in slice 3 after its switch
   * - ``contract``
     - 51
     - 51
     - three multiframes instead of four, and the group sweep in slice 2
   * - ``bist``
     - 90
     - 74
     - smaller layouts and multiframes of 256 cycles, 400 cycles of traffic before the run
   * - ``bist_fault``
     - 72
     - 51
     - no traffic, since ``bist`` starts with traffic present; the March run itself takes 49 µs
   * - ``reset_alone``
     - 74
     - 32
     - multiframes of 256 cycles instead of 1,024, and five of them
   * - ``reset_sweep``
     - 30
     - 26
     - six ``pclk`` cycles between sweep points instead of twelve
   * - ``memfill``
     - 49
     - 30
     - 48 timeslots in slices 0, 1 and 3, the core reset after 300 to 800 cycles of traffic
       instead of 600 to 1,500, and two multiframes after it instead of three
   * - total
     - 706
     - 475
     -

In every run, bring-up now uses multiframes of 96 cycles, writes the group enables without
reading each back (the ``contract`` run reads back every word that holds a group), and random
layouts take group numbers in pairs that share an order table word, which halves those writes. The
random layouts keep their sizes and columns, so the ``workload`` run's slowest slice still reads
14.39 bytes per cycle against 14.28 over the longer window. The ``sts3c`` slice of the second
``mixes`` run reads 13.91 against 14.0, and the other mix slices read as before. Run one after the other on the shared
machine, the runs took 52.6 s of CPU before and 32.6 s after.

The tests for the last survivors add traffic to three runs, and two runs lost time that no check
needed to pay for it:

* ``contract`` checks the register map during its first multiframe of traffic instead of in an
  idle multiframe before it. The run fails if the checks outlast that multiframe.
* ``bist`` uses frames of 9 cycles instead of 27, ten to a multiframe as before, so the half point
  still lies an odd number of cycles (45) before the next pulse.
* In ``mixes`` the row sweep's switch waits for the mix's sets itself, so the separate drain goes.

.. list-table:: Simulated time of the runs that changed, in microseconds
   :header-rows: 1

   * - run
     - before
     - after
     - what changed
   * - ``mixes``, 1
     - 51
     - 57
     - row sweep of groups 0 to 63
   * - ``mixes``, 2
     - 32
     - 40
     - row sweep of groups 64 to 127
   * - ``span``
     - 23
     - 23
     - thirteen pairs of sets, in parallel with slice 1's sets of 192 members
   * - ``backpressure``
     - 33
     - 42
     - large groups in slice 2, row sweep of groups 128 to 191
   * - ``contract``
     - 51
     - 43
     - register map checked during the first multiframe
   * - ``bist``
     - 73
     - 70
     - frames of 9 cycles
   * - all twelve
     - 471
     - 483
     -

Most of the sweep's cost is its 384 order table words, about 0.19 µs each, since a page of the
order table holds only 96 two-member groups and each word takes two. They are written while
the runs' own traffic goes on, so the sweep adds its switch and its one multiframe of beats to
each run, and in the mixes the writes that outlast the traffic. The bench check's time depends on
the machine's load. Run back to back on the shared machine, the bench as committed before this
change took 25.9 s (``signoff run signoff/vcat_sink.toml --only design,bench -j 4`` in a copy of
the checkout) and the new one 27.5 s (``--only lock,design,bench``, ``build/signoff/hb_bench``).
Under other loads the figures spread widely:

.. list-table:: The bench check's time, in seconds
   :header-rows: 1

   * - run
     - committed bench
     - new bench
   * - back to back, ``--only design,bench``
     - 25.9
     - 27.5
   * - mutant runs (``hb_top``, ``hb_slice``)
     -
     - 31.3 (top), 36.7 (slice)
   * - the last whole runs (``build/signoff/vcat_sink``, ``vcat_slice``)
     - 42.5 (top), 34.7 (slice)
     -
   * - single runs under other loads
     - 38.2
     - 41.7

The run of 41.7 s is the only one of the new bench over 40 s, and sign-off noted it. The committed
bench was over the limit once as well. The back-to-back pair and the run of 41.7 s came before the
last two changes (slice 2's STS-3c group and slice 3's pair of 16 and 8 members), which leave the
simulated times as they are. In like conditions the new tests cost about 6%, so the margin to
40 s is thinner than before and depends on the load of the machine.

Release 1.1 path
----------------

The bench is locked at its release 1.0 content, so a survivor of the new RTL can only be answered
by a unit test or stand listed. In the CI run of commit b53f22c (``signoff run ... --only
lock,design,bench,mutants,coverage -j 4``) the slice's draw passed (the control set and the whole
set at their bars) and the top's caught 25 of 30 against 85%::

  FAIL  mutants      1 of 2 items passed, 1417 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

The top's survivors, and why the locked bench cannot reach them:

.. list-table::
   :header-rows: 1

   * - survivor
     - what it changes
     - why no bench run sees it
   * - 11, ``rtl/cell_rst_sync.sv:24`` in ``u_slice0``
     - ``test_mode`` stuck at 0 in the reset synchronizer's pass-through
     - the bench runs in mission mode only; the scan shift simulations cover the pass-through
   * - 19, ``rtl/vcat_slice.sv:470`` in ``u_slice1``
     - the slice's idle term without the front end's state
     - the BIST runs quiesce the traffic before the sequencer reads ``slice_idle``
   * - 23, ``rtl/corner_turn.sv:932`` in ``u_slice2``
     - bit 15 of a plane word in the gather
     - bit 15 is lane 1, which the window of lane parity 0 never takes
   * - 24, ``rtl/read_sched.sv:270`` in ``u_slice2``
     - ``current_far`` forced true
     - it only stops interrupts of sets of up to 32 members, and slice 2's groups (3 and 63
       members) have none
   * - 29, ``rtl/corner_turn.sv:794`` in ``u_slice2``
     - bit 0 of the head's end in the byte masks
     - it changes only pieces with a third region, which slice 2's groups never drain

Survivors 24 and 29 would be caught in a slice with sets of 8 to 32 members; the back-end unit
table fails on both kinds of fault (``runs/throughput.rst``, tests of the new rules). The item stands
in ``signoff/pending``.

With ``out_buffer``'s copy register (``runs/slice_budgets.rst``), the top's draw on that RTL
(``signoff run signoff/vcat_sink.toml --only mutants -j 4`` on the rebuild described there) gave the
same result and the same five survivors of the whole set (11, 19, 23, 24, 29), with 16 of 20 caught
in the control set::

  OPEN  mutants      1 of 2 items passed, 1286 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

Repairs after release 1.1
-------------------------

The repairs of ``runs/repairs.rst`` changed the RTL under the top's draw. On commit 3b7a3f4's RTL
(``signoff run signoff/vcat_sink.toml --only mutants -j 4``, with the extra bench of ``bist_seq``
that the configuration now names) the whole draw caught 26 of 30 and the control draw 15 of 20,
both at their bars, and with the sink bench alone as well (86.7% and 75.0%)::

  FAIL  mutants      2 of 3 items passed, 1400 s
          fail pending/*: nothing fails under the pending row vcat_sink:mutants: remove the row
          note: all: 86.7% by the design's own bench alone, which is what binds at a release

The failed item was the stale pending row, which then went. Mutant 29 of the earlier draw is no
longer drawn, and the draw's mutant 24 is now a band bit of ``current_far`` in ``u_slice2``.
Survivors of the whole draw: 11 (``cell_rst_sync`` pass-through in test mode), 19 (slice idle term
in ``u_slice1``), 23 (bit 15 of a plane word in ``u_slice2``) and 24. Survivors of the control draw:
96 and 98 (``u_slice1``'s read scheduler and corner turn under BIST), 105 (``mframe_half`` stuck at
1 in the window of ``u_slice0``'s group join), 108 (the multiframe-seen flag of ``u_slice2``) and
109 (the corner turn's decision clear under BIST in ``u_slice3``). Mutant 105 keeps the window
closed, so a late enable joins at once. The sink bench never enables a group inside a window. The
same change made by hand to ``stage_write`` in a scratch copy fails the unit testbench of
``stage_write`` (``late enable drops the partial multiframe``, and sets of group 61 with wrong
data), which does not count in the mutant check.

The slice's draw moved as well. In the CI run of commit 1a8cd0f (``signoff run
signoff/vcat_slice.toml --only lock,design,bench,mutants,coverage -j 4``) it caught 24 of 30 of the
whole draw, against 26 in release 1.1, and 15 of 20 of the control draw::

  FAIL  mutants      1 of 2 items passed, 1715 s
          fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - survivor
     - what it changes
     - why no bench run sees it
   * - 3, ``rtl/stage_write.sv:316``
     - group 130's ``mfs`` window ignored as a join starts
     - only an enable inside that group's window reaches it; the bench's own check_window keeps its
       enables away from mfs beats (read, not traced in a run)
   * - 11, ``rtl/sram_2p_256x32.sv:68``
     - the order table macro's BIST clock inverted
     - not traced
   * - 13, ``rtl/vcat_slice.sv:472``
     - the front end's busy term of ``slice_idle`` stuck at idle
     - not traced
   * - 14, ``rtl/corner_turn.sv:613``
     - a term of the corner turn's finishing condition stuck at 0
     - not traced
   * - 18, ``rtl/read_sched.sv:199``
     - bit 6 of a small set's count stuck at 0 in a compare
     - a small set has at most 7 members, so the bit is always 0
   * - 25, ``rtl/read_sched.sv:813``
     - ``rs_tile_index`` without its reset
     - not traced

The item stands in ``signoff/pending``. No extra bench was tried for the slice in this session.
