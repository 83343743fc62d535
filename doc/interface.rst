Interfaces of the VCAT sink reassembler
=======================================

The block ``vcat_sink`` reassembles the byte-interleaved payload of virtually
concatenated groups. Four identical slices (``u_slice0`` to ``u_slice3``) each
take the beats of one OC-192 of groomed payload from the differential-delay
aligner and deliver group-tagged 64-bit words to the GFP deframers. Everything
seen at the ports and registers is specified here, so that the block can be
verified from this page alone.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``core_clk``
     - in
     - core clock, 127.5 MHz (7.843 ns); slices, stations, sequencers
   * - ``pclk``
     - in
     - APB clock, 50 MHz (20 ns), asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - core reset, active low, asserted asynchronously, released on
       ``core_clk`` through a synchronizer
   * - ``presetn``
     - in
     - APB reset, active low, asserted asynchronously, released on ``pclk``
       through a synchronizer

Each reset must be held low for at least 200 ns (10 ``pclk`` cycles, 26
``core_clk`` cycles) with both clocks running. That covers the two-stage
release synchronizer of each domain and the synchronizer through which the
other domain learns of the reset. Either reset may be asserted at any time,
alone or together with the other, and each reset alone leaves the other
domain working.

A core reset alone (``core_rst_n`` low, ``presetn`` high):

* clears the slices, the west stations, the east buffers, ``lcas_seq``,
  ``bist_seq`` and ``frame_timing``. Beats and words in flight are lost,
  and ``DROP_COUNT`` and ``DISCARD_COUNT`` are cleared.
* drops a pending page switch (``lcas_busy`` falls). The request must be
  written again after the reset.
* disables every group in every slice and makes page 0 the active page.
  The order tables keep their contents, but the first beat of a group is
  never accepted before software enables the group again.
* holds ``al*_ready`` and ``df*_valid`` low from the first edge of the reset
  until two ``core_clk`` edges after its release.
* leaves the APB register block running. The block sees the core reset
  through a two-stage synchronizer on ``pclk``, from the second ``pclk``
  edge after ``core_rst_n`` falls to the fourth edge after it rises. In that
  time an APB access to a register of the core domain (marked *core* below)
  completes at once with PSLVERR and has no effect, and
  ``STATUS.core_reset`` reads 1. An access that was waiting for the core
  domain when the block saw the reset completes with PSLVERR. The core
  domain may already have done it: an ``ORDER`` write may then be in the
  table, which keeps its contents, so software writes it again after the
  reset. An access that the core domain answered before the block saw the
  reset completes without error. A write of 1 to ``LCAS_CTRL`` or
  ``BIST_CTRL`` bit 0 in the two edges before the block saw the reset is
  answered without error, and the reset drops its request. BIST results are
  cleared; ``bist_done`` and ``bist_fail`` fall by the third ``pclk`` edge.

An APB reset alone (``presetn`` low, ``core_rst_n`` high):

* clears the APB register block, its handshakes and the ``bist_done`` and
  ``bist_fail`` outputs. ``apb_pready`` is low while ``presetn`` is low.
* leaves traffic running. A configuration access that the core domain had
  already taken completes there, whole: the reset does not clear the
  command that the core domain reads. The group enables, the order tables and any
  page switch or BIST run already under way are not affected.

The first APB access after the release of ``presetn`` may start on the first
``pclk`` edge at which ``presetn`` is high; it is answered once the release has
passed the synchronizer (``apb_pready`` stays low until then). The first beat
after the release of ``core_rst_n`` is accepted no earlier than the second
``core_clk`` edge after the release; ``al*_ready`` shows when.

Aligner beats (west edge)
-------------------------

One interface per slice, with prefix ``al0_`` to ``al3_``. A beat is
transferred at a rising edge of ``core_clk`` where ``valid`` and ``ready`` are
both high. ``valid`` must not wait for ``ready``; once ``valid`` is high, it
and the beat stay unchanged until the beat is transferred.

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - description
   * - ``alN_valid``
     - in
     - a beat is offered
   * - ``alN_ready``
     - out
     - the slice accepts a beat
   * - ``alN_data[127:0]``
     - in
     - 16 consecutive bytes of one member; byte j of the beat is
       ``data[8j+7:8j]``, byte 0 first in the member's stream
   * - ``alN_group[7:0]``
     - in
     - group number, 0 to 191
   * - ``alN_seq[7:0]``
     - in
     - sequence number of the member in its group, 0 to N-1
   * - ``alN_mfs``
     - in
     - the beat is the member's first beat of a multiframe

Contract of the aligner, per slice:

