Design review
=============

The plan was reviewed before design work by reading it against the requirements and working concrete
cases through it. A second set of cases came later from reading the plan again. Every finding that
held is below, with the fix taken into the specification and the test or run that covers it.
Where that test or run does not pass yet, the section at the end says so.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 4 28 6 30 32

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - STS-1-192v at 16 bytes per cycle: a 1 KB corner-turn buffer makes a band take 57 cycles instead
       of 48
     - serious
     - two band planes of 192 columns by 4 bytes, indexed by column, chosen by band parity
     - bench run ``mixes`` with one 192-member group, ``FIGURE slice_bytes_per_cycle``
   * - DR-2
     - STS-1-3v read as three whole beats misses the 13-cycle span by one
     - serious
     - each bank walks its words in band order, so the first 8 bytes of every set lie in its first two
       tiles
     - bench run ``span``, set sizes 1, 2, 3, 4, 5 and 192
   * - DR-3
     - STS-3c-1v beside STS-1-189v: the small set waits behind a 189-cycle read and ``ready`` drops
     - serious
     - sets of up to seven members use the small-set buffer and are read between the tiles of a larger
       set as soon as they complete
     - bench run ``mixes`` with that pair of groups
   * - DR-4
     - a gather width under 16 cannot carry 192 one-member groups, and does not size the slice
     - serious
     - the gather width stays at 16, since a trial at 10 with the two-set drain came out 2,900 cells larger
     - bench run ``mixes`` with 192 one-member groups; cell counts at 16 and 10 in ``runs/first_synthesis.rst``
   * - DR-5
     - a page switch applied at one instant splits a column set or deadlocks the slice
     - serious
     - the switch is armed, then applied to the whole slice at the first beat of the next multiframe,
       after every complete set has been read; PSLVERR for a standby write or a second request while
       busy
     - Murphi message model; bench run ``lcas``
   * - DR-6
     - memory contents from before a reset or from BIST reach the output as residue or counts
     - serious
     - enable and residue-valid bits per group cleared by ``core_rst_n`` and by BIST; disabled groups'
       beats dropped and counted
     - bench runs ``reset_*`` and ``memfill`` from all-ones and random memories; gate-level runs
   * - DR-7
     - ``scan_en`` held constant in every mode, so its tree is never timed
     - serious
     - the ``shift`` mode holds only ``test_mode`` and leaves ``scan_en`` free with its 8 ns budget
     - ``signoff run --early`` and timing in ``shift`` at both levels
   * - DR-8
     - BIST entry while the staging banks are written breaks the macros' rule on ``BIST_EN``
     - serious
     - the BIST sequencer quiesces traffic first; the engine changes ``BIST_EN`` from its own register
       with every MEN and BIST_MEN at 0 for two cycles either side; groups stay disabled after BIST
     - assertion in the testbench's SRAM models at every ``BIST_EN`` change; bench run ``bist`` started
       with traffic present and followed by traffic
   * - DR-9
     - a scan shift resets the chains through the reset synchronizers
     - serious
     - the reset synchronizers pass their port through in test mode
     - scan shift simulation through every chain on the stitched netlist
   * - DR-10
     - the slice's cell and area estimate is far too low
     - serious
     - the estimate is redone from the first synthesis and the planned size corrected from it, to
       80,000 cells (ceiling 120,000)
     - first-synthesis cell and area counts at 16 and 10 in ``runs/first_synthesis.rst``
   * - DR-11
     - band-order reads lose read slots when N mod 4 is 2 or 3 (12 bytes per cycle at N = 6)
     - serious
     - each bank reads its own N words of the set, so every set takes exactly N read cycles
     - bench run ``mixes`` with N = 6, 7 and 190
   * - DR-12
     - utilization fixed before scan, tree and repair drifts past the target
     - serious
     - utilization counts the routed slice's cells and macros; the outline is fixed at RTL freeze
     - the project's utilization script on each placed and routed slice
   * - DR-13
     - SRAM read margin is about 0.3 ns, and macro input hold reaches 1 ns at the slow corner
     - lesser
     - the macros are clocked about 0.5 ns ahead of the registers around them
     - per-macro read-path and input-hold slack in ``runs/``
   * - DR-14
     - ``bist_done`` and ``bist_fail`` synchronized apart can read done without fail
     - lesser
     - fail is set before done rises and both are stable from then on
     - bench run ``bist_fault`` polling the status
   * - DR-15
     - forwarding only the newest residue misses the pattern A, B, A
     - lesser
     - the two most recent results are forwarded, matched by group
     - Murphi residue model; bench runs with many small groups interleaved
   * - DR-16
     - a page of 128 words holds 192 groups only at two entries a word
     - lesser
     - two 16-bit entries per word, written with byte strobes
     - bench run ``lcas``
   * - DR-17
     - a member two beats ahead blocks the beat that would complete its set
     - lesser
     - the contract is stated in the interface; such a beat is dropped and counted
     - bench run ``contract``
   * - DR-18
     - BIST fits 12,000 cycles only with one port pair per background
     - lesser
     - each background writes on one port and reads on the other, one cycle per address and element
     - bench run ``bist``, ``FIGURE bist_cycles``

