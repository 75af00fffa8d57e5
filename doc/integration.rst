Integration notes
=================

Shiojiri-ME is delivered as one hard macro, ``shiojiri_me``, of 300.78 by 152.55 um on ASAP7. Each encoder pipe holds one copy. It is clocked by ``clk_core`` at 1.25 GHz or 1.12 GHz, as the speed grade sets, and by ``clk_fabric`` at 400 MHz for its AHB-Lite port, and it is fed from the chip's power mesh at its M9 pins. Ports, stream formats, registers and reset outcomes are given in the interface description, and the floorplan and clock tree in the specification, section "Floorplan and clocking".

These notes describe release 3.0, which holds two layouts of one synthesized netlist: the landscape block of release 2.1, unchanged, and its portrait derivative of the same area. The section "Portrait derivative" describes the derivative, and the other sections describe the landscape layout, whose figures are release 2.1's. Release 2.1 has the function, outline, pins, macro places and orientations, spare cells and both speed grades of release 2.0, and it takes less power at the same clocks. Every SRAM clock pin and twelve register banks are clock gated, and the flow places far fewer hold buffers. Release 2.1's layout is signed off at both grades: 1.25 GHz (800 ps, sign-off level ``shiojiri_me_1250``) and 1.12 GHz (893 ps, level ``shiojiri_me``). The figures come from run r30, the development sign-off of that layout at both grades with ``--record``, in whose build ``make views`` wrote the views and read them back. Both configurations gave SIGNOFF PASS, and the views passed their read-back (section "Timing models"). The release run from a clean checkout is r31, and no figure here comes from it. Timing figures are those of the 1.25 GHz grade where no grade is named. The section "Release 2.1" gives what changed against release 2.0.

Views
-----

``make views`` writes the views into ``build/flow/views`` from the released layout: the ECO's final layout, ``build/eco/final``, while ``eco/`` holds a patch, and otherwise the flow's own, ``build/flow/final``. Release 2.1 has no patch in ``eco/``, so its views come from ``build/flow/final``. Each text view carries the commit and run that wrote it in a comment at its top. GDS has no comment, so its provenance is the file ``MANIFEST`` beside it, which gives the commit, the run and the SHA-256 checksum of every view.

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

.. list-table:: Reference registers of the port budgets, run r30
   :header-rows: 1

   * - clock
     - register
     - offset from the mean at SS
     - offset from the mean at FF
   * - ``clk_core``
     - ``u_north_reset.second_stage``
     - -2.78 ps
     - +2.78 ps
   * - ``clk_fabric``
     - ``u_config_sync.u_configured_sync.data_out``
     - -0.22 ps
     - +0.20 ps

An offset is the register's clock arrival less the mean, both taken midway between the early and late arrival. The ``clk_core`` reference is the second stage of the reset synchronizer beside the north pins.

In release 2.0 (r23) the references were ``u_sequencer.block_need[6]`` and ``u_config_sync.holdoff[0]``, within 1.02 ps of the mean. The new clock tree put other registers nearest the mean, and the ``clk_core`` reference now lies 2.78 ps from it at each corner.

The behaviour of the netlist is covered by the sign-off command's gate-level simulation of the testbench on the synthesized and the final netlist, and is not repeated here. It passed in run r30 at both grades.

Portrait derivative
-------------------

Release 3.0 adds a second layout of the block, the portrait derivative, for a chip that stands its engines side by side, each in a column under its reference cache. It is laid out from the landscape's synthesized netlist of release 2.1's RTL, so the module, the function, the ports and their behaviour, the registers, the resets, the scan flops and the clock gates are those of the landscape, and the interface description holds for both. The layout is new, and its clock tree adds 33 copies of register clock gates, each with the enable and test enable of its gate (run r36). The specification, section "Floorplan and clocking", gives the derivative's floorplan, macro places, pin plan and clock tree.

The derivative is signed off at both grades, on configurations of its own with locked limits equal to the landscape grade's in every target and the same power goals:

.. list-table::
   :header-rows: 1

   * - sign-off level
     - ``clk_core``
     - power goal
   * - ``shiojiri_me_portrait_1250``
     - 800 ps
     - 85 mW
   * - ``shiojiri_me_portrait``
     - 893 ps
     - 76 mW

``make views`` writes the derivative's views into ``build/portrait/views`` from its final layout, ``build/portrait/final``, beside the landscape's in ``build/flow/views``. The module is ``shiojiri_me`` in both layouts, so the files carry the landscape's names and the abstract and GDS name the cell ``shiojiri_me``. The list of files, the comments that name the commit and run, the ``MANIFEST`` and the read-back are those of the section "Views". A chip therefore holds one of the two layouts, not both.

Abstract
~~~~~~~~

The die is 152.55 by 300.78 um (45,884 um2), the landscape's area turned upright, with its origin at the lower left corner. The core is 148.23 by 296.46 um, 2.16 um inside the die on every side. Signal pins have the landscape's shape and layers, M5 on the north and south edges and M4 on the west and east edges, and keep the landscape's sides. Every pin is placed from the derivative's committed pin table, generated from its pin plan, and fixed in the floorplan stage, and the floorplan check in CI holds the placed pins to the table. Positions are the pin centers along the edge, in um from the die's lower left corner, and neighbouring pins of a group are 0.24 um apart.

.. list-table:: Signal pins of the derivative, from its pin table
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
     - x = 37.404
     - x = 99.324
   * - north
     - M5
     - ``col_``
     - 66
     - x = 99.564
     - x = 115.164
   * - west
     - M4
     - ``ahb_``
     - 87
     - y = 7.980
     - y = 28.860
   * - west
     - M4
     - ``clk_fabric``
     - 1
     - y = 8.220
     - y = 8.220
   * - west
     - M4
     - ``cur_``
     - 131
     - y = 68.508
     - y = 99.708
   * - east
     - M4
     - ``res_``
     - 66
     - y = 6.012
     - y = 21.612
   * - south
     - M5
     - ``scan_in``, ``scan_en``
     - 9
     - x = 69.372
     - x = 71.292
   * - south
     - M5
     - ``clk_core``
     - 1
     - x = 76.284
     - x = 76.284
   * - south
     - M5
     - ``rst_core_n``
     - 1
     - x = 81.276
     - x = 81.276
   * - south
     - M5
     - ``scan_out``
     - 8
     - x = 81.516
     - x = 83.196