* Each member's beats arrive in the order of its stream.
* A member never leads another member of its group by two or more beats.
* Every beat of one multiframe is sent before any beat of the next, and
  every member of a group sends its ``mfs`` beat as the same column set.
* A multiframe may end early only when a page switch follows before the
  beats of the next multiframe. The switch discards the incomplete sets.

A *column set* of a group of N members is one beat of every member, taken as
the k-th beat of each member counted from the same ``mfs`` beat. Its 16N
bytes enter the group's stream in the byte-interleaved order: byte j of the
member with sequence number 0, byte j of member 1, and so on to member N-1,
for j from 0 to 15. A set is complete when its last beat has been accepted.

A beat is accepted and dropped, and counted in ``DROP_COUNT``, when:

* its group is disabled, or its group's entry in the active page has a member
  count of 0 or more than 192, or its sequence number is not below the count;
* its group has not yet joined after its enable (see Group enables);
* the slice already holds a beat of the same member for the incomplete set
  that the beat would join (the member is two beats ahead, which breaks the
  contract).

A beat that would go into a staging slot whose complete set has not yet been
read waits, with ``ready`` low, until its member's words of that set have
been read. A beat that would complete the next set in that slot waits until
the whole set has been read. The slice never deadlocks on a beat that breaks
the contract.

Deframer words (east edge)
--------------------------

One interface per slice, prefix ``df0_`` to ``df3_``, with two word lanes.
A transfer happens at a rising edge of ``core_clk`` where ``df*_ready`` is
high and ``df*_valid`` is not 0; each lane whose valid bit is set carries one
word. Once ``df*_valid`` is not 0, the valid bits and the lanes hold their
values until the deframer takes them.

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - description
   * - ``dfN_valid[1:0]``
     - out
     - bit 0: lane 0 holds a word; bit 1: lane 1 holds a word. Bit 1 is set
       only with bit 0.
   * - ``dfN_ready``
     - in
     - the deframer takes the words offered
   * - ``dfN_data0[63:0]``, ``dfN_data1[63:0]``
     - out
     - eight consecutive bytes of a group's stream; byte i of the word is
       ``data[8i+7:8i]``, byte 0 first
   * - ``dfN_group0[7:0]``, ``dfN_group1[7:0]``
     - out
     - group of lane 0 and of lane 1

The stream of each group is delivered as consecutive 64-bit words, in
stream order. When both lanes carry the same group, lane 0 comes first. The
order of words of different groups is free. Because a set is always a
multiple of 16 bytes, a word never straddles two sets.

Latency and throughput
----------------------

* Span: when a beat that completes a set is transferred at edge t, no other
  set is ahead of it and none completes before its first word is offered,
  that word is offered on the east port at edge t+13 at the latest, whatever
  ``df*_ready`` does meanwhile, and a deframer that is ready at that edge
  takes it then. A ``GROUP_EN`` write to the slice in that time adds one
  cycle. A set completed by a beat that waits for a page switch has no such
  bound.
* Throughput: with every member of a slice assigned, an even number of beats
  per member in each multiframe, the aligner always valid and the deframer
  always ready, each slice accepts 16 bytes (one beat) per cycle in steady
  state for most group mixes, including mixes whose members sit anywhere in
  the row. Some mixes fall short: 18 of the 508 mixes of the back-end unit
  testbench's table and about 5% of mixes with members at random
  timeslots, 12.71 bytes per cycle at worst, for many small STS-1 groups
  beside small and mid-size STS-3c groups (the integration notes, Open
  items).

Frame timing (west edge)
------------------------

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - description
   * - ``fp_frame``
     - in
     - one-cycle pulse at each frame start
   * - ``fp_mframe``
     - in
     - one-cycle pulse at each multiframe start, together with ``fp_frame``

The number of frames per multiframe must be constant and at least 2. The
block measures it, and no slice logic depends on it. A page switch is armed
at the start of frame floor(F/2), counting the frame of ``fp_mframe`` as
frame 0, where F is the number of frames in the previous multiframe.
The aligner's ``mfs`` beats of every slice must arrive within a quarter of a
multiframe of the ``fp_mframe`` pulse. A beat reaches the order lookup a few cycles after its
transfer unless the slice waits for a staging slot or the deframer holds
``ready`` low; the multiframe must be long enough that no beat is held that way
for a quarter of a multiframe, or an ``mfs`` beat taken before the arm could
switch the slice one multiframe early.

APB slave (north edge)
----------------------

