Integration notes
=================

Shiojiri-ME is delivered as one hard macro, ``shiojiri_me``, of 300.78 by 152.55 um on ASAP7. Each encoder pipe holds one copy. It is clocked by ``clk_core`` at 1.12 GHz and by ``clk_fabric`` at 400 MHz for its AHB-Lite port, and it is fed from the chip's power mesh at its M9 pins. Ports, stream formats, registers and reset outcomes are given in the interface description, and the floorplan and clock tree in the specification, section "Floorplan and clocking".

These notes describe release 1.3, which is release 1.2 with the framing state in result bit 39, made in metal alone on the routed database of release 1.2, as the section "Release 1.3" describes. Its figures come from run r18, the development build of the release 1.3 layout, which gave SIGNOFF PASS, and the views and their read-back from ``make views`` in the same run; the release run r19 rebuilt the same layout from a clean checkout. The base layers of release 1.3 are those of release 1.2, so the sections after "Release 1.2" keep the figures of release 1.2's layout (run r16, equal to the release run r17) where they name r16, and the section "Release 1.3" gives what the change moved.

Views
-----

``make views`` writes the views into ``build/flow/views`` from the released layout: the ECO's final layout, ``build/eco/final``, while ``eco/`` holds a patch, as in release 1.3, and otherwise the flow's own, ``build/flow/final``. Each text view carries the commit and run that wrote it in a comment at its top. GDS has no comment, so its provenance is the file ``MANIFEST`` beside it, which gives the commit, the run and the SHA-256 checksum of every view.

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

The constraints are those of sign-off, read on the final layout and written back by the timing tool, so they source no file. They time the block alone from its netlist and SPEF. The driving cells carry no library name and so serve at either corner.

Each port budget is given against a named register clock pin inside the block (``-reference_pin``). The written constraints name one register for each clock at both corners, while sign-off times one corner a session and counts each budget from the register nearest that corner's mean clock arrival. The named registers lie within the offsets below of each corner's mean, so the budgets of the written constraints agree with sign-off's within those offsets.

.. list-table:: Reference registers of the port budgets, run r18
   :header-rows: 1

   * - clock
     - register
     - offset from the mean at SS
     - offset from the mean at FF
   * - ``clk_core``
     - ``u_sad.gen_position[8].accumulator_sum[4]``
     - +0.68 ps
     - -0.68 ps
   * - ``clk_fabric``
     - ``u_regs.frame_width[5]``
     - -0.13 ps
     - +0.13 ps

An offset is the register's clock arrival less the mean, both taken midway between the early and late arrival.

In release 1.2 (r16) the ``clk_core`` reference was ``u_decision.weight_y[36]``, at the same offsets: several registers share the arrival nearest the mean, and the one that is named changed with the new sinks.

The behaviour of the netlist is covered by the sign-off command's gate-level simulation of the testbench on the final netlist, and is not repeated here. It passed in runs r16 and r18.

Release 1.3
-----------

Result bit 39, reserved until release 1.2, is ``framing``: the OR of ``STATUS.ref_framing`` and ``STATUS.cur_framing`` in the cycle in which the result entered the two-entry result buffer, stored with the result so that ``res_data`` holds steady while ``res_valid`` is high. The stage that takes the results sees neither ``STATUS`` nor the fabric, and reads the bit as follows (interface description, result word): results taken on or before the ``clk_core`` edge that takes the first beat whose ``tlast`` disagrees with the engine's count carry 0; after that edge at most the next two results, which may already wait in the buffer, still carry 0; from the first result that carries 1, every result carries 1 until the core reset, which also empties the buffer. A receiving stage that wants every result computed on misaligned pixels marked must therefore treat the two results after the last 0 with care, or read ``STATUS``. ``STATUS`` and every other bit behave as in release 1.2, and bits 59 to 63 stay 0.

The change was made on the routed database of release 1.2 with seven of its spare cells, in metal alone: no cell was added, removed, moved or resized, the fill stayed, and only 20 nets were routed, with 562 um of new wire on M2 to M7. The outline, the rows, the macro places, every pin and the abstract are those of release 1.2, and the chip that took release 1.2 can take release 1.3 in its place with the same floorplan. The views change as follows:

- GDS, netlist and SPEF: the seven used spares are wired, the 20 nets are new, and the rest is release 1.2's.
- Timing models: ``res_data[39]`` was driven from a tie net and had no arc. It is now a register output, with rising-edge arcs from ``clk_core`` like the other ``res_data`` bits. Its worst setup slack at SS in the block is +194.7 ps against the output budget, and its hold slack at FF +99.3 ps (run r18, the final stage's own report). ``res_ready`` loses setup slack: its paths run through the result buffer's select and that select's complement, which now also reach the OAI22 in cluster c44, and its worst setup slack at SS in the block falls from 119.5 ps to 85.2 ps, its hold slack at FF from 31.3 ps to 25.7 ps. The other port groups' worst slacks move by up to 6.6 ps at SS, in both directions; the cause of those small moves was not traced. These figures compare the read-back of r18's views with that of views written in the same build from the rebuilt release 1.2 layout, and the read-back of r18 found every model within its tolerance of 5 ps of the block.
- Constraints: the same lines as release 1.2's but for the reference register of ``clk_core`` above. Abstract: the same lines as release 1.2's, with the two supply pins written in the other order.
- Scan: chain 6 grows from 1,157 to 1,159 flops, with the two new flops just ahead of ``u_result.head[1]`` and ``u_result.tail[12]``; it still inverts. The other chains are unchanged. A chip's scan patterns must follow the new length.

.. list-table:: Release 1.3 against release 1.2
   :header-rows: 1

   * - figure
     - release 1.2 (r17)
     - release 1.3 (r18)
   * - setup slack at SS
     - +53.1 ps
     - +53.6 ps
   * - hold slack at FF
     - +17.6 ps
     - +17.6 ps
   * - ``clk_core`` insertion delay at SS, maximum
     - 283.4 ps
     - 283.4 ps
   * - standard cells in the layout
     - 64,084, of them 630 spares
     - 64,084, of them 630 spares, 7 used
   * - wire length
     - 537,823 um
     - 538,166 um
   * - workload power at TT
     - 96.03 mW
     - 96.03 mW
   * - static drop, VDD and VSS
     - 2.69%, 2.62%
     - 2.69%, 2.62%
   * - scan flops
     - 8,260 on eight chains, and 90 spare flops on none
     - 8,262 on eight chains, 2 of them used spares, and 88 spare flops on none

The used spares are ``spare_c44_sdfh_1`` (``head[55]``), ``spare_c44_sdfh_2`` (``tail[55]``), ``spare_c44_nand2_1``, ``spare_c44_inv_1``, ``spare_c44_oai22_1`` and ``spare_c44_inv_2`` in cluster c44 beside the candidate unit, and ``spare_c33_inv_1``. Cluster c44 keeps two buffers, a NAND2, two NOR2, the AOI22 and the XOR2, c33 keeps 12 gates and flops besides its tie cell, and the other 43 clusters are whole: 616 spare gates and flops stay free for later fixes, besides the 45 tie cells.

Release 1.2
-----------

Release 1.1 added a check of ``ref_tlast`` and ``cur_tlast`` against the engine's beat count, which reports a mismatch in ``STATUS`` bits 3 (``ref_framing``) and 4 (``cur_framing``) as the interface description gives. It was made as an ECO on the routed database of release 1.0. Release 1.2 has that check in its sources and is implemented again from synthesis. Its sources are equal to the patched sources that release 1.1 signed off, and its synthesized netlist is the one that release 1.1 synthesized from them (51,491 cells by sign-off's count).

The outline, the rows, the macro places and every pin are those of release 1.1, and every port behaves as in release 1.1. The chip that took release 1.1 can take release 1.2 in its place with the same floorplan and the same pins. The abstract keeps its size and its pins, and the other views are new, because the placement, the clock tree and the routing are new. The netlist, the parasitics, the timing models, the clock latencies and the scan chains change as the sections below give, and the block now carries 630 spare cells for fixes in metal alone.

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

Every pin is placed from the committed pin table, ``flow/pins.tsv``, and fixed in the floorplan stage, before placement. The table is generated from the final DEF of release 1.1 (``make pin-table``), so the pins stay where the chip's abstract of release 1.1 has them whatever the placement does. In run r16 the pins of the final DEF equal those of release 1.1 on layer, place and size, and every one is fixed.

.. list-table:: Signal pins, run r16, unchanged from release 1.1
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

Every input that the block reads is buffered beside its pin, and the first cell behind every input pin must lie within 40 um of it, because a Liberty model lumps the port wire into one pin capacitance. The clock inputs drive the root buffers of their trees instead, within the same distance. The final stage checks the rule. In run r16 all 504 read inputs are buffered, and the longest distance from a pin to its first cell is 8.06 um (``ref_tdata[64]``), or 12.95 um to the root buffer of ``clk_fabric``. The 13 inputs that the block does not read have no cell behind them.

