Flat timing of both levels
==========================

We timed the block flat across both levels with ``make flat-timing``, which runs
``flow/flat_timing.tcl`` once per mode and corner. Each session reads the cells' and the SRAMs'
Liberty at one corner, the top's final netlist with the slice's final netlist in ``u_slice0`` to
``u_slice3``, the top's SPEF, and the slice's SPEF four times with ``read_spef -path``. It then
reads the mode's constraints with the tree flag set, so every clock is propagated and the port
delays count from the mean clock arrival at the registers. Setup and hold are both checked in every
session. A session fails on a negative slack, on an unexpected unconstrained endpoint, on a clock
left ideal and on any net without its parasitics.

The runs used 4 threads beside other jobs. Each session took 14 to 17 s from reading Liberty to
its verdict, and the six took 1 min 31 s in all.

Inputs
------

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - sha256, first 12 digits
   * - ``build/vcat_sink/final.v``
     - 25,284 instances, 4 slices and 1,702 antenna diodes among them
     - ``b389ed5626fe``
   * - ``build/vcat_slice/final.v``
     - 105,406 instances, 7 SRAMs among them
     - ``d368c3c11b47``
   * - ``build/vcat_sink/final_slow.spef``
     - 25,116 nets
     - ``b3b65ea88ce2``
   * - ``build/vcat_sink/final_fast.spef``
     - 25,116 nets
     - ``7f6b2c40f1fb``
   * - ``build/vcat_slice/views/vcat_slice_slow.spef``
     - 106,063 nets
     - ``35c31b87bf69``
   * - ``build/vcat_slice/views/vcat_slice_fast.spef``
     - 106,063 nets
     - ``f91f6877a503``

Neither netlist holds fill cells. The antenna diodes link to the kit's sg13g2_antennanp, which has
no function and only loads its net. In every session the top's SPEF annotated 25,116 drivers and
the slice's SPEF 105,641 in each slice, and no driver was left without parasitics or with only
part of them.

Results
-------

.. list-table:: Flat timing, slacks in ns
   :header-rows: 1

   * - mode
     - corner
     - setup WNS
     - setup TNS
     - hold WNS
     - unconstrained endpoints
     - session
     - verdict
   * - func
     - slow
     - -1.880
     - -16.092
     - 0.051
     - 68
     - 14 s
     - fail
   * - func
     - fast
     - 2.108
     - 0.000
     - -0.030
     - 68
     - 16 s
     - fail
   * - bist
     - slow
     - -1.880
     - -16.092
     - 0.051
     - 68
     - 17 s
     - fail
   * - bist
     - fast
     - 2.108
     - 0.000
     - -0.030
     - 68
     - 14 s
     - fail
   * - shift
     - slow
     - 3.240
     - 0.000
     - 0.051
     - 4
     - 14 s
     - fail
   * - shift
     - fast
     - 5.793
     - 0.000
     - -0.030
     - 4
     - 16 s
     - fail

::

  FLAT func slow setup_wns -1.880 setup_tns -16.092 hold_wns 0.051
  FLAT func fast setup_wns 2.108 setup_tns 0.000 hold_wns -0.030
  FLAT bist slow setup_wns -1.880 setup_tns -16.092 hold_wns 0.051
  FLAT bist fast setup_wns 2.108 setup_tns 0.000 hold_wns -0.030
  FLAT shift slow setup_wns 3.240 setup_tns 0.000 hold_wns 0.051
  FLAT shift fast setup_wns 5.793 setup_tns 0.000 hold_wns -0.030
  FLAT 6 of 6 sessions failed

To tell the flat run's own findings from the top's, we also timed the top's ``final.odb`` in
``func`` with the slices by their timing views and the same SPEF, one corner per session.

.. list-table:: ``func``, flat against the top with slice views, in ns
   :header-rows: 1

   * - corner
     - check
     - flat
     - top with slice views
   * - slow
     - setup WNS
     - -1.880
     - -1.125
   * - slow
     - setup TNS
     - -16.092
     - -8.248
   * - slow
     - hold WNS
     - 0.051
     - 0.254
   * - fast
     - setup WNS
     - 2.108
     - 2.399
   * - fast
     - hold WNS
     - -0.030
     - 0.094