Cases from the second reading
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 28 6 30 32

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SR-1
     - during a page switch one group's new columns overwrite another group's unread beats, because
       groups cross separately
     - serious
     - the whole slice switches at once, after every complete set has been read; the band planes keep
       a busy bit per entry
     - bench run ``lcas`` with a member moved between groups
   * - SR-2
     - an arm pulse at the multiframe boundary splits a group between two pages, and slices can
       switch a multiframe apart
     - serious
     - arm at the half-multiframe point; every slice switches on its first ``mfs`` beat after that
     - Murphi message model; bench run ``lcas``
   * - SR-3
     - enabling a group during traffic pairs beats of different column sets for good
     - serious
     - the enable clears the group's counts and held beats; each member is admitted from its next
       ``mfs`` beat
     - bench run ``contract``, enable during traffic
   * - SR-4
     - removing a failed member leaves incomplete sets that block the group and every later switch
     - serious
     - incomplete sets are discarded at the switch and counted; a slice with no beat switches at the
       second ``fp_mframe`` pulse
     - bench run ``lcas`` with a failed member
   * - SR-5
     - small sets collide in the band planes (two bands of one column in one plane) or drain at 12
       bytes per cycle
     - serious
     - sets of up to seven members use the small-set buffer, which holds whole beats
     - bench run ``mixes`` with sizes 2, 3, 5, 6 and 7
   * - SR-6
     - neither scan nor BIST tests the logic ending at macro inputs or at clock-gate enables
     - serious
     - the clock gates take ``scan_en`` as their test enable, so capture exercises the functional
       enables; each SRAM wrapper folds its functional inputs into eight observation flip-flops on
       the chains
     - ``make check-macro-observe`` on the routed slice, with ``make check-macro-observe-test``

Review of the throughput change
-------------------------------

The interrupted plane set, the drain order and the early slot write change the plan's read order,
so they were reviewed as the plan was, by working cases through the back-end and stage-write unit
testbenches with modes added for the purpose (random groups under a restricted drain, random runs
with BIST, resets and a page switch, pairs and chains of sets accepted a few edges apart). The
findings on the first version of the change are IR-1 to IR-4, and the version in the RTL carries
their fixes. The second review, of that version, found IR-5 and no fault of the design: no data
was lost or misordered, no run deadlocked and no span exceeded its bound in about 36,000 span cases
and 400 random runs, with about 15,000 interruptions and 17,511 early slot writes among them.

.. list-table::
   :header-rows: 1
   :widths: 4 28 6 30 32

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - IR-1
     - a set of 100 members completes with no set ahead of it, and a set of 50 members of another
       group completes one edge later and interrupts it at its first read; the first eight bytes of
       the 100-member set reach the piece register 64 edges after its acceptance instead of 4 (40
       then 20 members: 27; 40 then 7, read between the tiles: 13)
     - lesser
     - neither a small set nor a short plane set starts before every bank has passed members 0 to 7
       of the current set's band 0, its first two tiles
     - back-end unit run ``span_pair_run`` with sets accepted one edge apart (100 and 50, 40 and 20,
       40 and 7 members), which fails on all three pairs without the rule
   * - IR-2
     - the text gave ``read_done`` as how many of a bank's band 3 members have been read, while the
       scheduler shows the sequence number below which they are read; for 16 members at base 0,
       bank 3 shows 8 after reading members 0 and 4, where the text gave 2, and a staging write
       built to the text would hold member 4's beat
     - lesser
     - the read scheduling text states the sequence number, and N once the bank has finished the set
     - stage-write unit bench, early slot write section, which drives only the values on which both
       readings agree (nothing read, everything read)
   * - IR-3
     - choosing the wrong bank for a member's last word in the staging write (the bank index
       ``column + 3`` with either bit of the constant or column bit 0 inverted) lets a beat into a
       complete slot before its member's last word is read, and every bench passed
     - lesser
     - a test from the specification: with one set read and its release held, a beat of the next set
       waits while its member's band 3 bank shows nothing read and the other three banks show
       everything, is written once all four show everything, and the completing beat waits for the
       release
     - ``make -C tests/units/front_end stage_write``, early slot write section, which fails on all
       three mutations
   * - IR-4
     - the front-end unit Makefile rebuilt its testbench binaries only when the file lists or the
       testbench changed, so a run after an RTL edit tested the old RTL and passed
     - lesser
     - the binaries also depend on every RTL file in ``stage_write.f``, ``rotate_merge.f`` and
       ``slice.f``
     - a mutated ``stage_write.sv`` fails the unit bench without deleting the build
   * - IR-5
     - a 189-member group, paced at base 0: member 0's next beat is taken into slot 1 while that
       slot's set is still being read (members 185 to 188 of band 3 unread), 21 times in one run,
       where the interface said that such a beat waits until the read has finished, and the
       specification still gave the old read order and drain order
     - lesser
     - the interface states the early slot write, and the specification the interruption, the two-tile
       rule, the drain order and ``read_done``
     - back-end unit runs ``paced_random``, which count the early slot writes, and ``span_sweep`` and
       ``span_random`` for the span with later sets (``make -C tests/units/back_end review``)

