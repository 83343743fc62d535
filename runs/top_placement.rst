Top placement: the north strip, scan ports and the west strip
=============================================================

Three runs of the top's placement and global route each changed the floorplan or the constraints.

North strip
-----------

The first placement put ``u_apb_regs``, ``u_core_bridge``, ``u_bist_seq`` and ``u_lcas_seq`` in
the west strip beside ``u_slice3``, at x = 121 um, not under the north-edge ports. The floorplan
check reported it::

    CHECK vcat_sink strip_north FAIL 0.0% of 386 cells

A fence for all three strips left no room for the buffers and ties that belong to no group
(the placer counted a utilization of 6211% outside the fences). The floorplan now fences the
north group alone, after the scan swap so that the fence holds the final cells. The west and east
groups follow their ports unaided.

.. list-table::
   :header-rows: 1

   * - run
     - strip_west
     - strip_east
     - strip_north
   * - no fence
     - 100.0%
     - 92.6%
     - 0.0%
   * - north fence
     - 100.0%
     - 100.0%
     - 100.0%

Scan ports in mission modes
---------------------------

With 1 ns on the top's scan ports in ``func``, the worst path ran from ``scan_in[50]`` through
3.5 mm of buffers to the first flip-flop of chain 50 in ``u_out_buffer0`` and missed by 7.39 ns.
The scan data pins keep their setup check when ``scan_en`` is held low, so the check is real in the
timer, but the path carries nothing in mission mode. Both levels now cut the paths from
``scan_in`` and to ``scan_out`` in ``func`` and ``bist`` and time them in ``shift`` only, with a
written reason.

West strip
----------

Global routing of the first top failed on congestion: 1,121 nets had to cross the edge from
(0.0, 4082.4) to (201.6, 5004.0) um, where the router counted 1,024 tracks.

The slices close every layer that the top routes on, so the configuration, page-switch, BIST and
scan nets of all four slices run down the west strip. The strip went from 150 to 250 um, and the
top's layer adjustments from 0.65, 0.5 and 0.15 to 0.3, 0.2 and 0.1, since the top has few cells
and long nets. The slice's outline formula took the wider strip (420 to 500 um of width outside
the slices). Global routing then finished with 184 gcell edges over their adjusted capacity, all
with free tracks.

Timing
------

.. list-table:: Placed top, slow corner, ideal clocks
   :header-rows: 1

   * - run
     - func WNS
     - func TNS
     - worst path
   * - first placement
     - -4.15 ns
     - -69.2 ns
     - ``u_out_buffer2`` to ``u_bist_seq.state``, an inverter driving 0.54 pF
   * - north fence
     - -7.21 ns
     - -220.8 ns
     - reset from ``u_core_rst_sync`` to ``u_out_buffer0``, recovery
   * - wider west strip
     - -5.91 ns
     - -192.3 ns
     - the same reset path

The remaining misses are long nets across the die: the one reset synchronizer feeds every
register of the top and all four slices, ``slice_idle`` leaves the slice 5.3 ns after the clock,
and ``u_bist_seq`` gathers the stations' and buffers' status from both strips. Each needs a
register near its far end, which is an RTL change. The repair also leaves single segments of up to
0.8 pF where the estimate routes over a slice.
