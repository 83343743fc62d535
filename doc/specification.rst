Specification of the VCAT sink reassembler
==========================================

The reassembler takes the aligned beats of up to 192 members per slice and
delivers each group's byte-interleaved stream as 64-bit words. It is built
as four identical hardened slices (``vcat_slice``, instances ``u_slice0`` to
``u_slice3``) under a top level (``vcat_sink``) that holds the APB register
block, the page-switch and BIST sequencers, frame timing, and the pipeline
stations between the die edges and the slices. What is seen at the ports and
registers is in ``doc/interface.rst``; this note gives the implementation
that the RTL follows, and derives its sizes.

.. contents::
   :local:

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``bist``
     - ``shift``
     - domain
   * - ``core_clk``
     - 7.843 ns
     - 7.843 ns
     - 40 ns
     - slices, stations, sequencers, frame timing
   * - ``pclk``
     - 20 ns
     - 20 ns
     - 40 ns
     - APB register block

The two clocks are asynchronous. Every crossing is at the top, in
``apb_regs``, behind ``cell_sync`` synchronizers. The slice has
``core_clk`` only.

``core_rst_n`` and ``presetn`` are asserted asynchronously and released
through ``cell_rst_sync``, which passes the port through while
``test_mode`` is 1. The APB domain keeps a view of the core reset,
released on ``pclk`` by its own ``cell_rst_sync``, and uses it only
through a ``cell_sync``, so that it can answer for the core domain
(``core_reset`` in ``STATUS``). The APB
block's command words and the core bridge's read word have no reset, since
the other domain may be reading them when a reset comes. The core reset is released
separately in each floorplan region: the north strip, each west station group,
each east buffer group, frame timing, and inside each slice (``u_rst_sync``),
so that no reset net crosses the die synchronously. The slices take the raw
``core_rst_n`` as an asynchronous input.