Review of the release 1.1 path
------------------------------

The release 1.1 path (third lane region, side planes, three plane slots, five small entries,
eight pending plane sets, the drain rules) changes the plan's buffer and read order, so it was
reviewed twice, each time by working cases through the plan's text and the back-end unit
testbench as a black box, with modes added in scratch copies (fixed base columns, a reset or BIST
start at a chosen event, sweeps of small-set patterns and of two-set chains). The first review
read the plan with the third region, three small entries and the deeper queue (TR-1 to TR-5); the
second read the plan as built (TR-6 to TR-9). The span held in both: 13,176 swept chains and 24,000
random chains, worst four edges from a set's start to its first eight bytes.

.. list-table::
   :header-rows: 1
   :widths: 4 28 6 30 32

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - TR-1
     - flooded sets of six or seven members followed by two sets of one member (6,1,1 and 7,1,1)
       give 14.22 and 14.40 bytes per cycle: the large entry frees four cycles after its last tile,
       and three entries hold only two more sets
     - serious
     - two short entries of two beats for sets of one or two members, taken first by such sets;
       a single one left 7,1,1,1,1 at 14.67
     - the throughput table's small-set patterns, and a sweep of 3,501 flooded patterns of two to
       five small sets (``runs/throughput.rst``), all at 16.00
   * - TR-2
     - the plan said two band planes hold for every set of 16 or more members, but flooded 22
       members gave 15.65 and sizes 8, 12 and 15 reached 16.00 against its list
     - lesser
     - the sizing derived again with the piece phase at band ends; the side planes then remove the
       loss for every plane set of up to 32 members
     - the throughput table, every flooded size from 1 to 192 at 16.00
   * - TR-3
     - the slice size item still gave 17,150 flip-flops for the band planes, small-set buffer and
       arrival counts
     - lesser
     - the figure corrected (20,608 with the side planes and five small entries)
     - synthesis register count in ``runs/throughput.rst``
   * - TR-4
     - the plan gave no routed utilization for the larger slice in the outline fixed at RTL freeze;
       an estimate puts it near 73%, against the floorplan check's window of 58 to 70%
     - lesser
     - the slice was placed and routed in the frozen outline and its utilization is reported; the
       check's window is left as it is and the figure stands in ``signoff/pending``
     - ``make check-floorplan`` on the routed slice (``runs/throughput.rst``)
   * - TR-5
     - no unit run started a reset or BIST during an interruption (``resets_while_suspended 0`` in
       every ``random_cov`` run); a scratch mode that did found no fault in 96 runs
     - lesser
     - a unit mode that starts a core reset or BIST a chosen number of cycles after an interruption
       begins, in the review runs
     - ``make -C tests/units/back_end review``
   * - TR-6
     - a set of 30 members at base 0 and one of 12 members at base 32, taken 15 edges apart: the
       short set interrupts while three banks already read the long set's band 2, whose words hold
       side entries that the short set's band 2 shares modulo 32; neither can drain, and the back
       end stops (also ``random_cov`` seed 8 and ``span_random`` seed 1 of the repository's bench)
     - serious
     - a set of up to 32 members is not interrupted once any bank is past its band 1
     - the two failing review runs and the scratch chain, which pass after the fix; 100
       ``random_cov`` and 12 ``span_random`` seeds pass
   * - TR-7
     - the plan named three short random mixes of 40; over 200 random mixes 29 fall short, the
       worst 14.82 bytes per cycle (seed 192)
     - serious
     - the figures stated over 200 mixes and the cause named: two groups of up to 32 members whose
       columns meet modulo 32 share side entries while all plane slots are held; an interrupt rule
       that avoids such pairs lowered the loss from 14.0 to 12.5 byte-cycles over the 200 and was
       left out
     - ``runs/throughput.rst``; the goal stands in ``signoff/pending`` where a mix falls short
   * - TR-8
     - the plan gave no routed utilization for the slice as built (95,620 cells), estimated at 73.4
       to 74.2% against 64.7% in release 1.0
     - serious
     - the same as TR-4
     - ``make check-floorplan`` on the routed slice
   * - TR-9
     - the unit testbench's reference holds at most four sets per group, and a page run with a set
       draining and five new sets of one member reported a piece crossing its set's end while the
       design's pieces were right
     - lesser
     - the reference holds as many sets per group as the back end can hold
     - the review's failing ``random_cov`` run with the reset at edge 3,000

Review of the repairs after release 1.1
---------------------------------------

The repairs of ``runs/repairs.rst`` change the plan in three places: a group enabled by
``GROUP_EN`` joins whole at a multiframe boundary, the APB block takes the core reset only through a
synchronizer and keeps its command words through an APB reset, and the read scheduler's queues of
complete sets hold 32 small and 24 plane sets. The review worked cases through the interface
description, the specification and the RTL of the join, the APB block and the queues, with short
scratch simulations of the unit testbenches. Cases that found no fault: enables before, at and
after the first ``mfs`` beat of a set, enables and disables in quick succession with and without
beats between, a first ``mfs`` beat stalled on a complete slot across a disable and enable, BIST and
core resets during a join, an enable during a page switch, an APB reset in each phase of a core
access, accesses in the first ``pclk`` edges after the core reset falls and rises, and the queues'
front copies, bypass and wrap.

.. list-table::
   :header-rows: 1
   :widths: 4 28 6 30 32

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - RV-1
     - group of four enabled inside its ``mfs`` window, and a half point (a multiframe of one frame,
       or a change in length) before the ``mfs`` beats of members 2 and 3: they join alone, members
       0 and 1 keep their old generation, and every later beat of the group is dropped as held until
       software enables it again
     - serious
     - the join's first beat sees both rows of the group as empty, and a join whose ``mfs`` set is
       still incomplete at the group's next beat without ``mfs`` is let go; the group joins at the
       next multiframe. Frame timing requires a constant number of frames per multiframe, at least
       2, so a half point never falls among a multiframe's ``mfs`` beats
     - ``make -C tests/units/front_end stage_write``, HALF POINT INSIDE THE MFS SET, which failed on
       the RTL before the fix (sets of group 60 presented with wrong data, DROP_COUNT wrong)
   * - RV-2
     - one beat per member in a multiframe and no half point yet (first multiframe after a core
       reset, or no ``fp_mframe``): the window stays open and the group joins a multiframe later
       than Group enables said, or never
     - serious
     - the rule in Group enables states that the window closes only at a half point for such
       groups and when the first half point comes
     - the same section's second case (joins only after the half point)
   * - RV-3
     - a core-register write that the core domain has done, with the core reset before the
       acknowledge reaches the APB block: PSLVERR, yet an ``ORDER`` word holds the new value after
       the reset; a reset after the acknowledge: no error
     - serious
     - Clocks and resets states both outcomes, and that software writes an ``ORDER`` word again
       after a refused write
     - the rule only; no test writes an ``ORDER`` word across a core reset at these points
   * - RV-4
     - a write of 1 to ``LCAS_CTRL`` in the first ``pclk`` edge after ``core_rst_n`` falls answers
       without error, and the reset drops the request
     - lesser
     - Requests that meet judges by the synchronized view (``STATUS.core_reset``), and Clocks and
       resets says that such a request is dropped
     - the rule only
   * - RV-5
     - three rules still spoke of a member synchronized since its group's enable (Aligner beats'
       drop list, the staging write in the specification, Frame timing)
     - lesser
     - the first two restated from Group enables; Frame timing's sentence that no slice logic
       depends on the number of frames still holds, since the slices take the half point as a pulse
     - documents
   * - RV-6
     - the specification's slice size, register count and chain lengths predate the deeper queues
       (about 1,190 more flip-flops a slice), and the plane queue's comment claimed a bound it does
       not give
     - lesser
     - figures taken from the new synthesis and layout, comment corrected
     - ``runs/repairs.rst``, the sign-off run of the new layout

