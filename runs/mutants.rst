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

What still survives
-------------------

The throughput change of the third attempt (``runs/throughput.rst``) moved part of the draw, so
the survivors below are those of the runs on its RTL (``signoff run signoff/vcat_slice.toml --only
lock,design,bench,mutants,coverage -j 4`` and the same for ``vcat_sink`` with ``-j 3``; CI's run on
the same RTL drew and caught the same). The slice catches 27 of 30 and 15 of 20 in control logic,
the top 26 of 30 and 17 of 20, so both levels meet both bars, the top's first draw with nothing to
spare. Sign-off's mutant runs use the sink bench alone, so the unit benches' catches below do not
count there.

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
   * - slice, control, 104
     - the read progress always showing the current set as wholly read (``if (retired)`` taken in
       every cycle)
     - It changes what the staging write may do: a beat can overwrite a word of the set being read.
       In the sink bench's mixes every set is read long before a member's next beat for its slot
       comes, so no beat meets that window. The back-end unit bench now checks the progress shown
       against its own count of reads, and its staging model fails any write over an unread word of
       a complete set; ``make -C tests/units/back_end bench`` fails on this mutant at once.
   * - slice, control, 110
     - the two-tile rule's band test stuck at 0 (``current_opened`` always true)
     - It only lengthens the span of a set that a later set follows within two cycles, which no
       sink bench run arranges. The back-end unit bench's ``span`` pairs and the review's
       ``span_sweep`` and ``span_random`` runs fail on it.
   * - top, all, 11
     - ``test_mode`` stuck at 0 in slice 0's reset synchronizer
     - It shows only in test mode, in which the bench never runs traffic. The scan shift
       simulation on the netlist covers the pass-through.
   * - top, all, 19
     - the front terms of slice 1's ``slice_idle`` stuck at 1
     - As slice mutant 13, for ``issue_valid`` and ``set_valid`` as well: a beat leaves these
       stages within the quiet window unless a busy read scheduler holds it.
   * - top, all, 26
     - the slot 1 row of group 152 in slice 1 never clocked by a write
     - It does change the output: the group's slot 1 sets never complete. Slice 1 carries group
       152 only in random layouts. The first run's ``workload`` layout held it as a group of more
       than one member, and the pairs of group numbers now drawn do not. Every group number has
       traffic of several members in some slice, but not in every slice, which would take about
       four times the traffic of the ``contract`` sweep.
   * - top, all, 27
     - slice 2's early slot write reading the progress of the wrong bank (bit 1 of ``column[1:0]
       + 2'd3`` inverted)
     - It does change the output when a member's beat for a slot comes while that slot's set is
       still being read and the wrong bank has passed the member but the right one has not. The
       banks of one set stay within a tile of each other, and in the bench's mixes the beat comes
       well after the member's last word is read, so no run meets that window. The stage-write unit
       bench (``make -C tests/units/front_end stage_write``, early slot write section) fails on this
       mutation and on the two others of review finding IR-3. No sink bench run for it was written.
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
