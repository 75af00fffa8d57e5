Integration notes
=================

Shiojiri-ME is delivered as one hard macro, ``shiojiri_me``, of 300.78 by 152.55 um on ASAP7. Each encoder pipe holds one copy. It is clocked by ``clk_core`` at 1.12 GHz and by ``clk_fabric`` at 400 MHz for its AHB-Lite port, and it is fed from the chip's power mesh at its M9 pins. Ports, stream formats, registers and reset outcomes are given in the interface description, and the floorplan and clock tree in the specification, section "Floorplan and clocking".

The figures below come from a development build. Its layout was built at commit ``3dd9b15`` and its views were written and read back by ``make views`` at commit ``485788f``, whose layout scripts and constraints are the same. Each table names its run, and every table of measured figures will be replaced from the release run.

Views
-----

``make views`` writes the views into ``build/flow/views`` from the final layout. Each text view carries the commit and run that wrote it in a comment at its top. GDS has no comment, so its provenance is the file ``MANIFEST`` beside it, which gives the commit, the run and the SHA-256 checksum of every view.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``shiojiri_me.gds``
     - layout with the kit's standard cells, in which the SRAM cells are empty because the kit's example macros have no layout
   * - ``shiojiri_me.lef``
     - abstract with pins and obstructions
   * - ``shiojiri_me_slow.lib``, ``shiojiri_me_fast.lib``
     - timing models at SS (0.63 V, 100 C) and FF, functional mode, each written in a session of its own
   * - ``shiojiri_me.v``
     - final netlist, with fill and tap cells
   * - ``shiojiri_me.spef``
     - parasitics extracted from the final layout
   * - ``shiojiri_me_func.sdc``, ``shiojiri_me_shift.sdc``
     - the block's constraints of both modes, with every value written out
   * - ``MANIFEST``
     - commit, run and checksums

The constraints are those of sign-off, read on the final layout and written back by the timing tool, so they source no file. Each port budget is given against a named register clock pin inside the block (``-reference_pin``), which is the register nearest the mean clock arrival at both corners. They time the block alone from its netlist and SPEF. The driving cells carry no library name and so serve at either corner.

The behaviour of the netlist is covered by the sign-off command's gate-level simulation of the testbench on the final netlist, and is not repeated here.

Outline and pins
----------------

The die is 300.78 by 152.55 um (45,884 um2) with its origin at the lower left corner. The core is 296.46 by 148.23 um, 2.16 um inside the die on every side. Signal pins are 24 nm by 84 nm, on M4 on the east and west edges and on M5 on the north and south edges. Positions are the pin centers, along the edge, in um from the die's lower left corner.

.. list-table:: Signal pins, development build at ``485788f``
   :header-rows: 1

   * - edge
     - layer
     - ports
     - pins
     - from
     - to
   * - north
     - M5
     - ``ref_``
     - 259
     - x = 55.980
     - x = 233.388
   * - north
     - M5
     - ``col_``
     - 66
     - x = 260.940
     - x = 282.636
   * - west
     - M4
     - ``cur_``
     - 131
     - y = 49.836
     - y = 91.212
   * - west
     - M4
     - ``ahb_``
     - 87
     - y = 0.780
     - y = 45.708
   * - west
     - M4
     - ``clk_fabric``
     - 1
     - y = 38.700
     - y = 38.700
   * - east
     - M4
     - ``res_``
     - 66
     - y = 44.748
     - y = 60.972
   * - south
     - M5
     - ``clk_core``
     - 1
     - x = 151.308
     - x = 151.308
   * - south
     - M5
     - ``rst_core_n``
     - 1
     - x = 169.260
     - x = 169.260
   * - south
     - M5
     - ``scan_``
     - 17
     - x = 130.476
     - x = 170.316

The read-back of ``make views`` holds the abstract to the final DEF. The abstract's size must be the die, and each of the 631 pins, supplies included, must lie on the same layer and at the same place in both.

Blockages and routing over the block
------------------------------------

The abstract obstructs the whole die on M1 to M9 and on the threshold-implant layers. The block routes its signals on M2 to M7 and its power mesh on M8 and M9, so the chip may route no signal over it, on M8 and M9 included. The chip's M9 power straps may join the block's M9 supply pins, and the chip may draw nothing on M8 over the block.

Clocks
------

``clk_core`` enters at the middle of the south edge and drives every register but the AHB-Lite register file, the ten SRAMs included. ``clk_fabric`` enters on the west edge and drives the register file and the crossings. The two are asynchronous and every crossing between them is inside the block. The specification caps the insertion delay of ``clk_core`` at 350 ps at the slow corner, SRAM clock pins included, because the reference cache and the fractional-refinement stage time their ports against the same tree.

The table gives the latency of the rising edge from the clock port to the clock pins, driven by the constraints' BUFx4 cell and timed with the extracted SPEF and the 5% on-chip variation (10% on the SRAMs). The minimum is the earliest early arrival, the maximum the latest late arrival, and the mean the mean of each register's midpoint, which is what the port budgets count from. Clock gates are not sinks. The SRAM clock pins are shown apart, and their figures are estimates, because the SRAMs have a single typical timing view.

