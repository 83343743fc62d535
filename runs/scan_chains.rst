Scan at fifteen chains per slice
================================

The first synthesis gave 23,177 flip-flops per slice, which twelve chains of at most 1,700 could not
hold (1,932 a chain). The slice now has fifteen chains, passed to the top's ``scan_in`` and
``scan_out`` bits 15s to 15s+14 for slice s, and the top keeps four chains of its own on bits 60 to
63, the last starting in the APB domain. The flow takes the chain numbers from
``flow/vcat_slice.tcl`` and ``flow/vcat_sink.tcl``, and the top's SDC finds the APB chain as the
last ``scan_in`` bit.

.. list-table:: Chains of the latest CI run, checked by ``scripts/check_floorplan``
   :header-rows: 1

   * - level
     - chains
     - flip-flops
     - lengths
     - limit
     - balance
   * - ``vcat_slice``
     - 15 (0 to 14)
     - 23,146
     - 1,543 to 1,544
     - pass (1,700)
     - pass
   * - ``vcat_sink``, own
     - 4 (60 to 63)
     - 4,519
     - 1,129 to 1,130
     - pass (1,700)
     - pass

Chain 63 starts on ``pclk`` and is topped up with core flip-flops behind the lockup latch
``scan_lockup_63``. No chain ends on a synchronizer's first stage, every scan flip-flop is on a
chain, and all 60 slice chains reach their top-level ports through buffers alone.

Each level is balanced within itself. Across all 64 top-level ports the top's chains are 73% of
the slices' (1,130 against 1,544), so a tester that shifts every chain at once is set by the
slices' 1,544 cycles.

Not checked
-----------

No scan shift simulation has run through the stitched chains yet, at either level.