``clk_fabric`` lies second from the south end of the AHB-Lite group, after ``ahb_hresetn``. The landscape's grid script draws the supply pins with its pitch and offsets, seven M9 straps of each net, 1.6 um wide at a 21.6 um pitch. VSS runs from x = 6.16 to 135.76 um and VDD from x = 16.96 to 146.56 um, and every strap from y = 2.151 to 298.629 um.

Integrating the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~

- The pins differ from the landscape's on every edge, and the outline is turned, so the derivative cannot take the landscape's place in a chip floorplan, nor the landscape the derivative's.
- ``clk_core`` enters at the middle of the south edge, with the scan pins and ``rst_core_n`` 5 um to either side.
- The 325 north pins lie 0.24 um apart on M5, five tracks, over 77.8 um between the upper banks' pin edges, where the landscape's lie 0.096 um apart at least (run r35). The chip routes to them on M5 at that pitch.
- The insertion delay of ``clk_core`` is read at each sink at the later of the flow's extraction and sign-off's, because sign-off's gives the long wide-rule clock nets about three times the resistance. On release 2.1's landscape that reading gives 316.4 ps where the flow's extraction alone gives 302.7 ps (run r33). The cap is 350 ps in both layouts.
- The scan chains are the landscape's eight, one clock each, over the same scan flops, but they are stitched by location after placement, so their order and lengths follow the derivative's placement. A chip's scan patterns must follow the chains of the layout that it takes.
- The path from ``rst_core_n`` at the south edge through the clear of ``u_north_reset`` to ``ref_tready`` and ``col_ready`` on the north edge crosses the whole height. It has the landscape's bound, 800 ps less the port's output delay, and the reset-path check times it on the final layout (section "Resets and configuration").
- The spare cells follow the rule of the section "Spare cells", in places of their own.

Figures of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

Run r38 signed off the derivative's layout on both of its configurations with ``--record`` and gave SIGNOFF PASS on both. The project's own checks passed on the same layout, and ``make views`` wrote its views and read them back (5 of 5). Timing figures are at 800 ps where no grade is named.

.. list-table::
   :header-rows: 1

   * - figure
     - derivative
   * - setup slack at SS
     - +31.2 ps at 800 ps, +124.2 ps at 893 ps
   * - hold slack at FF, both modes
     - +11.6 ps, from ``col_data[52]`` to ``u_vectors.hold_data[52]``
   * - ``clk_core`` insertion delay at SS, later of both extractions
     - 310.4 ps (registers 250.8 to 310.4 ps, SRAM clock pins 217.2 to 245.0 ps)
   * - mean register arrival at SS, ``clk_core``
     - 272.9 ps, and the port registers within 28.9 ps of it
   * - reset path from ``rst_core_n`` at SS, least slack
     - 50.13 ps to ``ref_tready``
   * - first cell behind an input pin, farthest
     - 19.99 um, the root buffer of ``clk_fabric``
   * - static drop, 1.25 GHz and 1.12 GHz
     - 1.44% and 1.29% on VDD, 1.52% and 1.36% on VSS, an estimate
   * - workload power at TT
     - 77.39 mW at 1.25 GHz, 69.46 mW at 1.12 GHz, 63.0 and 56.5 mW of it in the SRAMs, an estimate
   * - Vt mix of the routed cells
     - RVT 58.6%, LVT 29.8%, SLVT 11.7% of 62,462
   * - scan chains
     - seven ``clk_core`` chains of 1,155 to 1,158 flops (chains 3 and 5 inverting) and the ``clk_fabric`` chain of 162

Run r38 gives the power by group at both grades beside the landscape's. The derivative's 33 clock gate copies take 0.59 mW more in the gates at 1.25 GHz than the landscape's gates, and its clock tree 0.56 mW less.

Release 2.1
-----------

Release 2.1 has the function of release 2.0 and lowers its power. Its sources add clock gates, every port behaves as in release 2.0, and the block is implemented again from synthesis at 800 ps. The die, the rows, the macro places and orientations and every pin are those of release 2.0, so the chip that took release 2.0 can take release 2.1 in its place with the same floorplan. The design changes as follows:

- SRAM clock gates: each of the 14 SRAM clock pins has a clock gate (``ICGx8DC``) of its own inside its wrapper, enabled by the net that drives the macro's own enable pin, with ``scan_en`` as the test enable. The gates of one kind of macro on one side share a buffer among them, which is fed from an SRAM arm buffer beside each H-tree arm (run r28, section "Clocks").
- Register clock gates: the twelve register banks on the free-running clocks that load in fewer than half of the workload's cycles have a clock gate each (run r27). A gated bank loads unconditionally on its gated clock, so its load condition is carried by the gate's enable alone. The three of them with a synchronous reset take ``core_reset`` into that enable (section "Resets and configuration").
- Hold buffers: hold repair may use the library's hold cells ``HB1xp67`` to ``HB4xp67`` and pads only the ends that miss the margin, setup repair on global routes keeps each cell's threshold flavor, and the clock-tree stage estimates the wires of the shift mode's scenes too (run r29). The layout holds 3,626 hold buffers, where release 2.0 had 6,775.

The views change as follows:

- GDS, netlist and SPEF: new throughout, because synthesis, placement, clock tree and routing are new.
- Abstract: equal to release 2.0's line by line, apart from the comment lines at the top that name the commit and run. The size (300.78 by 152.55 um), all 631 pins with their layers and shapes (one shape for each signal pin, 14 straps for each supply pin), the obstructions (the whole die on M1 to M9 and on the six threshold-implant layers) and the order of the pins in the file are the same.
- Timing models: written from the functional constraints of the 1.25 GHz grade, as before. Their arcs and checks are those of the new layout, and they now carry arcs from ``rst_core_n`` to the four handshake outputs (section "Timing models").
- Constraints: the same four files. The constraint sources are unchanged from release 2.0, and the reference registers of the port budgets are new (section "Views").
- Clocks: the SRAM clock pins are reached through their gates and group buffers, and the insertion delay rises from 285.1 to 302.7 ps at SS, within the cap of 350 ps (section "Clocks").
- Power and drop: the workload power and the static drop fall at both grades (section "Power").
- Scan: every chain is ordered afresh, four of the eight change in length, and chain 0 now inverts while chain 1 no longer does. A chip's scan patterns must follow the new chains (section "Scan").
- Spare cells: the same 630 cells in the same 45 clusters with the same names, none used. The four clusters beside control units follow their units to new places (section "Spare cells").

.. list-table:: Change of the worst port slack in ps from release 2.0 (r23) to release 2.1 (r30), block without reconvergence credit
   :header-rows: 1

   * - ports
     - direction
     - SS setup
     - FF hold
   * - ``ref_``
     - in
     - +2.79
     - -1.18
   * - ``col_``
     - in
     - +1.65
     - -5.13
   * - ``cur_``
     - in
     - -14.82
     - -7.47
   * - ``res_ready``
     - in
     - +12.52
     - +3.23
   * - ``ahb_``
     - in
     - +27.16
     - +5.88
   * - ``scan_in``
     - in
     - -2.22
     - -15.28
   * - ``ref_tready``
     - out
     - -33.33
     - +1.96
   * - ``col_ready``
     - out
     - -13.10
     - +0.84
   * - ``cur_tready``
     - out
     - -17.62
     - +12.98
   * - ``res_``
     - out
     - +32.39
     - -18.89
   * - ``ahb_``
     - out
     - +0.81
     - -7.52
   * - ``scan_out``
     - out
     - +20.31
     - -10.54

The worst setup path of ``ref_tready`` in release 2.1 is its path from ``rst_core_n``, which the read-back of release 2.0 did not time. That path had 82.49 ps of slack in the final stage of r23 and has 54.95 ps in the read-back of r30. Hold repair now pads only the ends that miss its margin (run r29), and the hold slacks of most inputs at FF fall. The causes of the individual moves were not traced.

.. list-table:: Release 2.1 against release 2.0
   :header-rows: 1

   * - figure
     - release 2.0 (r23, r24)
     - release 2.1 (r30)
   * - workload power at TT
     - 107.25 mW at 1.25 GHz, 96.21 mW at 1.12 GHz
     - 77.38 mW at 1.25 GHz, 69.46 mW at 1.12 GHz
   * - setup slack at SS
     - +21.4 ps at 800 ps, +114.4 ps at 893 ps
     - +19.8 ps at 800 ps, +112.8 ps at 893 ps
   * - hold slack at FF
     - +16.8 ps at 800 ps, +16.8 ps at 893 ps
     - +3.8 ps at 800 ps, +3.8 ps at 893 ps
   * - hold buffers
     - 6,775
     - 3,626 (r29)
   * - cells after synthesis, by sign-off's count
     - 52,905
     - 51,541
   * - standard cells in the layout
     - 66,859, of them 630 spares, none used
     - 62,759, of them 630 spares, none used
   * - Vt mix (RVT, LVT, SLVT) of the standard cells
     - 51.7%, 30.4%, 17.9%, and 51.2%, 30.7%, 18.1% without the spares
     - 55.5%, 30.3%, 14.2%, and 55.1%, 30.6%, 14.3% without the spares
   * - cell area
     - 9,601.3 um2
     - 9,279.4 um2
   * - wire length
     - 557,492 um
     - 541,544 um
   * - ``clk_core`` insertion delay at SS, maximum
     - 285.1 ps
     - 302.7 ps
   * - ``clk_core`` arrival at SS, registers and SRAM clock pins, flow's extraction
     - 215.6 to 285.1 ps, 166.7 to 200.1 ps
     - 200.5 to 302.7 ps, 166.7 to 194.3 ps
   * - port-register skew of ``clk_core`` at SS
     - 23.5 ps
     - 37.3 ps
   * - static drop, VDD and VSS
     - 2.28%, 1.99% at 1.25 GHz, 2.04%, 1.79% at 1.12 GHz
     - 1.23%, 1.08% at 1.25 GHz, 1.11%, 0.97% at 1.12 GHz
   * - workload, cycles a block
     - 122.93
     - 122.93
   * - scan flops
     - 8,262 on eight chains, and 4 synchronizer stages and 90 spare flops on none
     - 8,262 on eight chains, and 4 synchronizer stages and 90 spare flops on none

The Vt mix is counted in the routed design and meets the specification's limits. The worst hold slack of release 2.1 at FF is that of ``scan_in[0]`` into the first flop of chain 0, in both modes. Hold repair pads only the ends that miss its margin of 20 ps, and routing takes part of that margin back, so the final stage's own worst hold slack is +7.1 ps (run r29) and sign-off's is lower.

Release 2.0
-----------

Release 2.0 adds the 1.25 GHz grade to the function of release 1.3. Its sources hold release 1.3's change, and the four handshake outputs now fall as soon as ``rst_core_n`` falls (section "Resets and configuration"). The block is implemented afresh at 800 ps, from synthesis to routing. The die, the rows, the macro places and every pin are those of release 1.3, so the chip that took release 1.3 can take release 2.0 in its place with the same floorplan. The views change as follows:

- GDS, netlist and SPEF: new throughout, because synthesis, placement, clock tree and routing are new.
- Abstract: compared with release 1.3's pin by pin. The size, all 631 pins and the obstructions are equal, and only the order of the two supply pins in the file differs.
- Timing models: written from the functional constraints of the 1.25 GHz grade. Their arcs and checks are those of the new layout. The table below gives how the worst port slacks moved.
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