Review of the corner-turn revision
----------------------------------

The revision of ``runs/spread_members.rst`` gives the corner turn a fourth plane slot and side
planes of 64 entries in two halves, and lets a set of more than ``SIDE_MAX`` members drain first
once its band 0 is sampled. The review worked cases through the specification and the RTL of
``read_sched`` and ``corner_turn`` and ran the back-end unit testbench: its table with 200 random
mixes, the span, ``random_cov`` and ``event_random`` runs, 600 paced mixes weighted to side sets
(scattered or not, some with the drain held back), and 40 flooded runs with BIST and core resets,
with monitors on the interrupted slot and the age order. Cases that found no fault: the half in
every busy set, check and release, the write index, the gather and the capture bypass; a release
that frees a word early only in its own half; the widths of the plane credit, slot and entry
numbers and the side ranges; the age order after urgent starts (no two held sets each older than
the other in 26,718 starts); BIST and core resets with sets held.

.. list-table::
   :header-rows: 1
   :widths: 4 28 6 30 32

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - RV-7
     - the slice's 30,930 registers on seventeen chains make chains of 1,819 and 1,820 flip-flops,
       over the limit of 1,700
     - serious
     - nineteen chains a slice, 80 scan ports at the top
     - ``make check-floorplan`` and ``make scan-sim``, ``make scan-sim-top`` on the new layout
   * - RV-8
     - STS-1 members at random timeslots beside an STS-3c group of 11
       (``14@6,39@20,3t@59,42@62,11t@104,24@115,31@139``, ``+scattered=1 +seed=466``): 13.69 bytes
       per cycle (13.16 before the revision), against the documents' 15.37 at worst; 96 of 500
       random scattered mixes under 16. The banks have no complete set to read while beats wait for
       slots whose sets sit in the plane queue
     - serious
     - none in this revision: plane sets are read in the order they complete, and an STS-3c set is
       read early only while no following set has started. Reading sets by the time their slots are
       due would be the mend. The documents and ``signoff/pending`` give the figure and the cause
     - the table's scattered random mixes and ``paced_scattered_3c11``, known misses with their
       figures
   * - RV-9
     - ``15t,147`` gives 15.98 (16.00 with three plane slots); ``28t,108`` to ``32t,96``, ``27t,37t``
       and ``37t,27t`` give 15.99 (16.00 with ``SIDE_MAX`` of 32); ``39t,75`` to ``43t,63`` give
       15.68 to 15.94 before and after the revision
     - lesser
     - the costs of the fourth slot and of the smaller ``SIDE_MAX``, kept for the scattered mixes'
       gain; the specification no longer claims every STS-3c pattern
     - the table's sweep of one STS-3c group beside one STS-1 or STS-3c group, known misses
   * - RV-10
     - stale text: the specification's 20,608 flip-flops of buffers and counts (22,656), the
       small-first rule of the drain, the wording of the half choice, two RTL comments
     - lesser
     - corrected
     - documents

