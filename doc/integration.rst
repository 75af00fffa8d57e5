Integration notes
=================

Shiojiri-ME is delivered as one hard macro, ``shiojiri_me``, of 300.78 by 152.55 um on ASAP7. Each encoder pipe holds one copy. It is clocked by ``clk_core`` at 1.12 GHz and by ``clk_fabric`` at 400 MHz for its AHB-Lite port, and it is fed from the chip's power mesh at its M9 pins. Ports, stream formats, registers and reset outcomes are given in the interface description, and the floorplan and clock tree in the specification, section "Floorplan and clocking".

The figures below come from run r10, in which ``make signoff`` on a clean checkout of commit ``0046f2b`` gave SIGNOFF PASS and the project's own checks passed on the same layout. The release run of release 1.0 (r11, commit ``0d89cce``) built the same final layout, byte for byte, and its views read back with the same results. ``make views`` then wrote the views from that build and read them back. Four of the five read-back checks passed. The comparison of the slow model with the block failed on one port, which is explained in section "Timing models".

Views
-----

``make views`` writes the views into ``build/flow/views`` from the final layout. Each text view carries the commit and run that wrote it in a comment at its top. GDS has no comment, so its provenance is the file ``MANIFEST`` beside it, which gives the commit, the run and the SHA-256 checksum of every view.

The views of run r10 name the commit ``0046f2b05a2f-dirty``. The one file that differed from the commit was the table of sign-off figures in ``runs/``, into which the sign-off command had written its figures before ``make views`` ran. No design file, script or constraint differed.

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

The behaviour of the netlist is covered by the sign-off command's gate-level simulation of the testbench on the final netlist, and is not repeated here. It passed in run r10.

Outline and pins
----------------

The die is 300.78 by 152.55 um (45,884 um2) with its origin at the lower left corner. The core is 296.46 by 148.23 um, 2.16 um inside the die on every side. Signal pins are 24 nm by 84 nm, on M4 on the east and west edges and on M5 on the north and south edges. Positions are the pin centers, along the edge, in um from the die's lower left corner.

.. list-table:: Signal pins, run r10 at ``0046f2b``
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

.. list-table:: Clock latency in ps, run r10 at ``0046f2b``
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
     - 174.27
     - 244.73
     - 296.50
     - 152.29 to 197.60
   * - ``clk_core``
     - FF
     - 8,096
     - 104.07
     - 148.81
     - 181.63
     - 90.51 to 123.65
   * - ``clk_fabric``
     - SS
     - 160
     - 155.38
     - 171.55
     - 191.20
     - none
   * - ``clk_fabric``
     - FF
     - 160
     - 97.93
     - 108.38
     - 122.03
     - none

The read-back's timing of the block, which gives these figures, counts only the SRAM clock pins that the timing tool takes as register clock pins, which are 10 of the 14. The insertion-delay check of the same run takes all 14 at their late arrival and gives 174.7 to 198.2 ps at SS, also an estimate. The largest ``clk_core`` insertion delay at SS is 296.50 ps, at a register, against the cap of 350 ps, and the insertion-delay check gives the same 296.5 ps. The sign-off command, which extracts the parasitics afresh, gave a mean ``clk_core`` latency of 249.7 ps and a skew of 85.0 ps on the same layout.

The Liberty models state the clock tree delay inside the block as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on each clock pin, without on-chip variation. These are the latencies that the chip's tree balances against. Read by the timing tool with the BUFx4 driver on the clock port, they give the figures below, driver included.

.. list-table:: Clock tree delay stated by the models in ps, run r10 at ``0046f2b``
   :header-rows: 1

   * - clock
     - SS minimum
     - SS maximum
     - FF minimum
     - FF maximum
   * - ``clk_core``
     - 160.34
     - 282.93
     - 95.31
     - 173.31
   * - ``clk_fabric``
     - 163.57
     - 182.60
     - 103.11
     - 116.51

The minimum of ``clk_core`` is an SRAM clock pin, so it is an estimate.

Timing models
-------------

Each model is written in a session of its own, because with several corners loaded the fast model takes the slow clock-to-output times and hides hold misses at the chip. The models are written from the functional constraints without the outside driving cells, since a model counts the clock port's driver into every arc. ``scan_en`` is held low in them, so they serve functional timing only.

Where two inputs of a gate carry one signal, the gate is timed one input at a time, both when the models are written and when they are read back. This is how the sign-off command and any reader of a Liberty model time it. Timed as switching together, which is the timing tool's default, the model writer widens the clock-to-output arcs of every output behind such a gate, and no table can carry the effect on the other ports. On an earlier layout this widened the ``ahb_hrdata`` arcs by up to 46 ps at SS and took up to 9.4 ps of setup from ``cur_tvalid`` and 12.5 ps of hold from ``ahb_hrdata[16]``, which neither the block's sign-off nor the chip counts. These figures were not measured again in run r10.

The setup and hold checks of a model carry the block's on-chip variation, but its clock-to-output arcs do not. The chip must therefore apply its own cell-delay derate (5% early and late) to the block's instance, and must not derate the model's checks, as ``set_timing_derate -cell_check`` would.