Every pin is placed from the committed pin table, ``flow/pins.tsv``, and fixed in the floorplan stage, before placement. The table is generated from the final DEF of release 1.1 (``make pin-table``), so the pins stay where the chip's abstract of release 1.1 has them whatever the placement does. In run r30 all 631 pins of the final DEF are fixed, and the abstract, which the read-back holds to that DEF, equals that of release 2.0, which kept the pins of release 1.1.

.. list-table:: Signal pins, run r30, unchanged from release 1.1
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

Every input that the block reads is buffered beside its pin, and the first cell behind every input pin must lie within 40 um of it, because a Liberty model lumps the port wire into one pin capacitance. The clock inputs drive the root buffers of their trees instead, within the same distance. The final stage checks the rule. In run r30 all 504 read inputs are buffered, and the longest distance from a pin to its first cell is 7.60 um (``res_ready``). The root buffers lie 4.76 um from ``clk_core`` and 39.40 um from ``clk_fabric``, where release 2.0 had 2.63 um, so the root of ``clk_fabric`` is now close to the limit. The 13 inputs that the block does not read have no cell behind them.

Blockages and routing over the block
------------------------------------

The abstract obstructs the whole die on M1 to M9 and on the threshold-implant layers. The block routes its signals on M2 to M7 and its power mesh on M8 and M9, so the chip may route no signal over it, on M8 and M9 included. The chip's M9 power straps may join the block's M9 supply pins, and the chip may draw nothing on M8 over the block.

Clocks
------

``clk_core`` enters at the middle of the south edge and drives every register but the AHB-Lite register file, the ten SRAMs included. ``clk_fabric`` enters on the west edge and drives the register file and the crossings. The two are asynchronous and every crossing between them is inside the block. The specification caps the insertion delay of ``clk_core`` at 350 ps at the slow corner, SRAM clock pins included, because the reference cache and the fractional-refinement stage time their ports against the same tree.

The table gives the latency of the rising edge from the clock port to the clock pins, driven by the constraints' BUFx4 cell and timed with the extracted SPEF and the 5% on-chip variation (10% on the SRAMs). The minimum is the earliest early arrival, the maximum the latest late arrival, and the mean the mean of each register's midpoint, which is what the port budgets count from. Clock gates are not sinks. The SRAM clock pins are shown apart, and their figures are estimates, because the SRAMs have a single typical timing view. The latencies do not depend on the grade.

.. list-table:: Clock latency in ps, run r30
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
     - 172.00
     - 249.36
     - 302.69
     - 143.69 to 194.30
   * - ``clk_core``
     - FF
     - 8,104
     - 102.62
     - 151.95
     - 190.52
     - 84.35 to 115.07
   * - ``clk_fabric``
     - SS
     - 162
     - 179.79
     - 195.66
     - 213.04
     - none
   * - ``clk_fabric``
     - FF
     - 162
     - 109.78
     - 121.38
     - 133.24
     - none

The read-back's timing of the block, which gives these figures, counts only the SRAM clock pins that the layout timer takes as register clock pins, which are 10 of the 14. The largest ``clk_core`` insertion delay at SS is 302.69 ps, at ``u_current.beat_data[58]``, against the cap of 350 ps, and the insertion-delay check gives 302.7 ps. Release 2.0 had 285.12 ps. The sign-off command, which extracts the parasitics afresh, gave a mean ``clk_core`` latency of 256.4 ps and a skew of 99.1 ps in run r30, against 250.7 ps and 66.5 ps in release 2.0 (r23).

Since release 2.1 every SRAM clock pin has a clock gate of its own, an ``ICGx8DC`` placed beside the pin inside the SRAM's wrapper. Its enable is the net that drives the macro's own enable pin (``ce_in``, ``ren_in`` or ``wen_in``), and ``scan_en`` is its test enable. In functional operation a macro therefore gets a clock edge only in the cycles in which its enable pin is asserted, and in shift it gets every edge. The tree builder does not balance these gates. An SRAM arm buffer (``BUFx16f``) beside each arm of the H-tree, fed from the trunk, drives the SRAM leg of its side a tree level ahead of the taps. The leg feeds one buffer among each group of gates, a group being the gates of one kind of macro on one side (``clock_sram_current_buffer_west``, ``clock_sram_banks_buffer_west``, ``clock_sram_banks_buffer_east`` and ``clock_sram_vectors_buffer_east``). Each group buffer drives a net of its own with the trunk's wide-wire rule.

.. list-table:: SRAM clock pin arrival at SS in ps, flow's extraction / sign-off's extraction, run r28
   :header-rows: 1

   * - SRAMs
     - release 2.0
     - release 2.1
   * - current-block RAMs (``rclk`` and ``wclk``)
     - 197.3 to 200.1 / 201.6 to 204.8
     - 190.5 to 194.3 / 199.9 to 206.2
   * - vector RAMs
     - 182.3 to 186.2 / 187.5 to 191.9
     - 174.2 to 174.9 / 188.5 to 189.3
   * - window banks, west (``u_bank_r0_q0``, ``u_bank_r0_q1``)
     - 173.2 to 174.0 / 176.6 to 177.5
     - 166.7 to 166.9 / 175.4 to 175.7
   * - window banks, east (``u_bank_r1_q0``, ``u_bank_r1_q1``)
     - 166.7 to 166.9 / 170.3 to 170.4
     - 169.5 to 169.7 / 180.6 to 180.9

The flow's extraction is the one that the insertion-delay check uses. By it the 14 SRAM clock pins arrive at 166.7 to 194.3 ps, within release 2.0's 166.7 to 200.1 ps, and the registers at 200.5 to 302.7 ps, so every SRAM keeps its lead over the registers. By sign-off's extraction the SRAM pins arrive at 175.4 to 206.2 ps, and the east window banks are about 10 ps later than in release 2.0. The SRAMs have a single typical timing view, so all SRAM figures are estimates.