APB4, 32-bit data, 12-bit byte address, on ``pclk``. ``apb_pprot`` is not
used. Accesses must be word aligned (``paddr[1:0]`` = 0). Registers of the
APB domain answer with no wait state. Registers marked *core* are in the core
domain and answer after a request and acknowledge handshake, with
``apb_pready`` low for 4 to 12 ``pclk`` cycles. An address that is not
listed answers with PSLVERR, reads 0 and has no effect. Reserved bits read 0.
A write to a read-only register is ignored without error, and a write-only
register reads 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - description
   * - 0x000
     - ``ID``
     - RO
     - 0x5643_0100
   * - 0x008
     - ``STATUS``
     - RO
     - bit 0 ``lcas_busy``; bit 1 ``bist_busy``; bit 2 ``bist_done``;
       bit 3 ``bist_fail``; bit 4 ``core_reset`` (the core domain is in reset)
   * - 0x010
     - ``LCAS_CTRL``
     - WO
     - writing 1 to bit 0 with ``pstrb[0]`` set requests a page switch in
       all four slices
   * - 0x014
     - ``LCAS_STATUS``
     - RO
     - bit 0 ``busy``; bits 7:4 the active page of slices 0 to 3
   * - 0x020
     - ``BIST_CTRL``
     - WO
     - writing 1 to bit 0 with ``pstrb[0]`` set starts BIST on all 28
       macros
   * - 0x024
     - ``BIST_STATUS``
     - RO
     - bit 0 ``busy``; bit 1 ``done``; bit 2 ``fail``
   * - 0x028
     - ``BIST_RESULT``
     - RO
     - bit 7s+m set: macro m of slice s failed (m: 0 order table, 1 to 4
       staging banks 0 to 3, 5 and 6 residue 0 and 1)
   * - 0x02C
     - ``BIST_CYCLES``
     - RO
     - ``core_clk`` cycles of the last BIST run, from the request reaching
       the core domain (quiesce included) to done; 16 bits, saturating
   * - 0x100 + 0x40s + 4i
     - ``GROUP_EN`` i of slice s, i = 0 to 5
     - RW, *core*
     - bit b enables group 32i+b. Honors ``pstrb``.
   * - 0x120 + 0x40s
     - ``DROP_COUNT`` of slice s
     - RW, *core*
     - beats dropped, saturating at 0xFFFF_FFFF; any write clears it
   * - 0x124 + 0x40s
     - ``DISCARD_COUNT`` of slice s
     - RW, *core*
     - incomplete sets discarded at a page switch, saturating; any write
       clears it
   * - 0x800 + 0x200s + 4w
     - ``ORDER`` word w of slice s, w = 0 to 127
     - RW, *core*
     - standby page of the order table. Bits 15:0 hold group 2w and bits
       31:16 group 2w+1. An entry is ``{count[15:8], base[7:0]}``: the
       member count N and the staging column of member 0. base + N must
       not exceed 256. Each ``pstrb`` bit writes its byte, so ``pstrb[1:0]``
       write the first entry and ``pstrb[3:2]`` the second.

In ``STATUS`` and ``BIST_STATUS`` the done and fail bits return the values
of the ``bist_done`` and ``bist_fail`` ports in the access's setup phase.

``GROUP_EN`` and ``ORDER`` write only the bytes whose ``pstrb`` bit is set.
``LCAS_CTRL`` and ``BIST_CTRL`` act on bit 0 only when ``pstrb[0]`` is set.
Any write to ``DROP_COUNT`` or ``DISCARD_COUNT`` clears it, whatever
``pstrb`` holds. The other registers are read-only.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - request
     - while
     - outcome
   * - write to ``ORDER``
     - a page switch is pending (``lcas_busy``)
     - PSLVERR, no write
   * - write of 1 to ``LCAS_CTRL`` bit 0, ``pstrb[0]`` set
     - a page switch is pending, or BIST is busy
     - PSLVERR, no new request
   * - write of 1 to ``BIST_CTRL`` bit 0, ``pstrb[0]`` set
     - BIST is busy, or a page switch is pending
     - PSLVERR, no new run
   * - write of 0 to ``LCAS_CTRL`` bit 0 or ``BIST_CTRL`` bit 0, or with
       ``pstrb[0]`` clear
     - the core domain is out of reset
     - no request, no error
   * - any access to ``ORDER``, ``GROUP_EN``, ``DROP_COUNT``, ``DISCARD_COUNT``
     - BIST is busy
     - PSLVERR, no effect
   * - any *core* access, any write to ``LCAS_CTRL`` or ``BIST_CTRL``
     - the block sees the core domain in reset (``STATUS.core_reset``)
     - PSLVERR, no effect
   * - read of ``ORDER``
     - a page switch is pending
     - the standby page as written, no error
   * - write to ``GROUP_EN``
     - traffic for that group
     - takes effect between two beats, in the order in which the beats reach
       the order lookup (see Group enables). A beat already transferred that
       waits in the slice, for a staging slot or while the deframer holds
       ``ready`` low, is judged after the write.
   * - beat for a slot whose complete set is being read
     - 
     - waits on ``ready`` until its member's words of that set have been read, or the whole set
       if the beat would complete the next one
   * - two pieces of one group in consecutive cycles
     - 
     - both are merged in order, with no gap