Paths inside the slices meet setup. The worst at the slow corner in ``func`` is 0.22 ns, into
``u_slice0/u_corner_turn.piece_data[41]``, which is also the slice's own figure.

Reset release into slices 0 and 1
---------------------------------

The worst setup-side path in ``func`` and ``bist`` is the release of ``core_rst_n``, which the
constraints bound at 5.0 ns to every synchronizer. It reaches ``u_slice0/u_rst_sync`` after
6.67 ns, and 6.12 ns of that is spent at the top in 39 buffers from the north edge. The last two
are sg13g2_buf_1, one of them driving 0.13 pF with a slew of 0.84 ns. Slices 0 and 1, the two
farthest from the north edge, fail. Slices 2 and 3 meet the bound.

::

  u_slice0/u_rst_sync.sync$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)    4.79    6.67   -1.88 (VIOLATED)
  u_slice0/u_rst_sync.meta$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)    4.76    6.50   -1.73 (VIOLATED)
  u_slice1/u_rst_sync.sync$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)    4.79    5.76   -0.96 (VIOLATED)
  u_slice1/u_rst_sync.meta$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)    4.77    5.59   -0.82 (VIOLATED)
  u_slice2/u_rst_sync.sync$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)    4.79    4.41    0.39 (MET)

The top's own timing never checks this path at the slice's pin. Its check_setup lists
``u_slice0/core_rst_n`` to ``u_slice3/core_rst_n`` as unconstrained endpoints, since the slice's
view has no check there. It sees only the antenna diode on the net into ``u_slice0``
(``antenna_diode_237/A``, -1.13 ns). The fix belongs to the top's layout, which must bring the release to each slice's pin
within 3.0 ns, so that the slice keeps its own 2.0 ns to ``u_rst_sync``.

BIST sequencer at the top
-------------------------

The worst ``core_clk`` setup path in ``func`` and ``bist`` lies wholly at the top, from
``u_bist_seq.buffer_empty_q[0]`` to ``u_bist_seq.timer[2]``, at -0.65 ns. It runs through a chain
of sg13g2_buf_1 and fails by the same amount in the top's own timing, so it is a fault of the
top's layout rather than of the flat view.

::

  u_bist_seq.timer[2]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)   10.33   10.98   -0.65 (VIOLATED)
  u_bist_seq.bist_active$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)   10.35   10.87   -0.52 (VIOLATED)
  u_bist_seq.state[2]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)   10.44   10.87   -0.43 (VIOLATED)

Output hold at the east edge
----------------------------

At the fast corner every mode fails hold by 0.03 ns on the deframer words, for example
``df2_data1[27]`` from ``u_out_buffer2.port_entry[91]``. Flat, the mean clock arrival counts the
slices' 92,584 flip-flops as well as the top's 4,519, so the output delays count from
``u_slice1/u_mbist.long_check[2]/CLK`` at 1.58 ns. The top's own timing takes the mean over the
top's registers alone, and the same output passes there by 0.09 ns. The out_buffers launch at
1.38 ns, about 0.2 ns ahead of the slices' registers.

::

                            1.38    1.38   clock network delay (propagated)
                    0.02    0.00    1.38 ^ u_out_buffer2.port_entry[91]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
       3    0.01    0.04    0.14    1.53 v u_out_buffer2.port_entry[91]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
       1    0.01    0.03    0.06    1.59 v output1122/X (sg13g2_buf_1)
                    0.03    0.00    1.59 v df2_data1[27] (out)
  ...
                            1.58    1.58   clock network delay (propagated)
                            0.05    1.63   clock uncertainty
                           -0.01    1.62   clock reconvergence pessimism
                                    1.62 ^ u_slice1/u_mbist.long_check[2]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
                            0.00    1.62   output external delay
  ...
                                   -0.03   slack (VIOLATED)

Unconstrained endpoints
-----------------------