Sign-off holds every register on a port path within 5% of the period of the mean arrival of its clock's registers, at every corner, which is 40 ps at 800 ps and 44.65 ps at 893 ps. The clock-tree stage measures the port registers of ``clk_core`` against the mean at SS once the tree is built, and gives any leaf whose registers lie more than 30 ps early (the window less a margin of 10 ps) one buffer after its driver. In the release 2.1 layout it measured 604 port registers and delayed one leaf, ``clknet_leaf_3_clock_tap_west_north``, on which ``u_window.bank_read_last[0]`` was clocked at 182.8 ps against a mean of 243.3 ps. On the routed layout sign-off found the port registers of ``clk_core`` within 37.3 ps of the mean at SS at both grades (run r30), where release 2.0 had 23.5 ps. The farthest at SS is ``u_window.bank_read_last[0]``, the register of the delayed leaf, 37.3 ps early against the limit of 40 ps at 800 ps.

The Liberty models state the clock tree delay inside the block as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on each clock pin, without on-chip variation. These are the latencies that the chip's tree balances against. Read by the layout timer with the BUFx4 driver on the clock port, they give the figures below, driver included.

.. list-table:: Clock tree delay stated by the models in ps, run r30
   :header-rows: 1

   * - clock
     - SS minimum
     - SS maximum
     - FF minimum
     - FF maximum
   * - ``clk_core``
     - 151.28
     - 288.83
     - 88.83
     - 181.78
   * - ``clk_fabric``
     - 189.19
     - 204.26
     - 115.77
     - 127.82

The minimum of ``clk_core`` is an SRAM clock pin, so it is an estimate.

Timing models
-------------

Each model is written in a session of its own, because with several corners loaded the fast model takes the slow clock-to-output times and hides hold misses at the chip. The models are written from the functional constraints of the 1.25 GHz grade without the outside driving cells, since a model counts the clock port's driver into every arc. ``scan_en`` is held low in them, so they serve functional timing only.

Where two inputs of a gate carry one signal, the gate is timed one input at a time, both when the models are written and when they are read back. This is how the sign-off command and any reader of a Liberty model time it. Timed as switching together, which is the layout timer's default, the model writer widens the clock-to-output arcs of every output behind such a gate, and no table can carry the effect on the other ports. On an earlier layout this widened the ``ahb_hrdata`` arcs by up to 46 ps at SS and took up to 9.4 ps of setup from ``cur_tvalid`` and 12.5 ps of hold from ``ahb_hrdata[16]``, which neither the block's sign-off nor the chip counts. These figures were not measured again on later layouts.

The setup and hold checks of a model carry the block's on-chip variation, but its clock-to-output arcs do not. The chip must therefore apply its own cell-delay derate (5% early and late) to the block's instance, and must not derate the model's checks, as ``set_timing_derate -cell_check`` would.

The block's own output slacks contain credit for clock reconvergence on the clock path that the launching register shares with the reference register of the budget. A register of the chip shares none of that path, so the model gives the slack without this credit. In run r30 that is up to 6.11 ps lower at SS on the stream outputs, up to 18.94 ps on ``scan_out`` and up to 30.48 ps on ``ahb_hrdata``. The read-back holds each model to the block's slacks without the credit.

The read-back of ``make views`` instantiates the block in a wrapper netlist, with the handed-off constraints of the 1.25 GHz grade at its ports. Each budget that counts from a register inside the block becomes a plain port delay, with a clock arrival added, because the model's clock pin is where the block's tree starts. The arrival is that of the register from which the sign-off constraints count the budget in the block's own session at that corner, the one nearest the corner's mean, so that both sides count from one point. The wrapper is timed with the model at its corner and compared port by port with the block's own timing at the same corner from the handed-off netlist and SPEF with the sign-off constraints. The tolerance is 5 ps. The block's maximum delay from ``rst_core_n`` ignores clock latency, so it counts each output's budget without the reference register's clock arrival, which the moved output delay of the wrapper holds. The wrapper therefore gives each path from ``rst_core_n`` to an output a maximum delay of its own, 800 ps less the early clock arrival that the output's moved delay holds, and the models' arcs from ``rst_core_n`` are compared against the block's required time. The block is also timed without the arcs from one output of a cell to another, and the delay of each input's driving cell is taken on both sides, so that a port that misses the tolerance through one of the two faults below is named with its cause. It still fails. The read-back runs at the 1.25 GHz grade alone.

.. list-table:: Worst port slack in ps, block without reconvergence credit against model, run r30
   :header-rows: 1

   * - ports
     - direction
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - ``ref_``
     - in
     - 23.91 / 24.10
     - 54.83 / 54.57
     - 148.77 / 148.89
     - 23.53 / 23.37
   * - ``col_``
     - in
     - 64.21 / 64.31
     - 60.45 / 60.20
     - 195.37 / 195.48
     - 20.55 / 20.38
   * - ``cur_``
     - in
     - 55.71 / 55.84
     - 80.52 / 80.30
     - 232.25 / 232.34
     - 31.03 / 30.86
   * - ``res_ready``
     - in
     - 68.80 / 68.91
     - 77.71 / 77.53
     - 229.40 / 229.49
     - 35.15 / 35.00
   * - ``ahb_``
     - in
     - 733.01 / 733.53
     - 88.29 / 87.66
     - 1023.65 / 1024.12
     - 32.70 / 32.12
   * - ``scan_in``
     - in
     - 189.98 / 190.17
     - 37.75 / 37.14
     - 326.11 / 326.20
     - 9.98 / 9.82
   * - ``ref_tready``
     - out
     - 54.95 / 54.68
     - 41.21 / 41.35
     - 168.85 / 168.68
     - 21.59 / 21.53
   * - ``col_ready``
     - out
     - 67.24 / 66.59
     - 64.61 / 64.62
     - 183.15 / 182.87
     - 32.82 / 32.70
   * - ``cur_tready``
     - out
     - 69.34 / 68.71
     - 205.43 / 205.26
     - 228.84 / 228.55
     - 112.76 / 112.66
   * - ``res_``
     - out
     - 131.74 / 131.02
     - 76.55 / 76.53
     - 268.39 / 268.18
     - 27.22 / 27.06
   * - ``ahb_``
     - out
     - 583.53 / 581.87
     - 300.62 / 301.10
     - 954.39 / 953.37
     - 146.67 / 147.12
   * - ``scan_out``
     - out
     - 131.79 / 131.38
     - 146.25 / 145.83
     - 282.24 / 281.83
     - 62.91 / 62.77