.. list-table:: Clock latency in ps, development build at ``485788f``
   :header-rows: 1

   * - clock
     - corner
     - registers
     - minimum
     - mean
     - maximum
     - SRAM clock pins
   * - ``clk_core``
     - SS
     - 8,096
     - 176.2
     - 245.5
     - 285.6
     - 150.2 to 201.2
   * - ``clk_core``
     - FF
     - 8,096
     - 107.4
     - 150.6
     - 180.3
     - 89.2 to 125.9
   * - ``clk_fabric``
     - SS
     - 160
     - 150.7
     - 167.1
     - 184.6
     - none
   * - ``clk_fabric``
     - FF
     - 160
     - 90.5
     - 105.2
     - 117.9
     - none

The largest ``clk_core`` insertion delay at SS is 285.6 ps against the cap of 350 ps. The sign-off command, which extracts the parasitics afresh, gave a mean ``clk_core`` latency of 249.2 ps and a skew of 83.2 ps on the same layout (``signoff run --only ir,clocks`` of the development build).

The Liberty models state the clock tree delay inside the block as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on each clock pin, without on-chip variation. These are the latencies that the chip's tree balances against. Read by the timing tool with the BUFx4 driver on the clock port, they give the figures below, driver included.

.. list-table:: Clock tree delay stated by the models in ps, development build at ``485788f``
   :header-rows: 1

   * - clock
     - SS minimum
     - SS maximum
     - FF minimum
     - FF maximum
   * - ``clk_core``
     - 158.1
     - 272.6
     - 93.9
     - 172.0
   * - ``clk_fabric``
     - 158.7
     - 176.3
     - 95.3
     - 112.6

The minimum of ``clk_core`` is an SRAM clock pin, so it is an estimate.

Timing models
-------------

Each model is written in a session of its own, because with several corners loaded the fast model takes the slow clock-to-output times and hides hold misses at the chip. The models are written from the functional constraints without the outside driving cells, since a model counts the clock port's driver into every arc. ``scan_en`` is held low in them, so they serve functional timing only.

The setup and hold checks of a model carry the block's on-chip variation, but its clock-to-output arcs do not. The chip must therefore apply its own cell-delay derate (5% early and late) to the block's instance, and must not derate the model's checks, as ``set_timing_derate -cell_check`` would.

The block's own output slacks contain credit for clock reconvergence on the clock path that the launching register shares with the reference register of the budget. A register of the chip shares none of that path, so the model gives the slack without this credit, which is up to 26 ps lower at SS. The read-back holds each model to the block's slacks without the credit.

The read-back of ``make views`` instantiates the block in a wrapper netlist, with the handed-off constraints at its ports. Each budget that counts from a register inside the block becomes a plain port delay, with the clock arrival of that register added, because the model's clock pin is where the block's tree starts. The wrapper is timed with the model at its corner and compared port by port with the block's own timing at the same corner from the handed-off netlist and SPEF with the sign-off constraints. The tolerance is 5 ps.

.. list-table:: Worst port slack in ps, block without reconvergence credit against model, development build at ``485788f``
   :header-rows: 1

   * - ports
     - direction
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - ``ref_``
     - in
     - 93.8 / 95.6
     - 54.4 / 55.2
     - 216.0 / 216.6
     - 21.9 / 22.9
   * - ``col_``
     - in
     - 92.0 / 93.8
     - 79.7 / 80.5
     - 249.5 / 250.2
     - 23.1 / 24.1
   * - ``cur_``
     - in
     - 143.1 / 144.9
     - 76.3 / 77.1
     - 304.9 / 305.5
     - 23.0 / 24.0
   * - ``res_ready``
     - in
     - 126.3 / 139.2
     - 82.0 / 82.9
     - 312.2 / 312.8
     - 31.0 / 32.1
   * - ``ahb_``
     - in
     - 741.3 / 740.9
     - 56.0 / 55.5
     - 993.8 / 994.5
     - 21.0 / 20.6
   * - ``scan_in``
     - in
     - 266.2 / 265.3
     - 46.3 / 47.1
     - 407.0 / 405.1
     - 14.6 / 15.6
   * - ready outputs
     - out
     - 87.8 / 88.3
     - 96.4 / 98.2
     - 217.1 / 218.0
     - 40.7 / 41.2
   * - ``res_``
     - out
     - 127.3 / 127.9
     - 107.7 / 109.3
     - 301.9 / 302.8
     - 42.7 / 43.1
   * - ``ahb_``
     - out
     - 647.4 / 614.5
     - 109.6 / 109.3
     - 978.2 / 977.6
     - 40.2 / 40.9
   * - ``scan_out``
     - out
     - 158.5 / 159.0
     - 208.0 / 209.5
     - 344.8 / 345.6
     - 86.3 / 86.8

