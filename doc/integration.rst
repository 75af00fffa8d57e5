Integration notes
=================

Shiojiri-ME is delivered as one hard macro, ``shiojiri_me``, of 300.78 by 152.55 um on ASAP7. Each encoder pipe holds one copy. It is clocked by ``clk_core`` at 1.25 GHz or 1.12 GHz, as the speed grade sets, and by ``clk_fabric`` at 400 MHz for its AHB-Lite port, and it is fed from the chip's power mesh at its M9 pins. Ports, stream formats, registers and reset outcomes are given in the interface description, and the floorplan and clock tree in the specification, section "Floorplan and clocking".

These notes describe release 2.0. It has the function of release 1.3 and is implemented again from synthesis with ``clk_core`` at 800 ps, in the outline, pins and spare clusters of release 1.3. The one layout is signed off at both grades: 1.25 GHz (800 ps, sign-off level ``shiojiri_me_1250``) and 1.12 GHz (893 ps, level ``shiojiri_me``). The figures come from the development build of that layout. Run r23 signed it off at 1.25 GHz with SIGNOFF PASS, and ``make views`` in the same build wrote the views and read them back. Run r24 signed off the same layout at 1.12 GHz, also with SIGNOFF PASS. Timing figures are those of the 1.25 GHz grade where no grade is named. The section "Release 2.0" gives what changed against release 1.3.

Views
-----

``make views`` writes the views into ``build/flow/views`` from the released layout: the ECO's final layout, ``build/eco/final``, while ``eco/`` holds a patch, and otherwise the flow's own, ``build/flow/final``. Release 2.0 has no patch in ``eco/``, so its views come from ``build/flow/final``. Each text view carries the commit and run that wrote it in a comment at its top. GDS has no comment, so its provenance is the file ``MANIFEST`` beside it, which gives the commit, the run and the SHA-256 checksum of every view.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``shiojiri_me.gds``
     - layout with the kit's standard cells, in which the SRAM cells are empty because the kit's example macros have no layout
   * - ``shiojiri_me.lef``
     - abstract with pins and obstructions
   * - ``shiojiri_me_slow.lib``, ``shiojiri_me_fast.lib``
     - timing models at SS (0.63 V, 100 C) and FF, functional mode of the 1.25 GHz grade, each written in a session of its own
   * - ``shiojiri_me.v``
     - final netlist, with fill and tap cells
   * - ``shiojiri_me.spef``
     - parasitics extracted from the final layout
   * - ``shiojiri_me_1250_func.sdc``, ``shiojiri_me_1250_shift.sdc``
     - the block's constraints of both modes at 1.25 GHz, with every value written out
   * - ``shiojiri_me_1120_func.sdc``, ``shiojiri_me_1120_shift.sdc``
     - the same at 1.12 GHz
   * - ``MANIFEST``
     - commit, run and checksums

The constraint files are named after the design, the grade and the mode. The functional files of the two grades differ only in the period of ``clk_core``, and the shift files of the two grades are equal, because shift runs both clocks at 200 MHz at either grade.

The constraints are those of sign-off, read on the final layout and written back by the layout timer, so they source no file. They time the block alone from its netlist and SPEF. The driving cells carry no library name and so serve at either corner. The timer's setting that follows preset and clear arcs is not written, because it is a variable of the timer and no constraint. The section "Resets and configuration" gives the path that needs it.

Each port budget is given against a named register clock pin inside the block (``-reference_pin``). The written constraints name one register for each clock at both corners, while sign-off times one corner a session and counts each budget from the register nearest that corner's mean clock arrival. The named registers lie within the offsets below of each corner's mean, so the budgets of the written constraints agree with sign-off's within those offsets. The constraints of both grades name the same registers.

.. list-table:: Reference registers of the port budgets, run r23
   :header-rows: 1

   * - clock
     - register
     - offset from the mean at SS
     - offset from the mean at FF
   * - ``clk_core``
     - ``u_sequencer.block_need[6]``
     - -1.00 ps
     - +1.02 ps
   * - ``clk_fabric``
     - ``u_config_sync.holdoff[0]``
     - +0.07 ps
     - +0.06 ps

An offset is the register's clock arrival less the mean, both taken midway between the early and late arrival.

In release 1.3 (r19) the references were ``u_sad.gen_position[8].accumulator_sum[4]`` and ``u_regs.frame_width[5]``, within 0.68 ps of the mean. The new clock tree put other registers nearest the mean.

The behaviour of the netlist is covered by the sign-off command's gate-level simulation of the testbench on the synthesized and the final netlist, and is not repeated here. It passed in runs r23 and r24.

Release 2.0
-----------