Every port agrees within 1.66 ps at SS and 1.12 ps at FF, against the tolerance of 5 ps, so both comparisons pass. The constraints, the abstract and the reset check on the netlist passed as well. In the first read-back of these views the wrapper counted the budgets from the handed-off reference registers, which lie 2.78 ps off each corner's mean for ``clk_core``, and 530 of the 1,210 slacks of the ``clk_core`` ports then differed by 5.06 to 5.63 ps at SS (run record r30). The difference lay in the read-back, and the models are the same files.

Faults of the models
~~~~~~~~~~~~~~~~~~~~

No setting of the model writer avoids the two faults below.

The writer leaves out the arcs from one output of a cell to another, which the kit has from ``CON`` to ``SN`` of ``FAx1`` and ``HAxp5``. A port whose worst path in the block runs through such an arc is optimistic in the model by the delay that the arc adds. On an earlier layout ``res_ready`` was 12.9 ps optimistic in setup at SS (126.3 ps in the block, 139.2 ps in the model). Its falling input reached ``u_result.count[1]`` through a full adder from ``A`` over ``CON`` to ``SN``, and the block's path gives a setup constraint of 123.1 ps at the clock pin (315.9 ps of data from the port, 219.3 ps of capture clock and 26.5 ps of library setup), where the model's ``setup_rising`` table gives 110.4 ps at zero slew. With those arcs disabled in the writing session the ``res_ready`` tables came out unchanged. The same port agreed at FF, where its worst path holds no full adder. In run r30, with those arcs disabled, no port's slack moved at either corner, so this fault accounts for none of the differences of the read-back. Should the read-back name this fault on a port, the chip must take the margin that it states off that port's slack.

A Liberty pin has one lumped capacitance, while the block's port wire is resistive, so the port's driver takes longer into the model than into the block, the more so the longer the wire. In release 1.0 four ``ahb_hwdata`` pins and two ``scan_in`` pins lay 72 to 94 um from their first gates. On ``ahb_hwdata[3]``, with 16.4 fF behind the pin, the BUFx4 of the constraints took 27.90 ps into the model and 22.80 ps into the block at SS, so the model was 5.34 ps pessimistic in setup and up to 4.56 ps optimistic in hold. The port-buffer rule of the section "Port buffers" keeps every first cell within 40 um of its pin. In run r30 the ``ahb_`` and ``scan_in`` inputs agree within 0.64 and 0.61 ps at either corner, so the chip needs no margin of its own on them.

``rst_core_n`` has no budget. Since release 2.1 each model carries the arcs from it to the four handshake outputs that it clears, besides a setup check against ``clk_core`` (section "Resets and configuration").

Power
-----

The block has one supply pair, VDD and VSS, on M9 pins that run the full height of the core. The chip's M9 mesh must land on these straps at their pitch and offset.

.. list-table:: Supply pins on M9, run r30, unchanged from release 1.1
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

The workload power is taken by the sign-off command at the typical corner (TT, 0.7 V, 25 C) with the activity of the testbench's sustained workload on the final netlist, at each grade's clock. The sign-off configurations hold it to 85 mW at 1.25 GHz and 76 mW at 1.12 GHz. The table splits it by group from each run's power of every instance (``scripts/power_groups.py``).

