Slice throughput by group mix
=============================

The bench measured 14.28 bytes per cycle for the slowest slice of the workload run against the
goal of 16, and below 16 in four of the eight mix slices. We traced each shortfall cycle by cycle
in the back-end unit testbench (``tests/units/back_end``), fixed three of the causes in a trial of
the RTL and left three open. The open ones need changes to the architecture, listed at the end.

The trial was not taken into the RTL, which was frozen without it (see the decision at the end).
Its RTL, the paced mode and traces of the unit testbench that it used, and its specification text
are not in the repository, so the commands below do not run on the frozen RTL.

The size ceiling that each attempt below was measured against is the one in force at the time,
78,000 cells (1.5 times a planned 52,000). The specification's planned size of the slice has since
been corrected to 80,000 cells, so sign-off's ceiling is now 120,000. The figures are left as
measured, and the last section says what the correction changes.

How it was traced
-----------------

The unit testbench drives ``read_sched`` and ``corner_turn`` against a model of the staging
banks. Two ways of offering sets were used:

* flooded: every set of every group is offered as soon as its slot is free, which measures the
  capacity of the reads and of the drain (``+mode=size +size=N``);
* paced: one beat a cycle in timeslot order, STS-3c members on timeslots t, t + 64 and t + 128,
  a beat waiting while its slot holds a set, as at the aligner (``+mode=paced +sizes=LIST``, a
  size with ``t`` being STS-3c). This gave the bench's figures to within 0.01 for the one192
  and small slices and for workload slices 0 and 1, and 14.31 against 14.00 for the sts3c slice.

``+trace_first`` and ``+trace_last`` print one line per cycle with each bank's set (``c``
current, ``f`` following, ``w`` waiting), band and member, ``*`` for a read, ``s`` for a small
tile, and the drain's choice (bit 0 and 1 for the plane slots, 2 and 3 for the small entries),
the piece length and the bytes available in each plane slot. In a paced run a ``PACED`` line
shows each beat offered, whether its slot still holds a set and whether it may be written.

``make -C tests/units/back_end table`` (``+mode=table``) measures a fixed list of cases in one
run of a few seconds:

* flooded, every group size from 1 to 192, and 33 beside 159 and 1 beside 189;
* paced, the four slices of each of the sink bench's runs ``workload``, ``mixes +mix=1`` and
  ``mixes +mix=2``, with the bench's group sizes, STS-3c groups and base columns;
* paced, STS-3c-16v beside six STS-3c-8v, STS-3c-32v beside two STS-3c-16v, and sets of 7 and 2
  members alternating;
* paced, eight random mixes over all 192 timeslots, drawn as the sink bench draws its workload.

Each case prints one line: ``TABLE``, its name, bytes per cycle, and the data checks that it ran
(bytes, pieces and sets compared with the reference, staging writes, read progress cycles and
releases) with its error count. A random case also lists its sizes, which ``+mode=paced
+sizes=`` takes as they are. The target fails if any check fails or a case checks no data. In a
size list, ``6@10x32`` stands for 32 groups of six members at consecutive columns from column 10.

Causes found
------------