The block's own output slacks contain credit for clock reconvergence on the clock path that the launching register shares with the reference register of the budget. A register of the chip shares none of that path, so the model gives the slack without this credit, which is up to 14.75 ps lower at SS. The read-back holds each model to the block's slacks without the credit.

The read-back of ``make views`` instantiates the block in a wrapper netlist, with the handed-off constraints at its ports. Each budget that counts from a register inside the block becomes a plain port delay, with the clock arrival of that register added, because the model's clock pin is where the block's tree starts. The wrapper is timed with the model at its corner and compared port by port with the block's own timing at the same corner from the handed-off netlist and SPEF with the sign-off constraints. The tolerance is 5 ps. The block is also timed without the arcs from one output of a cell to another, and the delay of each input's driving cell is taken on both sides, so that a port that misses the tolerance through one of the two faults below is named with its cause. It still fails.

.. list-table:: Worst port slack in ps, block without reconvergence credit against model, run r10 at ``0046f2b``
   :header-rows: 1

   * - ports
     - direction
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - ``ref_``
     - in
     - 41.58 / 41.57
     - 71.24 / 69.76
     - 205.19 / 205.80
     - 24.02 / 22.31
   * - ``col_``
     - in
     - 90.42 / 90.40
     - 104.07 / 102.61
     - 256.19 / 256.79
     - 30.65 / 28.95
   * - ``cur_``
     - in
     - 96.31 / 96.25
     - 77.54 / 76.06
     - 276.02 / 276.61
     - 22.65 / 20.95
   * - ``res_ready``
     - in
     - 103.04 / 102.97
     - 100.65 / 99.23
     - 302.63 / 303.23
     - 37.60 / 35.91
   * - ``ahb_``
     - in
     - 741.19 / 740.99
     - 63.24 / 63.07
     - 990.89 / 990.88
     - 21.03 / 20.92
   * - ``scan_in``
     - in
     - 272.24 / 272.21
     - 42.99 / 41.51
     - 411.92 / 412.52
     - 17.32 / 15.62
   * - ready outputs
     - out
     - 77.61 / 75.88
     - 103.56 / 103.54
     - 208.89 / 207.03
     - 49.06 / 49.50
   * - ``res_``
     - out
     - 128.85 / 127.13
     - 123.10 / 122.62
     - 301.42 / 299.64
     - 50.86 / 51.20
   * - ``ahb_``
     - out
     - 613.01 / 612.43
     - 108.01 / 107.98
     - 977.81 / 977.48
     - 41.46 / 41.55
   * - ``scan_out``
     - out
     - 182.06 / 180.23
     - 182.53 / 181.92
     - 347.11 / 345.23
     - 76.09 / 76.55

Every port agrees within 2.2 ps at both corners except the ``ahb_hwdata`` inputs. Of these, ``ahb_hwdata[3]`` misses the tolerance in setup at SS through the second fault below, and the comparison at SS fails on it. This is the one miss of the read-back of run r10. The constraints, the abstract, the comparison at FF and the reset check on the netlist passed.

.. list-table:: Port that misses the tolerance, run r10 at ``0046f2b``
   :header-rows: 1

   * - port
     - check
     - block
     - model
     - difference
     - due to the input driver
   * - ``ahb_hwdata[3]``
     - setup at SS
     - 977.90 ps
     - 972.56 ps
     - 5.34 ps
     - 5.10 ps

The model is 5.34 ps pessimistic on this port against the tolerance of 5 ps, so the chip needs no setup margin on it. The hold side of the ``ahb_hwdata`` inputs is optimistic in the model, and the chip must keep the hold margin given below.

Faults of the models
~~~~~~~~~~~~~~~~~~~~

No setting of the model writer avoids the two faults below.

The writer leaves out the arcs from one output of a cell to another, which the kit has from ``CON`` to ``SN`` of ``FAx1`` and ``HAxp5``. A port whose worst path in the block runs through such an arc is optimistic in the model by the delay that the arc adds. On an earlier layout ``res_ready`` was 12.9 ps optimistic in setup at SS (126.3 ps in the block, 139.2 ps in the model). Its falling input reached ``u_result.count[1]`` through a full adder from ``A`` over ``CON`` to ``SN``, and the block's path gives a setup constraint of 123.1 ps at the clock pin (315.9 ps of data from the port, 219.3 ps of capture clock and 26.5 ps of library setup), where the model's ``setup_rising`` table gives 110.4 ps at zero slew. With those arcs disabled in the writing session the ``res_ready`` tables came out unchanged. The same port agreed at FF, where its worst path holds no full adder. In run r10 no budgeted port's slack moves at either corner when those arcs are disabled, so no port is affected. Should the read-back name this fault on a port, the chip must take the margin that it states off that port's slack.