Between the north strip and each slice a ``slice_relay`` beside the slice's
west edge gives every configuration, page-switch and BIST signal one
register in each direction, at equal depth for all four slices, so the arm,
multiframe, ``bist_start`` and ``bist_active`` pulses reach all four in one
cycle. The slice's control ports therefore face a register within the west
strip and have the same 1.5 ns budget as its beat ports. The minimum reset
length of 200 ns covers two ``pclk`` cycles of release, two for the other
domain's view, and margin. The release of each reset port reaches every
synchronizer within 10 ns, which the constraints bound, since the farthest one
(the east strip's south end) lies about 9 mm of buffered wire from the ports in
the north-west corner. Regions therefore leave reset up to two ``core_clk``
cycles apart, and every interface between two regions holds its handshake
until the logic on both sides is out of reset.

Modes are ``func`` (traffic, ``test_mode`` = 0, ``scan_en`` = 0), ``bist``
(the same clocks, with the BIST sequencer's active register at 1) and
``shift`` (``test_mode`` = 1, ``scan_en`` free, both clocks at 40 ns).

Slice pipeline
--------------

Data flows west to east through one pipeline. The edges below count from the
edge at which the top's west station takes a beat.

.. list-table::
   :header-rows: 1

   * - edge
     - unit
     - stage
   * - 1
     - ``in_station`` (top)
     - west station register
   * - 2
     - ``slice_ingress``
     - slice port register, skid buffer
   * - 3
     - ``order_lookup``
     - order table read on port A, address {active page, group[7:1]}
   * - 4
     - ``order_lookup``
     - entry captured; column = base + seq, slot, checks and arrival count
       in the cycle that follows
   * - 5
     - ``stage_write``
     - staging write on port A; completion; set register loaded
   * - 6
     - ``read_sched``
     - set taken; first read addresses registered
   * - 7
     - ``read_sched``
     - staging read of tile 0 on port B
   * - 8
     - ``corner_turn``
     - tile 0 captured; tile 1 read; first piece chosen, residue read issued
   * - 9
     - ``corner_turn``
     - tile 0 in the buffer, tile 1 captured; first piece gathered
   * - 10
     - ``corner_turn``
     - piece register
   * - 11
     - ``rotate_merge``, ``slice_egress``
     - words merged with the residue into the slice east register
   * - 12
     - ``out_buffer`` (top)
     - east station
   * - 13
     - ``out_buffer`` (top)
     - east port register; the deframer takes the word at the next edge,
       13 edges after the beat was taken

Staging
~~~~~~~

Each staging bank is one ``sram_2p_512x32``. A row is {slot, column}: two
slots of 256 columns. Word k (bytes 4k to 4k+3) of the beat for column c is
written to bank (k + c) mod 4 at row {slot, c}, so a beat is one write in
each bank. The column of a member is its group's base column plus its
sequence number. The slot of a beat is 0 for an ``mfs`` beat and then
alternates per member.

A *band* k of a set is word k of every member. Member m of band k lies in
bank (B + m + k) mod 4, where B is the group's base column. Within one set
each bank holds exactly N words, one of each column.

``stage_write`` keeps, per group and slot, an 8-bit arrival count, and per
group and slot a complete bit that is set when the count reaches N and
cleared when ``read_sched`` releases the set. A beat for a slot whose
complete bit is set waits, unless that set is the plane set being read and
the member's last word of it has been read. The next set of a large group
therefore fills behind the reads, and only the beat that would complete it
waits for the release. Per member (by column) it keeps the slot toggle,
a bit that shows the member has been synchronized by an ``mfs`` beat, and
per slot and column a bit that shows the member has a beat in the slot's
incomplete set. Per group it keeps the ``mfs`` window and the join state of
Group enables in ``doc/interface.rst``: while a group joins, its ``mfs``
beats ignore what their members kept, and the join's first beat sees both
rows of the group as empty. The checks of ``doc/interface.rst``
decide between write, drop and wait.

For the read order, ``stage_write`` also keeps per group the 32-cycle step,
counted modulo 8, in which the group last opened a set (wrote the first beat
of a slot's set), behind a clock gate of its own. While ``bist_active`` is 1
every one of these gates is open and the steps clear, as the rows and member
bits do, so that no mode holds a gate's enable at 0. ``open_fast`` shows that
the new step is at most three after the kept one. Since steps count modulo
8 and whole, a group whose sets open more than 224 cycles apart can pass
for a fast one, and one whose sets open 97 to 127 cycles apart for a slow
one. At full rate sets open every 64 or 192 cycles, and the review found no
loss from either below it.

Read scheduling
~~~~~~~~~~~~~~~

``read_sched`` takes complete sets from ``stage_write`` and reads them on
port B of the four banks, one word per bank per cycle. Each bank
walks its own N words of the set in order of band, then column. Every bank
therefore finishes a set in exactly N cycles, for any N, so no read slot is
lost (DR-11). For a set of three members at base 0 this gives the tiles
{m0w0, m1w0, m2w0, m2w1}, {m2w2, m0w1, m1w1, m1w2} and {m1w3, m2w3, m0w2,
m0w3}, in the order of banks 0 to 3. The first 8 bytes of every set lie in its
first two tiles (DR-2).

A bank may not start band k+2 while any bank is still in band k, and a bank
waits while the buffer entry that its next word needs is still held by an
earlier band of the same column. Sets of at most ``SMALL_MAX`` (7) members go
to the small-set buffer instead of the band planes, and are read between the
tiles of a larger set as soon as they complete (DR-3), unless that set is
urgent (below), whose slot is due sooner than any small set's. A small set
waits for an urgent set for at most eight cycles, since two STS-3c groups can
keep an urgent set current almost all the time and the small set's own slot
then falls due. A plane set that can start or interrupt in a cycle goes before
a small set that could start in it, so a stream of small sets never keeps a
plane set in its queue. A small set starts
only with a free entry of the small-set buffer: a set of one or two members
takes a free short entry first, and any small set the first free whole
entry. A plane set starts only with a free plane slot of the corner turn,
which holds four. Complete sets wait in two queues, 32 small sets and
24 plane sets, and a completing beat waits while either queue is full.
The small queue keeps a copy of its oldest set in a register of its own,
and the plane queue is a shifting queue whose front place is the candidate,
so the read side never selects from the whole queue.

Plane sets are read in the order they complete, except for urgent and due
sets. ``stage_write`` reports the first beat of every set (``open_valid``,
``open_group``, ``open_slot``) one edge after its write, with ``open_fast``
where the group opened its previous set at most about 128 cycles before.
The group's set in the other slot is then due before the member's next beat
for that slot: about 64 cycles later for an STS-3c group at full rate, about
192 for an STS-1 group. When a group opens a set, its plane set of the other
slot, if queued, becomes due, and urgent as well if the group is fast. At the
next edge an urgent set moves to the front of the queue, ahead of every set
that is not urgent; while no urgent set is queued, a due set moves to the
front ahead of every set that is not marked. Among marked sets of one kind the
oldest goes first, and a set that has reached the front stays there until an
urgent set comes. With members spread over the row a set completes up to a
row after its first beat, so sets complete in another order than their slots
fall due, and the marks restore that order where it matters. A group's set is
marked only after its previous set was released, so the sets of one group
still start in sequence order. The current, following and interrupted sets
keep their marks too: taken from the queue front's bits at their start, or
set when their group opens its next set later. A set that starts in the cycle
of its group's open notice takes that notice too, since the queue place that
would have kept it leaves in that cycle.

A plane set that has started may still be set aside, as follows.

A plane set of another group is read at once, while no following set has
started, no set is interrupted, no bank waits and a plane slot of the corner
turn is free, in two cases: a set of at most half the current set's size while
the current set is in band 0 or 1, and an urgent set of any size until a bank
of the current set reaches band 3. An urgent set is never interrupted, and a
due set only by a short set that is due as well, and only until it has
resumed once. In band 3 the staging write
may already fill the current set's slot behind the reads, so the set is not
interrupted there. Every bank leaves the current set in the same cycle and
keeps its position, and the current set resumes from there when the
interrupting set retires. Only one set is interrupted at a time, and a
resumed set may be interrupted again by an urgent set, or by a short set if it
is not due. The interrupting set takes the current
sequence number and the interrupted set the next one, so every bank still
passes the sets in sequence order. The corner turn is told by
``rs_start_urgent`` beside the start, and finds the interrupted set as the
plane slot that holds the start's sequence number. It adds one to that slot's
sequence then, and holds its sampled position while ``rs_hold`` is asserted,
since the banks' positions belong to the interrupting set in that time.

Neither a small set nor an interrupting plane set starts before every bank has
passed members 0 to 7 of the current plane set's band 0, which are its
first two tiles. The later set's first word is then captured at least one
edge after the current set's first eight bytes can be chosen, so the
current set's first piece leaves first and its span is kept.

For the staging write, ``read_sched`` shows its current plane set
(``read_valid``, ``read_group``, ``read_slot``; the interrupting set while one is
read) and, per bank, ``read_done``: the sequence number below which every
member whose band 3 word that bank reads has been read. It is 0 while the
bank is in bands 0 to 2, and N once the bank has finished the set, while it
waits, or for the retiring set. These are registered one edge after the
read address, so a write that they allow reaches the macro at least one
edge after the macro sampled the member's last read. A retiring set is
shown as wholly read for one cycle, until its release has reached the
staging write.

Corner turn
~~~~~~~~~~~

Every staging word holds four bytes of one member, and the stream needs one
byte of every member in turn, so the words are held until their bytes are
due. The buffer is two band planes of 192 columns by 4 bytes (1,536 bytes),
indexed by column and chosen by band parity (DR-1). Because it is indexed by
column, sets of different groups share it without conflict.

Bands 2 and 3 of a plane set of at most ``SIDE_MAX`` (24) members go to two
side planes of 64 entries by 4 bytes instead, so such a set holds all four
bands of a column at once and a band is written again only four bands after
it was read. A side set takes one of four quarters when it starts: its
entries are its columns plus 16 times the quarter, modulo 64. ``read_sched``
gives it quarter 0 unless that meets a side set still held (in a plane slot,
or the current, following or interrupted set), and then the first quarter
that meets none, or quarter 0 where every quarter meets one. The quarter
goes to the corner turn with the start (``rs_start_quarter``) and with each
word (``rs_word_quarter``). Entries of different groups can still meet, and
the busy bits keep them apart as they do within one group: the later word
waits until the earlier one's byte 3 has left. A release range of a side
plane frees a word early only for a set of the same quarter.

The corner turn holds up to four plane sets in its plane slots, so a set
can be read while the three before it drain. A set that has been wholly
sampled stays so until it retires, however far the banks' sequence numbers
move on meanwhile. Its sequence number may then come round again, so only a
set still being read is taken as the interrupted one.

Sets of at most seven members use a separate small-set buffer of five
entries: three whole entries of seven beats and two short entries of two
beats for sets of one or two members (400 bytes in all). Within a small set
every byte has a fixed place, so a piece is a fixed permutation chosen by
(N, piece number). The permutation is decoded into one of its 28 options, and
the tile captured in the piece's cycle into a bypass bit per tile, a cycle
before the gather, so the gather starts from registers.

The drain takes one piece of up to 16 bytes of one group's stream per cycle.
A piece of a band-plane set is the tail of one lane region (byte b of members
x to N-1 of band k), the head of the next (byte b+1, or byte 0 of band k+1,
from member 0) and, when the head is the whole region, the third: the start
of the region after that, from member 0. A piece may be any length from 1
to 16 bytes.

Two gather streams serve it, one for each lane parity, and each is a window
of 16 columns with one plane (of the four) and one lane chosen per window. The tail's
window starts at column B + x and the head's at B. The third lies two lanes
after the tail, in the tail's parity. A piece reaches it only when the tail
and a whole region leave room in 16 bytes, so only in sets of 8 to 14
members, whose columns all lie in one window from B. Its members (0 to t-1, with t at most x) come before
the tail's first member, so the tail's window then starts at B, and its
classes below B + t read the third's plane and lane. The third takes a third
rotation of that window. No window depends on another, so the gather has no
combinational loop. The byte masks of the three parts, the third's classes,
plane and lane are registered with the decision.

A small set with a piece ready is served before every plane set but the one
that the first rule below puts first, because its entry is needed again
within a few cycles. Within each kind the drain serves
the oldest set with a byte ready. A set waits while an older set of its own
group is held, and a small set waiting so holds back no plane set.

Among the plane slots, in this order:

* while a bank waits for a busy entry (``rs_drain_wait``, registered in
  ``read_sched``), or once band 0 of the set is wholly sampled, a plane set
  of more than ``SIDE_MAX`` members that is still being read goes first with
  a whole piece, before small sets as well, because its next band can only
  be read once its own earlier band has left; while a bank waits, so does an
  older set of the same group that still holds those columns, since the set
  being read waits for it in any case. A set of at most ``SIDE_MAX`` members
  never waits for its own earlier band, so while it is read a wait is for
  side entries of older sets, and the rules below drain those first;
* otherwise, unless a small set goes, a plane set whose next piece is its
  last goes first, since that piece frees its slot and its last entries;
* otherwise a set that can give a whole piece (16 sampled bytes, or the rest
  of a wholly sampled set) goes before an older one that cannot. The front
  of a set that is being read gives only four bytes a cycle in lane 0, and
  the other slots' sampled bytes would otherwise wait behind it.

A set that interrupts another counts as older than every plane set of
another group that is held, so its band 0 leaves before its band 2 is due
and its slot frees as soon as its reads end. A held set of its own group
stays older, since the short set waits for it, and so does every set older
than such a set, which keeps the age order free of loops. Within each rule the oldest
set goes first, and a set that waits for an older set of its own group is
not preferred.

The word of the tile captured in the current cycle is taken from the capture
registers, not from the buffer, so the first piece is registered at edge 10.

Rotation and merge
~~~~~~~~~~~~~~~~~~

``rotate_merge`` rotates each piece behind the group's partial word (0 to 7
bytes and a count) and emits the whole words, at most two per cycle, with
the group's tag. The partial word is kept in the residue table, two
``sram_2p_256x32`` read together: word g holds group g's count in bits 2:0
of the first macro and its bytes in the rest. A residue-valid bit per group,
cleared by ``core_rst_n`` and by BIST, makes an unwritten entry count as
empty (DR-6).

The residue read for a piece is issued one cycle before the piece, from the
group that the drain has chosen. The result of each merge is written back
one cycle after it. The three most recent results are forwarded, matched by
group, so back-to-back pieces of one group and patterns such as A, B, A merge
in one cycle each. The count alone closes the loop from one cycle to the
next; the data flows forward.

Because a set is a multiple of 16 bytes, the partial word is empty at every
set boundary.

Page switch
~~~~~~~~~~~

The order table holds two pages of 128 words, each word two 16-bit entries
``{count, base}``. Port A serves ``order_lookup``; port B serves standby
writes and reads from the top, so configuration costs no throughput.

A page switch is applied to the whole slice at once, at a multiframe
boundary. ``lcas_seq`` arms it at the half-multiframe point. The first beat
of the slice's next multiframe waits until every complete set has been read,
incomplete sets are discarded, and the page flips. A column that moves from
one group to another is therefore never written while the other group still
needs it, and no group is ever split between two pages.

BIST
----

``mbist_engine`` in each slice runs March C- on the BIST ports of its seven
macros: ⇕(w0); ⇑(r0,w1); ⇑(r1,w0); ⇓(r0,w1); ⇓(r1,w0); ⇕(r0). A read and the
write that follows it use the two ports, so each element takes one cycle per
address. The compare reads the capture registers. Per background the 512-word
banks take 6 x 512 = 3,072 cycles plus the pipeline, and the two backgrounds
about 6,200 cycles. ``BIST_EN`` changes from a register in the engine with
every MEN and BIST_MEN at 0 for two cycles on either side.

Sizes and margins
-----------------

Slice size
   The first sizing of the slice, about 26,000 cells, was an estimate made
   before any RTL. The first syntheses at full size gave 76,758 cells with
   23,146 registers and 2.55 mm2 with the macros, and the slice's planned
   size was corrected from them to 80,000 cells. Sign-off's size ceiling is
   1.5 times the planned size, 120,000 cells. Nothing was padded or cut to
   meet either figure. The band and side planes, the small-set buffer and
   the arrival counts alone hold 22,656 flip-flops, and the two gather
   streams with their readiness logic are most of the rest. With the SRAM
   observation registers, the early slot write, the drain order and the
   interrupted plane set, the slice synthesized to 79,452 cells and 23,361
   registers (release 1.0). The release 1.1 path (third region, side planes,
   three plane slots, five small entries, eight-set plane queue) brings it
   to 95,620 cells and 27,322 registers (``runs/throughput.rst``, fourth
   attempt). The repairs after release 1.1 (queues of 32 small and 24 plane
   sets, the group join state) bring it to 103,833 cells and 28,663
   registers (``runs/repairs.rst``), the fourth plane slot and side
   planes of 64 entries to 113,111 cells and 30,930 registers
   (``runs/spread_members.rst``), and the urgent plane sets with their
   per-group steps and the side quarters to 118,173 cells and 31,540
   registers (``runs/read_order.rst``). With the due sets and their marks
   it synthesized to 117,472 cells and 31,570 registers
   (``runs/due_order.rst``; the logic synthesis's own choices move the
   count by several hundred cells), and with the small-set and resume rules
   to 118,060 cells and 31,575 registers (``runs/small_order.rst``), under
   the ceiling of 120,000.

Top size
   The top's own logic is planned at 20,000 cells, so its ceiling is
   30,000. It synthesizes to 16,119 cells with 4,533 registers after the
   repairs of ``runs/repairs.rst``, far under the ceiling.

Staging slots
   A member's beats alternate between two slots, so a set in one slot may
   be read while the next set of the group fills the other. The next beat
   for a slot comes two beats of that member later. With every member of a
   slice assigned, a member's beats arrive on average every 192 cycles for an
   STS-1 member and every 64 cycles for an STS-3c member, so the set must be
   read within about 128 cycles of its completion for the smallest and
   fastest groups. Two slots of 256 columns fill the 512 rows of a bank.

Arrival counts
   192 groups, two slots, 8 bits (a count reaches 192): 3,072 flip-flops.

Corner turn
   At 16 bytes per cycle there is no read slack, and lane 0 of a band can
   only leave as fast as its members are read, four per cycle. For N = 192
   the drain of band k ends 3N/16 + 2 cycles after its last read, while band
   k+2 reaches a column 2N/16 + 3m/16 cycles after band k has left it. Two
   planes of 192 columns by 4 bytes (12,288 flip-flops) therefore suffice
   for every N of 16 or more, with a busy bit per entry as the guard.

   For smaller N the drain of band k's lane 3 starts about N/4 + 2 + 2N/16
   cycles after band k's first read, and band k+2 is due N/2 cycles after
   it, so two planes hold only for N/8 of 2 or more. Side planes for bands 2
   and 3 put the next write of a column four bands after its read, 3N/8 - 2
   cycles of slack, enough for every plane set (N of 8 or more). With the
   rounding of pieces at band ends the back-end unit testbench still showed
   losses up to 22 members, so the side planes serve sets of up to 24
   members. Sets of other groups share the side entries, and with 32 entries
   adjacent STS-3c groups met on them in every round. The side planes hold
   64 entries (4,096 flip-flops and 128 busy bits), and a side set is moved
   by 16, 32 or 48 entries only where it meets a side set still held. With
   two offsets (0 and 32) three side groups of 11 to 24 members still met
   and the banks waited for side entries.

Throughput
   Beats arrive at one a cycle and the banks read one beat's worth a
   cycle, so a cycle in which the banks or the drain wait while a set is
   complete is lost for good, and a slice gives 16 bytes per cycle only if
   neither ever waits in steady state. Each bank reads exactly N words of
   a set, so the reads lose no slot for any N.

   A set of an STS-1 group completes at member N-1's beat, and member m's
   beat for the same slot comes 385 - N + m cycles later. Member m's last
   word is read about 3N/4 + m/4 + 4 cycles after the completing beat when
   the set is read at once, so with the early write the slot stops no
   member for any N up to 192. A release after the whole set needs N + 4
   cycles and would stop member 0 of a group of 191 or more for a cycle or
   two each round. An STS-3c group has 129 - N + m cycles instead, which
   holds for all 64 STS-3c members a slice can carry, again if the set is
   read at once. Small sets are read between the tiles of a longer set.
   Read in order, an STS-3c set of 8 or more members would wait for the
   plane set ahead of it, 111 cycles against about 117 behind a 90-member
   set cut by small tiles. The interruption reads a short set at once while
   the long set is in its first two bands, and an urgent set of any size
   until the long set reaches band 3, which covers three quarters of the
   long set's read time.

   These figures take each group's members in consecutive timeslots. The
   aligner may place them anywhere in the row, and then a set completes up
   to a whole row after its first beat, so the sets of many groups complete
   together at scattered times and wait to be read. With members at random
   timeslots (groups of 2 to 12 members filling the slice), up to 27 small
   and 17 plane sets waited at once in the back-end unit testbench, and the
   queues hold 32 and 24. With 16 small sets, mixes of groups of 2 to 7
   members gave 13.4 to 15.8 bytes per cycle, and with 12 plane sets, mixes
   of groups of 8 and 10 gave 13.2 to 15.2 (``runs/repairs.rst``).

   A scattered STS-1 set can also be queued ahead of an STS-3c set that
   completes after it, and read in completion order the STS-3c set then
   waited behind sets whose slots are due a row later. STS-1 members at
   random timeslots beside STS-3c groups of 3 and 11 members gave 13.46 to
   16.00 bytes per cycle over 120 draws, 36 of them short. The urgent sets
   of the read scheduling above read such a set first once its group opens
   the next set, with about 64 cycles left, and all 120 draws give 16.00.
   Making every group's sets urgent, STS-1 groups too, gave 13.54 at worst,
   since STS-1 sets with a row left then went ahead of STS-3c sets. Due
   sets, behind urgent ones, restore for STS-1 groups the order in which
   their slots fall due: with only STS-1 groups at random timeslots every
   set completes near the row's end, and in completion order a set whose
   member opens the row early was read last (14.26 for an 82-member group
   beside seven side sets, 16.00 in due order). STS-3c members at random
   STS-3 positions leave a set about 65 cycles between its completion and
   its first member's next beat; an urgent set that may not interrupt the
   set being read then misses it (12.88 for ``75@0,39t@75``, 16.00 now).

   Scattered members also order the reads badly for the corner turn: a long
   set completes last and is read just before the shorter sets of the next
   round. Its last band drains about 3N/16 cycles after its reads end, and
   with three plane slots two short sets then filled the slots and the
   banks waited. A fourth slot lets the reads run one set further. A set of
   more than 24 members read behind such a set would also wait for its own
   band 0, held behind the older sets' drain, so it drains first once its
   band 0 is sampled. Before that rule a fourth slot gave nothing, since the
   waits moved from the slots to the band planes (``runs/spread_members.rst``).

   The drain gives 16 bytes a cycle whenever 16 sampled bytes of one set
   are there, since a piece takes up to three lane regions and a plane set
   has at least eight members. With the side planes no plane set of 8 to 24
   members waits for its own earlier band. A set behind a long one would
   wait for the long set's last band, about 3N/16 cycles of it, if the
   drain kept to the older set, so a whole piece of the younger set goes
   first while its reads wait.

   A small entry frees when its set's last piece is chosen, 2 to 4 cycles
   after its last tile (4 for N of 6 and 7). After a set of six or seven,
   sets of one or two members take one or two tiles each, so up to four of
   them can start before the large entry frees. Three whole entries and two
   short ones cover every run of small sets of up to five sets that the
   back-end unit testbench tried (all 3,501 patterns, ``runs/throughput.rst``).

   In the back-end unit testbench the slice gives 16 bytes per cycle for
   every group size from 1 to 192 repeated, for every run of small sets
   tried, for all twelve slices of the sink bench's runs, for the STS-3c
   patterns of ``runs/repairs.rst``, for the scattered mixes of equal and
   unequal STS-1 groups and for STS-3c members at adjacent and at scattered
   STS-3 positions beside them. Of the 508 cases of its table, 18 fall
   short. Two mixes of STS-3c groups of 27 and 37 members at adjacent
   positions give 15.99, a cycle lost now and then, not traced. In a
   random mix with members at random timeslots (14.78) a due STS-1 set of
   91 members is interrupted by an urgent STS-3c set and read too late in
   band 3 for its first member's next beat. Small sets beside two STS-3c
   groups (15.67, 15.75) and one STS-3c group among 20 or more small groups
   (15.52) still lose a few cycles, and so do STS-3c groups of 26 to 56
   members beside small groups (14.78 to 14.93). A 112-member STS-1 group
   beside groups of 9 to 21 members gives 14.55: held behind the long set
   once it has resumed, three side sets reach the plane slots together,
   and the side entries of the two older ones hold the third's band 2
   while the drain empties them. The review of the small-set order
   (``doc/design_review.rst``, SO-1 to SO-5) found the rest: small sets let
   into a long urgent STS-3c set after their eight cycles, a resumed due
   set that short sets may no longer cut, and, worst, a small STS-3c set
   behind up to 12 STS-1 small sets while plane sets go first (12.93 in
   the table, 12.71 in a paced run). About 5% of mixes with members at
   random timeslots fall short. ``runs/small_order.rst`` gives the
   measured figures, and ``signoff/pending`` the goal.

Small-set buffer
   A set of N members needs all 4N of its words before its last byte
   leaves, and for N of 7 or less two bands of one column are held at once.
   Three entries of seven whole beats and two of two beats (3,200
   flip-flops) let one small set be read while those before it drain.

Residue forwarding depth
   A piece registered at edge N had its residue read at edge N-1, and the
   captured entry is merged in the cycle after edge N. The result is
   registered at edge N+1 and written to the table at edge N+2, while the
   merged words go straight into the slice east register at edge N+1. The
   pieces registered at edges N-1 and N-2 are written after the read of
   piece N, and the piece registered at N-3 is written at the very edge of
   that read, which the macro does not resolve. The three most recent
   results are therefore forwarded, matched by group one cycle ahead of the
   merge. Piece N-4 is written at edge N-2 and is read from the table.

Span
   The pipeline table above has no spare stage: the completing beat is taken
   at edge 1, and the first word reaches the deframer at edge 13.

BIST cycles
   March C- has six elements. With a read and the write that follows it on
   two ports, each element takes one cycle per address: 6 x 512 = 3,072
   cycles per background on the staging banks, 6,144 for both, plus two
   cycles either side of each ``BIST_EN`` change, the quiesce and the
   compare pipeline. The run fits 12,000 cycles with room for the quiesce
   of a full east buffer.

Scan chains
   The first synthesis gave 23,177 flip-flops per slice, more than the
   plan's 19,000. Fifteen chains of at most 1,700 take 25,500, so each holds
   about 1,550 with room for growth. The eight observation flip-flops of
   each SRAM's inputs (``doc/test.rst``) add 56. The release 1.1 path brings
   the slice to 27,322, more than sixteen chains take (27,200), so each
   slice has seventeen chains. The repairs after release 1.1 bring it to
   28,663, and the fourth plane slot and wider side planes to 30,930, more
   than eighteen chains take (30,600), so each slice has nineteen chains.
   The urgent plane sets bring it to 31,540, about 1,660 a chain, within
   the 32,300 that nineteen chains take. The top's own flip-flops (stations, buffers, relays,
   register block, sequencers; 4,533) take four chains, one of them
   starting on ``pclk``. The top's scan ports carry 4 x 19 + 4 = 80
   chains.

Outline
   The slice core is fixed at 4188.48 x 1168.02 um, from the routed slice of
   the first full pass at 64% utilization and a die 1.1 times as tall as
   wide; ``doc/budgets.rst`` derives it. The slices are stacked with plain
   channels of 20 um, 22.68 um on the row grid. The die-area goals follow
   from the outline: at most 4,967,000 um2 for the slice (die 4198.08 x
   1183.14 um) and 24,300,000 um2 for the block (die 4698.7 x 5171.0 um).
   The whole sign-off runs of commit 8e632d0 give 4,966,916 and
   24,297,269 um2. The outline stands for release 1.1, and the routed
   slice comes to 74.4% in it (``make check-floorplan`` on a build of
   commit b53f22c), above the floorplan check's window of 58 to 70%. That
   slice routes with no violation and meets its timing, and the figure
   stands in ``signoff/pending``.

RTL freeze
----------

The RTL was frozen after the first full pass, at the RTL of commit ce57481.
The first full pass took both levels to GDS and whole sign-off runs, and none
of its reports asked for an RTL change. The throughput goal of 16 bytes per cycle for every mix is still
missed (``signoff/pending``). A later change to ``rtl/`` needs a reason from a
report, a review or a failing test, and is recorded in ``runs/``.

Two such changes have been made since. The SRAM wrappers gained observation
registers for the macros' functional inputs, for the review finding SR-6.
It leaves the mission and BIST logic as it was (``runs/macro_observe.rst``).
For the throughput goal, the read scheduler, the corner turn and the staging
write gained the interrupted plane set, the drain order and the early slot
write described above (``runs/throughput.rst``, third attempt), reviewed as
the plan was (``doc/design_review.rst``, IR-1 to IR-5). For release 1.1 they
gained the third region of a piece, a third small entry, an eight-set plane
queue and the decoded small-set selects described above (``runs/throughput.rst``,
fourth attempt), reviewed again (``doc/design_review.rst``, TR rows).
