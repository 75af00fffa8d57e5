Integration notes
=================

Shiojiri-ME is delivered as one hard macro, ``shiojiri_me``, of 300.78 by 152.55 um on ASAP7. Each encoder pipe holds one copy. It is clocked by ``clk_core`` at 1.12 GHz and by ``clk_fabric`` at 400 MHz for its AHB-Lite port, and it is fed from the chip's power mesh at its M9 pins. Ports, stream formats, registers and reset outcomes are given in the interface description, and the floorplan and clock tree in the specification, section "Floorplan and clocking".

The figures below come from a development build. Its layout was built at commit ``3dd9b15`` and its views were written and read back by ``make views`` at commit ``485788f``, whose layout scripts and constraints are the same. The timing-model comparison, the scan chains and the reset check come from a later development build, whose layout was built at commit ``b1bd41d`` and whose views were written and read back at commit ``46741ec``. Each table names its run, and every table of measured figures will be replaced from the release run.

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

Where two inputs of a gate carry one signal, the gate is timed one input at a time, both when the models are written and when they are read back. This is how the sign-off command and any reader of a Liberty model time it. Timed as switching together, which is the timing tool's default, the model writer widens the clock-to-output arcs of every output behind such a gate (``ahb_hrdata``, by up to 46 ps at SS), and no table can carry the effect on the other ports. Switching together would take up to 9.4 ps of setup from ``cur_tvalid`` and 12.5 ps of hold from ``ahb_hrdata[16]`` at SS, which neither the block's sign-off nor the chip counts.

The setup and hold checks of a model carry the block's on-chip variation, but its clock-to-output arcs do not. The chip must therefore apply its own cell-delay derate (5% early and late) to the block's instance, and must not derate the model's checks, as ``set_timing_derate -cell_check`` would.

The block's own output slacks contain credit for clock reconvergence on the clock path that the launching register shares with the reference register of the budget. A register of the chip shares none of that path, so the model gives the slack without this credit, which is up to 14.8 ps lower at SS. The read-back holds each model to the block's slacks without the credit.

The read-back of ``make views`` instantiates the block in a wrapper netlist, with the handed-off constraints at its ports. Each budget that counts from a register inside the block becomes a plain port delay, with the clock arrival of that register added, because the model's clock pin is where the block's tree starts. The wrapper is timed with the model at its corner and compared port by port with the block's own timing at the same corner from the handed-off netlist and SPEF with the sign-off constraints. The tolerance is 5 ps. The block is also timed without the arcs from one output of a cell to another, and the delay of each input's driving cell is taken on both sides, so that a port that misses the tolerance through one of the two faults below is named with its cause. It still fails.

.. list-table:: Worst port slack in ps, block without reconvergence credit against model, development build at ``46741ec``
   :header-rows: 1

   * - ports
     - direction
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - ``ref_``
     - in
     - 41.6 / 41.6
     - 71.2 / 69.8
     - 205.2 / 205.8
     - 24.0 / 22.3
   * - ``col_``
     - in
     - 90.4 / 90.4
     - 104.1 / 102.6
     - 256.2 / 256.8
     - 30.6 / 28.9
   * - ``cur_``
     - in
     - 96.3 / 96.3
     - 77.5 / 76.1
     - 276.0 / 276.6
     - 22.7 / 20.9
   * - ``res_ready``
     - in
     - 103.0 / 103.0
     - 100.7 / 99.2
     - 302.6 / 303.2
     - 37.6 / 35.9
   * - ``ahb_``
     - in
     - 741.2 / 741.0
     - 63.2 / 63.1
     - 990.9 / 990.9
     - 21.0 / 20.9
   * - ``scan_in``
     - in
     - 272.2 / 272.2
     - 43.0 / 41.5
     - 411.9 / 412.5
     - 17.3 / 15.6
   * - ready outputs
     - out
     - 77.6 / 75.9
     - 103.6 / 103.5
     - 208.9 / 207.0
     - 49.1 / 49.5
   * - ``res_``
     - out
     - 128.9 / 127.1
     - 123.1 / 122.6
     - 301.4 / 299.6
     - 50.9 / 51.2
   * - ``ahb_``
     - out
     - 613.0 / 612.4
     - 108.0 / 108.0
     - 977.8 / 977.5
     - 41.5 / 41.6
   * - ``scan_out``
     - out
     - 182.1 / 180.2
     - 182.5 / 181.9
     - 347.1 / 345.2
     - 76.1 / 76.6