A Liberty pin has one lumped capacitance, while the block's port wire is resistive, so the port's driver takes longer into the model than into the block. The ``ahb_hwdata`` pins lie far from their first gates. On ``ahb_hwdata[3]``, with 16.4 fF behind the pin, the BUFx4 of the constraints takes 27.90 ps into the model and 22.80 ps into the block at SS. The model's setup slack is therefore 5.34 ps lower at SS and 4.76 ps lower at FF, which is pessimistic and needs no margin at the chip. In hold the same delay makes the model up to 4.56 ps optimistic on that port (4.21 ps at FF), so the chip must keep 5 ps of hold margin on the ``ahb_hwdata`` inputs.

``rst_core_n`` has no budget. It is bounded by a maximum delay of 893 ps from the port, which the model carries as a setup check against ``clk_core``.

Power
-----

The block has one supply pair, VDD and VSS, on M9 pins that run the full height of the core. The chip's M9 mesh must land on these straps at their pitch and offset.

.. list-table:: Supply pins on M9, run r10 at ``0046f2b``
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

The static IR drop was measured by the sign-off command at the typical corner (0.7 V) with the power of the testbench's sustained workload on the final netlist. Each rail was fed over its 14 M9 straps as ideal sources along their full length. The figures are therefore the block's own drop from its M9 straps to its cells and macro pins, and hold nothing of the chip's grid.

The SRAMs have typical views only. Each SRAM is counted at the power of its Liberty view at the workload's activity (43.6 mW for the ten), and the command adds to each instance the power that the specification assumes (6 mW for each 256x256 macro, 3 mW for each 256x64 and 2 mW for each two-port macro, 38.0 mW in all). The SRAM currents are therefore above the specification's assumption, and every figure below is an estimate.

.. list-table:: Static IR drop, run r10 at ``0046f2b``, estimates
   :header-rows: 1

   * - figure
     - value
     - at
   * - worst drop on VDD
     - 2.69% (18.8 mV)
     - pins of ``u_current.u_ram1``
   * - worst rise on VSS
     - 2.61% (18.3 mV)
     - pins of ``u_current.u_ram2``
   * - worst drop on VDD at a standard cell
     - 1.01% (7.07 mV)
     - clock buffer of ``u_current.u_ram3``
   * - worst rise on VSS at a standard cell
     - 0.96% (6.71 mV)
     - clock buffer of ``u_current.u_ram2``
   * - workload power at TT
     - 96.5 mW
     - 81.6 mW of it in the SRAMs

The worst points of both rails are the pins of the four current-block RAMs (``u_current.u_ram0`` to ``u_ram3``), from 18.1 to 18.8 mV on VDD and from 17.1 to 18.3 mV on VSS. Each of them draws 6.16 to 6.19 mW by its Liberty view, to which the specification's 2 mW is added.

The specification limits the static IR drop to 3% on each rail. In a hierarchy that limit is shared out between the levels, since their drops add, and the specification does not set the split. The chip's own drop from its supply to the block's M9 straps comes on top of the figures above, and the chip must hold the sum within 3% on each rail.

Resets and configuration
------------------------

``rst_core_n`` may be asserted at any time without regard to ``clk_core``, and its release is synchronized inside the block. ``ahb_hresetn`` is a synchronous input on ``clk_fabric``. The two resets are independent. The interface description, section "Resets", gives what each reset does and when the ports stop and resume accepting transfers.

A core reset abandons the frame in progress with every stored pixel, vector and result. While ``rst_core_n`` is low the reference stream source, the current-block source, the co-located source and the result sink must drop their held beats and partial frames, and the three input streams must restart at the first item of a frame once the engine runs again. The register file keeps its contents through a core reset, and the engine asks for a new image on leaving reset.

The engine is configured over AHB-Lite as the interface description gives in sections "Registers" and "Configuration transfer". A frame starts as soon as an image with ``enable`` set is applied, and an idle engine applies its pending image at once, so the frame size, lambda, cluster limit and early-stop registers are written before ``CONTROL.enable``. Frames then run back to back while ``enable`` is set, each with the image that was acknowledged before its start.

Scan
----

Scan is full on eight chains. ``scan_en`` is active high, and the chains shift at 200 MHz on both clocks with budgets of 1 ns on ``scan_in`` and ``scan_out``. Every clock gate is open while ``scan_en`` is high, and the functional budgets of the other ports hold in shift too. The scan flops have only an inverted output, so each stage inverts and a chain of odd length inverts its data.

.. list-table:: Scan chains, run r10 at ``0046f2b``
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

The chains are stitched at placement. In run r10 the scan shift test passed through every chain of the final netlist without a mismatch, with the lengths and inversions of the table.

In functional operation ``scan_out`` shows the last register of each chain. Every chain ends on a register with a synchronous reset, so ``scan_out`` is known once the engine has been reset. The chip must still not use it outside test.

Four-state reset check on the netlist
-------------------------------------

The four-state reset check of the control outputs, which the RTL passes, also runs on the final netlist with the kit's cell models at zero delay. In run r10 at ``0046f2b`` it passes, with 3,152 checks and none failed. The ready outputs, ``res_valid``, ``ahb_hreadyout`` and ``ahb_hresp`` are known from the first clock edges of the reset on, and so is ``scan_out``. On earlier builds six chains ended on registers without reset, and ``scan_out`` was unknown in 551 samples.