Release 2.0 adds the 1.25 GHz grade to the function of release 1.3. Its sources hold release 1.3's change, and the four handshake outputs now fall as soon as ``rst_core_n`` falls (section "Resets and configuration"). The block is implemented afresh at 800 ps, from synthesis to routing. The die, the rows, the macro places and every pin are those of release 1.3, so the chip that took release 1.3 can take release 2.0 in its place with the same floorplan. The views change as follows:

- GDS, netlist and SPEF: new throughout, because synthesis, placement, clock tree and routing are new.
- Abstract: compared with release 1.3's pin by pin. The size, all 631 pins and the obstructions are equal, and only the order of the two supply pins in the file differs.
- Timing models: written from the functional constraints of the 1.25 GHz grade. Their arcs and checks are those of the new layout. The table below gives how the worst port slacks moved, and the section "Timing models" gives their values.
- Constraints: four files, ``shiojiri_me_1250_func.sdc``, ``shiojiri_me_1250_shift.sdc``, ``shiojiri_me_1120_func.sdc`` and ``shiojiri_me_1120_shift.sdc``, take the place of ``shiojiri_me_func.sdc`` and ``shiojiri_me_shift.sdc``. The maximum delay from ``rst_core_n`` and between the two clocks is 800 ps in the files of both grades, where release 1.3 had 893 ps, and the reference registers are new.
- Clocks: the tree has the structure of release 1.3. The registers on port paths are now held near the mean arrival by the clock-tree stage, and the latencies, the clock tree delay stated by the models and the port-register skew change as the section "Clocks" gives.
- Power and drop: the workload power rises with the clock. The four current-block RAMs have M5 straps of their own, so the static drop falls although the power rises (section "Power").
- Scan: every chain is ordered afresh, five of the eight change in length, and the four reset synchronizer stages are on no chain. A chip's scan patterns must follow the new chains (section "Scan").
- Spare cells: the same 630 cells in the same 45 clusters with the same names, none used. The four clusters beside control units follow their units to new places (section "Spare cells").

.. list-table:: Change of the worst port slack in ps from release 1.3 (r19) to release 2.0 (r23), block without reconvergence credit
   :header-rows: 1

   * - ports
     - direction
     - SS setup
     - FF hold
   * - ``ref_``
     - in
     - -40.27
     - +5.49
   * - ``col_``
     - in
     - -55.83
     - -9.86
   * - ``cur_``
     - in
     - -31.88
     - +8.76
   * - ``res_ready``
     - in
     - -28.89
     - +6.18
   * - ``ahb_``
     - in
     - -76.65
     - -12.94
   * - ``scan_in``
     - in
     - -90.88
     - -5.95
   * - ``ref_tready``
     - out
     - +6.79
     - -30.01
   * - ``col_ready``
     - out
     - -68.65
     - -12.94
   * - ``cur_tready``
     - out
     - -48.21
     - -30.43
   * - ``res_``
     - out
     - -55.62
     - -5.16
   * - ``ahb_``
     - out
     - +56.78
     - +5.32
   * - ``scan_out``
     - out
     - -12.22
     - +1.94

The ``clk_core`` ports lose setup slack with the 93 ps shorter period. The ``clk_fabric`` ports keep their period, and their slacks move with the new placement and clock tree. The causes of the individual moves were not traced.

.. list-table:: Release 2.0 against release 1.3
   :header-rows: 1

   * - figure
     - release 1.3 (r19)
     - release 2.0 (r23, r24)
   * - ``clk_core`` period
     - 893 ps
     - 800 ps, and 893 ps at the 1.12 GHz grade
   * - cells after synthesis, by sign-off's count
     - 51,176
     - 52,905
   * - standard cells in the layout
     - 64,084, of them 630 spares, 7 used
     - 66,859, of them 630 spares, none used
   * - Vt mix (RVT, LVT, SLVT) of the standard cells
     - 60.5%, 24.5%, 15.0%
     - 51.7%, 30.4%, 17.9%, and 51.2%, 30.7%, 18.1% without the spares
   * - cell area
     - 9,363.6 um2
     - 9,601.3 um2
   * - wire length
     - 538,166 um
     - 557,492 um
   * - setup slack at SS
     - +53.6 ps
     - +21.4 ps at 800 ps, +114.4 ps at 893 ps
   * - hold slack at FF
     - +17.6 ps
     - +16.8 ps at 800 ps, +16.8 ps at 893 ps
   * - ``clk_core`` insertion delay at SS, maximum
     - 283.4 ps
     - 285.1 ps
   * - workload power at TT
     - 96.03 mW
     - 107.25 mW at 1.25 GHz, 96.21 mW at 1.12 GHz
   * - static drop, VDD and VSS
     - 2.69%, 2.62%
     - 2.28%, 1.99% at 1.25 GHz, 2.04%, 1.79% at 1.12 GHz
   * - scan flops
     - 8,262 on eight chains, 2 of them used spares, and 88 spare flops on none
     - 8,262 on eight chains, and 4 synchronizer stages and 90 spare flops on none

