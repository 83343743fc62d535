RTL repairs after release 1.1
=============================

Verification of release 1.1 (commit 6818f69) found eight faults in the RTL, and two entries of the
top's sign-off configuration were wider than their reasons. Each fault below gives its cause, the
mend, the unit test that failed on the RTL before the mend and the figures after it. The tests are
in the unit testbenches, since the sink bench is locked. The locked sink bench passes at both levels
on the repaired RTL (``signoff run --only bench``, 15 runs at the slice and 16 at the top), with
16.0 bytes per cycle for every slice of every run and 6,222 cycles of BIST.

Before and after were run from the same testbench: the new unit tests on the RTL of commit 2f55b34
(a work tree of that commit, with the testbench's connection of the new slice input left out), and
on the repaired RTL.

Group enables
-------------

**An enable inside a group's mfs column set.** Admission was per member. ``stage_write`` marked a
member synchronized at its own next ``mfs`` beat, so an enable written after members 0 and 1 of a
group had sent their ``mfs`` beats admitted members 2 and 3 in that multiframe and members 0 and 1
in the next, and every later set paired beats of two multiframes.

**Enable, disable, enable with no beat written.** A one-bit epoch per group flipped at each enable,
and a member counted as synchronized while its stored epoch matched. Two enables with no write of
the member brought the epoch back, so stale slot and generation state judged every beat held.

Mend (commit 5da0f02): the epoch is gone. Each group has an ``mfs`` window, set by any of its
``mfs`` beats and closed by its next beat without ``mfs`` or by the half-multiframe point. Each
enable restarts the group's join: inside the window every beat is dropped until the window closes,
then the group joins at its next ``mfs`` beats, which are admitted whatever their members kept,
until the window closes again. Within the aligner contract no member sends its second beat of a
multiframe before every member has sent its ``mfs`` beat, so the window covers the group's whole
``mfs`` column set. The half point reaches each slice as a new input, ``mframe_half``, through the
slice relays at the depth of ``mframe`` and ``lcas_arm``.

Test: ``make -C tests/units/front_end stage_write``, new sections LATE ENABLE (groups of four members
with two beats and with one beat per member a multiframe) and ENABLES WITHOUT A WRITE (one enable,
then three). Before, 21 checks failed, among them::

  FAIL staging data group 60 set 0 member 2 at 26935
  FAIL late enable drops the partial multiframe at 27180
  FAIL no drops after an enable that saw no write at 30070
  FAIL group 62: 4 sets sent, 2 read
  FAIL group 63: 6 sets sent, 4 read

After, 1,213 to 1,226 checks pass at each of four seeds, none fails.

The review of the mend (``doc/design_review.rst``, RV-1) found that a half point falling between a
group's ``mfs`` beats, as with a multiframe of one frame or a change in its length, let part of a set
join; the members before the half point kept their old generation, and the group dropped every
later beat as held. Second mend (commit after e700931, with this record): the join's first beat
sees both rows of the group as empty, and a join whose ``mfs`` set is still incomplete at the
group's next beat without ``mfs`` is let go, so the group joins at the next multiframe. A first
version also let a join go at a half point with its set incomplete. The sink bench failed with it
in 8 of 15 runs at the slice (words of wrong data, for example slice 1 group 106 in
``test=workload,seed=1``, near core edge 1,900): the bench's frame pulses run at their own
period, so its half points can fall inside a group's ``mfs`` set while it is still legitimately
filling. That check was taken out, the bench then passed again, and a group with one beat per member a multiframe, which sends no beat without ``mfs``,
is left as Group enables states. The section HALF POINT INSIDE THE MFS SET of the same testbench failed on the RTL
of commit e700931::

  FAIL set of group 60 number 4 presented as count 4 base 40 at 31375
  FAIL staging data group 60 set 4 member 0 at 31415
  FAIL a join cut by the half point drops the rest of its multiframe at 31920
  FAIL a join cut by the half point delivers the next multiframe at 31920
  FAIL single beats before a half point are dropped at 32710

and passes after (1,245 to 1,255 checks at four seeds).

The APB block and the core reset
--------------------------------

**The core reset's view as data.** ``u_core_rst_view``, a ``cell_rst_sync`` on ``pclk``, asserted
at once and fed the state machine, the request, the answer and the BIST ports of ``apb_regs``. A
reset inside a ``pclk`` edge's aperture could end an access with PSLVERR and leave ``cfg_req``
high, which nothing outside state CORE cleared. The bridge then did the refused write when the core
left reset and held its acknowledge, and every later core access waited.

**The APB reset under the bridge's capture.** The command words were reset by ``presetn`` while the
core bridge could capture them, so a capture in the reset's aperture could mix old words and zeros.

**The bridge's read word** was cleared by the core reset while the APB side could take it, the same
pattern in the other direction.

**Byte lane 0.** ``LCAS_CTRL`` and ``BIST_CTRL`` decoded ``pwdata[0]`` without ``pstrb[0]``.

Mend (commit a3488ab): ``apb_regs`` uses the core reset only through a ``cell_sync`` of its own
(``u_core_running_sync``). That commit fed the port to it directly, which left the synchronizer's
first stage with no timed path from the unclocked port: flat timing of the new layout listed its D
pin as an unconstrained endpoint in every mode. The view came back (commit after feca306) as the
synchronizer's only source, so the synchronizer samples a ``pclk`` register. The status synchronizers have no reset, since a
core reset clears their sources. A core reset drops ``cfg_req`` in every state. The command words
and the bridge's read word have no reset and load only with their request or acknowledge. Bit 0 of
both control registers acts only with ``pstrb[0]``. We looked for the same pattern elsewhere: the
other users of an asynchronously asserted reset are the release synchronizers and the registers of
their own domain.

Test: ``make -C tests/units/top apb``, new tasks ``test_strobes``, ``test_reset_aperture`` (a core
reset 50 ps before a ``pclk`` edge, after which no APB register may move at that edge or the next),
``test_request_skew`` (the reset reaches the request one edge after the state), ``test_read_under_reset``
and ``test_apb_reset_capture`` (an APB reset at eight points of the bridge's capture). Before, with
``test_strobes`` first and then without it so that the others ran from a clean state::

  control writes without byte lane 0
  read 008: 00000002 err 0, expected 00000000 err 0
  a core reset 0.05 ns before a pclk edge changed APB registers 0052bbf0fc41 to 018000000002 at edge 1
  cfg_req still high 5 pclk edges into a core reset      (and on to 16)
  core access after the core reset never answered
  the write refused by the core reset was done after it
  bridge sent slices 0001 write 0 word 00 data 00000000 strobes 0000, launched slice 2 word 62 data 14f23a97

``test_read_under_reset`` passed before too: zero-delay simulation cannot show that aperture, and
the mend of the read word rests on the structure and on the crossing check. After, all eight seeds
pass.

BIST
----

**BIST_EN with the enables.** ``mbist_engine`` cleared ``bist_en`` with the same core reset as the
BIST enables, so a reset during March C- moved BIST_EN in the cycle the enables fell. Mend (commit
25304fa): ``bist_en`` and a three-cycle history of the idle state have no reset, and BIST_EN falls
after four cycles in idle. Test: ``make -C tests/units/top mbist`` checks the macro pins during
resets and resets the engine at eleven points of a run. Before, with the testbench of commit
25304fa on the RTL of commit 792efc0::

  core reset 6 cycles into the run: BIST_EN 0, done 0, fail 0000000 at the release
  tb_mbist_engine.g_residue[0].u_check: a memory enable is high within two cycles of a BIST_EN change

After, it passes, with at least four idle edges before each BIST_EN change and six after.

**BIST_CYCLES wrapped.** ``bist_seq`` added the tail of four cycles after the count had saturated,
so a run of 65,536 cycles or more read 0 to 3. Mend (commit a234daa): the sum is one bit wider and
saturates. Test: ``make -C tests/units/top bist_seq`` runs lengths of 65,534 to 65,539 cycles and a
quiesce held for 70,000. Before (the same way)::

  run of 65536 cycles: done 65536 cycles after the request, BIST_CYCLES 0x0000
  run of 65536 cycles: BIST_CYCLES 0x0000, expected 0xffff

After, every run of 65,535 cycles or more reads 0xFFFF, the run held for 70,000 cycles
included.

Throughput with scattered members
---------------------------------

The back-end unit testbench's table gained nine full mixes with each group's members at random
timeslots of the row (three draws each), two STS-3c mixes and sixteen random mixes whose STS-3c
groups have at least eight members (commit 2f55b34). On the release 1.1 RTL the scattered mixes gave
10.42 to 13.59 bytes per cycle: a set completes up to a row after its first beat, many groups' sets
complete together, and completing beats waited for a place in the queues of 4 small and 8 plane
sets.

Mend (commit e700931): the queues hold 32 small and 24 plane sets, each with a register copy of its
oldest set. In the table the queues peak at 27 and 17. Two smaller trials show that both depths are
needed:

.. list-table:: Scattered mixes, bytes per cycle
   :header-rows: 1

   * - queues (small, plane)
     - groups of 2 to 7 members
     - groups of 8 and 10 members
     - groups of 12 members
   * - 4, 8 (release 1.1)
     - 10.42 to 11.98
     - 11.61 to 12.70
     - 12.83 to 13.59
   * - 16, 24
     - 13.41 to 15.83
     - 16.00
     - 16.00
   * - 32, 12
     - 16.00
     - 13.22 to 15.20
     - 16.00
   * - 32, 24
     - 16.00
     - 16.00
     - 16.00

The STS-3c mixes are not mended. Five STS-3c groups of 31, 17, 7, 8 and 1 members give 14.63, and
9, 31 and 24 members give 14.62; random mixes with STS-3c groups of eight or more give 15.30 to
16.00. Every stall there is a beat whose slot still holds a set being read (``reading 257`` in the
testbench's stall count, no queue stall): a member of an STS-3c group sends a beat every 64 cycles,
so a set must be read within about 128 cycles of its completion, while a set of an STS-3c group of
N members completes up to 128 cycles after its first beat and takes about N cycles to read behind
the sets ahead of it. Two staging slots per member cannot cover both at 16 bytes per cycle. A
third slot would need a deeper staging memory than the four 512-row banks. The miss is listed in
``signoff/pending`` with its worst figure, 14.62.

Over 200 random mixes (``+mode=table +random_seeds=200``) 173 give 16.00, against 171 on the
release 1.1 RTL, and the least is 14.82 (seed 192) as before, whose cause ``runs/throughput.rst``
gives: two groups of up to 32 members share side-plane entries while all three plane slots are
held.

The table now passes its 305 cases with these known misses: ``flooded_1_189`` 15.99, three random
mixes 15.36 to 15.62, the two STS-3c mixes above and five random STS-3c mixes 15.30 to 15.96. One of
them, ``paced_random_3c8_seed4``, fell from 15.56 to 15.42 with the deeper queues.

Sign-off configuration
----------------------

**Crossing entry.** The top's entry of scheme ``reset`` named both reset ports with no ``to``, so
it waived every path from them, the view used as data included. It now names the release
synchronizers of each port as its targets, and a ``synchroniser`` entry takes the core reset into
``u_core_running_sync``. The slice's entry names its own release synchronizer the same way.

**Coverage exclusion.** The exclusion of BIST_CYCLES saturation in ``bist_seq`` is gone. The unit
testbench of ``bist_seq`` runs as an extra bench of the top's configuration, so coverage counts the
branch in a whole run. An extra bench does not count at ``--release``.

Sign-off of the new layout
--------------------------

The repaired RTL was laid out at both levels from synthesis, at four threads, from commit 34ccae4:
``make handoff THREADS=4`` (the manifest names that commit with no uncommitted changes), then ``make
signoff THREADS=4 SIGNOFF_FLAGS=--record``, in a build folder emptied first. Nothing was rebuilt
during the run. Three earlier layouts of the same RTL decided fixes that the run then carried:

* a build at eight threads of commit 10835f1, whose hand-off step refused a reference register
  0.019 ns off the mean arrival at the fast corner (commit 1a1b2e6 bounds the distance by the hold
  uncertainty);
* a sign-off run of commit feca306, stopped after its project steps, in which flat timing listed the
  APB block's new synchronizer as unconstrained (commit 3b7a3f4 restores the core reset's view as its
  source), ``check-budgets`` found three scan outputs of ``u_slice3`` up to 0.040 ns over their hold
  budget (commit f179824), and two check cases had gone stale (commit c5e3948);
* CI's build of commit d69d810 at four threads, whose floorplan check counted 65 of 68 slice chains
  reaching their top ports, the shift repair's new delay cells not being followed (commit e968e8e).

The layout at eight threads was not kept: the Makefile's default and CI build at four, so the run
used four.

``make handoff THREADS=4`` took about 15 minutes and ``make signoff`` 2 hours 53 minutes, exit 2
with ``SIGNOFF STEPS FAILED: signoff-slice signoff-top``. Every project step passed.

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - main figures
   * - slice, whole run
     - SIGNOFF FAIL, 28 passed, mutants failed
     - setup +0.068 ns (func), +0.338 ns (bist), +3.052 ns (shift); hold +0.081 ns; clock skew
       0.26 ns; 103,833 cells synthesized, 99,846 counted, 28,663 registers; utilization 77.6%;
       136.2 mW; IR drop 0.102%; mutants 24 of 30, 15 of 20 in control; coverage 100% of lines,
       99.8% of branches; 16.0 bytes per cycle; BIST 6,222 cycles
   * - top, whole run
     - SIGNOFF FAIL, 28 passed, clocks and levels failed
     - setup +0.370 ns (func, bist), +2.611 ns (shift); hold +0.239 ns; clock skew 0.58 ns; clock
       slew 159 ps at the typical corner; 16,115 cells synthesized, 14,393 counted, 4,533 registers;
       593.2 mW; IR drop 0.21%; mutants 26 of 30, 15 of 20 in control; coverage 100% of lines,
       99.9% of branches
   * - slice, ``--only mutants`` again, with the pending row
     - OPEN
     - 24 of 30, the same survivors
   * - project steps
     - all passed
     - flat timing on sign-off's parasitics setup +0.067 ns, hold +0.087 ns; current density slice
       0.157, top 0.463 of the limit; check-budgets worst 0.111 ns setup, 0.181 ns hold; March C-
       on the block netlist 6,220 cycles; 0 of 31 strict antenna rules violated

The slice's report::

  FAIL  mutants      1 of 2 items passed, 6111 s
          fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
  SIGNOFF FAIL vcat_slice (not signed off): 28 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults, record

The top's report::

  FAIL  clocks       21 of 24 items passed, 2499 s
          fail slew/func/typ_1p20V_25C: 159.27 ps (at most 150), u_out_buffer0.queue[1][121]$_DFFE_PP_/CLK; 3 of 4534 pins over
  FAIL  levels       0 of 1 items passed, 0 s
          fail vcat_slice: build/signoff/vcat_slice/report.json says FAIL
  SIGNOFF FAIL vcat_sink (not signed off): 28 passed; failed: clocks, levels; not applicable: frozen, rebuilt, faults, record

The slice's row for its mutant score was committed after the run had read ``signoff/pending``, so
the run counts it as failed; the row for the top's clock slew was written after the run. The slew
miss is at the typical corner only, at three clock pins of ``u_out_buffer0`` in the east strip; its
cause was not traced in this session, and no ECO was tried.