**Small sets waited behind a plane set's drain (sts3c, 14.0).** The drain served the oldest set
with a byte ready. A plane set that is being read always has a byte ready, so the STS-3c-1v sets
read between its tiles stayed in the small-set buffer until the 189-member set had drained. With
both small entries full the next STS-3c set could not be read, both of its slots stayed complete,
and its beat stopped the slice for 40 cycles in every round (slice 2 of the second mix run, the
slice's trace shortened)::

  edge  beat           complete  small waiting  banks                          chosen
  2609  group 9 m188   01        2              w0.185 w0.186 w0.187 w0.188    0001
  2610  group 5 m0     11        2              w0.185* w0.186* ...            0001   stall
  2611  group 5 m0     11        2              c0.004* c0.005* ...            0001   stall
  2647  group 5 m0     11        2              small tile                     0100   stall
  2649  group 5 m0     11        0                                             0010   release
  2650  group 5 m0     10        0                                             0010   written

**A set's slot came free only after its last read (one192 15.92, sts3c).** A 192-member set
takes 192 cycles to read, and member 0's beat for the same slot comes 193 cycles after the
completing beat. The release reaches the staging write three edges after the last read, so the
beat waited one or two cycles in every round. The paced trace shows the slot already released
but not yet free at the write::

  PACED 775 group 0 member 0 slot 0 held 0 free 0
  PACED 968 group 0 member 0 slot 1 held 0 free 0

**A piece covered at most two lane regions (N = 9 to 15).** A piece was the tail of one region
and the head of the next. Below 16 members a 16-byte piece can span three regions, so pieces of
16 and 11 bytes alternated for N = 9 (144 bytes in 11 cycles, 13.09; here and below the trace
lines are shortened)::

  TRACE 1002 c2.000* c2.001* c2.002* c2.003* | chosen 0001 len 16 avail 45/0 pos 27/144
  TRACE 1003 c2.004* c2.005* c2.006* c2.007* | chosen 0001 len 11 avail 29/0 pos 43/144

**Band k + 2 waits for band k to drain (N = 10 to 18, 33 beside 159).** Bands k and k + 2 of a
column share one plane entry, and the entry is busy until byte 3 of band k has left. For N = 11
the drain reaches band 0's lane 3 about two cycles after band 2's first read is due, and the
banks wait::

  TRACE 1016 c1.007* c1.004* c1.009* c2.001. | chosen 0001 len 16 avail 44/0 pos 0/176
  TRACE 1017 c2.002. c1.008* c2.000. c2.001. | chosen 0001 len 16 avail 32/0 pos 16/176

With a short set after a long one the wait is much longer: the drain serves the 159-member set's
last band for about 16 cycles while the 33-member set's band 2 reads wait for its own band 0,
which the drain has not reached (14.36)::

  TRACE 1069 c2.002. c2.003. c2.000. c2.001. | ready 0011 chosen 0010 avail 161/252 pos 0/2292
  TRACE 1084 c2.002. c2.003. c2.000. c2.001. | ready 0011 chosen 0010 avail 264/12 pos 0/2532

**Two small entries cover too little latency (small mix 15.36).** A small set's entry is free only
after its last piece. For seven members the last four pieces all need tile 5 or later, so the
drain ends four cycles after the last tile. When the set that follows has one or two members, the
set after that has no free entry for one cycle (a 7,2 pattern gives 14.40)::

  TRACE 1004 small tile 1/2 credit 0 pop 0 | entry tiles 7 2 pieces 4/7 2/2
  TRACE 1005 small tile 0/7 credit 0 pop 0 | entry tiles 7 1 pieces 5/7 0/2   no read
  TRACE 1006 small tile 0/7 credit 0 pop 1 | entry tiles 7 2 pieces 6/7 0/2

**Plane sets are read in arrival order (workload 14.28).** Only small sets are read between the
tiles of a longer set. In workload slice 1 the sets of a 12-member STS-3c group (a set every 64
cycles, so a slot must be free about 117 cycles after its set completes) waited 111 cycles behind
a 90-member set whose reads were themselves cut by the small sets. Its third set's first beat
then waited 21 cycles in every round::

  SETS 2049 current 90/190 following 0/190 pending 0
  SETS 2114 current 90/190 following 0/109 pending 3
  SETS 2161 current 12/109 following 0/109 pending 2
  PACED 2166 .. 2186 group 8 member 0 slot 0 held 1 free 0

Fixes
-----

* ``corner_turn`` serves a small set with a piece ready before any plane set. Within each kind
  the oldest ready set still goes first, so the small entries free in order. A small set that waits
  for an older plane set of its own group holds back no plane set, which would otherwise deadlock
  after a page switch (seen in the page run before that rule).
* ``read_sched`` shows the progress of its current plane set (``read_valid``, ``read_group``,
  ``read_slot`` and, per bank, ``read_done``, the members whose band 3 word the macro has
  sampled), registered once more after the address so that a write allowed by it comes an edge
  after the read. A retiring set is shown as wholly read until its release reaches the staging
  write. ``stage_write`` then lets a beat into a complete slot once the member's last word is read.
  The beat that would complete the next set still waits for the release.
* ``corner_turn`` drains a third region in a piece for groups of fewer than 16 members: the tail
  window starts at the base column, the classes before the tail's first member read the lane two
  after the tail's, and the piece takes a third rotation of that window. The release of the
  third's lane 3 follows from the position as the other two do.

One more change was tried and left out. A plane set with 16 bytes ready went before the plane set
started just ahead of it once all of that set was sampled, so that a short set's band 0 leaves
before the long set's last band. Letting any younger set pass starved the older one until the
4-bit sequence distance wrapped, which the page run caught as a piece crossing its set's end.
Letting only the next set pass was sound on four seeds and gave 16.00 for N = 18, 15.32 for 33
beside 159 and 14.80 for workload slice 1, but it lowered workload slice 0 from 15.03 to 14.50 and
the random slice of the second mix run from 15.06 to 14.59: the older set's slot then frees later
and the next plane set, often an STS-3c one, starts later. Allowing the pass only while no plane
set waited for a slot removed the gain as well as the loss.

Results
-------

``signoff run signoff/vcat_sink.toml --only lock,design,bench`` and the same for
``vcat_slice``, before and after. Figures are bytes accepted per cycle.

.. list-table:: Bench
   :header-rows: 1

   * - run
     - slice
     - before
     - after
   * - workload
     - 0
     - 15.088
     - 15.029
   * - workload
     - 1
     - 14.283
     - 14.432
   * - workload
     - 2
     - 15.744
     - 16.000
   * - workload
     - 3
     - 14.592
     - 15.056
   * - mix 1, ones
     - 0
     - 16.000
     - 16.000
   * - mix 1, small
     - 1
     - 15.360
     - 15.360
   * - mix 1, one192
     - 2
     - 15.920
     - 16.000
   * - mix 1, sixes
     - 3
     - 16.000
     - 16.000
   * - mix 2, sevens
     - 0
     - 16.000
     - 16.000
   * - mix 2, big190
     - 1
     - 16.000
     - 16.000
   * - mix 2, sts3c
     - 2
     - 14.000
     - 16.000
   * - mix 2, random
     - 3
     - 15.136
     - 15.064

Two slices with the same plan (37, 3, 4, 13, 5t, 5, 8t, 17t, 12t, 4) lost 0.06 and 0.07. We
expect the small sets' new priority in the drain to hold back the plane sets of 8 to 17 members
there a little longer, but did not trace it. Every run of both benches ended in BENCH PASS, and
the span run measured the same worst spans as before (12 edges for sets of 1 and 4 members, 13
for 2, 3, 5 and 192).

.. list-table:: Unit testbench, flooded
   :header-rows: 1

   * - members
     - before
     - after
   * - 1 to 8
     - 16.00
     - 16.00
   * - 9
     - 13.09
     - 14.89
   * - 10
     - 13.33
     - 14.54
   * - 11
     - 14.67
     - 14.67
   * - 12
     - 16.00
     - 16.00
   * - 13
     - 14.86
     - 15.57
   * - 14
     - 15.45
     - 15.45
   * - 15 to 17
     - 16.00
     - 16.00
   * - 18
     - 15.56
     - 15.56
   * - 19, 20, 64, 189, 190, 191, 192
     - 16.00
     - 16.00
   * - 1 beside 189
     - 16.00
     - 15.99
   * - 33 beside 159
     - 14.36
     - 14.36

.. list-table:: Unit testbench, paced
   :header-rows: 1

   * - groups
     - before
     - after
   * - STS-3c-1v beside 189
     - 14.31
     - 16.00
   * - 189, 190, 191 or 192 alone
     - 15.93 (192)
     - 16.00
   * - 190 beside 2
     - 16.00
     - 16.00
   * - small mix (2, 3, 5, 6, 7 repeated, 6, 2)
     - 15.36
     - 15.36
   * - workload slice 1 (3, 1, 7, 1, 1, 90, 2, 7, 12t, 44)
     - not run
     - 14.43
   * - three STS-3c-8v beside 24 and 96
     - not run
     - 13.09

Every unit run passes its data checks on four seeds (``make -C tests/units/back_end bench``), and
the span of every set size stays within four edges from the set's start to its first eight bytes
in the piece register.

Cost
----

The slice synthesized alone (the synthesis recipe of ``tools/tools.mk`` with the ``func``
constraints, its estimate of the layout):

.. list-table::
   :header-rows: 1

   * - RTL
     - cells
     - registers
     - estimate against 7.843 ns
   * - before
     - 76,758
     - 23,146
     - met with 0.06 ns to spare
   * - drain priority and early slot write
     - 77,046
     - 23,198
     - met with 0.07 ns to spare
   * - with the third region as well
     - 80,340
     - 23,267
     - met with 0.11 ns to spare

The four latest paths of the estimate are still the plane slot's sampled count in ``corner_turn``,
now with 0.12 to 0.18 ns to spare (0.06 to 0.09 ns before, when the gather into the piece register
was among them). The early slot write lengthens the beat decision by a 4:1 choice and an 8-bit
compare beside the group's complete bit, and no path through it is among the latest. The third
region costs about 3,300 cells, most of them in its rotation, and it takes the slice over the size
ceiling then in force.

What is left
------------

The goal of 16 bytes per cycle is still missed by the workload and by three mix slices. Each of
the three open causes needs a change to the plan and its review:

* Plane sets need reading by urgency as small sets are, so that an STS-3c group of 8 or more
  members is read between the tiles of a long set. That needs a third plane slot in the corner turn
  and its read progress kept apart from the current set's.
* Groups of 8 to about 20 members, and a short set behind a long one, need more than two bands of
  a column in the buffer, or a drain order that reaches a younger set's band 0 while an older set's
  last band waits without delaying the next set's slot. The band planes indexed by column hold two
  bands only.
* The small-set buffer needs a third entry, about 900 flip-flops, for sets of one or two members
  after a set of six or seven.

Decision
--------

The trial lifts the slowest slice from 14.28 to 14.43 bytes per cycle, and the STS-3c-1v mix and
the 192-member group to 16.0, with every bench run passing. It was left out of the RTL at freeze
for two reasons. The goal stays missed for the workload and three mix slices, so it would not close
the item, and the slice would synthesize to 80,340 cells, over the 78,000 that sign-off's size
check then allowed (1.5 times the 52,000 then planned), which the frozen slice meets at 76,751. The
three open causes above need a reviewed change of the plan, and the size ceiling with them.

Second attempt
--------------

This attempt is not finished, so it changes no figure of the RTL. It measured the first attempt
again on the present bench, traced the slices that still miss 16 bytes per cycle, and began a
change to ``read_sched`` that is not yet wired or tested.

What limits the slices now
~~~~~~~~~~~~~~~~~~~~~~~~~~

With the first attempt applied, the bench's slowest slices are workload slices 1, 0 and 3 and the
small slice of the first mix run. We gave the paced mode of the unit testbench the slices' own
base columns (``+sizes=7@37,1t@44,...``), and it then agrees with the bench to within 0.1.

* Workload slice 1 (3, 1, 7, 1, 1, 90, 2, 7, 12t, 44). The 12t group's slot stops its beats for
  21 cycles in every round of 213, because its set completes just after the 90-member set starts
  and is read only after it (14.43). This is the open cause of plane sets read in arrival order.
* Workload slice 0 (37, 3, 4, 13, 5t, 5, 8t, 17t, 12t, 4). While the 37-member set is read, four
  plane sets complete, the plane pending queue (four entries) is full, and ``set_ready`` holds the
  completing beat of the five-member group for 13 cycles in every 205. A queue of eight entries
  only moved the loss to the 17t group's slot (14.96), so the cause is the read order, not the
  queue.
* Workload slice 3 (21 groups, many of them STS-3c groups of 1 to 10 members). Beats wait 3 or 4
  cycles at a time on ``set_ready`` for groups 10 and 14. This was not traced further.
* Small slice. One cycle is lost for every set of two members after a set of seven, eight times
  in a round (15.36), the open cause of two small entries.

Change begun
~~~~~~~~~~~~

``read_sched`` gets an interrupted set: a plane set of at most half the current set's size that
completes while the current set is in band 0 or 1 (no following set, a plane slot free, another
group) opens at once, and the banks' positions of the current set are saved and restored when the
short set retires. The short set takes the current sequence number and the interrupted one the
next, so every bank still passes sets in sequence order. The corner turn must add one to the
sequence of the interrupted slot when ``rs_start_urgent`` arrives, and must hold that slot's sampled
position while ``rs_hold`` is asserted. That part, the wiring in ``vcat_slice`` and the unit
testbench's port list are not written, so the patch does not build.

Results
~~~~~~~

``signoff run signoff/vcat_sink.toml --only lock,design,bench -j 3`` on the frozen RTL, and the same
bench built by hand with the first attempt applied. Figures are bytes accepted per cycle.

.. list-table:: Bench
   :header-rows: 1

   * - run
     - slice
     - frozen
     - first attempt
   * - workload
     - 0
     - 15.040
     - 15.000
   * - workload
     - 1
     - 14.390
     - 14.530
   * - workload
     - 2
     - 15.760
     - 16.000
   * - workload
     - 3
     - 14.500
     - 15.090
   * - mix 1 (ones, small, one192, sixes)
     - 0 to 3
     - 16.000, 15.360, 15.920, 16.000
     - 16.000, 15.360, 16.000, 16.000
   * - mix 2 (sevens, big190, sts3c, eights)
     - 0 to 3
     - 16.000, 16.000, 13.910, 16.000
     - 16.000, 16.000, 16.000, 16.000

The minimum over the runs is 13.91 frozen and 14.53 with the first attempt. Every run of the frozen
sink bench ended in BENCH PASS. The first attempt's workload and mix runs passed in the hand-built
bench, and its other nine runs were not run.

.. list-table:: Unit testbench, paced, with the bench's base columns (first attempt)
   :header-rows: 1

   * - slice
     - bytes per cycle
   * - workload 0, 1, 2, 3
     - 15.03, 14.43, 16.00, 15.14
   * - small, sts3c, one192, big190
     - 15.36, 16.00, 16.00, 16.00

The frozen slice synthesizes to 76,758 cells with 23,146 registers and meets 7.843 ns with 0.06 ns
to spare by the estimate, and the size check counts 76,751 against the 78,000 then in force. By
module (with the hierarchy kept, 77,920 cells) the corner turn holds 41,732, ``stage_write`` 17,196
and ``read_sched`` 7,777. No size or synthesis run was made with any change.

Not run
~~~~~~~

The slice bench, the unit testbench on four seeds, the size check and synthesis of a changed RTL
were not run, and the interrupted set is untested. The goal of 16 bytes per cycle is still missed.
The interruption should lift workload slice 1 and help slice 0. The small slice needs a third small
entry, or a third entry of two tiles for sets of one or two members. Both come on top of the first
attempt's 80,340 cells, above the 78,000 ceiling then in force, so cells must be saved in the corner
turn.

Second attempt, finished: interrupted plane sets
------------------------------------------------

We finished the interrupted plane set begun in the second attempt, on top of the first attempt,
and added three rules to the corner turn's drain that the traces asked for. The worst slice of the
sink bench rises from 14.53 (first attempt) to 15.29 bytes per cycle, and workload slice 1 and the
33-beside-159 case reach 16.00. The goal of 16 is still missed by workload slices 0 and 3 and by
the small slice. Every run of both benches ends in BENCH PASS, every unit run passes its data
checks on four seeds, and the size check counts 77,441 cells against its ceiling of 78,000 at the
time.

The work is on the frozen RTL, without the SRAM observation registers, which came later
(``runs/macro_observe.rst``).

What the change does
~~~~~~~~~~~~~~~~~~~~

``read_sched`` interrupts the current plane set for a short one as begun: a plane set of at most
half the current set's size, of another group, that completes while the current set is in band 0
or 1, with no following set and a free plane slot. The banks' positions are saved and restored when
the short set retires, the short set takes the current sequence number and the interrupted one the
next. We wrote the corner turn's part: on ``rs_start_urgent`` it adds one to the sequence of the
other plane slot, and while ``rs_hold`` is asserted it keeps that slot's sampled position and its
new "wholly sampled" bit, because the banks' positions then belong to the short set.

Built that way, the change made things worse (unit testbench, paced, with the bench's base
columns): workload slice 1 fell from 14.43 to 14.23, slice 0 from 15.03 to 14.72, and flooded
33 beside 159 from 14.36 to 13.95. In slice 1 the 44-member set interrupted the 90-member set. The
drain kept to the older set, so the 44-member set held its plane slot until the 90-member set had
been read, and the 12t set that completed next could not start. Its slot stopped beats for 54
cycles in every 438.

Three drain rules followed, each from a trace:

* An urgent set counts as older than the set it interrupts, so it drains while it is read and its
  slot frees for the next short set. Alone this gave 14.98 for slice 1. The trace then showed the
  drain taking 4-byte pieces at the front of the short set, lane 0 of band 0, while the interrupted
  set had 335 bytes ready, and the resumed set waiting in band 2 for its own band 0::

    TRACE 2455 c0.008* c0.009* c0.010* c0.011* | chosen 0010 len 4 avail 335/4
    TRACE 2522 c2.001. c2.002. c2.003. c2.000. | chosen 0010 len 8 avail 351/8

* Between the two plane slots, a set that can give a whole piece (16 sampled bytes, or the rest
  of a wholly sampled set) goes before an older one that cannot. Slice 1 and 33 beside 159 then
  gave 16.00, slice 0 15.20, three STS-3c-8v groups beside 24 and 96 15.26 (13.09 before).
* While a bank waits for a busy entry, ``read_sched`` says so (``rs_drain_wait``, registered), and
  the set still being read goes first with a whole piece, before small sets as well. Its next band
  can only be read once its own earlier band has left. Before this rule, in slice 0, an 8t set
  waited in band 2 while the drain finished the 37-member set::

    TRACE 1671 c2.000. c2.001. c2.002. c2.003. | chosen 0010 len 16 avail 36/73 pos 0/519

  This lifted slice 0 to 15.28 and slice 3 from 15.14 to 15.30. When both plane sets qualify the
  older one goes, so the choice stays one-hot.

Specification text for the read scheduling, the corner turn and the throughput was written with
it, and the unit testbench ran the bench's four workload slices at their own base columns. Neither
is in the repository, for the reason given under the decision below.

Tried and left out, each before the last drain rule:

* An urgent start for any smaller set, not only one of half the size. Sets of 8 to 10 members then
  interrupted each other, and slice 3 fell from 14.77 to 14.41 (measured without the third region).
* An urgent start up to band 2. It gave slice 0 15.28 against 15.12 without the third region, but
  15.13 against 15.20 with it.
* A plane pending queue of eight entries. Slice 3 rose from 15.14 to 15.23 and slice 0 by 0.01.
  Two syntheses put its cost at 34 and 879 cells, and the size margin cannot take the second.
* Leaving out the third region of a piece. The size check then counts 74,780 cells, but slice 3 of
  the bench falls to 14.70.

Results
~~~~~~~

``signoff run signoff/vcat_sink.toml --only lock,design,bench -j 3``: 16 of 16 items pass, every
run ends in BENCH PASS. The same for ``vcat_slice``: 15 of 15. Figures are bytes accepted per cycle.

.. list-table:: Bench
   :header-rows: 1

   * - run
     - slice
     - frozen
     - first attempt
     - this attempt
   * - workload
     - 0, 1, 2, 3
     - 15.040, 14.390, 15.760, 14.500
     - 15.000, 14.530, 16.000, 15.090
     - 15.490, 16.000, 16.000, 15.290
   * - mix 1 (ones, small, one192, sixes)
     - 0 to 3
     - 16.000, 15.360, 15.920, 16.000
     - 16.000, 15.360, 16.000, 16.000
     - 16.000, 15.360, 16.000, 16.000
   * - mix 2 (sevens, big190, sts3c, eights)
     - 0 to 3
     - 16.000, 16.000, 13.910, 16.000
     - 16.000, 16.000, 16.000, 16.000
     - 16.000, 16.000, 16.000, 16.000

``make -C tests/units/back_end bench`` passes on seeds 1 to 4 with the same figures on every seed.
The span stays within four edges for every set size.

.. list-table:: Unit testbench, paced, with the bench's base columns
   :header-rows: 1

   * - slice
     - first attempt
     - this attempt
   * - workload 0, 1, 2, 3
     - 15.03, 14.43, 16.00, 15.14
     - 15.28, 16.00, 16.00, 15.30
   * - small, sts3c, one192, big190
     - 15.36, 16.00, 16.00, 16.00
     - 15.36, 16.00, 16.00, 16.00
   * - three STS-3c-8v beside 24 and 96 (no base columns)
     - 13.09
     - 15.28

.. list-table:: Unit testbench, flooded
   :header-rows: 1

   * - members
     - first attempt
     - this attempt
   * - 1 to 8, 12, 15 to 17, 19, 20
     - 16.00
     - 16.00
   * - 9, 10, 11
     - 14.89, 14.54, 14.67
     - 14.89, 14.54, 14.67
   * - 13, 14, 18
     - 15.57, 15.45, 15.56
     - 15.57, 15.45, 15.56
   * - 1 beside 189
     - 15.99
     - 15.99
   * - 33 beside 159
     - 14.36
     - 16.00

What is left
~~~~~~~~~~~~

* Workload slice 0 (15.28 in the unit testbench). The 37-member set is interrupted three times a
  round, and the plane sets that complete after its band 1 wait in order. The plane queue is at
  four for most of edges 1649 to 1703, and ``set_ready`` holds the completing beat of the 3-member group
  for 9 cycles in every 201. After the 37-member set the 8t set waits in bands 2 and 3 for its own
  drain, and the next set for the 37-member set's slot::

    SETS 1649 current 37/5 following 0/35 pending 4 small 0
    TRACE 1664 c2.000. c2.001. c2.002. c2.003. | chosen 0001 len 16 avail 73/36 pos 519/0
    TRACE 1672 w0.007. w0.004. w0.005. w0.006. credit 0 | chosen 0001 len 9 avail 9/36
    PACED 1695 .. 1703 group 1 member 2 slot 0 held 0 free 1 last 1 ready 0

* Workload slice 3 (15.30). Sets of 8 to 10 members wait for their own earlier band, the open
  cause of two bands per column, in 159 of 2,000 cycles (139 of them while the drain serves a plane
  set), and the full queue then holds beats of groups 10 and 14 for 2 to 4 cycles::

    TRACE 1596 c2.002. c2.003. c2.000. c1.006* | chosen 0001 len 16 avail 34/0 pos 0/144

* Small slice (15.36): unchanged, it needs a third small entry.

Cost
~~~~

``make build/vcat_slice/synth/vcat_slice.v`` and ``signoff run signoff/vcat_slice.toml --only
lock,design,size -j 3``. The size check counts cells with buffers and ties aside, which our earlier
comparisons did not: the frozen slice counts 73,685 there against 76,751 synthesized, so the first
attempt's 80,340 was not the figure that the ceiling applies to.

.. list-table::
   :header-rows: 1

   * - RTL
     - synthesis
     - size check
     - registers
     - estimate against 7.843 ns
   * - frozen
     - 76,758
     - 73,685
     - 23,146
     - met with 0.06 ns to spare
   * - this attempt
     - 80,837
     - 77,441
     - 23,374
     - met with 0.01 ns to spare

With the hierarchy kept, the corner turn grows from 41,732 to 44,631 cells and ``read_sched``
from 7,777 to 8,938, and ``stage_write`` stays at about 17,150. The latest path of the estimate now
runs from ``rs_start_small`` to the plane slot's sampled position, through the hold of the
interrupted slot. The margin to the ceiling then in force is 559 cells.

Not run
~~~~~~~

Mutants, coverage, gate-level simulation, equivalence and the layout flow were not run, so timing
rests on the synthesis estimate alone. The unit testbench's Makefile builds without ``--assert``,
so its RTL assertions do not fire there; a separate build with ``--assert`` passed on all four seeds
and on the paced runs. The interruption changes the read order of the plan and has had no design
review. The goal of 16 bytes per cycle is still missed by three slices.

Review of the change
~~~~~~~~~~~~~~~~~~~~

The change alters the plan's read order, so it was reviewed as the plan was, by working cases
through it in the back-end unit testbench with modes added for the purpose (random groups under a
drain allowed 40 to 100% of cycles, 240 runs; the random runs with BIST, resets and a page switch,
60 seeds; pairs of sets one edge apart). No data was lost or misordered and no run deadlocked,
across 42,937 early slot writes and about 10,400 interruptions, 151 BIST cycles and 11 resets among
them. Four faults were shown, all lesser:

.. list-table::
   :header-rows: 1

   * - finding
     - failing case
     - fix proposed
   * - the 13-cycle span no longer holds when a later set interrupts
     - a 100-member set followed one edge later by a 50-member set: the first set's first eight
       bytes reach the piece register 64 edges after its acceptance, against 4 alone (40 beside 20:
       27; 40 beside 7, read between tiles as before: 13)
     - state the span only for a set that no later set passes
   * - the specification's read progress is a member number, not a count
     - 16 members at base 0: after bank 3 reads members 0 and 4 it shows 8, not 2
     - correct the text
   * - no test caught a wrong bank in the early slot write's choice
     - a mutant of ``column[1:0] + 2'd3`` in ``member_read`` passed every bench
     - a unit test that holds the release and shows each member's band 3 bank unread; it fails
       on three wrong-bank mutations and passes on the change
   * - the front-end unit testbenches kept old binaries after an RTL edit
     - a mutant run passed on the unchanged build
     - fixed in the repository: the builds now follow every listed source

Whole run of the slice with it
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the observation registers of ``runs/macro_observe.rst`` beside it, both levels went through
the flow (routed repair: slice setup +0.596 ns, hold +0.100 ns; top +0.721 ns, +0.250 ns), and the
slice was judged in a whole run (``signoff run signoff/vcat_slice.toml -j 6``). It failed three
checks::

  FAIL  size         1 of 2 items passed
          fail cells: 78241 cells (at most 78000), buffers and ties aside; 52000 planned
  FAIL  rtl          4 of 7 items passed
          fail registers: 64 of 23393 registers' next states differ from the RTL:
            u_corner_turn.decision_window_high[0], ...
          fail loops: only in the RTL: the loop through u_corner_turn.window_plane[30], ...
  FAIL  mutants      1 of 2 items passed
          fail all: 83.333 % (at least 85), 25 of 30 caught

Setup (+0.318 ns) and hold (+0.081 ns), the bench (slowest slice 15.29), coverage and every other
check passed. The RTL's window selects for the third region form combinational loops that the
netlist does not have, and the netlist's next state of 64 decision registers differs from the
RTL's, so the netlist is not shown to be the RTL. The two new survivors are in ``rotate_merge`` and
in the corner turn's plane words.

Decision
~~~~~~~~

The change is not taken into the RTL. Together with the observation registers the slice exceeds the
size ceiling then in force by 241 cells, and without them scan would not reach the macro inputs
again. Its RTL holds loops that synthesis resolves differently, the slice's mutant score falls under
the bar, and the review's span finding would need the interface changed. The goal of 16 bytes per
cycle is missed by both attempts (14.53 and 15.29 at worst). What limits the second attempt is the
read of plane sets in completion order past band 1 (workload slice 0), two bands per column in the
buffer for sets of 8 to 10 members (slice 3), and the two small entries (small slice). Each needs
cells, and the slice with its observation registers has 3,654 left under that ceiling (74,346
counted with buffers and ties aside, ``runs/macro_observe.rst``), against the 3,756 that the second
attempt adds.

Third attempt: interrupted plane sets without the third region
--------------------------------------------------------------

The third attempt keeps what the second one showed to work and drops what made it fail sign-off.
It is the second attempt without the third lane region of a piece, with the review's span finding
fixed in the design instead of in the interface. It is in the RTL (commit 333318b), and with it the unit testbench's paced mode and traces
(``+mode=paced``, ``+sizes=``, ``+trace_first``, ``+trace_last``) are in the repository, so the
commands of this section run on the present RTL.

What the change does
~~~~~~~~~~~~~~~~~~~~

* A piece again covers at most two lane regions, as in the frozen RTL. The third region cost about
  3,300 cells, and its window selects formed the combinational loops that sign-off's RTL check
  found. The loops came from writing ``window_plane[slot][lane[0]]`` and then
  ``[slot][!lane[0]]`` in one combinational block. Yosys' ``check`` on ``corner_turn`` reports
  128 logic loops for the second attempt and none for this one. Verilator's lint reports none for
  either, so it cannot see this kind of loop.
* The early slot write, the small sets' priority in the drain, the interrupted plane set and the
  three drain rules of the second attempt are kept unchanged.
* Neither a small set nor an urgent plane set starts before every bank has passed members 0 to 7
  of the current plane set's band 0 (``current_opened`` in ``read_sched``). This is the fix for
  review finding IR-1. The later set's first word is then captured at least one edge after the
  current set's first eight bytes can be chosen, so the current set's first piece leaves first.
  Gating the urgent start alone still gave 13 edges for 40 members followed by 7, because small
  sets are read between the tiles too.

The span rule cost nothing in any unit throughput run: all 53 figures are the same with and
without it, on all four seeds. The new back-end unit run ``span_pair_run`` accepts two sets one
edge apart and checks each set's first eight bytes within four edges of its start:

.. list-table::
   :header-rows: 1

   * - pair of set sizes
     - with the rule
     - without it
     - urgent start gated alone
   * - 100, then 50
     - 4
     - 64, fails
     - 4
   * - 40, then 20
     - 4
     - 27, fails
     - 4
   * - 40, then 7
     - 4
     - 13, fails
     - 13, fails

Nine more pairs (120 and 60, 16 and 8, 64 and 32, 40 and 8, 100 and 1, 8 and 3, 9 and 4, 150 and
40, 20 and 10) passed in a build with ``--assert`` on seeds 1 to 4. The stage-write unit test for
review finding IR-3 passes on the design (1,100 to 1,107 checks a seed) and fails with four checks
on each of the three wrong-bank mutations of ``read_done[column[1:0] + 2'd3]``.

Results
~~~~~~~

``signoff run signoff/vcat_sink.toml --only lock,design,bench -j 6``: 16 of 16 items pass, and
every run ends in BENCH PASS. The slice's bench gives the same figures (15 of 15). Figures are
bytes accepted per cycle.

.. list-table:: Bench
   :header-rows: 1

   * - run
     - slice
     - frozen
     - second attempt
     - this attempt
   * - workload
     - 0, 1, 2, 3
     - 15.040, 14.390, 15.760, 14.500
     - 15.490, 16.000, 16.000, 15.290
     - 15.400, 16.000, 16.000, 14.880
   * - mix 1 (ones, small, one192, sixes)
     - 0 to 3
     - 16.000, 15.360, 15.920, 16.000
     - 16.000, 15.360, 16.000, 16.000
     - 16.000, 15.360, 16.000, 16.000
   * - mix 2 (sevens, big190, sts3c, eights)
     - 0 to 3
     - 16.000, 16.000, 13.910, 16.000
     - 16.000, 16.000, 16.000, 16.000
     - 16.000, 16.000, 16.000, 16.000

The minimum over the runs is 14.88 (workload slice 3), against 13.91 frozen and 15.29 for the
second attempt. ``make -C tests/units/back_end bench`` passes on seeds 1 to 4 with the same
figures on every seed.

.. list-table:: Unit testbench, paced with the bench's base columns, and flooded
   :header-rows: 1

   * - case
     - second attempt
     - this attempt
   * - workload 0, 1, 2, 3
     - 15.28, 16.00, 16.00, 15.30
     - 15.20, 16.00, 16.00, 14.84
   * - small, sts3c, one192, big190
     - 15.36, 16.00, 16.00, 16.00
     - 15.36, 16.00, 16.00, 16.00
   * - three STS-3c-8v beside 24 and 96
     - 15.28
     - 15.28
   * - flooded 9, 10, 11
     - 14.89, 14.54, 14.67
     - 13.09, 13.33, 14.67
   * - flooded 13, 14, 18
     - 15.57, 15.45, 15.56
     - 14.86, 15.45, 15.56
   * - flooded 33 beside 159, 1 beside 189
     - 16.00, 15.99
     - 16.00, 15.99

What limits it
~~~~~~~~~~~~~~

In the paced trace of workload slice 3 (edges 1200 to 3600) the aligner is stalled in 173 of
2,401 cycles, and in every one of them ``set_ready`` is low because the plane queue is full
(``pending 4 small 0``). The plane sets of 9 and 10 members drain in pieces of 16 and of 12 to 14
bytes, because a piece covers two regions only::

  TRACE 1941 c2.004* c2.005* c2.006* c2.007* ... | chosen 0001 len 14 avail 34/0 pos 46/128
  TRACE 1944 c3.007* c3.004* c3.009* w0.006* ... | chosen 0001 len 12 avail 32/0 pos 88/128

Two further changes were tried on this attempt and left out:

* A separate ``set_ready`` for small and plane sets: slice 3 rose to 14.91, and slice 0 fell to
  15.12.
* The third region again, written without the loops (the two dynamic-index writes as static
  ``if (lane[0])`` branches): Yosys then reports no problem, slice 3 returns to 15.30 in the unit
  testbench and the unit bench passes, but the size check counts 78,216 cells, 216 over the
  ceiling then in force.

Cost
~~~~

``make build/vcat_slice/synth/vcat_slice.v`` and ``signoff run signoff/vcat_slice.toml --only
lock,design,size -j 6``, both with the observation registers:

.. list-table::
   :header-rows: 1

   * - RTL
     - synthesis
     - size check
     - registers
     - estimate against 7.843 ns
   * - frozen with the observation registers
     - 77,373
     - 74,346 (routed)
     - 23,202
     - met
   * - this attempt
     - 79,452
     - 76,225
     - 23,361
     - met with 0.18 ns to spare

The latest path of the estimate runs from ``u_corner_turn.capture_word_entry[16]`` to
``u_corner_turn.piece_data[64]``.

Review
~~~~~~

The change was reviewed again in the back-end unit testbench, with the span swept for first sets of
1 to 192 members followed 1 to 6 edges later by sets of 1, 2, 3, 7, 8, half or half plus one of
that size (13,176 cases a seed, two seeds), random chains of up to four sets (5,000 a seed, three
seeds), 120 random paced runs at drain allowances of 40, 70 and 100%, and 200 random runs with BIST,
resets and a page switch. No data was lost or misordered, no run deadlocked, and the first eight
bytes of every set reached the piece register within four edges of its start. The runs held about
15,000 interruptions, 17,511 early slot writes, 27,159 BIST cycles (529 of them while a set was
suspended) and 1,400 resets (44 while suspended). Builds without the two-tile rule gave the same
throughput figures and interruption counts in the 13 paced mixes, so the rule takes away no
interruption that the throughput needs.

The one finding, IR-5 in ``doc/design_review.rst``, was that the interface and the specification
still described the frozen read order and slot release. They now describe the change. The review
also measured two STS-3c mixes under 16 in the unit testbench, with and without the rule: an
STS-3c-16v group beside six STS-3c-8v groups gives 15.30, because the plane queue is full and the
completing beat of an 8-member set waits 3 cycles in every 67, and STS-3c-32v beside two STS-3c-16v
groups gives 15.83.

Whole runs
~~~~~~~~~~

Both levels were rebuilt from a clean build folder with ``make handoff THREADS=4`` on commit
8e632d0 (the change, and a congestion report folder that the global route stage now makes), and
judged in whole runs (``signoff run signoff/vcat_slice.toml -j 4 --record``, then the top with
``-j 8``). The slice gave SIGNOFF PASS with 28 checks::

  PASS  size         2 of 2 items passed, 18 s
  PASS  rtl          7 of 7 items passed, 3429 s
  PASS  slack        60 of 60 items passed, 2945 s
  PASS  mutants      2 of 2 items passed, 4088 s
  SIGNOFF PASS vcat_slice: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

.. list-table:: Slice, frozen RTL with the observation registers and this attempt
   :header-rows: 1

   * - figure
     - before (commit c01c4cc)
     - this attempt
   * - cells counted by the size check (synthesized)
     - 74,346 (77,373)
     - 76,225 (79,452)
   * - registers
     - 23,202
     - 23,361
   * - setup slack, slow corner: func, bist, shift
     - +0.179, +0.183, +2.856 ns
     - +0.196, +0.512, +3.290 ns
   * - hold slack, fast corner: func, shift
     - +0.070, +0.057 ns
     - +0.078, +0.078 ns
   * - clock skew
     - 0.26 ns
     - 0.32 ns
   * - routed utilization
     - 64.3%
     - 64.7%
   * - power, workload activity
     - 105.2 mW
     - 108.7 mW
   * - static IR drop
     - 0.048%
     - 0.045%
   * - mutants caught, all and control
     - 27 of 30, 18 of 20
     - 27 of 30, 15 of 20

The top gave SIGNOFF OPEN with 29 checks passed, open on the throughput goal alone::

  OPEN  goals        1 of 2 items passed, 0 s
          fail bench_min_slice_bytes_per_cycle: 14.88 (at least 16)
  SIGNOFF OPEN vcat_sink (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record

.. list-table:: Top and flat timing, before and with this attempt
   :header-rows: 1

   * - figure
     - before (commit c01c4cc)
     - this attempt
   * - top setup slack, slow corner: func and bist, shift
     - +0.979, +2.176 ns
     - +0.783, +3.381 ns
   * - top hold slack, fast corner: func, shift
     - +0.199, +0.161 ns
     - +0.234, +0.065 ns
   * - top power, workload activity
     - 464.3 mW
     - 478.6 mW
   * - top static IR drop
     - 0.19%
     - 0.22% (2.6 mV)
   * - top mutants caught, all and control
     - 27 of 30, 20 of 20
     - 26 of 30, 17 of 20
   * - flat timing on sign-off's parasitics, setup and hold (``make flat-timing-signoff``)
     - +0.179, +0.064 ns
     - +0.196, +0.065 ns
   * - flat timing on the flow's parasitics (``make flat-timing``)
     - +0.488, +0.056 ns
     - +0.492, +0.068 ns
   * - current density, worst of the limit, slice and top
     - 0.173, 0.399
     - 0.199, 0.454
   * - strict antenna check of the top's GDS (``make antenna-strict``)
     - 0 violations
     - 0 violations of 31 rules (3,361 s)
   * - 512x32 and 256x32 read path slack, worst macro; input hold at the fast corner
     - +0.49, +1.59 ns; +0.10 ns
     - +0.60, +1.15 ns; +0.10 ns

On the same build ``make scan-sim`` (15 chains of 1,557 or 1,558), ``scan-sim-top`` (64 chains),
``reset-sim``, ``bist-netlist`` (6,220 cycles), ``equiv``, ``check-floorplan`` (routed utilization
64.7%), ``check-macro-observe`` (1,058 of 1,058 pins), ``check-flow``, ``scan-stitch-test`` and
every ``-test`` target of these checks passed.

Decision
~~~~~~~~

The change is taken into the RTL. It raises the slowest slice of the sink bench from 13.91 to 14.88
bytes per cycle, keeps the span, fits the size ceiling then in force with 1,775 cells to spare on
the synthesized netlist, and its layout goes through the flow and the whole sign-off run like the
frozen slice's (``runs/runs.rst``). The goal of 16 bytes per cycle is missed by all three attempts:
14.53 (first), 15.29 (second, over the size ceiling of the time and not shown equal to its netlist)
and 14.88 (this one, in the RTL). It stays in ``signoff/pending`` with the figure of this attempt.
What limits it:

* pieces cover two lane regions only, so groups of 9 to 11, 13 and 14 members drain in pieces
  of 16 and of 12 to 15 bytes. A third region (the first and second attempts) costs about 2,000
  cells, more than the 1,775 that the size ceiling of the time left;
* plane sets that complete after a long set's band 1, or while another set is interrupted, wait
  in completion order, and with four of them pending every completing beat waits;
* two small entries are too few when a set of one or two members follows one of six or seven.

Size ceiling corrected
----------------------

The specification's planned size of the slice is now 80,000 cells, so sign-off's ceiling is
120,000, and the slice of this attempt uses 76,225 of it. Cells were the reason given above for
leaving out the third lane region and the third small entry, and that reason is gone. The goal is
still open after three attempts, with 14.88 bytes per cycle at worst. A fourth attempt, such as the
third lane region written without loops (about 2,000 cells), now fits the size bar, but it was not
made in this round, so no figure here changes.