The Vt mix is counted in the routed design and meets the specification's limits.

Release 1.3
-----------

Release 1.3 added the framing state as result bit 39, made in metal alone with seven spare cells on the routed database of release 1.2 (runs r18 and r19). Release 2.0 has that change in its sources, so bit 39 is synthesized from the stored framing state and uses no spare. The interface description gives its behaviour at the port.

Release 1.2
-----------

Release 1.1 added a check of ``ref_tlast`` and ``cur_tlast`` against the engine's beat count, which reports a mismatch in ``STATUS`` bits 3 (``ref_framing``) and 4 (``cur_framing``) as the interface description gives. It was made as an ECO on the routed database of release 1.0. Release 1.2 has that check in its sources and is implemented again from synthesis. Its sources are equal to the patched sources that release 1.1 signed off, and its synthesized netlist is the one that release 1.1 synthesized from them (51,491 cells by sign-off's count).

The outline, the rows, the macro places and every pin are those of release 1.1, and every port behaves as in release 1.1. The chip that took release 1.1 can take release 1.2 in its place with the same floorplan and the same pins. The abstract kept its size and its pins, and the other views were new, because the placement, the clock tree and the routing were new. Release 1.2 was the first to carry the 630 spare cells for fixes in metal alone.

.. list-table:: Release 1.2 against release 1.1
   :header-rows: 1

   * - figure
     - release 1.1 (r14)
     - release 1.2 (r16)
   * - setup slack at SS
     - +40.8 ps
     - +53.1 ps
   * - hold slack at FF
     - +13.3 ps
     - +17.6 ps
   * - ``clk_core`` insertion delay at SS, maximum
     - 299.1 ps
     - 283.4 ps
   * - standard cells in the layout
     - 62,164
     - 64,084, of them 630 spares
   * - Vt mix (RVT, LVT, SLVT) of the standard cells
     - 56.7%, 26.7%, 16.6%
     - 60.5%, 24.5%, 15.0%, and 60.1%, 24.8%, 15.1% without the spares
   * - cell area
     - 9,218.0 um2
     - 9,363.6 um2
   * - wire length
     - 540,037 um
     - 537,823 um
   * - workload power at TT
     - 96.48 mW
     - 96.03 mW
   * - scan flops
     - 8,260 on eight chains
     - 8,260 on eight chains, and 90 spare flops on none

Outline and pins
----------------

The die is 300.78 by 152.55 um (45,884 um2) with its origin at the lower left corner. The core is 296.46 by 148.23 um, 2.16 um inside the die on every side. Signal pins are 24 nm by 84 nm, on M4 on the east and west edges and on M5 on the north and south edges. Positions are the pin centers, along the edge, in um from the die's lower left corner.

Every pin is placed from the committed pin table, ``flow/pins.tsv``, and fixed in the floorplan stage, before placement. The table is generated from the final DEF of release 1.1 (``make pin-table``), so the pins stay where the chip's abstract of release 1.1 has them whatever the placement does. In run r23 every pin of the final DEF is fixed, and its layer, place and size equal those of release 1.3, which kept the pins of release 1.1.

.. list-table:: Signal pins, run r23, unchanged from release 1.1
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

Port buffers
------------

Every input that the block reads is buffered beside its pin, and the first cell behind every input pin must lie within 40 um of it, because a Liberty model lumps the port wire into one pin capacitance. The clock inputs drive the root buffers of their trees instead, within the same distance. The final stage checks the rule. In run r23 all 504 read inputs are buffered, and the longest distance from a pin to its first cell is 7.92 um (``res_ready``). The root buffers lie 4.76 um from ``clk_core`` and 2.63 um from ``clk_fabric``. The 13 inputs that the block does not read have no cell behind them.

Blockages and routing over the block
------------------------------------

The abstract obstructs the whole die on M1 to M9 and on the threshold-implant layers. The block routes its signals on M2 to M7 and its power mesh on M8 and M9, so the chip may route no signal over it, on M8 and M9 included. The chip's M9 power straps may join the block's M9 supply pins, and the chip may draw nothing on M8 over the block.

Clocks
------

