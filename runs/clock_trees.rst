Clock trees
===========

The first tree of the slice was built without a skew bound. The builder spent skew on timing,
with a latency of 1.08 to 2.32 ns and 1.24 ns of skew. With a bound of 0.2 ns the tree came out
even, at a higher latency:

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
   * - skew bound of 0.2 ns
     - 2.33 to 2.53 ns
     - 195 ps
     - 8,673
     - -1.57 ns

The top's tree is not usable yet. Its core_clk enters on the north edge and must reach the west
strip, the east strip and the four slices' clock pins on their west edges, around slices that close
every layer. The builder reported a latency of 9.5 to 22.9 ns, 13.3 ns of skew and a slew of 8.1 ns
at a register. It put chains of sg13g2_buf_1 on the north-strip branch and left long unbuffered
stretches along the strips. The top needs its own trunk down the west and east strips, with its
taps named to the tree builder. ``top_clock_trunk.rst`` records that trunk.

The slices' SRAMs were clocked from the same tree as the registers around them. The design review
(DR-13) has them clocked about 0.5 ns ahead of those registers. The 512x32 read path read -0.38 ns
at global route on the earlier RTL and +0.21 ns on the later one. ``sram_clock.rst`` records the
early SRAM branches.