.. list-table:: Workload power at TT in mW by group, estimates
   :header-rows: 1

   * - group
     - cells, release 2.1 / 2.0
     - release 2.1 at 1.25 GHz (r30)
     - release 2.1 at 1.12 GHz (r30)
     - release 2.0 at 1.25 GHz (r26)
     - release 2.0 at 1.12 GHz (r26)
   * - window banks (view + fixed)
     - 4 / 4
     - 9.41 + 26.80 = 36.21
     - 8.49 + 24.00 = 32.49
     - 14.01 + 26.80 = 40.81
     - 12.60 + 24.00 = 36.60
   * - current-block RAMs (view + fixed)
     - 4 / 4
     - 10.67 + 8.96 = 19.63
     - 9.62 + 8.00 = 17.62
     - 27.52 + 8.96 = 36.48
     - 24.70 + 8.00 = 32.70
   * - vector RAMs (view + fixed)
     - 2 / 2
     - 0.41 + 6.70 = 7.11
     - 0.39 + 6.00 = 6.39
     - 6.99 + 6.70 = 13.69
     - 6.28 + 6.00 = 12.28
   * - clock tree (tree builder's buffers, trunk, SRAM clock buffers)
     - 222 / 212
     - 3.47
     - 3.12
     - 3.60
     - 3.23
   * - clock gates
     - 321 / 267
     - 1.00
     - 0.90
     - 0.73
     - 0.66
   * - flops
     - 8,356 / 8,356
     - 6.39
     - 5.73
     - 6.91
     - 6.20
   * - hold buffers
     - 3,626 / 6,775
     - 0.03
     - 0.03
     - 0.18
     - 0.16
   * - other logic
     - 50,234 / 51,249
     - 3.55
     - 3.19
     - 4.86
     - 4.37
   * - total
     -
     - 77.38
     - 69.46
     - 107.25
     - 96.21

Each macro row adds the view's own power, which is the internal energy of the macro's clock pins, to the fixed figure that the limits give each macro for IR analysis. The fixed figures are the specification's assumption, 6 mW for each 256x256 macro, 3 mW for each 256x64 and 2 mW for each two-port macro at 1.12 GHz (38.0 mW in all), and the same scaled by the clock, 1.25/1.12, at 1.25 GHz (42.46 mW in all). The SRAMs have typical views only, and the clock energy of these views does not depend on the enable. A gated clock pin that gets no edge charges nothing, and an edge charges the view's full energy (1.345 pJ, run r26) whatever the access. The view figures therefore follow the duty of the SRAM clock gates alone, and all macro figures are estimates. The view power of the ten SRAMs falls from 48.5 to 20.49 mW at 1.25 GHz and from 43.6 to 18.50 mW at 1.12 GHz. By flavor the standard cells take RVT 6.84, LVT 5.73 and SLVT 1.86 mW at 1.25 GHz, and RVT 6.14, LVT 5.14 and SLVT 1.67 mW at 1.12 GHz, in run r30.

The static IR drop was measured by the sign-off command at the typical corner (0.7 V) with the power of the testbench's sustained workload on the final netlist, at each grade's clock. Each rail was fed over its 14 M9 straps as ideal sources along their full length. The figures are therefore the block's own drop from its M9 straps to its cells and macro pins, and hold nothing of the chip's grid. Each SRAM instance draws its view's power and its fixed figure from the table above, so the SRAM currents are above the specification's assumption, and every figure below is an estimate.

.. list-table:: Static IR drop, estimates
   :header-rows: 1

   * - figure
     - release 2.1 at 1.25 GHz (r30)
     - release 2.1 at 1.12 GHz (r30)
     - release 2.0 at 1.25 GHz (r23)
     - release 2.0 at 1.12 GHz (r24)
   * - worst drop on VDD
     - 1.23% (8.63 mV)
     - 1.11% (7.75 mV)
     - 2.28% (15.95 mV)
     - 2.04% (14.30 mV)
   * - worst rise on VSS
     - 1.08% (7.55 mV)
     - 0.97% (6.78 mV)
     - 1.99% (13.95 mV)
     - 1.79% (12.51 mV)
   * - workload power at TT
     - 77.38 mW
     - 69.46 mW
     - 107.25 mW
     - 96.21 mW

The worst point of both rails is still at the pins of ``u_current.u_ram1`` at both grades in run r30. The drop follows the current-block RAMs' power, whose view power fell from 27.52 to 10.67 mW at 1.25 GHz. The drop at the worst standard cell was not read for release 2.1. In release 2.0 it was 1.21% on VDD and 1.07% on VSS at 1.25 GHz (r23).

The specification limits the static IR drop to 3% on each rail. In a hierarchy that limit is shared out between the levels, since their drops add, and the specification does not set the split. The chip's own drop from its supply to the block's M9 straps comes on top of the figures above, and the chip must hold the sum within 3% on each rail.

Resets and configuration
------------------------

``rst_core_n`` may be asserted at any time without regard to ``clk_core``, and its release is synchronized inside the block. ``ahb_hresetn`` is a synchronous input on ``clk_fabric``. The two resets are independent. The interface description, section "Resets", gives what each reset does and when the ports stop and resume accepting transfers.

A core reset abandons the frame in progress with every stored pixel, vector and result. While ``rst_core_n`` is low the reference stream source, the current-block source, the co-located source and the result sink must drop their held beats and partial frames, and the three input streams must restart at the first item of a frame once the engine runs again. The register file keeps its contents through a core reset, and the engine asks for a new image on leaving reset.

Since release 2.0, ``ref_tready``, ``col_ready``, ``cur_tready`` and ``res_valid`` fall as soon as ``rst_core_n`` falls, without a clock edge. ``rst_core_n`` reaches only the asynchronous clear pins of the stages of two reset synchronizers, ``u_reset_sync`` and ``u_north_reset`` beside the north pins, and each of the four outputs is gated by a stage output of one of them. The path from ``rst_core_n`` through the clear pins to each port is bounded by a maximum delay of 800 ps from the port, less that port's output delay, in the constraints of both grades. The layout timer follows the clear arcs (``sta_preset_clear_arcs_enabled`` in ``flow/load.tcl``). The sign-off command's timer does not follow these arcs and checks only the recovery of the synchronizer stages, so ``make signoff`` times the four paths in a check of its own on the final layout at SS and FF, with the functional constraints and the final stage's extraction.

.. list-table:: Paths from ``rst_core_n`` to the handshake outputs, run r30
   :header-rows: 1

   * - port
     - gated by
     - output delay
     - bound
     - delay at SS
     - slack at SS
     - slack at FF
     - slack at SS, release 2.0 (r23)
   * - ``ref_tready``
     - ``u_north_reset``
     - 480 ps
     - 320 ps
     - 265.05 ps
     - +54.95 ps
     - +168.85 ps
     - +82.49 ps
   * - ``col_ready``
     - ``u_north_reset``
     - 440 ps
     - 360 ps
     - 290.70 ps
     - +69.30 ps
     - +197.10 ps
     - +99.12 ps
   * - ``cur_tready``
     - ``u_reset_sync``
     - 320 ps
     - 480 ps
     - 390.28 ps
     - +89.72 ps
     - +254.66 ps
     - +92.01 ps
   * - ``res_valid``
     - ``u_reset_sync``
     - 350 ps
     - 450 ps
     - 299.18 ps
     - +150.82 ps
     - +284.37 ps
     - +136.20 ps

Since release 2.1 both timing models carry these paths. Each of the four outputs has two combinational arcs from ``rst_core_n``, positive unate and for a falling output alone, one with the early and one with the late delays (the early arc is the one with an ``sdf_cond``, as a comment at the top of the file says). No arc is given for the rise of ``rst_core_n``, whose release reaches the outputs only through the synchronizers and the clock. The pin ``rst_core_n`` itself carries a setup check against the rising edge of ``clk_core``, with a table for each of its edges, and no hold, recovery or removal check. The table gives the arcs' delays at zero input transition and the tables' smallest load (0.19 fF).

.. list-table:: Arcs from ``rst_core_n`` in the timing models, falling output, early / late, run r30
   :header-rows: 1

   * - port
     - gated by
     - SS
     - FF
   * - ``ref_tready``
     - ``u_north_reset``
     - 216.46 / 237.98 ps
     - 125.28 / 136.40 ps
   * - ``col_ready``
     - ``u_north_reset``
     - 232.95 / 256.66 ps
     - 132.63 / 144.44 ps
   * - ``cur_tready``
     - ``u_reset_sync``
     - 323.58 / 345.00 ps
     - 189.10 / 200.39 ps
   * - ``res_valid``
     - ``u_reset_sync``
     - 244.64 / 264.18 ps
     - 136.85 / 146.66 ps

The read-back of the views follows the same arcs in the block and gives the same worst path, that of ``ref_tready``, with 54.95 ps at SS and 168.85 ps at FF, where the slow and fast models give 54.68 and 168.68 ps.

The hand-off constraints carry the bound but not the timer's setting. The layout timer leaves preset and clear arcs out by default, and a chip that times the block flat from its netlist and SPEF must set its own timer to follow them, or the path goes untimed. A chip that times the block by its models needs no such setting, because the models' arcs are combinational, and the arcs hold the block's part of each path, which its constraints bound to 800 ps less the port's output delay.

The register clock gates of release 2.1 do not change what a core reset does. The three gated banks with a synchronous reset (``groups_written`` and ``blocks_written`` in ``u_sequencer``, ``pairs_written`` in ``u_vectors``) take ``core_reset`` into their gate enables, because their reset acts only on an edge that the gate passes. They are therefore cleared while ``core_reset`` is high, also when their own load condition is low, as at power-up while ``col_ready`` is low. The other nine gated banks have no reset, as in release 2.0. No bank on ``clk_fabric`` has a new gate, so the register file and ``ahb_hresetn`` behave as before.

The engine is configured over AHB-Lite as the interface description gives in sections "Registers" and "Configuration transfer". A frame starts as soon as an image with ``enable`` set is applied, and an idle engine applies its pending image at once, so the frame size, lambda, cluster limit and early-stop registers are written before ``CONTROL.enable``. Frames then run back to back while ``enable`` is set, each with the image that was acknowledged before its start.

Scan
----

Scan is full on eight chains. ``scan_en`` is active high, and the chains shift at 200 MHz on both clocks with budgets of 1 ns on ``scan_in`` and ``scan_out``. Every clock gate is open while ``scan_en`` is high, and the functional budgets of the other ports hold in shift too. The scan flops have only an inverted output, so each stage inverts and a chain of odd length inverts its data.

.. list-table:: Scan chains, run r30
   :header-rows: 1

   * - chain
     - clock
     - length
     - release 2.0
     - from input to output
   * - 0
     - ``clk_core``
     - 1,157
     - 1,158
     - inverted
   * - 1
     - ``clk_core``
     - 1,158
     - 1,157
     - not inverted
   * - 2
     - ``clk_core``
     - 1,157
     - 1,157
     - inverted
   * - 3
     - ``clk_core``
     - 1,157
     - 1,159
     - inverted
   * - 4
     - ``clk_core``
     - 1,157
     - 1,155
     - inverted
   * - 5
     - ``clk_core``
     - 1,157
     - 1,157
     - inverted
   * - 6
     - ``clk_core``
     - 1,157
     - 1,157
     - inverted
   * - 7
     - ``clk_fabric``
     - 162
     - 162
     - not inverted

The chains are stitched by location after global placement, and the spare cells are placed after the stitch, so the spare flops are on no chain until a fix uses them. Every chain keeps one clock. Release 2.1 holds 8,262 scan flops, as many as release 2.0, and its new placement ordered them afresh, so chains 0, 1, 3 and 4 differ in length from release 2.0. Chain 0 now inverts and chain 1 no longer does. The four stages of the two reset synchronizers are on no chain, because ASAP7 has no scan flop with an asynchronous clear. The 90 spare flops are on none either. The scan shift test passed through every chain of the final netlist of run r30 without a mismatch, with the lengths and inversions of the table.

In functional operation ``scan_out`` shows the last register of each chain. Every chain ends on a register with a synchronous reset, so ``scan_out`` is known once the engine has been reset. The chip must still not use it outside test.

Spare cells
-----------

The block carries 630 spare cells in 45 clusters, so that a later fix can be made in metal alone. Each cluster holds 14 RVT cells, its tie cell included, which are placed side by side in one row before legalization. Their inputs are tied low by the cluster's own tie cell and their outputs are open. The spare flops are the design's own scan cell. Their clock pins are tied like the other inputs, so they are no sinks of the clock tree, and they are on no scan chain until a fix uses them. A spare is used once an input leaves the tie nets or an output drives a load. Release 2.1 uses none, so all 585 spare gates and flops are free for later fixes, besides the 45 tie cells. Every spare is named ``spare_`` with its cluster, kind and number (for example ``spare_c07_nand2_1``, and ``spare_c07_tie`` for the tie cell), and the final stage lists each with its place.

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

Each tie cell drives 30 inputs, a load of 25.5 fF at placement in run r30. Clusters ``c00`` to ``c40`` take the free point nearest the centre of each 30 um tile of the core, outside the macro halos, the north strip and 10 um along the die edges, and no two of them lie closer than 15 um. Clusters ``c41`` to ``c44`` take the free point nearest the centre of the placed cells of a control unit. The table gives the centre of each cluster as placed before legalization. The tile clusters lie where release 1.3 has them, and the unit clusters follow their units' placement, so all four moved again in release 2.1.

.. list-table:: Cluster centres in um, run r30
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
   * - 90.19
     - ``c41`` 250.59, beside ``u_sequencer``
   * - 23.70
     - ``c42`` 200.38, beside ``u_decision``
   * - 49.10
     - ``c43`` 212.02, beside ``u_regs`` and ``u_config_sync``
   * - 68.63
     - ``c44`` 259.17, beside ``u_candidate``

Four-state reset check on the netlist
-------------------------------------

The four-state reset check of the control outputs, which the RTL passes, also runs on the final netlist with the kit's cell models at zero delay. In run r30 it passes, with 3,152 checks and none failed. The ready outputs, ``res_valid``, ``ahb_hreadyout`` and ``ahb_hresp`` are known from the first clock edges of the reset on, and so is ``scan_out``. On earlier builds six chains ended on registers without reset, and ``scan_out`` was unknown in 551 samples.