``clk_core`` enters at the middle of the south edge and drives every register but the AHB-Lite register file, the ten SRAMs included. ``clk_fabric`` enters on the west edge and drives the register file and the crossings. The two are asynchronous and every crossing between them is inside the block. The specification caps the insertion delay of ``clk_core`` at 350 ps at the slow corner, SRAM clock pins included, because the reference cache and the fractional-refinement stage time their ports against the same tree.

The table gives the latency of the rising edge from the clock port to the clock pins, driven by the constraints' BUFx4 cell and timed with the extracted SPEF and the 5% on-chip variation (10% on the SRAMs). The minimum is the earliest early arrival, the maximum the latest late arrival, and the mean the mean of each register's midpoint, which is what the port budgets count from. Clock gates are not sinks. The SRAM clock pins are shown apart, and their figures are estimates, because the SRAMs have a single typical timing view. The latencies do not depend on the grade.

.. list-table:: Clock latency in ps, run r23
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
     - 8,104
     - 186.17
     - 247.69
     - 285.12
     - 145.22 to 200.07
   * - ``clk_core``
     - FF
     - 8,104
     - 108.61
     - 150.40
     - 179.86
     - 86.98 to 124.78
   * - ``clk_fabric``
     - SS
     - 162
     - 167.12
     - 184.96
     - 201.94
     - none
   * - ``clk_fabric``
     - FF
     - 162
     - 106.29
     - 116.86
     - 127.49
     - none

The read-back's timing of the block, which gives these figures, counts only the SRAM clock pins that the layout timer takes as register clock pins, which are 10 of the 14. The insertion-delay check of the same layout takes all 14 at their late arrival and gives 166.7 to 200.1 ps at SS, also an estimate. The largest ``clk_core`` insertion delay at SS is 285.12 ps, at ``u_sad.gen_position[1].accumulator_carry[9]``, against the cap of 350 ps, and the insertion-delay check gives 285.1 ps. Release 1.3 had 283.43 ps. The sign-off command, which extracts the parasitics afresh, gave a mean ``clk_core`` latency of 250.7 ps and a skew of 66.5 ps in run r23, against 250.1 ps and 67.9 ps in release 1.3 (r19).

Sign-off holds every register on a port path within 5% of the period of the mean arrival of its clock's registers, at every corner, which is 40 ps at 800 ps and 44.65 ps at 893 ps. The clock-tree stage measures the 685 port registers of ``clk_core`` against the mean at SS once the tree is built, and gives any leaf whose registers lie more than 30 ps early (the window less a margin of 10 ps) one buffer after its driver. In the release 2.0 layout it delayed one leaf, ``clknet_leaf_4_clock_tap_west_north``, on which ``u_window.bank_read_last[1]`` was clocked at 198.2 ps against a mean of 242.5 ps. On the routed layout sign-off found the port registers of ``clk_core`` within 23.5 ps of the mean at SS (runs r23 and r24), where release 1.3 had 41.4 ps.

The Liberty models state the clock tree delay inside the block as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on each clock pin, without on-chip variation. These are the latencies that the chip's tree balances against. Read by the layout timer with the BUFx4 driver on the clock port, they give the figures below, driver included.

.. list-table:: Clock tree delay stated by the models in ps, run r23
   :header-rows: 1

   * - clock
     - SS minimum
     - SS maximum
     - FF minimum
     - FF maximum
   * - ``clk_core``
     - 152.89
     - 272.09
     - 91.60
     - 171.62
   * - ``clk_fabric``
     - 175.93
     - 192.83
     - 111.90
     - 121.71

The minimum of ``clk_core`` is an SRAM clock pin, so it is an estimate.

Timing models
-------------

Each model is written in a session of its own, because with several corners loaded the fast model takes the slow clock-to-output times and hides hold misses at the chip. The models are written from the functional constraints of the 1.25 GHz grade without the outside driving cells, since a model counts the clock port's driver into every arc. ``scan_en`` is held low in them, so they serve functional timing only.

Where two inputs of a gate carry one signal, the gate is timed one input at a time, both when the models are written and when they are read back. This is how the sign-off command and any reader of a Liberty model time it. Timed as switching together, which is the layout timer's default, the model writer widens the clock-to-output arcs of every output behind such a gate, and no table can carry the effect on the other ports. On an earlier layout this widened the ``ahb_hrdata`` arcs by up to 46 ps at SS and took up to 9.4 ps of setup from ``cur_tvalid`` and 12.5 ps of hold from ``ahb_hrdata[16]``, which neither the block's sign-off nor the chip counts. These figures were not measured again on later layouts.

The setup and hold checks of a model carry the block's on-chip variation, but its clock-to-output arcs do not. The chip must therefore apply its own cell-delay derate (5% early and late) to the block's instance, and must not derate the model's checks, as ``set_timing_derate -cell_check`` would.

