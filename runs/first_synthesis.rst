First synthesis at full size
============================

The first synthesis of each level ran on the RTL as it then stood, with the whole flow's settings:
registers kept by name and polarity, instantiated clock gates under ``set_dont_touch``, the slow
Liberty of the cells and the SRAMs, the technology LEF and the ``func`` constraints. The top was
built with the slice as a black box timed by the slice's placed view.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - registers
     - area, macros included
     - estimate against 7.843 ns
   * - ``vcat_slice``, first RTL
     - 116,766
     - 23,618
     - 2.94 mm2
     - missed by 3.30 ns
   * - ``vcat_slice``, RTL of the first full placement
     - 96,382
     - 23,312
     - 2.76 mm2
     - missed by 1.60 ns
   * - ``vcat_slice``, RTL of the latest CI run
     - 81,293
     - 23,177
     - 2.59 mm2
     - met with 0.04 ns to spare
   * - ``vcat_sink`` (slices aside)
     - 15,476
     - 3,940
     - 0.37 mm2 of its own cells
     - met

The synthesis log named the latest slice path of the first full placement's RTL, from
``u_order_lookup.beat_group[0]`` to ``u_read_sched.busy[340]``, with an estimate of 96,382 cells,
23,312 registers, 2,764,890 um2 and a miss of 1.60 ns against 7.84 ns.

What it decided
---------------

* The outline follows from these figures as ``doc/budgets.rst`` derives it, and is derived again on
  every run until RTL freeze. On the latest netlist 2.04 mm2 of cells with their scan twins and
  0.89 mm2 of macros give a slice core of 4263.4 x 1186.9 um and a top die of 4773.6 x 5254.2 um.
* The slice holds 23,177 flip-flops, so its 12 chains carry 1,932 each, over the limit of 1,700.
  Twelve chains hold at most 20,400 flip-flops. The interface then got fifteen chains per slice,
  and ``scan_chains.rst`` records them.
* Sign-off's size check counted 92,004 logic cells on the RTL of the first full placement and
  78,679 on the latest, against the ceiling then in force of 78,000 (1.5 times a planned 52,000).
  This is the RTL's own figure, and no setting of the flow moves it. The specification's planned
  size of the slice was later corrected from these syntheses to 80,000 cells, so the ceiling is now
  120,000.

Gather width
------------

Every count above is at a gather width of 16 bytes. After RTL freeze we made the width one package
parameter (``GATHER_BYTES``) in a trial copy of the RTL and built the slice at 16 and at 10. The
trial is not in the repository, and the frozen RTL stays at 16. The width sizes the plane
gather's output rotation, the piece register, the merge and the small-set gather. It does not
size the band planes (12,288 flip-flops), the small-set buffer or the arrival counts (3,072).

At 16 the RTL gives the same design as before. At 10 the drain takes at most 10 bytes per
cycle, and a piece that ends a set with 8 bytes or fewer also takes the head of the oldest small
set not yet started. Every set is 16 x N bytes, a whole number of words, so the tail of a set
always completes the word in lane 0. The head then starts lane 1 with an empty residue and
leaves the residue of its own group, so one residue read and one write per piece still suffice.
The slice's second lane carries its own group (``df_group1``), which the top already passes
through.

.. list-table::
   :header-rows: 1

   * - build
     - cells
     - registers
     - area, macros included
     - estimate against 7.843 ns
     - size check, logic cells
   * - W = 16
     - 76,758
     - 23,146
     - 2.545 mm2
     - met with 0.06 ns to spare
     - 73,685
   * - W = 10, two-set drain
     - 79,640
     - 23,171
     - 2.569 mm2
     - met with 0.03 ns to spare
     - 76,796
   * - W = 10, one set per piece
     - 79,325
     - 23,171
     - 2.570 mm2
     - met with 0.04 ns to spare
     - not run
   * - W = 10, one set per piece, gather on a 10-byte grid
     - 78,469
     - 23,171
     - 2.559 mm2
     - met with 0.04 ns to spare
     - not run

The last two rows come from synthesis runs alone, on a copy of the RTL with the head turned off.
The last also restricts the small-set gather to positions that are multiples of 10. Neither
variant is kept. The size check counted against its ceiling of 78,000 at the time (120,000 since
the planned size was corrected to 80,000), and both of its builds passed.

At 10 the slice is larger, not smaller. Synthesis with the hierarchy kept gives the reason.

.. list-table::
   :header-rows: 1

   * - module
     - W = 16
     - W = 10, two-set drain
   * - ``corner_turn``
     - 41,732
     - 43,858
   * - ``rotate_merge``
     - 2,382
     - 2,152
   * - ``slice_egress``
     - 2,361
     - 2,503

* The plane gather chooses among 24 words in each of its 16 column classes whatever the width,
  because a window can start at any column. A narrower width trims only the final rotation.
* At 16 a small set of N members leaves in exactly N pieces, so each byte of a piece chooses among
  at most 28 places. At 10 a set needs more pieces than members, and with the two-set drain a piece
  can start at any byte, so the gather must view the entry in stream order for each count and
  shift it. That costs more than the narrower merge and rotation save.
* The egress keeps a group per lane, 32 more flip-flops.

The top does not change with the width. No top-level file reads ``GATHER_BYTES``, and the
slice's ports are the same at both widths, so the top's own 15,476 cells stand.

What was run at 10
~~~~~~~~~~~~~~~~~~

* Synthesis of the slice at both widths with the project's make targets.
* Sign-off's size check at both widths (``--only size``).
* Equivalence at 16. The netlist of the parameterized RTL is byte for byte that of the
  unchanged RTL, and the equivalence checker proved it equal to the unchanged RTL in 25 s. The
  netlist at 10 was also proved equal to its own RTL.
* The bench at 10 (``--only lock,design,bench``). All twelve runs ended in BENCH PASS, so every
  word of every group was checked against the model. The runs took 43 s together, over the
  bench's 40 s, since a slower drain lengthens them.

Throughput at 10 is below the goal of 16 everywhere, as expected.

.. list-table::
   :header-rows: 1

   * - run
     - slowest slice, bytes per cycle
     - slices
   * - workload
     - 9.600
     - 9.600, 9.600, 9.830, 9.600
   * - mix 1
     - 9.600 (ones, 192 one-member groups)
     - 9.600, 10.050, 10.200, 10.000
   * - mix 2
     - 8.320 (sts3c)
     - 9.950, 10.190, 8.320, 9.850

The span run measured 12 edges for sets of 1, 3 and 4 members and 13 for 2, 5 and 192, within
the limit of 13.

What the width decided
~~~~~~~~~~~~~~~~~~~~~~

* A width of 10 gives no saving at any drain we built, so the slice stays at 16.
* With the two-set drain, 192 one-member groups reach 9.6 bytes per cycle. That is above the
  payload of a full OC-192 (about 9.1 bytes per cycle at 127.5 MHz). One STS-3c-1v group beside
  an STS-1-189v group reaches only 8.32, below it.

Not done at 10
~~~~~~~~~~~~~~

* Heads are taken from small sets only. A set of 8 or more members never gives its head to
  another set's last piece.
* The 8.32 of the sts3c slice was not traced. The drain serves the oldest ready set, which holds
  the STS-3c sets behind the long set's drain, as at 16.
* No layout, gate-level simulation, coverage or mutant run was made at 10.

Not checked
-----------

No equivalence check ran on these netlists, and the bench had not landed.