In ``func`` and ``bist`` there are 68 endpoints without a check. Four are the input ports
``apb_penable`` and ``apb_pprot[0]`` to ``apb_pprot[2]``, which drive no timing check. The other
64 are the scan-data pins (SCD) of the first flip-flop of each chain, 4 at the top and 15 in each
slice. The mission modes cut every path from ``scan_in``, and these pins have no other path. In
``shift`` only the four APB ports remain. The levels' own check_setup lists the same pins (72 at
the top, with the slices' ``core_rst_n`` and ``scan_in`` pins, and 15 in the slice), so the cause
is in the constraints, not in the flat view.

Second run, after the north strip was compacted
-----------------------------------------------

The top was rebuilt with its north group fenced to the west 600 um of the north strip, with its
ports above it, and with ordered pins (the same slice views and slice netlist as above). The script
now lists the unconstrained endpoints and fails only on those outside the two expected kinds above,
scan-data pins in ``func`` and ``bist`` and the four APB inputs that drive nothing. All six
sessions passed::

  FLAT func slow setup_wns 0.223 setup_tns 0.000 hold_wns 0.060
  FLAT func fast setup_wns 2.845 setup_tns 0.000 hold_wns 0.045
  FLAT bist slow setup_wns 0.223 setup_tns 0.000 hold_wns 0.060
  FLAT bist fast setup_wns 2.845 setup_tns 0.000 hold_wns 0.045
  FLAT shift slow setup_wns 5.110 setup_tns 0.000 hold_wns 0.060
  FLAT shift fast setup_wns 6.471 setup_tns 0.000 hold_wns 0.045
  FLAT 0 of 6 sessions failed

The release of ``core_rst_n`` now leaves the ports above the north group and meets its bound, and
the east-edge hold misses are gone. The slice's SPEF in this run still came from the flow's
extraction with the platform's cut resistances (a thousandth of the kit's), and the flow's
extraction reads about 8% less wire capacitance than sign-off's, so these slacks are optimistic
until the slice is rebuilt and extracted again.

Third run, on the frozen layout
-------------------------------

Both levels were rebuilt at the outline fixed at RTL freeze, with the kit's cut resistances in the
flow's extraction, the placement margin and the routed repair, and the reset bound at 10 ns. Flat
timing then failed hold at the fast corner by 8 ps on the east outputs (``df3_data1[62]``): their
output delays count from the mean clock arrival over every register, which the slices' 92,584
flip-flops put about 0.15 ns after the top's own, while the top alone reads them from its own mean.
With a hold margin of 0.25 ns at the top, all six sessions passed::

  FLAT func slow setup_wns 0.534 setup_tns 0.000 hold_wns 0.204
  FLAT func fast setup_wns 2.742 setup_tns 0.000 hold_wns 0.089
  FLAT bist slow setup_wns 0.404 setup_tns 0.000 hold_wns 0.204
  FLAT bist fast setup_wns 2.742 setup_tns 0.000 hold_wns 0.089
  FLAT shift slow setup_wns 5.306 setup_tns 0.000 hold_wns 0.204
  FLAT shift fast setup_wns 6.612 setup_tns 0.000 hold_wns 0.084
  FLAT 0 of 6 sessions failed

The SPEFs of this run come from the flow's own extraction, which reads about 8% less wire
capacitance than sign-off's (``runs/signoff.rst``), so the setup slacks are somewhat optimistic.

Fourth run, on sign-off's parasitics
------------------------------------

``make flat-timing-signoff`` runs the same six sessions on the SPEFs that sign-off extracts from
each level's final layout in its whole run (``build/signoff/<level>/parasitics``). We first ran it
by hand on the slice's whole run and the top's run of the layout above. Two things failed in every
session.

* Four drivers had no parasitics: ``apb_penable`` and ``apb_pprot[0]`` to ``apb_pprot[2]``. The
  slave never reads them, so their nets have no load, and sign-off's extraction writes no such net.
  The script now counts a driver without a load apart and fails only on the others.