The block's own output slacks contain credit for clock reconvergence on the clock path that the launching register shares with the reference register of the budget. A register of the chip shares none of that path, so the model gives the slack without this credit. In run r23 that is up to 28.56 ps lower at SS on the stream and scan outputs, and up to 18.03 ps lower on ``ahb_hrdata``. The read-back holds each model to the block's slacks without the credit.

The read-back of ``make views`` instantiates the block in a wrapper netlist, with the handed-off constraints of the 1.25 GHz grade at its ports. Each budget that counts from a register inside the block becomes a plain port delay, with the clock arrival of that register added, because the model's clock pin is where the block's tree starts. The wrapper is timed with the model at its corner and compared port by port with the block's own timing at the same corner from the handed-off netlist and SPEF with the sign-off constraints. The tolerance is 5 ps. The block is also timed without the arcs from one output of a cell to another, and the delay of each input's driving cell is taken on both sides, so that a port that misses the tolerance through one of the two faults below is named with its cause. It still fails. The read-back runs at the 1.25 GHz grade alone.

.. list-table:: Worst port slack in ps, block without reconvergence credit against model, run r23
   :header-rows: 1

   * - ports
     - direction
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - ``ref_``
     - in
     - 21.12 / 21.48
     - 53.54 / 51.45
     - 148.77 / 148.09
     - 24.71 / 25.81
   * - ``col_``
     - in
     - 62.56 / 62.90
     - 60.51 / 58.42
     - 202.20 / 201.51
     - 25.68 / 26.76
   * - ``cur_``
     - in
     - 70.53 / 70.90
     - 109.54 / 107.44
     - 226.02 / 225.34
     - 38.50 / 39.57
   * - ``res_ready``
     - in
     - 56.28 / 56.51
     - 76.46 / 74.48
     - 228.00 / 227.28
     - 31.92 / 33.02
   * - ``ahb_``
     - in
     - 705.85 / 705.48
     - 70.34 / 69.80
     - 990.01 / 989.65
     - 26.82 / 26.37
   * - ``scan_in``
     - in
     - 192.20 / 192.56
     - 59.49 / 57.42
     - 318.39 / 317.70
     - 25.26 / 26.35
   * - ``ref_tready``
     - out
     - 88.28 / 86.02
     - 46.20 / 46.50
     - 174.52 / 175.48
     - 19.63 / 18.87
   * - ``col_ready``
     - out
     - 80.34 / 78.08
     - 67.49 / 67.68
     - 187.70 / 188.68
     - 31.98 / 31.05
   * - ``cur_tready``
     - out
     - 86.96 / 84.44
     - 187.62 / 187.49
     - 245.63 / 246.43
     - 99.78 / 98.84
   * - ``res_``
     - out
     - 99.35 / 96.97
     - 102.39 / 102.54
     - 241.44 / 242.21
     - 46.11 / 45.13
   * - ``ahb_``
     - out
     - 582.72 / 581.80
     - 274.93 / 274.25
     - 936.26 / 935.67
     - 154.19 / 153.66
   * - ``scan_out``
     - out
     - 111.48 / 109.13
     - 160.39 / 160.40
     - 257.52 / 258.43
     - 73.45 / 72.54

Every port agrees within 2.52 ps at SS and 1.20 ps at FF, against the tolerance of 5 ps, so both comparisons pass. The constraints, the abstract and the reset check on the netlist passed as well.

Faults of the models
~~~~~~~~~~~~~~~~~~~~

No setting of the model writer avoids the two faults below.

The writer leaves out the arcs from one output of a cell to another, which the kit has from ``CON`` to ``SN`` of ``FAx1`` and ``HAxp5``. A port whose worst path in the block runs through such an arc is optimistic in the model by the delay that the arc adds. On an earlier layout ``res_ready`` was 12.9 ps optimistic in setup at SS (126.3 ps in the block, 139.2 ps in the model). Its falling input reached ``u_result.count[1]`` through a full adder from ``A`` over ``CON`` to ``SN``, and the block's path gives a setup constraint of 123.1 ps at the clock pin (315.9 ps of data from the port, 219.3 ps of capture clock and 26.5 ps of library setup), where the model's ``setup_rising`` table gives 110.4 ps at zero slew. With those arcs disabled in the writing session the ``res_ready`` tables came out unchanged. The same port agreed at FF, where its worst path holds no full adder. In run r23, with those arcs disabled, no port's setup slack moved at either corner and the hold slack of ``res_ready`` rose by 0.85 ps at SS and 0.31 ps at FF, so no port misses the tolerance. Should the read-back name this fault on a port, the chip must take the margin that it states off that port's slack.

