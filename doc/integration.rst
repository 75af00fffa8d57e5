Integration notes
=================

Shiojiri-ME is delivered as one hard macro, ``shiojiri_me``, with GDS, LEF, a netlist, SPEF and Liberty models at the slow (SS, 0.63 V, 100 C) and fast (FF) corners. Each encoder pipe holds one copy. This page gives what the chip level needs beyond the port list of the interface description.

Placement and pins
------------------

The reference and co-located ports lie on the north edge, facing the reference cache. The current-block stream, the AHB-Lite port and ``clk_fabric`` lie on the west edge, the result port on the east edge facing the fractional-refinement stage, and ``clk_core``, ``rst_core_n`` and the scan ports in the middle of the south edge. Signal pins are on M4 and M5. The block routes on M1 to M7 and uses M8 and M9 for its power mesh only, so chip-level signal routing may cross it on M8 and above only where the mesh leaves room.

Clocks
------

``clk_core`` (893 ps) drives every register but the register file, and ``clk_fabric`` (2.5 ns) drives the register file. The two are asynchronous and every crossing between them is inside the block. The insertion delay of ``clk_core`` from its pin to every sink, SRAM clock pins included, is at most 350 ps at the slow corner, because the reference cache and the fractional-refinement stage time their ports against the same tree. Port budgets count from the mean clock arrival at the block's port registers.

.. list-table::
   :header-rows: 1

   * - interface
     - budget each way
   * - reference stream (``ref_``)
     - 480 ps
   * - co-located vectors (``col_``)
     - 440 ps
   * - current blocks (``cur_``)
     - 320 ps
   * - results (``res_``)
     - 350 ps
   * - AHB-Lite (``ahb_``)
     - 1.1 ns
   * - scan (``scan_``), in scan shift at 200 MHz
     - 1 ns

Resets
------

``rst_core_n`` may be asserted at any time without regard to ``clk_core``. Its release is synchronized inside the block. Because a core reset drops every partial frame, the stream sources, the co-located source and the result sink must drop held beats and partial frames while it is low, and the three input streams must restart at the first item of a frame. ``ahb_hresetn`` is released synchronously to ``clk_fabric`` by the bus, as AHB-Lite requires.

Power
-----

The block has one supply pair, VDD and VSS, fed from the chip's mesh at the block's M9 pins. The specification's static IR-drop limit of 3% is the total from the bump to the cell, so the chip level and the block share it.

Memories
--------

The ten SRAMs are the kit's example macros, which have a single typical timing view. Every timing figure that involves their pins is an estimate, timed with a 10% derate.

Scan
----

Scan is full on eight chains. Chains 0 to 6 are on ``clk_core`` and chain 7 on ``clk_fabric``. ``scan_en`` is held low in functional mode, and every clock gate is enabled while ``scan_en`` is high.