Blockages and routing over the block
------------------------------------

The abstract obstructs the whole die on M1 to M9 and on the threshold-implant layers. The block routes its signals on M2 to M7 and its power mesh on M8 and M9, so the chip may route no signal over it, on M8 and M9 included. The chip's M9 power straps may join the block's M9 supply pins, and the chip may draw nothing on M8 over the block.

Clocks
------

``clk_core`` enters at the middle of the south edge and drives every register but the AHB-Lite register file, the ten SRAMs included. ``clk_fabric`` enters on the west edge and drives the register file and the crossings. The two are asynchronous and every crossing between them is inside the block. The specification caps the insertion delay of ``clk_core`` at 350 ps at the slow corner, SRAM clock pins included, because the reference cache and the fractional-refinement stage time their ports against the same tree.

The table gives the latency of the rising edge from the clock port to the clock pins, driven by the constraints' BUFx4 cell and timed with the extracted SPEF and the 5% on-chip variation (10% on the SRAMs). The minimum is the earliest early arrival, the maximum the latest late arrival, and the mean the mean of each register's midpoint, which is what the port budgets count from. Clock gates are not sinks. The SRAM clock pins are shown apart, and their figures are estimates, because the SRAMs have a single typical timing view.

.. list-table:: Clock latency in ps, run r16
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
     - 8,100
     - 181.27
     - 246.99
     - 283.43
     - 147.25 to 200.10
   * - ``clk_core``
     - FF
     - 8,100
     - 109.26
     - 150.53
     - 178.55
     - 88.92 to 125.15
   * - ``clk_fabric``
     - SS
     - 162
     - 147.91
     - 164.72
     - 179.89
     - none
   * - ``clk_fabric``
     - FF
     - 162
     - 92.94
     - 104.01
     - 114.08
     - none

The read-back's timing of the block, which gives these figures, counts only the SRAM clock pins that the timing tool takes as register clock pins, which are 10 of the 14. The insertion-delay check of the same layout takes all 14 at their late arrival and gives 168.8 to 200.8 ps at SS, also an estimate. The largest ``clk_core`` insertion delay at SS is 283.43 ps, at ``u_sad.gen_position[11].half_rows_q[21]``, against the cap of 350 ps, and the insertion-delay check gives 283.4 ps. Release 1.1 had 299.13 ps. The sign-off command, which extracts the parasitics afresh, gave a mean ``clk_core`` latency of 250.1 ps and a skew of 67.9 ps in run r16, against 249.8 ps and 99.1 ps on release 1.1.

The Liberty models state the clock tree delay inside the block as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on each clock pin, without on-chip variation. These are the latencies that the chip's tree balances against. Read by the timing tool with the BUFx4 driver on the clock port, they give the figures below, driver included.

.. list-table:: Clock tree delay stated by the models in ps, run r16
   :header-rows: 1

   * - clock
     - SS minimum
     - SS maximum
     - FF minimum
     - FF maximum
   * - ``clk_core``
     - 155.03
     - 270.48
     - 93.64
     - 170.38
   * - ``clk_fabric``
     - 155.75
     - 171.84
     - 97.87
     - 108.92

The minimum of ``clk_core`` is an SRAM clock pin, so it is an estimate.

Timing models
-------------

Each model is written in a session of its own, because with several corners loaded the fast model takes the slow clock-to-output times and hides hold misses at the chip. The models are written from the functional constraints without the outside driving cells, since a model counts the clock port's driver into every arc. ``scan_en`` is held low in them, so they serve functional timing only.

Where two inputs of a gate carry one signal, the gate is timed one input at a time, both when the models are written and when they are read back. This is how the sign-off command and any reader of a Liberty model time it. Timed as switching together, which is the timing tool's default, the model writer widens the clock-to-output arcs of every output behind such a gate, and no table can carry the effect on the other ports. On an earlier layout this widened the ``ahb_hrdata`` arcs by up to 46 ps at SS and took up to 9.4 ps of setup from ``cur_tvalid`` and 12.5 ps of hold from ``ahb_hrdata[16]``, which neither the block's sign-off nor the chip counts. These figures were not measured again on the layout of release 1.2.

The setup and hold checks of a model carry the block's on-chip variation, but its clock-to-output arcs do not. The chip must therefore apply its own cell-delay derate (5% early and late) to the block's instance, and must not derate the model's checks, as ``set_timing_derate -cell_check`` would.