A Liberty pin has one lumped capacitance, while the block's port wire is resistive, so the port's driver takes longer into the model than into the block, the more so the longer the wire. In release 1.0 four ``ahb_hwdata`` pins and two ``scan_in`` pins lay 72 to 94 um from their first gates. On ``ahb_hwdata[3]``, with 16.4 fF behind the pin, the BUFx4 of the constraints took 27.90 ps into the model and 22.80 ps into the block at SS, so the model was 5.34 ps pessimistic in setup and up to 4.56 ps optimistic in hold. The port-buffer rule of the section "Port buffers" keeps every first cell within 40 um of its pin, and in run r23 the ``ahb_`` and ``scan_in`` inputs agree within 0.55 and 2.08 ps at either corner, so the chip needs no margin of its own on them.

``rst_core_n`` has no budget. The model carries it only as a setup check against ``clk_core``, and has no arc from it to the four handshake outputs that it clears (section "Resets and configuration").

Power
-----

The block has one supply pair, VDD and VSS, on M9 pins that run the full height of the core. The chip's M9 mesh must land on these straps at their pitch and offset.

.. list-table:: Supply pins on M9, run r23, unchanged from release 1.1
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

Inside the block, the four current-block RAMs (``u_current.u_ram0`` to ``u_ram3``) have M5 straps of 0.12 um at a 1.08 um pitch over them since release 2.0, joined down to their M4 rails and up to the M6 straps. In release 1.3 the M4 rails of each of them met only one or two of the core's M5 straps, and at 800 ps the static drop on VDD reached 3.00% at their pins (run records r21 and r22). The added straps lie over the RAMs, and the M8 and M9 mesh and the pins are unchanged.

The static IR drop was measured by the sign-off command at the typical corner (0.7 V) with the power of the testbench's sustained workload on the final netlist, at each grade's clock. Each rail was fed over its 14 M9 straps as ideal sources along their full length. The figures are therefore the block's own drop from its M9 straps to its cells and macro pins, and hold nothing of the chip's grid.

The SRAMs have typical views only. Each SRAM is counted at the power of its Liberty view at the workload's activity (48.5 mW for the ten at 1.25 GHz, 43.6 mW at 1.12 GHz), and the command adds to each instance the power that the specification assumes. That is 6 mW for each 256x256 macro, 3 mW for each 256x64 and 2 mW for each two-port macro at 1.12 GHz (38.0 mW in all), and the same figures scaled by the clock, 1.25/1.12, at 1.25 GHz (6.7, 3.35 and 2.24 mW, 42.46 mW in all). The SRAM currents are therefore above the specification's assumption, and every figure below is an estimate.

.. list-table:: Static IR drop, estimates
   :header-rows: 1

   * - figure
     - release 2.0 at 1.25 GHz (r23)
     - release 2.0 at 1.12 GHz (r24)
     - release 1.3 (r19)
     - at, in run r23
   * - worst drop on VDD
     - 2.28% (15.95 mV)
     - 2.04% (14.30 mV)
     - 2.69% (18.8 mV)
     - pins of ``u_current.u_ram1``
   * - worst rise on VSS
     - 1.99% (13.95 mV)
     - 1.79% (12.51 mV)
     - 2.62% (18.3 mV)
     - pins of ``u_current.u_ram1``
   * - worst drop on VDD at a standard cell
     - 1.21% (8.45 mV)
     - 1.08% (7.58 mV)
     - 1.02% (7.15 mV)
     - clock buffer of ``u_current.u_ram1``
   * - worst rise on VSS at a standard cell
     - 1.07% (7.50 mV)
     - 0.96% (6.72 mV)
     - 0.96% (6.74 mV)
     - clock buffer of ``u_current.u_ram2``
   * - workload power at TT
     - 107.25 mW
     - 96.21 mW
     - 96.03 mW
     - 90.97 mW of it in the SRAMs

The worst points of both rails are still the pins of the four current-block RAMs, from 13.66 to 15.95 mV on VDD and from 13.40 to 13.95 mV on VSS in run r23, where the drop is 7.5 mV on VDD and 6.5 mV on VSS larger than at the worst standard cell. Each of them draws 6.87 to 6.89 mW by its Liberty view at 1.25 GHz, to which the 2.24 mW above is added.

The specification limits the static IR drop to 3% on each rail. In a hierarchy that limit is shared out between the levels, since their drops add, and the specification does not set the split. The chip's own drop from its supply to the block's M9 straps comes on top of the figures above, and the chip must hold the sum within 3% on each rail.

Resets and configuration
------------------------