Group enables
~~~~~~~~~~~~~

Writing 1 to a ``GROUP_EN`` bit that was 0 enables the group. In the same
cycle the slice forgets every beat that it holds of the group's incomplete
sets. The group joins at a multiframe boundary, with all its members in the
same multiframe:

* If an ``mfs`` beat of the group has reached the order lookup since the
  group's last beat without ``mfs`` and since the last half-multiframe point,
  the group's multiframe is under way. The group joins at the next
  multiframe.
* Otherwise the group joins at the multiframe whose ``mfs`` beats come next.

Every member is admitted from its ``mfs`` beat of that multiframe, whatever
the slice kept of its earlier beats. The group's beats before it are
dropped and counted in ``DROP_COUNT``. Sets of the group that were complete
before the enable are delivered first. Writing 0 disables the group at
once: later beats are dropped and counted, and complete sets are still
delivered. Each write of 1 to a bit that was 0 starts the join again,
however many enables and disables came before it.

The rule needs a half-multiframe point between two ``mfs`` column sets of
the group. The first half point comes in the second multiframe after a core
reset, and none comes without ``fp_mframe`` pulses. Until then a group with
one beat per member in a multiframe, whose every beat carries ``mfs``, keeps
its window open and joins only after a half point.

Page switch
~~~~~~~~~~~

Software writes the standby page, then writes ``LCAS_CTRL``. The request is
armed at the next half-multiframe point and reaches the four slices in the
same cycle. Each slice then switches as a whole on the first beat of the
next multiframe (an ``mfs`` beat): ``ready`` stays low until every complete
set has been read; incomplete sets are discarded and counted in
``DISCARD_COUNT``; then the standby page becomes active, and that beat and
all later ones use it. A slice that receives no beat switches at the second
``fp_mframe`` pulse after arming. ``lcas_busy`` stays high from the request
until all four slices have switched: at most two and a half multiframes, plus
the time to read the complete sets and 200 cycles to count the discarded
ones. After a core reset the
half-multiframe point is known only once one whole multiframe has been
measured, so a request in the first multiframe after the reset is armed in
the second.

In one page, the columns of the groups that are enabled, or that still have
complete sets to deliver, must be distinct modulo 192, because the
corner-turn buffer and the per-member state are indexed by column modulo 192.
Two pages may place a group differently.

BIST
~~~~

Writing ``BIST_CTRL`` starts a run. The block stops accepting beats
(``al*_ready`` low), waits until every beat it holds has left through the
east ports, and then runs March C- on all 28 macros in parallel, with two
data backgrounds: 0x0000_0000 written on port A and read on port B, then
0x5555_5555 written on port B and read on port A. ``BIST_RESULT`` holds one
fail bit per macro. ``bist_fail`` is set before ``bist_done`` rises, so a read
that sees done also sees the result. The run takes at most 12,000
``core_clk`` cycles. Afterwards every group of every slice is disabled, and
beats are accepted again (and dropped) until software enables groups. The
order tables must be written again before use, because the run overwrites
them. ``DROP_COUNT`` and ``DISCARD_COUNT`` keep their values. ``BIST_STATUS.busy``
falls about 16 ``core_clk`` cycles after done. After an APB reset
``bist_done`` and ``bist_fail`` stay low until the run under way, or the next
one, ends, while ``BIST_RESULT`` still reads the last result.

Scan and test
-------------

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - description
   * - ``test_mode``
     - in
     - 0 in mission mode; 1 for scan test
   * - ``scan_en``
     - in
     - 1 shifts the chains; 0 captures
   * - ``scan_in[79:0]``
     - in
     - chain inputs: bits 19s to 19s+18 for slice s, bits 76 to 79 for the top
   * - ``scan_out[79:0]``
     - out
     - chain outputs, as ``scan_in``
   * - ``bist_done``, ``bist_fail``
     - out
     - BIST status, on ``pclk``

In mission mode ``test_mode`` and ``scan_en`` are 0. The chains, their lengths
and order are given in the test description, ``doc/test.rst``.
