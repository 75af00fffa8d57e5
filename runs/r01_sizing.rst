r01: sizing by POSITIONS
========================

The cell count that the requirements estimate (about 50,000) is reached through the number of positions a cluster evaluates. The first synthesis ran at the plan's starting value of 9, and the same RTL was synthesized again at 15 with ``make synth SYNTH_PARAMETERS="POSITIONS=9"`` (``build/p9``) and by default (run r02).

.. list-table::
   :header-rows: 1

   * - POSITIONS
     - cells
     - registers
     - area (um2, macros included)
   * - 9
     - 35,788
     - 6,949
     - 18,711
   * - 15
     - 50,385
     - 8,255
     - 20,855

The SAD array grows by about 1,500 cells a position, so 14 positions would give about 48,900 cells, 1,100 short, against 385 over at 15. ``POSITIONS`` is therefore 15, the top of the range the requirements accept. At 15 the band is five columns wide and strips are 20 pixels, and a cluster still takes 9 cycles, so the block rate is unchanged: the workload run gives 122.93 cycles a block at both values.

Synthesis estimated a miss of 32 ps (9) and 34 ps (15) of the 893 ps clock, with the latest path from ``ahb_hresetn`` into the status register of the crossing, which is a bounded crossing and not a real path of 893 ps.