The stream ports agree within 1.9 ps at both corners. The models miss the tolerance on three sets of ports, and the check fails on them:

- ``res_ready`` at SS, where the model's setup slack is 12.9 ps higher than the block's, so the model is optimistic on this input.
- ``ahb_hrdata`` at both corners, where the model is pessimistic by up to 49 ps in setup and 28 ps in hold. The port has over 600 ps of setup and 100 ps of hold slack.
- ``ahb_hwdata`` bits at SS, by up to 5.3 ps.

``rst_core_n`` has no budget. It is bounded by a maximum delay of 893 ps from the port, which the model carries as a setup check against ``clk_core``.

Power
-----

The block has one supply pair, VDD and VSS, on M9 pins that run the full height of the core. The chip's M9 mesh must land on these straps at their pitch and offset.

.. list-table:: Supply pins on M9, development build at ``485788f``
   :header-rows: 1

   * - net
     - straps
     - width
     - pitch
     - first center
     - last center
     - extent in y
   * - VDD
     - 14
     - 1.6 um
     - 21.6 um
     - x = 16.96 um
     - x = 297.76 um
     - 2.151 to 150.399 um
   * - VSS
     - 14
     - 1.6 um
     - 21.6 um
     - x = 6.16 um
     - x = 286.96 um
     - 2.151 to 150.399 um

The static IR drop was measured by the sign-off command at the typical corner (0.7 V) with the power of the testbench's sustained workload on the final netlist. The SRAMs are counted at the power that the specification assumes (6 mW for each 256x256 macro, 3 mW for each 256x64 and 2 mW for each two-port macro), so the figures are estimates. Each rail was fed over its 14 M9 straps as ideal sources, so the figures are the block's own drop from its M9 pins to its cells and hold nothing of the chip's mesh.

.. list-table:: Static IR drop, development build at ``485788f``
   :header-rows: 1

   * - figure
     - value
   * - worst drop on VDD
     - 2.69% (18.8 mV)
   * - worst rise on VSS
     - 2.61% (18.3 mV)
   * - workload power at TT
     - 96.6 mW

The specification limits the static drop to 3% on each rail. In a hierarchy that limit is split between the levels, since their drops add. The chip's own drop from its supply to these pins comes on top of the figures above.

Resets and configuration
------------------------

``rst_core_n`` may be asserted at any time without regard to ``clk_core``, and its release is synchronized inside the block. ``ahb_hresetn`` is a synchronous input on ``clk_fabric``. The two resets are independent. The interface description, section "Resets", gives what each reset does and when the ports stop and resume accepting transfers.

A core reset abandons the frame in progress with every stored pixel, vector and result. While ``rst_core_n`` is low the reference stream source, the current-block source, the co-located source and the result sink must drop their held beats and partial frames, and the three input streams must restart at the first item of a frame once the engine runs again. The register file keeps its contents through a core reset, and the engine asks for a new image on leaving reset.

The engine is configured over AHB-Lite as the interface description gives in sections "Registers" and "Configuration transfer". A frame starts as soon as an image with ``enable`` set is applied, and an idle engine applies its pending image at once, so the frame size, lambda, cluster limit and early-stop registers are written before ``CONTROL.enable``. Frames then run back to back while ``enable`` is set, each with the image that was acknowledged before its start.

Scan
----

Scan is full on eight chains. ``scan_en`` is active high, and the chains shift at 200 MHz on both clocks with budgets of 1 ns on ``scan_in`` and ``scan_out``. Every clock gate is open while ``scan_en`` is high, and the functional budgets of the other ports hold in shift too. The scan flops have only an inverted output, so each stage inverts and a chain of odd length inverts its data.

.. list-table:: Scan chains, run of the placement stage of the development build at ``485788f``
   :header-rows: 1

   * - chain
     - clock
     - length
     - from input to output
   * - 0, 2, 3, 4, 6
     - ``clk_core``
     - 1,156
     - not inverted
   * - 1, 5
     - ``clk_core``
     - 1,157
     - inverted
   * - 7
     - ``clk_fabric``
     - 160
     - not inverted

In functional operation ``scan_out`` shows the last register of each chain. Six chains end on registers without reset, so ``scan_out`` bits 0 to 4 and 6 are unknown until those registers load data, and the chip must not use them outside test.

Four-state reset check on the netlist
-------------------------------------

The four-state reset check of the control outputs, which the RTL passes, also runs on the final netlist with the kit's cell models at zero delay. On the development build at ``485788f`` it fails. The ready outputs, ``res_valid``, ``ahb_hreadyout`` and ``ahb_hresp`` are known from the first clock edges of the reset on, but ``scan_out`` is unknown in 551 samples (bits 0 to 4 and 6). These are the chains that end on registers without reset, so the unknown values are real states of those registers and not pessimism of the simulation. The RTL ties ``scan_out`` low, which is why the RTL run passes.