Review of the read-order revision
---------------------------------

The revision of ``runs/read_order.rst`` reads an STS-3c group's queued plane set first once the
group opens its next set, and gives side sets four quarters instead of two halves. The review
worked cases through the specification and the RTL and ran about 5,100 simulations of the back-end
unit testbench: its ``bench``, ``table`` and ``review`` targets, 1,800 paced mixes with members at
random timeslots (any mix, one STS-3c group beside random STS-1 groups, sweeps of one STS-3c group
beside one STS-1 group, mixes near 192 members, groups of 1 to 9 members, 200 draws of the 3c11
mix), 400 runs paced below full rate, 180 more ``paced_random`` runs, and the same mixes on the RTL
before the revision and with urgency turned off. It used a copy of the testbench that also places
STS-3c members at random STS-3 positions. No run lost or misordered data, and none deadlocked.
Cases that found no fault: the urgent bits across core reset and BIST, the open notice gated by
BIST, the queue's empty edge, an aligner paced at 85% and with 45 idle cycles every 240.

.. list-table::
   :header-rows: 1
   :widths: 4 28 6 30 32

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - RO-1
     - ``8t@0,3@8,86@11,7@97,72@104 +scattered=1 +seed=251`` gives 15.25 bytes per cycle (16.00
       before the revision and with urgency off), ``83@19,85@102,8t@190 +seed=383`` 15.32 and
       ``68@0,64@68,8@132,12t@145,5t@157,1@162 +seed=369`` 15.86: the urgent STS-3c set goes ahead of
       an older scattered STS-1 set, the group's next set interrupts that set and waits for its own
       earlier entries while all four plane slots are held
     - serious
     - the due-order revision (``runs/due_order.rst``): an urgent set interrupts a set of any size up
       to band 2 and is never interrupted itself; all three give 16.00
     - table cases ``paced_scattered_8t_86_72``, ``_83_85_8t``, ``_68_64_12t``
   * - RO-2
     - ``165@0,9t@165 +scattered=1 +seed=10`` gives 14.75, and 185 of 222 draws of one STS-3c group of
       7 to 12 members beside one scattered STS-1 group fall short, before and after the revision:
       the short set interrupts the long one, but its band-plane entries are held by its own previous
       set, which drains behind the long set's last band with all plane slots full
     - serious
     - the due-order revision: while a bank waits, the corner turn drains first the older set of the
       group being read; 16.00 in the table and in paced runs of seeds 1, 2, 3 and 10
     - table case ``paced_scattered_165_9t``
   * - RO-3
     - a mix of 21 small groups whose only plane set is an 8-member STS-3c set (``+seed=94``) gives
       14.88 before and after: small sets always win the banks, and the plane set issued nothing for
       up to 122 cycles in a row
     - serious
     - the due-order revision: small sets wait while an urgent set is read; 16.00 for this mix, but
       other mixes of the kind stay short (DO-4)
     - table case ``paced_scattered_small_8t``
   * - RO-4
     - STS-3c members at random STS-3 positions: ``75@0,39t@75`` gives 12.88 (``+scattered_3c=1
       +seed=1``), and 102 of 300 random such mixes fall short (12.91 at worst; 156 and 12.35 before
       the revision). The testbench could not place STS-3c members so. Spread over the row, the
       39-member set's slot is due about 65 cycles after it completes, and the set is too large to
       interrupt the 75-member set ahead of it
     - serious
     - the testbench's paced mode and table take ``+scattered_3c``; the due-order revision gives
       16.00 here, and 70 of 3,300 random scattered mixes short, 14.80 at worst (``runs/due_order.rst``);
       the review of that revision found worse mixes (DO-1 to DO-4, 12.29 at worst)
     - table case ``paced_scattered_3c_75_39t``; the mixes left short are known misses
   * - RO-5
     - the slice synthesizes to 118,173 cells and 31,540 registers, 1,827 under sign-off's ceiling,
       and the specification's sizes and ``runs/`` did not record it
     - serious
     - sizes and the run record written (``runs/read_order.rst``)
     - sign-off's ``size`` check in the whole run
   * - RO-6
     - the step arithmetic: sets that open more than 224 cycles apart (not 256) can pass for fast,
       and 97 to 127 cycles apart for slow; the interface and integration notes' worst figure
     - lesser
     - corrected
     - documents
   * - RO-7
     - no bench checks the RTL's ``open_fast``: the front-end unit testbench leaves it unconnected and
       the back-end one drives it from its own model, and no urgent set meets a BIST or reset run
     - lesser
     - the front-end unit testbench checks ``open_fast`` against a model of the step count (seen to
       fail with a threshold of two steps); urgent sets across BIST and resets stay unexercised,
       listed in ``runs/read_order.rst``
     - ``make -C tests/units/front_end stage_write``

