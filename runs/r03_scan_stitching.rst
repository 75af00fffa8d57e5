r03: scan chains stitched after global placement
================================================

The stitch script orders the scan flops by location into eight chains after global placement: chain 7 holds the 160 ``clk_fabric`` flops, and chains 0 to 6 split the ``clk_core`` flops into seven strips from west to east of 1,156 or 1,157 flops each. No chain starts or ends on a synchronizer's first stage. The scan shift simulation on the placed netlist passed on every chain (8 passed, 0 failed) and failed on a netlist with two SI pins swapped and on one with a link cut.

.. list-table::
   :header-rows: 1

   * - figure, placement
     - without chains
     - with chains
   * - setup WNS, slow corner
     - -45.0 ps
     - -37.0 ps
   * - setup TNS
     - -226.6 ps
     - -152.1 ps
   * - hold WNS, fast corner
     - -8.8 ps
     - -8.5 ps

Both runs used the same scripts at that time, whose clock-layer setting differed from r02. Whole runs vary by about 15 ps, so the gain is smaller than the table shows. In one session on the same global placement, stitching alone moved WNS from -42.7 to -36.8 ps. Before stitching, each SI pin hung on its own flop's output net, inside buffered functional nets.

The worst shift-mode hold is -9.3 ps, from ``scan_in[3]`` into the first flop of chain 3, which hold repair after the clock tree must cover.