Every port agrees within 2.2 ps at both corners except the ``ahb_hwdata`` inputs. Of these, ``ahb_hwdata[3]`` misses the tolerance in setup at SS by the second fault below, and the read-back fails on it.

Faults of the models
~~~~~~~~~~~~~~~~~~~~

No setting of the model writer avoids the two faults below.

The writer leaves out the arcs from one output of a cell to another, which the kit has from ``CON`` to ``SN`` of ``FAx1`` and ``HAxp5``. A port whose worst path in the block runs through such an arc is optimistic in the model by the delay that the arc adds. On an earlier layout ``res_ready`` was 12.9 ps optimistic in setup at SS (126.3 ps in the block, 139.2 ps in the model). Its falling input reached ``u_result.count[1]`` through a full adder from ``A`` over ``CON`` to ``SN``, and the block's path gives a setup constraint of 123.1 ps at the clock pin (315.9 ps of data from the port, 219.3 ps of capture clock and 26.5 ps of library setup), where the model's ``setup_rising`` table gives 110.4 ps at zero slew. With those arcs disabled in the writing session the ``res_ready`` tables came out unchanged. The same port agreed at FF, where its worst path holds no full adder. On the build above, no budgeted port's slack moves at either corner when those arcs are disabled, so no port is affected. Should the read-back name this fault on a port, the chip must take the margin that it states off that port's slack.

A Liberty pin has one lumped capacitance, while the block's port wire is resistive, so the port's driver takes longer into the model than into the block. The ``ahb_hwdata`` pins lie far from their first gates. On ``ahb_hwdata[3]``, with 16.4 fF behind the pin, the BUFx4 of the constraints takes 27.9 ps into the model and 22.8 ps into the block at SS. The model's setup slack is therefore 5.3 ps lower at SS and 4.8 ps lower at FF, which is pessimistic and needs no margin at the chip. In hold the same delay makes the model up to 4.6 ps optimistic on that port (4.2 ps at FF), so the chip must keep 5 ps of hold margin on the ``ahb_hwdata`` inputs.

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

.. list-table:: Scan chains, run of the placement stage of the development build at ``b1bd41d``
   :header-rows: 1

   * - chain
     - clock
     - length
     - from input to output
   * - 0, 2, 4, 5
     - ``clk_core``
     - 1,156
     - not inverted
   * - 1
     - ``clk_core``
     - 1,158
     - not inverted
   * - 3
     - ``clk_core``
     - 1,155
     - inverted
   * - 6
     - ``clk_core``
     - 1,157
     - inverted
   * - 7
     - ``clk_fabric``
     - 160
     - not inverted

In functional operation ``scan_out`` shows the last register of each chain. Every chain ends on a register with a synchronous reset, so ``scan_out`` is known once the engine has been reset. The chip must still not use it outside test.

Four-state reset check on the netlist
-------------------------------------

The four-state reset check of the control outputs, which the RTL passes, also runs on the final netlist with the kit's cell models at zero delay. On the development build at ``b1bd41d`` it passes, with 3,152 checks and none failed. The ready outputs, ``res_valid``, ``ahb_hreadyout`` and ``ahb_hresp`` are known from the first clock edges of the reset on, and so is ``scan_out``. On earlier builds six chains ended on registers without reset, and ``scan_out`` was unknown in 551 samples.