``rst_core_n`` may be asserted at any time without regard to ``clk_core``, and its release is synchronized inside the block. ``ahb_hresetn`` is a synchronous input on ``clk_fabric``. The two resets are independent. The interface description, section "Resets", gives what each reset does and when the ports stop and resume accepting transfers.

A core reset abandons the frame in progress with every stored pixel, vector and result. While ``rst_core_n`` is low the reference stream source, the current-block source, the co-located source and the result sink must drop their held beats and partial frames, and the three input streams must restart at the first item of a frame once the engine runs again. The register file keeps its contents through a core reset, and the engine asks for a new image on leaving reset.

Since release 2.0, ``ref_tready``, ``col_ready``, ``cur_tready`` and ``res_valid`` fall as soon as ``rst_core_n`` falls, without a clock edge. ``rst_core_n`` reaches only the asynchronous clear pins of the stages of two reset synchronizers, ``u_reset_sync`` and ``u_north_reset`` beside the north pins, and each of the four outputs is gated by a stage output of one of them. The path from ``rst_core_n`` through the clear pins to each port is bounded by a maximum delay of 800 ps from the port, less that port's output delay, in the constraints of both grades. The layout timer follows the clear arcs (``sta_preset_clear_arcs_enabled`` in ``flow/load.tcl``), and the final stage's report gives the figures below at SS. The sign-off command's timer does not follow these arcs and checks only the recovery of the synchronizer stages.

.. list-table:: Paths from ``rst_core_n`` to the handshake outputs at SS, final stage of run r23
   :header-rows: 1

   * - port
     - gated by
     - output delay
     - bound
     - delay
     - slack
   * - ``ref_tready``
     - ``u_north_reset``
     - 480 ps
     - 320 ps
     - 237.51 ps
     - +82.49 ps
   * - ``col_ready``
     - ``u_north_reset``
     - 440 ps
     - 360 ps
     - 260.88 ps
     - +99.12 ps
   * - ``cur_tready``
     - ``u_reset_sync``
     - 320 ps
     - 480 ps
     - 387.99 ps
     - +92.01 ps
   * - ``res_valid``
     - ``u_reset_sync``
     - 350 ps
     - 450 ps
     - 313.80 ps
     - +136.20 ps

The hand-off constraints carry the bound but not the timer's setting. The layout timer leaves preset and clear arcs out by default, and a chip that times the block flat from its netlist and SPEF must set its own timer to follow them, or the path goes untimed. The timing models have no arc for this path, so a chip that times the block by its models must rely on the figures above.

The engine is configured over AHB-Lite as the interface description gives in sections "Registers" and "Configuration transfer". A frame starts as soon as an image with ``enable`` set is applied, and an idle engine applies its pending image at once, so the frame size, lambda, cluster limit and early-stop registers are written before ``CONTROL.enable``. Frames then run back to back while ``enable`` is set, each with the image that was acknowledged before its start.

Scan
----

Scan is full on eight chains. ``scan_en`` is active high, and the chains shift at 200 MHz on both clocks with budgets of 1 ns on ``scan_in`` and ``scan_out``. Every clock gate is open while ``scan_en`` is high, and the functional budgets of the other ports hold in shift too. The scan flops have only an inverted output, so each stage inverts and a chain of odd length inverts its data.

.. list-table:: Scan chains, run r23
   :header-rows: 1

   * - chain
     - clock
     - length
     - release 1.3
     - from input to output
   * - 0
     - ``clk_core``
     - 1,158
     - 1,158
     - not inverted
   * - 1
     - ``clk_core``
     - 1,157
     - 1,158
     - inverted
   * - 2
     - ``clk_core``
     - 1,157
     - 1,156
     - inverted
   * - 3
     - ``clk_core``
     - 1,159
     - 1,156
     - inverted
   * - 4
     - ``clk_core``
     - 1,155
     - 1,156
     - inverted
   * - 5
     - ``clk_core``
     - 1,157
     - 1,157
     - inverted
   * - 6
     - ``clk_core``
     - 1,157
     - 1,159
     - inverted
   * - 7
     - ``clk_fabric``
     - 162
     - 162
     - not inverted

The chains are stitched by location after global placement, and the spare cells are placed after the stitch, so the spare flops are on no chain until a fix uses them. Every chain keeps one clock. Release 2.0 holds 8,262 scan flops, as many as release 1.3 with its two used spares, and its new placement ordered them afresh, so chains 1, 2, 3, 4 and 6 differ in length from release 1.3 and chains 1 to 4 now invert as well. The four stages of the two reset synchronizers are on no chain, because ASAP7 has no scan flop with an asynchronous clear. The 90 spare flops are on none either. The scan shift test passed through every chain of the final netlist of run r23 without a mismatch, with the lengths and inversions of the table.