Review of the due-order revision
--------------------------------

The revision of ``runs/due_order.rst`` marks queued plane sets due or urgent when their groups open
the next set, lets urgent sets interrupt sets of any size, holds small sets while an urgent set is
read, and drains first the set that a waiting bank needs. The review read the change against the
specification and ran 4,273 paced runs of the back-end unit testbench on its RTL (2,000 random
scattered mixes of seeds 5,000 to 6,999, 1,812 mixes of its own: every STS-3c size beside STS-1
groups, pairs of STS-3c groups, one STS-3c plane group among many small groups, one large group with
side-sized groups, mixes near 192 members of small groups, and sweeps), 2,728 more with a monitor of
marks and interrupts, 3,549 runs of the same mixes on the RTL of commit 92dcdf8, 711 on copies with
one rule changed, 106 runs of the other modes of the testbench, its ``bench`` and ``table`` targets,
and the front-end unit testbench's ``stage_write`` (8 seeds). No run lost or misordered data, and
none hung. Not exercised: marks across BIST, core reset and a page switch (the modes with BIST and
resets in mid-traffic make no marks), a full plane queue, a full small queue while small sets are
held, and the clear of the open steps in BIST, which the front-end testbench's model does not
check. Of 2,728 of its mixes 805 fell short before the revision and 160 after.