The block's own output slacks contain credit for clock reconvergence on the clock path that the launching register shares with the reference register of the budget. A register of the chip shares none of that path, so the model gives the slack without this credit. In run r16 that is up to 14.82 ps lower at SS on the stream and scan outputs, and up to 25.75 ps lower on ``ahb_hrdata``. The read-back holds each model to the block's slacks without the credit.

The read-back of ``make views`` instantiates the block in a wrapper netlist, with the handed-off constraints at its ports. Each budget that counts from a register inside the block becomes a plain port delay, with the clock arrival of that register added, because the model's clock pin is where the block's tree starts. The wrapper is timed with the model at its corner and compared port by port with the block's own timing at the same corner from the handed-off netlist and SPEF with the sign-off constraints. The tolerance is 5 ps. The block is also timed without the arcs from one output of a cell to another, and the delay of each input's driving cell is taken on both sides, so that a port that misses the tolerance through one of the two faults below is named with its cause. It still fails.

.. list-table:: Worst port slack in ps, block without reconvergence credit against model, run r16
   :header-rows: 1

   * - ports
     - direction
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - ``ref_``
     - in
     - 64.43 / 63.03
     - 56.80 / 56.37
     - 200.37 / 201.87
     - 19.31 / 19.22
   * - ``col_``
     - in
     - 120.97 / 119.56
     - 99.39 / 98.92
     - 266.74 / 268.22
     - 35.64 / 35.58
   * - ``cur_``
     - in
     - 104.99 / 103.58
     - 89.83 / 89.38
     - 297.97 / 299.46
     - 29.83 / 29.70
   * - ``res_ready``
     - in
     - 119.48 / 117.89
     - 87.01 / 86.64
     - 303.94 / 305.32
     - 31.31 / 31.21
   * - ``ahb_``
     - in
     - 782.50 / 783.09
     - 96.98 / 96.85
     - 1041.66 / 1041.58
     - 39.76 / 39.73
   * - ``scan_in``
     - in
     - 286.12 / 284.70
     - 83.45 / 82.98
     - 408.39 / 409.85
     - 31.30 / 31.17
   * - ``ref_tready``
     - out
     - 84.47 / 83.64
     - 101.99 / 100.57
     - 219.25 / 218.97
     - 49.58 / 50.88
   * - ``col_ready``
     - out
     - 151.97 / 151.17
     - 100.06 / 98.58
     - 275.12 / 274.79
     - 44.86 / 46.16
   * - ``cur_tready``
     - out
     - 138.13 / 137.33
     - 266.30 / 264.54
     - 322.87 / 322.55
     - 130.35 / 131.60
   * - ``res_``
     - out
     - 158.25 / 157.46
     - 118.64 / 116.77
     - 334.96 / 334.55
     - 48.82 / 50.02
   * - ``ahb_``
     - out
     - 525.94 / 525.32
     - 279.01 / 279.64
     - 921.66 / 921.36
     - 148.87 / 148.77
   * - ``scan_out``
     - out
     - 126.66 / 125.77
     - 178.18 / 178.58
     - 335.57 / 335.26
     - 71.51 / 71.36

Every port agrees within 2.08 ps at SS and 1.50 ps at FF, against the tolerance of 5 ps, so both comparisons pass. The constraints, the abstract and the reset check on the netlist passed as well.