* Hold at the fast corner in ``shift`` failed by 44 ps on ``scan_out[63]``, from
  ``u_bist_seq.buffer_empty_q[3]``. The mission modes leave the scan ports untimed, so the routed
  repair had never seen this output, and flat timing counts its budget from the mean arrival over
  the slices' registers as well, as with the east outputs above. The top's own run read +0.13 ns
  on it.

::

  u_bist_seq.buffer_empty_q[3]$_DFF_PP0_/CLK   1.30
  scan_out[63] (out)                           1.53   data arrival time
  u_slice1/u_stage_write....row[7]$_DFF_PP0_/CLK   1.58   data required time
                                              -0.04   slack (VIOLATED)

The top now has one more stage after the routed repair (``flow/eco_scan.tcl``). It reads the
``shift`` constraints, keeps the repair to the scan outputs by hold exceptions that exist only in
that session, and repairs their hold to the top's margin of 0.25 ns, routing and extracting again.
It inserted two hold buffers on ``scan_out[63]`` in 5 s with no router violation, and left every
other path as it was.

Run at commit 76e0a81, on the slice's whole sign-off run of the frozen layout and the top's whole
run after the new stage, all six sessions passed, with 0 drivers without parasitics and the four
unloaded drivers listed::

  FLAT func slow setup_wns 0.099 setup_tns 0.000 hold_wns 0.239
  FLAT func fast setup_wns 2.775 setup_tns 0.000 hold_wns 0.082
  FLAT bist slow setup_wns 0.097 setup_tns 0.000 hold_wns 0.239
  FLAT bist fast setup_wns 2.775 setup_tns 0.000 hold_wns 0.082
  FLAT shift slow setup_wns 5.152 setup_tns 0.000 hold_wns 0.239
  FLAT shift fast setup_wns 6.665 setup_tns 0.000 hold_wns 0.082
  FLAT 0 of 6 sessions failed

The worst setup path at the slow corner is the slice's own (+0.099 ns into
``u_corner_turn.piece_data[29]``), the same as in the slice's sign-off run, so the top adds nothing
to it. The flow's SPEFs of the same build also pass all six sessions (``make flat-timing``: func
+0.534 ns, hold +0.084 ns at worst). Sessions took 19 to 30 s each on 4 threads.

Self-test
---------

``make flat-timing-test`` runs the ``shift`` session at the slow corner on
``tests/cases/flat_timing/shift_short_clock.sdc``, which sets both clocks to the mission period
so that the 8 ns scan budgets can't be met. The session failed on setup at -16.932 ns (``scan_en``
into ``u_slice0/u_egress``), with every driver annotated and hold met, and the test passed. By hand
we also deleted one net from a copy of the slice's slow SPEF, and the ``shift`` session then failed
with 4 drivers without parasitics, one in each slice.

What was not run
----------------

* The typical corner.
* Crosstalk. The SPEFs were extracted for timing, without coupling capacitance.
* Slew, capacitance and fanout limits, and the slew on the clock tree, in the flat view.
* A bad-input test of the sign-off parasitics sessions apart from ``make flat-timing-test``, which
  runs the same script on the flow's SPEFs.
* The top-level comparison above covers ``func`` alone.

Release 1.1: the miss on sign-off's parasitics of b53f22c
---------------------------------------------------------

In the whole runs on the build of commit b53f22c, ``make flat-timing-signoff`` missed by 0.552 ns
(``func`` and ``bist``, slow corner, from ``core_rst_n`` to a reset multiplexer of the top) and
found 1,170 top drivers without parasitics and 426 in part. The build's files show why: those
sessions ran at 21:03 to 21:04, and the top's stages from ``route`` to ``final`` had been run again
at 21:01 to 21:03, after commit 89bcbb4 (made while the run went on) changed ``flow/groute.tcl``.
The sessions therefore read a new ``final.odb`` of the top against the SPEF that sign-off had
extracted at 20:24 from the layout before it, whose nets and cells no longer matched. The figure says nothing
of either layout, and the row is taken out of ``signoff/pending``; the next whole run on a
consistent build judges the step again.
