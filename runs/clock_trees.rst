Clock trees
===========

The first tree of the slice was built without a skew bound. The builder spent skew on timing::

    [INFO CTS-0901]  Latency 1080.3 - 2324.1 ps, skew 1243.8 ps, largest slew at a register 109.3 ps

With ``-max_skew 0.2`` the tree came out even, at a higher latency:

.. list-table:: Slice tree, 23,340 sinks, slow corner
   :header-rows: 1

   * - run
     - latency
     - skew
     - clock buffers
     - func WNS after repair
   * - no bound
     - 1.08 to 2.32 ns
     - 1244 ps
     - 10,672
     - -1.62 ns
   * - ``-max_skew 0.2``
     - 2.33 to 2.53 ns
     - 195 ps
     - 8,673
     - -1.57 ns

The top's tree is not usable yet. Its core_clk enters on the north edge and must reach the west
strip, the east strip and the four slices' clock pins on their west edges, around slices that close
every layer::

    [INFO CTS-0901]  Latency 9533.7 - 22870.1 ps, skew 13336.4 ps, largest slew at a register 8095.5 ps

The builder put chains of sg13g2_buf_1 on the north-strip branch and left long unbuffered
stretches along the strips. The top needs its own trunk down the west and east strips, with its
taps named to the tree builder. Until then the top is judged at placement with ideal clocks.

The slices' SRAMs are clocked from the same tree as the registers around them. The design review
(DR-13) has them clocked about 0.5 ns ahead of those registers, which the tree does not do yet. The
512x32 read path read -0.38 ns at global route on the earlier RTL and +0.21 ns on the latest.