The framing flags take the core reset from the reset's buffer tree like every other register, and the core reset register's own net drives only the three buffers of that tree. In release 1.1 the ECO had hung the framing gates on that net, which took about 27 ps of setup at SS from ``res_valid`` and ``ref_tready``. In release 1.2 ``res_valid``, ``ref_tready`` and ``col_ready`` are above their release 1.0 figures, while ``cur_tready`` stays near its release 1.1 figure, 12 ps below release 1.0. Its worst path is the core reset itself, which reaches the gate beside the west-edge pin through four stages of the reset tree (the core reset register's clock pin at 260.6 ps, the port at 635.9 ps, at SS in a timing session of the r16 layout), so the depth of the tree to the west edge, not the framing logic, sets it.

.. list-table:: Setup slack of the handshake outputs at SS in ps, block without reconvergence credit
   :header-rows: 1

   * - port
     - release 1.0 (r11)
     - release 1.1 (r14)
     - release 1.2 (r16)
   * - ``res_valid``
     - 128.85
     - 102.13
     - 158.25
   * - ``ref_tready``
     - 77.61
     - 50.59
     - 84.47
   * - ``col_ready``
     - 105.78
     - 79.08
     - 151.97
   * - ``cur_tready``
     - 150.11
     - 137.19
     - 138.13

Faults of the models
~~~~~~~~~~~~~~~~~~~~

No setting of the model writer avoids the two faults below.

The writer leaves out the arcs from one output of a cell to another, which the kit has from ``CON`` to ``SN`` of ``FAx1`` and ``HAxp5``. A port whose worst path in the block runs through such an arc is optimistic in the model by the delay that the arc adds. On an earlier layout ``res_ready`` was 12.9 ps optimistic in setup at SS (126.3 ps in the block, 139.2 ps in the model). Its falling input reached ``u_result.count[1]`` through a full adder from ``A`` over ``CON`` to ``SN``, and the block's path gives a setup constraint of 123.1 ps at the clock pin (315.9 ps of data from the port, 219.3 ps of capture clock and 26.5 ps of library setup), where the model's ``setup_rising`` table gives 110.4 ps at zero slew. With those arcs disabled in the writing session the ``res_ready`` tables came out unchanged. The same port agreed at FF, where its worst path holds no full adder. In run r16 no port's slack moved at either corner when those arcs were disabled, and no port misses the tolerance. Should the read-back name this fault on a port, the chip must take the margin that it states off that port's slack.

A Liberty pin has one lumped capacitance, while the block's port wire is resistive, so the port's driver takes longer into the model than into the block, the more so the longer the wire. In release 1.0 four ``ahb_hwdata`` pins and two ``scan_in`` pins lay 72 to 94 um from their first gates. On ``ahb_hwdata[3]``, with 16.4 fF behind the pin, the BUFx4 of the constraints took 27.90 ps into the model and 22.80 ps into the block at SS, so the model was 5.34 ps pessimistic in setup and up to 4.56 ps optimistic in hold. The port-buffer rule of the section "Port buffers" keeps every first cell within 40 um of its pin, and in run r16 the ``ahb_`` and ``scan_in`` inputs agree within 0.64 and 1.48 ps at either corner, so the chip needs no margin of its own on them.

``rst_core_n`` has no budget. It is bounded by a maximum delay of 893 ps from the port, which the model carries as a setup check against ``clk_core``.

Power
-----

The block has one supply pair, VDD and VSS, on M9 pins that run the full height of the core. The chip's M9 mesh must land on these straps at their pitch and offset.

.. list-table:: Supply pins on M9, run r16, unchanged from release 1.1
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

.. list-table:: Static IR drop, estimates
   :header-rows: 1

   * - figure
     - release 1.2 (r16)
     - release 1.1 (r12)
     - at, in run r16
   * - worst drop on VDD
     - 2.69% (18.8 mV)
     - 2.69% (18.8 mV)
     - pins of ``u_current.u_ram1``
   * - worst rise on VSS
     - 2.62% (18.3 mV)
     - 2.61% (18.3 mV)
     - pins of ``u_current.u_ram2``
   * - worst drop on VDD at a standard cell
     - 1.02% (7.15 mV)
     - not read out
     - clock buffer of ``u_current.u_ram3``
   * - worst rise on VSS at a standard cell
     - 0.96% (6.74 mV)
     - not read out
     - clock buffer of ``u_current.u_ram2``
   * - workload power at TT
     - 96.03 mW
     - 96.48 mW
     - 81.59 mW of it in the SRAMs

The worst points of both rails are the pins of the four current-block RAMs (``u_current.u_ram0`` to ``u_ram3``), from 18.1 to 18.8 mV on VDD and from 17.1 to 18.3 mV on VSS in run r16. Each of them draws 6.16 to 6.18 mW by its Liberty view, to which the specification's 2 mW is added.

The specification limits the static IR drop to 3% on each rail. In a hierarchy that limit is shared out between the levels, since their drops add, and the specification does not set the split. The chip's own drop from its supply to the block's M9 straps comes on top of the figures above, and the chip must hold the sum within 3% on each rail.

Resets and configuration
------------------------

``rst_core_n`` may be asserted at any time without regard to ``clk_core``, and its release is synchronized inside the block. ``ahb_hresetn`` is a synchronous input on ``clk_fabric``. The two resets are independent. The interface description, section "Resets", gives what each reset does and when the ports stop and resume accepting transfers.

A core reset abandons the frame in progress with every stored pixel, vector and result. While ``rst_core_n`` is low the reference stream source, the current-block source, the co-located source and the result sink must drop their held beats and partial frames, and the three input streams must restart at the first item of a frame once the engine runs again. The register file keeps its contents through a core reset, and the engine asks for a new image on leaving reset.

The engine is configured over AHB-Lite as the interface description gives in sections "Registers" and "Configuration transfer". A frame starts as soon as an image with ``enable`` set is applied, and an idle engine applies its pending image at once, so the frame size, lambda, cluster limit and early-stop registers are written before ``CONTROL.enable``. Frames then run back to back while ``enable`` is set, each with the image that was acknowledged before its start.

Scan
----

Scan is full on eight chains. ``scan_en`` is active high, and the chains shift at 200 MHz on both clocks with budgets of 1 ns on ``scan_in`` and ``scan_out``. Every clock gate is open while ``scan_en`` is high, and the functional budgets of the other ports hold in shift too. The scan flops have only an inverted output, so each stage inverts and a chain of odd length inverts its data.

.. list-table:: Scan chains, run r18
   :header-rows: 1

   * - chain
     - clock
     - length
     - release 1.1
     - from input to output
   * - 0
     - ``clk_core``
     - 1,158
     - 1,156
     - not inverted
   * - 1
     - ``clk_core``
     - 1,158
     - 1,158
     - not inverted
   * - 2, 3
     - ``clk_core``
     - 1,156
     - 1,156
     - not inverted
   * - 4
     - ``clk_core``
     - 1,156
     - 1,159
     - not inverted
   * - 5
     - ``clk_core``
     - 1,157
     - 1,156
     - inverted
   * - 6
     - ``clk_core``
     - 1,159
     - 1,157
     - inverted
   * - 7
     - ``clk_fabric``
     - 162
     - 162
     - not inverted

The chains are stitched by location after global placement, and the spare cells are placed after the stitch, so the spare flops are on no chain until a fix uses them. Every chain keeps one clock. Release 1.2 holds 8,260 scan flops as release 1.1 did, and its new placement ordered them afresh, so chains 0, 4 and 5 differ in length from release 1.1 and chain 5 inverts in place of chain 4. Release 1.3 puts its two new registers, on spare flops, into chain 6 (8,262 scan flops; 88 spare flops stay on no chain). The scan shift test passed through every chain of the final netlist of run r18 without a mismatch, with the lengths and inversions of the table.

In functional operation ``scan_out`` shows the last register of each chain. Every chain ends on a register with a synchronous reset, so ``scan_out`` is known once the engine has been reset. The chip must still not use it outside test.

Spare cells
-----------

The block carries 630 spare cells in 45 clusters, so that a later fix can be made in metal alone. Each cluster holds 14 RVT cells, its tie cell included, which are placed side by side in one row before legalization. Their inputs are tied low by the cluster's own tie cell and their outputs are open. The spare flops are the design's own scan cell. Their clock pins are tied like the other inputs, so they are no sinks of the clock tree, and they are on no scan chain until a fix uses them. A spare is used once an input leaves the tie nets or an output drives a load; release 1.3 uses seven (section "Release 1.3"). Every spare is named ``spare_`` with its cluster, kind and number (for example ``spare_c07_nand2_1``, and ``spare_c07_tie`` for the tie cell), and the final stage lists each with its place.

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

Each tie cell drives 30 inputs, a load of 25.5 fF at placement in run r16. Clusters ``c00`` to ``c40`` take the free point nearest the centre of each 30 um tile of the core, outside the macro halos, the north strip and 10 um along the die edges, and no two of them lie closer than 15 um. Clusters ``c41`` to ``c44`` take the free point nearest the centre of the placed cells of a control unit. The table gives the centre of each cluster as placed before legalization, which moved no spare by more than 0.9 um in run r16. The unit clusters follow their units' placement and move with it.

.. list-table:: Cluster centres in um, run r16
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
   * - 93.05
     - ``c41`` 251.74, beside ``u_sequencer``
   * - 23.57
     - ``c42`` 201.74, beside ``u_decision``
   * - 48.67
     - ``c43`` 214.61, beside ``u_regs`` and ``u_config_sync``
   * - 71.14
     - ``c44`` 258.76, beside ``u_candidate``

Four-state reset check on the netlist
-------------------------------------

The four-state reset check of the control outputs, which the RTL passes, also runs on the final netlist with the kit's cell models at zero delay. In run r16 it passes, with 3,152 checks and none failed. The ready outputs, ``res_valid``, ``ahb_hreadyout`` and ``ahb_hresp`` are known from the first clock edges of the reset on, and so is ``scan_out``. On earlier builds six chains ended on registers without reset, and ``scan_out`` was unknown in 551 samples.