.. list-table::
   :header-rows: 1
   :widths: 4 28 6 30 32

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DO-1
     - ``+seed=30119`` with 22 groups around a 27-member STS-3c group gives 13.98, and ``+seed=30156``
       14.51: when the queue front starts in the cycle of its group's open notice, that cycle's mark
       leaves with the popped place and the current set never gets it, so short sets interrupt it
       and small sets do not wait; 137 of 2,728 mixes hit this start
     - serious
     - the start takes that cycle's open notice into the set's marks (``runs/small_order.rst``);
       both give 16.00
     - table cases ``paced_scattered_review_mark_27t`` and ``_16t``
   * - DO-2
     - ``26t@0,37t@26,1t@63 +seed=4`` gives 13.88 (15.75 before the revision), ``53t@0,10t@53,3@63
       +seed=20140`` 14.59 (16.00 before): two STS-3c groups keep an urgent set current about 63
       cycles of every 64, and the small set waits in the small queue the whole time
     - serious, new in the revision
     - small sets wait for an urgent set at most eight cycles (``runs/small_order.rst``); the cases
       give 15.75 and 15.67, and bounds of 4 and 32 cycles were worse elsewhere
     - table cases ``paced_scattered_review_yield_26t_37t`` and ``_53t_10t``, known misses
   * - DO-3
     - ``82@0,23@82,8@105,17@113,18@130,13@148,21@161,10@182 +seed=40090`` gives 15.03 and
       ``7@39,20@47,14@67,5t@81,10t@86,89@96,17@186 +seed=5948`` 14.93, both 16.00 before the
       revision: a due set is interrupted by due short sets again and again (41 interrupts, 21 of
       them of one set) and its beats wait for it
     - serious, new in the revision
     - a due set that has resumed is not interrupted by a short set again (``runs/small_order.rst``);
       both give 16.00, and one other mix fell from 16.00 to 14.58 (table case
       ``paced_scattered_side_112``)
     - table cases ``paced_scattered_review_due_82`` and ``_due_89``
   * - DO-4
     - one STS-3c plane group among 20 or more small groups: ``9t@0,6@9,...,5@103 +seed=50234``
       gives 12.29, and a third of such mixes fall short, the same before the revision: the plane
       set waits in the plane queue while small sets keep the banks (RO-3's cause), and the urgent
       set holds small sets back only once it has started
     - serious
     - a plane set that can start or interrupt goes before a small set (``runs/small_order.rst``);
       15.52 in the table; the same family still gives the worst figure measured, 12.71 (SO-2)
     - table case ``paced_scattered_review_small_9t``, a known miss

Review of the small-set order revision
--------------------------------------

The revision of ``runs/small_order.rst`` starts plane sets before small sets, bounds the small sets'
wait for an urgent set to eight cycles, keeps short sets off a due set that has resumed, takes the
open notice into a set that starts in its cycle, and changes the drain's choice while a side set is
read. The review read the change against the specification and ran 20,333 paced runs of the
back-end unit testbench on its RTL and on the RTL of commit addfbb6, in eleven families of its own
(small STS-3c and STS-1 groups beside one to four plane groups, long STS-3c groups with small STS-3c
groups, two STS-3c groups of 40 to 62 members with small groups, several side sets, small STS-3c
groups among side sets, STS-3c groups only, long STS-1 groups, two to five groups of 25 to 60
members, STS-3c pairs and triples, and one long STS-1 group with side-sized groups), and reran the
1,595 mixes short on either RTL on five copies with one rule undone. No run lost or misordered
data, and none hung. Of the 20,333 mixes 1,131 fall short on the revision and 1,099 before it; 496
are short only on the revision. The worst figure is 12.71 (12.46 before, in the same family).

.. list-table::
   :header-rows: 1
   :widths: 4 28 6 30 32

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SO-1
     - ``6@1,6@7,60t@13 +seed=790`` gives 15.68 (16.00 before): after eight cycles two small sets
       start inside the read of a 60-member urgent STS-3c set, which then misses its slot;
       ``...,24t@69,...,19t@115,... +seed=204`` 14.51 (15.29): the count also runs while a small set
       is read and is not cleared when a new urgent set starts. 599 of 2,000 mixes of two large
       STS-3c groups fall short, 410 before
     - serious, new in the revision
     - none in this layout; without the bound seed 790 gives 16.00 but seed 204 12.97, so a fixed
       count cannot serve both, and the small set's own slot must be compared with the urgent set's
     - table cases ``paced_scattered_review_bound_60t`` and ``_bound_24t``, known misses
   * - SO-2
     - ``49t@15,4t@64,11t@69 +seed=421`` gives 15.51 (16.00): a plane set that starts first puts
       an urgent small STS-3c set behind it; ``5@0,3t@5,...,22t@84,...,6t@117,... +seed=408`` 12.71
       (13.92), the worst figure measured: the 6-member STS-3c small set waits behind up to 12 STS-1
       small sets and its beats wait 41 cycles a round
     - serious
     - none in this layout; undoing the rule mends 106 of the new-only short mixes but leaves
       more short in all (1,274 of 1,595 against about 1,130)
     - table cases ``paced_scattered_review_first_49t`` and ``_first_22t``, known misses
   * - SO-3
     - ``21@59,22@80,21@102,4@123,8@127,116@135 +seed=784`` gives 14.43 (16.00): a resumed due set
       keeps a due 22-member set behind it until that set's slot falls due
     - moderate, new in the revision
     - none in this layout; undoing the rule mends 37 of 42 new-only short mixes of its family
       but leaves 107 of 153 short, and DO-3 back
     - table case ``paced_scattered_review_resumed_116``, a known miss
   * - SO-4
     - ``37t@0,27t@37 +seed=1303`` gives 15.75 (16.00): the 27-member set starts urgent with the
       open notice, the urgent 37-member set may not interrupt it, and a bank waits one cycle a
       round; 18 of 40 draws of the 27/37 split, and likely the cause of the 15.99 of
       ``paced_3c27_3c37``
     - lesser, new in the revision
     - none in this layout
     - table case ``paced_scattered_review_notice_37t_27t``, a known miss
   * - SO-5
     - ``112@12,19@124,12@143,21@155,20@176,8@196 +seed=1107`` gives 15.28 (16.00): the banks wait
       ten cycles in band 2 of a 19-member side set while the drain serves an older set, not traced
       to the set that holds the side entries
     - lesser, new in the revision
     - none in this layout; of 153 mixes 16 are short only with the new drain choice and 10 only
       with the old
     - table case ``paced_scattered_review_drain_112``, a known miss

Where the covering runs stand
-----------------------------

All twelve bench runs pass on the RTL of the README's commit, so every finding whose cover is a
bench run is exercised. Some of them still miss their figure, and some covers are not built:

* DR-1, DR-3 and DR-11: the runs pass byte for byte, and ``FIGURE slice_bytes_per_cycle`` is 16.0
  for the 192-member group and for STS-3c-1v beside STS-1-189v, but 15.36 for sizes 2 to 7 and
  14.88 for the slowest slice of the workload run, against 16.0. Pieces of groups of 9 to 15
  members cover two lane regions only, plane sets that complete late in a long set's read wait in
  order, and two small entries are too few after sets of six or seven members
  (``runs/throughput.rst``). This is listed under the goals in ``signoff/pending``.
* DR-6: sign-off's gate simulation runs every bench run on the slice's synthesized and final
  netlists from three random starts and from all ones, and passes (``runs/signoff.rst``).
* DR-7: sign-off times ``shift`` with ``scan_en`` free at both levels, and flat timing does the same
  across both levels (``runs/flat_timing.rst``).
* DR-9: ``make scan-sim`` shifts through all 15 chains of the stitched slice netlist, in four and in
  two states, and ``make scan-sim-test`` fails on a crossed chain. ``make scan-sim-top`` shifts
  through all 64 chains of the block's final netlists in four states, the top's own four with the
  lockup latch included, and ``make scan-sim-top-test`` fails on a chain given one flop too many.
* DR-12: the floorplan check measures utilization on the placed and the routed slice, and the
  outline was fixed at RTL freeze from the first full pass's routed slice at 64%
  (``doc/budgets.rst``).
* DR-13: the early macro clock is built. The slice's clock stage sets a lead of 0.5 ns on the 28
  SRAM clock pins (``sram_clock_lead`` in ``flow/vcat_slice.tcl``), and the tree builder places
  their branches that much earlier (``runs/sram_clock.rst``). In the routed slice of commit 8e632d0,
  after the flow's routed repair, the macros are clocked 0.45 to 0.52 ns ahead of their capture
  registers. The worst read path has +0.60 ns (512x32) and +1.15 ns (256x32), and the worst input
  hold +0.10 ns at the fast corner and +0.21 ns at the slow one (the routed repair's report,
  ``build/vcat_slice/reports/eco_func.rpt``, of the build recorded in ``runs/throughput.rst``, third
  attempt). These are the flow's figures. Sign-off's timing of the same slice, which includes every
  macro path, passes with +0.196 ns of setup and +0.078 ns of hold. All of them rest on the kit's
  Liberty views of the SRAMs.
* SR-6: every functional input pin of the seven macros reaches an observation register in the
  routed slice (``make check-macro-observe``). No pattern set or fault simulation measures the
  coverage that this gives.