In functional operation ``scan_out`` shows the last register of each chain. Every chain ends on a register with a synchronous reset, so ``scan_out`` is known once the engine has been reset. The chip must still not use it outside test.

Spare cells
-----------

The block carries 630 spare cells in 45 clusters, so that a later fix can be made in metal alone. Each cluster holds 14 RVT cells, its tie cell included, which are placed side by side in one row before legalization. Their inputs are tied low by the cluster's own tie cell and their outputs are open. The spare flops are the design's own scan cell. Their clock pins are tied like the other inputs, so they are no sinks of the clock tree, and they are on no scan chain until a fix uses them. A spare is used once an input leaves the tie nets or an output drives a load. Release 2.0 uses none, so all 585 spare gates and flops are free for later fixes, besides the 45 tie cells. Every spare is named ``spare_`` with its cluster, kind and number (for example ``spare_c07_nand2_1``, and ``spare_c07_tie`` for the tie cell), and the final stage lists each with its place.

.. list-table:: Cells of a cluster
   :header-rows: 1

   * - kind
     - cell
     - count
   * - ``inv``
     - ``INVx1_ASAP7_75t_R``
     - 2
   * - ``buf``
     - ``BUFx2_ASAP7_75t_R``
     - 2
   * - ``nand2``
     - ``NAND2x1_ASAP7_75t_R``
     - 2
   * - ``nor2``
     - ``NOR2x1_ASAP7_75t_R``
     - 2
   * - ``aoi22``
     - ``AOI22x1_ASAP7_75t_R``
     - 1
   * - ``oai22``
     - ``OAI22x1_ASAP7_75t_R``
     - 1
   * - ``xor2``
     - ``XOR2x1_ASAP7_75t_R``
     - 1
   * - ``sdfh``
     - ``SDFHx1_ASAP7_75t_R``
     - 2
   * - ``tie``
     - ``TIELOx1_ASAP7_75t_R``
     - 1

Each tie cell drives 30 inputs, a load of 25.5 fF at placement in run r23. Clusters ``c00`` to ``c40`` take the free point nearest the centre of each 30 um tile of the core, outside the macro halos, the north strip and 10 um along the die edges, and no two of them lie closer than 15 um. Clusters ``c41`` to ``c44`` take the free point nearest the centre of the placed cells of a control unit. The table gives the centre of each cluster as placed before legalization. The tile clusters lie where release 1.3 has them, and the unit clusters follow their units' placement, so all four moved in release 2.0.

.. list-table:: Cluster centres in um, run r23
   :header-rows: 1

   * - y
     - clusters at x
   * - 17.16
     - ``c00`` 17.16, ``c05`` 47.16, ``c10`` 77.16, ``c12`` 107.16, ``c17`` 137.16, ``c22`` 167.16, ``c24`` 197.16, ``c29`` 227.16, ``c31`` 257.16, ``c36`` 287.16
   * - 47.16
     - ``c01`` 32.16, ``c06`` 47.16, ``c11`` 77.16, ``c13`` 107.16, ``c18`` 137.16, ``c23`` 167.16, ``c25`` 197.16, ``c30`` 227.16, ``c32`` 257.16, ``c37`` 287.16
   * - 77.16
     - ``c02`` 32.16, ``c07`` 47.16, ``c14`` 103.16, ``c19`` 148.16, ``c26`` 197.16, ``c33`` 257.16, ``c38`` 276.16
   * - 107.16
     - ``c03`` 32.16, ``c08`` 47.16, ``c15`` 103.16, ``c20`` 148.16, ``c27`` 197.16, ``c34`` 257.16, ``c39`` 276.16
   * - 137.16
     - ``c04`` 32.16, ``c09`` 47.16, ``c16`` 103.16, ``c21`` 148.16, ``c28`` 197.16, ``c35`` 257.16, ``c40`` 276.16
   * - 96.02
     - ``c41`` 251.60, beside ``u_sequencer``
   * - 23.69
     - ``c42`` 205.26, beside ``u_decision``
   * - 50.50
     - ``c43`` 216.13, beside ``u_regs`` and ``u_config_sync``
   * - 71.75
     - ``c44`` 259.91, beside ``u_candidate``

Four-state reset check on the netlist
-------------------------------------

The four-state reset check of the control outputs, which the RTL passes, also runs on the final netlist with the kit's cell models at zero delay. In run r23 it passes, with 3,152 checks and none failed. The ready outputs, ``res_valid``, ``ahb_hreadyout`` and ``ahb_hresp`` are known from the first clock edges of the reset on, and so is ``scan_out``. On earlier builds six chains ended on registers without reset, and ``scan_out`` was unknown in 551 samples.
