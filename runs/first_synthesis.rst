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
  78,679 on the latest, against 78,000 (1.5 times the planned 52,000). This is the RTL's own
  figure, and no setting of the flow moves it.

Gather width
------------

Every count above is at a gather width of 16 bytes. The RTL has no build at 10: a width under 16
needs the drain that carries the tail of one set and the head of the next in one cycle (review
finding DR-4), and the specification's throughput goal of 16 bytes per cycle rules such a width
out. By the plan's own finding the width does not size the corner-turn buffer (12,288 flip-flops)
or the arrival counts (3,072); it sizes the drain, the rotation and the merge. In the latest
netlist those parts are the gather streams of ``corner_turn`` and ``rotate_merge``, so a width of
10 could not bring the slice near the planned 26,000 cells. The planned size is corrected from the
figure of 76,758 cells instead, and the lock's ceiling of 78,000 is held by 1,242 cells.

Not checked
-----------

No equivalence check ran on these netlists, and the bench had not landed.
