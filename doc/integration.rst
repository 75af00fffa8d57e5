Integration notes
=================

Shiojiri-ME is delivered as one hard macro, ``shiojiri_me``, of 300.78 by 152.55 um on ASAP7. Each encoder pipe holds one copy. It is clocked by ``clk_core`` at 1.25 GHz or 1.12 GHz, as the speed grade sets, and by ``clk_fabric`` at 400 MHz for its AHB-Lite port, and it is fed from the chip's power mesh at its M9 pins. Ports, stream formats, registers and reset outcomes are given in the interface description, and the floorplan and clock tree in the specification, section "Floorplan and clocking".

These notes describe release 3.1, which holds two layouts of one synthesized netlist: the landscape block and its portrait derivative of the same area. Release 3.1 mends the configuration and status crossing between the two clocks, and both layouts are implemented again from synthesis of the mended RTL, with the flow scripts, outlines, macro places, pin tables and spare clusters of release 3.0. The section "Portrait derivative" describes the derivative, and the other sections describe the landscape layout. The landscape is signed off at both grades: 1.25 GHz (800 ps, sign-off level ``shiojiri_me_1250``) and 1.12 GHz (893 ps, level ``shiojiri_me``). The figures come from run r41, the development sign-off of both layouts at both grades with ``--record``, in whose build ``make views`` wrote the views of each layout and read them back. All four configurations, both grades of each layout, gave SIGNOFF PASS, and the views of both layouts passed their read-back (section "Timing models"). Timing figures are those of the 1.25 GHz grade where no grade is named. The section "Release 3.1" gives what changed against release 3.0.

Views
-----

``make views`` writes the views into ``build/flow/views`` from the flow's final layout, ``build/flow/final``. Each text view carries the commit and run that wrote it in a comment at its top. GDS has no comment, so its provenance is the file ``MANIFEST`` beside it, which gives the commit, the run and the SHA-256 checksum of every view.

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

.. list-table:: Reference registers of the port budgets, run r41
   :header-rows: 1

   * - clock
     - register
     - offset from the mean at SS
     - offset from the mean at FF
   * - ``clk_core``
     - ``u_decision.g_block[1].block_index[0]``
     - -0.14 ps
     - +0.06 ps
   * - ``clk_fabric``
     - ``u_regs.cluster_limit[3]``
     - -0.35 ps
     - -0.24 ps

An offset is the register's clock arrival less the mean, both taken midway between the early and late arrival.

In release 3.0 (r30) the references were ``u_north_reset.second_stage`` and ``u_config_sync.u_configured_sync.data_out``, and the ``clk_core`` reference lay 2.78 ps from the mean at each corner. The new clock tree put other registers nearest the mean.

The behaviour of the netlist is covered by the sign-off command's gate-level simulation of the testbench on the synthesized and the final netlist, and is not repeated here. It passed in run r41 at both grades.

Portrait derivative
-------------------

Since release 3.0 the block has a second layout, the portrait derivative, for a chip that stands its engines side by side, each in a column under its reference cache. It is laid out from the landscape's synthesized netlist, so the module, the function, the ports and their behaviour, the registers, the resets, the scan flops and the clock gates are those of the landscape, and the interface description holds for both. The layout is its own, and its clock tree adds copies of register clock gates, each with the enable and test enable of its gate, 37 of them in release 3.1 (run r41). The specification, section "Floorplan and clocking", gives the derivative's floorplan, macro places, pin plan and clock tree.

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
- The insertion delay of ``clk_core`` is read at each sink at the later of the flow's extraction and sign-off's, because sign-off's gives the long wide-rule clock nets about three times the resistance. On the landscape of release 3.1 the latest sink, ``u_current.beat_odd``, arrives at 303.4 ps by that reading and at 288.7 ps by the flow's extraction alone (run r41). The cap is 350 ps in both layouts.
- The scan chains are the landscape's eight, one clock each, over the same scan flops, but they are stitched by location after placement, so their order and lengths follow the derivative's placement. A chip's scan patterns must follow the chains of the layout that it takes.
- The path from ``rst_core_n`` at the south edge through the clear of ``u_north_reset`` to ``ref_tready`` and ``col_ready`` on the north edge crosses the whole height. It has the landscape's bound, 800 ps less the port's output delay, and the reset-path check times it on the final layout (section "Resets and configuration").
- The spare cells follow the rule of the section "Spare cells", in places of their own.

Figures of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

Run r41 signed off the derivative's layout on both of its configurations with ``--record`` and gave SIGNOFF PASS on both. The project's own checks passed on the same layout, and ``make views`` wrote its views and read them back (5 of 5), with every port within 0.97 ps of its model at SS and 0.65 ps at FF. Timing figures are at 800 ps where no grade is named.

.. list-table::
   :header-rows: 1

   * - figure
     - derivative
   * - setup slack at SS
     - +37.5 ps at 800 ps, +130.5 ps at 893 ps
   * - hold slack at FF, both modes
     - +12.8 ps, from ``col_data[53]`` to ``u_vectors.hold_data[53]``
   * - ``clk_core`` insertion delay at SS, later of both extractions
     - 311.7 ps (registers 258.2 to 311.7 ps, SRAM clock pins 220.8 to 248.0 ps)
   * - mean register arrival at SS, ``clk_core``
     - 273.4 ps, and the port registers within 32.4 ps of it
   * - reset path from ``rst_core_n`` at SS, least slack
     - 14.85 ps to ``ref_tready``
   * - first cell behind an input pin, farthest
     - 23.52 um, the port buffer of ``col_valid``, and 19.88 um to the root buffer of ``clk_fabric``
   * - static drop, 1.25 GHz and 1.12 GHz
     - 2.24% and 2.01% on VDD, 1.58% and 1.42% on VSS, an estimate
   * - workload power at TT
     - 78.14 mW at 1.25 GHz, 70.14 mW at 1.12 GHz, 62.96 and 56.51 mW of it in the SRAMs, an estimate
   * - Vt mix of the routed cells
     - RVT 51.1%, LVT 31.9%, SLVT 17.0% of 65,096
   * - scan chains
     - seven ``clk_core`` chains of 1,156 to 1,158 flops (chains 1, 5 and 6 inverting) and the ``clk_fabric`` chain of 163, inverting

In the derivative the worst point of the static drop on both rails and at both grades is the SRAM clock group buffer ``clock_sram_current_buffer_south``, with 15.7 mV on VDD at 1.25 GHz, and the drop on VDD rose from release 3.0's 1.44% to 2.24%. The cause was not traced. The path from ``rst_core_n`` to ``ref_tready`` keeps 14.85 ps of its bound at SS, where release 3.0 kept 50.13 ps. By the project's groups (``scripts/power_groups.py``), the derivative's clock tree takes 3.60 mW and its clock gates, the 37 copies included, 1.45 mW at 1.25 GHz, where the landscape's take 3.19 and 0.90 mW, and its flops 6.43 mW, its hold buffers 0.03 mW and its other logic 3.67 mW. By flavor its standard cells take RVT 6.71, LVT 5.96 and SLVT 2.50 mW at 1.25 GHz.

Release 3.1
-----------

Release 3.1 mends the configuration and status crossing between ``clk_fabric`` and ``clk_core``. The ports, the register map and the search are those of release 3.0, and the change shows at the registers and the resets, as the interface description gives in sections "Registers", "Configuration transfer" and "Resets":

- Each side of the crossing takes a request only once it has seen the request low since its own reset ended, and acknowledges a request found high before then without taking it. The engine's first image after a core reset therefore holds every write made before or during the reset, and after ``ahb_hresetn`` the status bits read zero until the next status transfer arrives, and what they show then is never older than the status lag of the interface description.
- ``STATUS.pending`` falls within 25 ``clk_fabric`` cycles of the last write, or of the engine leaving reset if that is later. The status bits lag the engine by up to 17 ``clk_fabric`` cycles, where release 3.0 gave 11.
- At power-up both resets must be low from the start. If ``ahb_hresetn`` is asserted while ``clk_core`` is stopped, ``rst_core_n`` must be asserted before ``clk_core`` starts again.

The RTL adds two registers to the crossing, ``armed`` on ``clk_core`` and ``status_armed`` on ``clk_fabric``, which record that the request has been seen low. Both layouts are implemented again from synthesis of this RTL, with the flow scripts, constraints, outlines, macro places, pin tables and spare clusters of release 3.0, which are unchanged. Synthesis gives 51,991 cells by sign-off's count, against 51,541. A chip that took release 3.0 keeps its floorplan and takes these views in its place:

- GDS, netlist and SPEF: new throughout, because synthesis, placement, clock tree and routing are new. A chip that times the block flat must take the new netlist and SPEF.
- Abstract: the size, the 631 pins with their layers, shapes and places, and the obstructions are those of release 3.0 in both layouts. Every signal pin of each new abstract lies as its committed pin table gives, and the supply straps keep their width, pitch and places (sections "Outline and pins" and "Abstract").
- Timing models: new in both layouts, with the arcs and checks of the new layout. The port budgets count from new reference registers (section "Views").
- Constraints: the same four files for each layout, from unchanged sources, naming the new reference registers.
- Scan: two more scan flops, and every chain ordered afresh in both layouts. A chip's scan patterns must follow the new chains (sections "Scan" and "Figures of the derivative").
- Spare cells: the same 630 cells in the same 45 clusters of the landscape, none used. The four clusters beside control units follow their units to new places (section "Spare cells").

.. list-table:: Release 3.1 against release 3.0
   :header-rows: 1

   * - figure
     - landscape, 3.0 (r30)
     - landscape, 3.1 (r41)
     - portrait, 3.0 (r38)
     - portrait, 3.1 (r41)
   * - setup slack at SS, 800 ps and 893 ps
     - +19.8 ps, +112.8 ps
     - +27.9 ps, +120.9 ps
     - +31.2 ps, +124.2 ps
     - +37.5 ps, +130.5 ps
   * - hold slack at FF
     - +3.8 ps
     - +8.4 ps
     - +11.6 ps
     - +12.8 ps
   * - port-register skew of ``clk_core`` at SS
     - 37.3 ps
     - 33.2 ps
     - 28.9 ps
     - 32.4 ps
   * - ``clk_core`` insertion delay at SS, later of both extractions
     - 316.4 ps (r33)
     - 303.4 ps
     - 310.4 ps
     - 311.7 ps
   * - workload power at TT, 1.25 GHz and 1.12 GHz
     - 77.38 mW, 69.46 mW
     - 77.21 mW, 69.30 mW
     - 77.39 mW, 69.46 mW
     - 78.14 mW, 70.14 mW
   * - static drop on VDD and VSS at 1.25 GHz
     - 1.23%, 1.08%
     - 1.23%, 1.08%
     - 1.44%, 1.52%
     - 2.24%, 1.58%
   * - standard cells in the layout, spares included
     - 62,759
     - 64,093
     - 62,462
     - 65,096
   * - Vt mix (RVT, LVT, SLVT) of the standard cells
     - 55.5%, 30.3%, 14.2%
     - 56.7%, 28.1%, 15.3%
     - 58.6%, 29.8%, 11.7%
     - 51.1%, 31.9%, 17.0%

Setup and hold slacks rose in both layouts. The landscape's insertion delay and port-register skew fell, and its power and static drop stayed where they were. The derivative takes more power, more of its cells are LVT and SLVT, its static drop rose, with its worst point at an SRAM clock buffer (section "Figures of the derivative"), and its path from ``rst_core_n`` to ``ref_tready`` lost most of its slack. Both Vt mixes meet the specification's limits. The causes of the individual moves were not traced.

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
- Clocks: the SRAM clock pins are reached through their gates and group buffers, and the insertion delay rises from 285.1 to 302.7 ps at SS, within the cap of 350 ps (table below).
- Power and drop: the workload power and the static drop fall at both grades (tables below).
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

The table splits the workload power of both releases by group, from each run's power of every instance (``scripts/power_groups.py``).

.. list-table:: Workload power at TT in mW by group, release 2.1 against release 2.0, estimates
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

The view power of the ten SRAMs fell from 48.5 to 20.49 mW at 1.25 GHz and from 43.6 to 18.50 mW at 1.12 GHz. By flavor the standard cells of release 2.1 took RVT 6.84, LVT 5.73 and SLVT 1.86 mW at 1.25 GHz, and RVT 6.14, LVT 5.14 and SLVT 1.67 mW at 1.12 GHz, in run r30.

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

Every pin is placed from the committed pin table, ``flow/pins.tsv``, and fixed in the floorplan stage, before placement. The table is generated from the final DEF of release 1.1 (``make pin-table``), so the pins stay where the chip's abstract of release 1.1 has them whatever the placement does. In run r41 all 631 pins of the final DEF are fixed, and the read-back held the abstract to that DEF. Every signal pin of the abstract has the layer, shape and place that the table gives, and each supply pin keeps its 14 straps (section "Power"), so the abstract keeps the pins of release 1.1 as every release since has.

.. list-table:: Signal pins, run r41, unchanged from release 1.1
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

Every input that the block reads is buffered beside its pin, and the first cell behind every input pin must lie within 40 um of it, because a Liberty model lumps the port wire into one pin capacitance. The clock inputs drive the root buffers of their trees instead, within the same distance. The final stage checks the rule. In run r41 all 504 read inputs are buffered. The longest distance from a pin to its first cell is 38.11 um, from ``ref_tlast`` to ``rebuffer408``, which is close to the limit, and the next are 26.08 um (``rst_core_n``) and 19.47 um (``cur_tvalid``). The root buffers lie 5.51 um from ``clk_core`` and 2.63 um from ``clk_fabric``. The 13 inputs that the block does not read have no cell behind them.

Blockages and routing over the block
------------------------------------

The abstract obstructs the whole die on M1 to M9 and on the threshold-implant layers. The block routes its signals on M2 to M7 and its power mesh on M8 and M9, so the chip may route no signal over it, on M8 and M9 included. The chip's M9 power straps may join the block's M9 supply pins, and the chip may draw nothing on M8 over the block.

Clocks
------

``clk_core`` enters at the middle of the south edge and drives every register but the AHB-Lite register file, the ten SRAMs included. ``clk_fabric`` enters on the west edge and drives the register file and the crossings. The two are asynchronous and every crossing between them is inside the block. The specification caps the insertion delay of ``clk_core`` at 350 ps at the slow corner, SRAM clock pins included, because the reference cache and the fractional-refinement stage time their ports against the same tree.

The table gives the latency of the rising edge from the clock port to the clock pins, driven by the constraints' BUFx4 cell and timed with the extracted SPEF and the 5% on-chip variation (10% on the SRAMs). The minimum is the earliest early arrival, the maximum the latest late arrival, and the mean the mean of each register's midpoint, which is what the port budgets count from. Clock gates are not sinks. The SRAM clock pins are shown apart, and their figures are estimates, because the SRAMs have a single typical timing view. The latencies do not depend on the grade.

.. list-table:: Clock latency in ps, run r41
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
     - 8,105
     - 175.98
     - 244.55
     - 292.75
     - 144.89 to 196.19
   * - ``clk_core``
     - FF
     - 8,105
     - 106.32
     - 148.47
     - 184.03
     - 85.04 to 116.20
   * - ``clk_fabric``
     - SS
     - 163
     - 143.60
     - 160.31
     - 177.50
     - none
   * - ``clk_fabric``
     - FF
     - 163
     - 93.14
     - 105.06
     - 115.68
     - none

The read-back's timing of the block, which gives these figures, counts only the SRAM clock pins that the layout timer takes as register clock pins, which are 10 of the 14. By the flow's extraction the largest ``clk_core`` latency at SS is 292.75 ps, at ``u_sad.gen_position[13].half_rows_q[81]``. The insertion-delay check takes each sink at the later of the flow's extraction and sign-off's, and gives 303.4 ps at ``u_current.beat_odd`` against the cap of 350 ps. Release 3.0 had 316.4 ps by the same check (run r33). The sign-off command, which extracts the parasitics afresh, gave a mean ``clk_core`` latency of 251.8 ps and a skew of 84.4 ps in run r41, against 256.4 ps and 99.1 ps in release 3.0 (r30).

Since release 2.1 every SRAM clock pin has a clock gate of its own, an ``ICGx8DC`` placed beside the pin inside the SRAM's wrapper. Its enable is the net that drives the macro's own enable pin (``ce_in``, ``ren_in`` or ``wen_in``), and ``scan_en`` is its test enable. In functional operation a macro therefore gets a clock edge only in the cycles in which its enable pin is asserted, and in shift it gets every edge. The tree builder does not balance these gates. An SRAM arm buffer (``BUFx16f``) beside each arm of the H-tree, fed from the trunk, drives the SRAM leg of its side a tree level ahead of the taps. The leg feeds one buffer among each group of gates, a group being the gates of one kind of macro on one side (``clock_sram_current_buffer_west``, ``clock_sram_banks_buffer_west``, ``clock_sram_banks_buffer_east`` and ``clock_sram_vectors_buffer_east``). Each group buffer drives a net of its own with the trunk's wide-wire rule.

.. list-table:: SRAM clock pin arrival at SS in ps, run r41
   :header-rows: 1

   * - SRAMs
     - flow's extraction
     - sign-off's extraction
   * - current-block RAMs (``rclk`` and ``wclk``)
     - 192.2 to 196.2
     - 201.6 to 209.9
   * - vector RAMs
     - 175.1 to 175.7
     - 189.2 to 190.1
   * - window banks, west (``u_bank_r0_q0``, ``u_bank_r0_q1``)
     - 168.0 to 168.3
     - 177.3 to 177.7
   * - window banks, east (``u_bank_r1_q0``, ``u_bank_r1_q1``)
     - 170.5 to 170.7
     - 181.5 to 181.8

Sign-off's extraction is the later at every SRAM clock pin and at every other sink of the tree. At the later of the two, the 14 SRAM clock pins arrive at 177.3 to 209.9 ps and the registers at 215.5 to 303.4 ps, so every SRAM keeps its lead over the registers. The SRAMs have a single typical timing view, so all SRAM figures are estimates.

Sign-off holds every register on a port path within 5% of the period of the mean arrival of its clock's registers, at every corner, which is 40 ps at 800 ps and 44.65 ps at 893 ps. The clock-tree stage measures the port registers of ``clk_core`` against the mean at SS once the tree is built, and gives any leaf whose registers lie more than 30 ps early (the window less a margin of 10 ps) one buffer after its driver. In the release 3.1 layout it measured 604 port registers against a mean of 240.6 ps and delayed no leaf. On the routed layout sign-off found the port registers of ``clk_core`` within 33.2 ps of the mean at SS at both grades (run r41), where release 3.0 had 37.3 ps. The farthest at SS is ``u_window.bank_read_last[0]``, clocked at 218.6 ps against a mean of 251.8 ps, 33.2 ps early against the limit of 40 ps at 800 ps. The port registers of ``clk_fabric`` lie within 5.5 ps of their mean at every corner.

The Liberty models state the clock tree delay inside the block as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on each clock pin, without on-chip variation. These are the latencies that the chip's tree balances against. Read by the layout timer with the BUFx4 driver on the clock port, they give the figures below, driver included.

.. list-table:: Clock tree delay stated by the models in ps, rising edge, run r41
   :header-rows: 1

   * - clock
     - SS minimum
     - SS maximum
     - FF minimum
     - FF maximum
   * - ``clk_core``
     - 152.55
     - 279.38
     - 89.56
     - 175.61
   * - ``clk_fabric``
     - 151.18
     - 169.56
     - 98.07
     - 110.46

The minimum of ``clk_core`` is an SRAM clock pin, so it is an estimate.

Timing models
-------------

Each model is written in a session of its own, because with several corners loaded the fast model takes the slow clock-to-output times and hides hold misses at the chip. The models are written from the functional constraints of the 1.25 GHz grade without the outside driving cells, since a model counts the clock port's driver into every arc. ``scan_en`` is held low in them, so they serve functional timing only.

Where two inputs of a gate carry one signal, the gate is timed one input at a time, both when the models are written and when they are read back. This is how the sign-off command and any reader of a Liberty model time it. Timed as switching together, which is the layout timer's default, the model writer widens the clock-to-output arcs of every output behind such a gate, and no table can carry the effect on the other ports. On an earlier layout this widened the ``ahb_hrdata`` arcs by up to 46 ps at SS and took up to 9.4 ps of setup from ``cur_tvalid`` and 12.5 ps of hold from ``ahb_hrdata[16]``, which neither the block's sign-off nor the chip counts. These figures were not measured again on later layouts.

The setup and hold checks of a model carry the block's on-chip variation, but its clock-to-output arcs do not. The chip must therefore apply its own cell-delay derate (5% early and late) to the block's instance, and must not derate the model's checks, as ``set_timing_derate -cell_check`` would.

The block's own output slacks contain credit for clock reconvergence on the clock path that the launching register shares with the reference register of the budget. A register of the chip shares none of that path, so the model gives the slack without this credit. In run r41, at the worst setup and hold slacks of each group at SS, the credit reaches 12.34 ps on ``ref_tready``, ``col_ready`` and ``scan_out``, 20.17 ps on ``cur_tready`` and ``res_``, and 20.85 ps on ``ahb_hrdata``. The read-back holds each model to the block's slacks without the credit.

The read-back of ``make views`` instantiates the block in a wrapper netlist, with the handed-off constraints of the 1.25 GHz grade at its ports. Each budget that counts from a register inside the block becomes a plain port delay, with a clock arrival added, because the model's clock pin is where the block's tree starts. The arrival is that of the register from which the sign-off constraints count the budget in the block's own session at that corner, the one nearest the corner's mean, so that both sides count from one point. The wrapper is timed with the model at its corner and compared port by port with the block's own timing at the same corner from the handed-off netlist and SPEF with the sign-off constraints. The tolerance is 5 ps. The block's maximum delay from ``rst_core_n`` ignores clock latency, so it counts each output's budget without the reference register's clock arrival, which the moved output delay of the wrapper holds. The wrapper therefore gives each path from ``rst_core_n`` to an output a maximum delay of its own, 800 ps less the early clock arrival that the output's moved delay holds, and the models' arcs from ``rst_core_n`` are compared against the block's required time. The block is also timed without the arcs from one output of a cell to another, and the delay of each input's driving cell is taken on both sides, so that a port that misses the tolerance through one of the two faults below is named with its cause. It still fails. The read-back runs at the 1.25 GHz grade alone.

.. list-table:: Worst port slack in ps, block without reconvergence credit against model, run r41
   :header-rows: 1

   * - ports
     - direction
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - ``ref_``
     - in
     - 28.47 / 28.60
     - 53.27 / 53.07
     - 146.42 / 146.52
     - 26.26 / 26.10
   * - ``col_``
     - in
     - 97.60 / 97.61
     - 61.31 / 61.21
     - 197.62 / 197.63
     - 20.79 / 20.64
   * - ``cur_``
     - in
     - 74.58 / 74.64
     - 60.19 / 59.95
     - 238.53 / 238.59
     - 20.06 / 19.88
   * - ``res_ready``
     - in
     - 109.31 / 109.34
     - 72.61 / 72.46
     - 244.53 / 244.55
     - 34.23 / 34.09
   * - ``ahb_``
     - in
     - 746.86 / 746.99
     - 44.28 / 44.06
     - 1009.12 / 1009.19
     - 19.93 / 19.81
   * - ``scan_in``
     - in
     - 192.83 / 193.02
     - 55.80 / 55.54
     - 322.59 / 322.70
     - 21.93 / 21.75
   * - ``ref_tready``
     - out
     - 48.92 / 48.27
     - 63.94 / 64.11
     - 162.41 / 162.16
     - 29.21 / 29.17
   * - ``col_ready``
     - out
     - 56.41 / 55.87
     - 79.13 / 79.15
     - 195.28 / 194.82
     - 31.59 / 31.46
   * - ``cur_tready``
     - out
     - 97.06 / 96.43
     - 177.34 / 176.94
     - 254.72 / 254.51
     - 89.06 / 88.82
   * - ``res_``
     - out
     - 101.48 / 101.18
     - 75.63 / 75.62
     - 245.19 / 244.80
     - 29.20 / 29.08
   * - ``ahb_``
     - out
     - 600.33 / 599.73
     - 298.43 / 297.99
     - 969.26 / 968.95
     - 152.46 / 152.34
   * - ``scan_out``
     - out
     - 143.05 / 142.47
     - 147.54 / 147.40
     - 287.74 / 287.40
     - 62.39 / 62.16

Every port agrees within 0.78 ps at SS and 0.48 ps at FF, against the tolerance of 5 ps, so both comparisons pass. The constraints, the abstract and the reset check on the netlist passed as well, and each check of the read-back failed on its planted fault. The wrapper counts from the register nearest each corner's mean, not from the handed-off reference, because on the views of release 2.1 the handed-off register lay 2.78 ps off the mean for ``clk_core``, and 530 of the 1,210 slacks of the ``clk_core`` ports then differed by 5.06 to 5.63 ps at SS (run record r30).

Faults of the models
~~~~~~~~~~~~~~~~~~~~

No setting of the model writer avoids the two faults below.

The writer leaves out the arcs from one output of a cell to another, which the kit has from ``CON`` to ``SN`` of ``FAx1`` and ``HAxp5``. A port whose worst path in the block runs through such an arc is optimistic in the model by the delay that the arc adds. On an earlier layout ``res_ready`` was 12.9 ps optimistic in setup at SS (126.3 ps in the block, 139.2 ps in the model). Its falling input reached ``u_result.count[1]`` through a full adder from ``A`` over ``CON`` to ``SN``, and the block's path gives a setup constraint of 123.1 ps at the clock pin (315.9 ps of data from the port, 219.3 ps of capture clock and 26.5 ps of library setup), where the model's ``setup_rising`` table gives 110.4 ps at zero slew. With those arcs disabled in the writing session the ``res_ready`` tables came out unchanged. The same port agreed at FF, where its worst path holds no full adder. In run r41, with those arcs disabled, the only port whose slack moved was ``res_ready``, whose hold slack rose by 0.06 ps at SS and 0.30 ps at FF, so this fault accounts for at most that much of the differences of the read-back. Should the read-back name this fault on a port, the chip must take the margin that it states off that port's slack.

A Liberty pin has one lumped capacitance, while the block's port wire is resistive, so the port's driver takes longer into the model than into the block, the more so the longer the wire. In release 1.0 four ``ahb_hwdata`` pins and two ``scan_in`` pins lay 72 to 94 um from their first gates. On ``ahb_hwdata[3]``, with 16.4 fF behind the pin, the BUFx4 of the constraints took 27.90 ps into the model and 22.80 ps into the block at SS, so the model was 5.34 ps pessimistic in setup and up to 4.56 ps optimistic in hold. The port-buffer rule of the section "Port buffers" keeps every first cell within 40 um of its pin. In run r41 the ``ahb_`` and ``scan_in`` inputs agree within 0.24 and 0.26 ps at either corner, and the ``ref_`` inputs, ``ref_tlast`` among them, within 0.26 ps, so the chip needs no margin of its own on them.

``rst_core_n`` has no budget. Since release 2.1 each model carries the arcs from it to the four handshake outputs that it clears, besides a setup check against ``clk_core`` (section "Resets and configuration").

Power
-----

The block has one supply pair, VDD and VSS, on M9 pins that run the full height of the core. The chip's M9 mesh must land on these straps at their pitch and offset.

.. list-table:: Supply pins on M9, run r41, unchanged from release 1.1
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

The workload power is taken by the sign-off command at the typical corner (TT, 0.7 V, 25 C) with the activity of the testbench's sustained workload on the final netlist, at each grade's clock. The sign-off configurations hold it to 85 mW at 1.25 GHz and 76 mW at 1.12 GHz. The table splits it by group with ``scripts/power_groups.py`` on each configuration's instance power.

.. list-table:: Workload power of the landscape at TT in mW, run r41, estimates
   :header-rows: 1

   * - group
     - cells
     - 1.25 GHz
     - 1.12 GHz
   * - window banks (view + fixed)
     - 4
     - 36.21
     - 32.49
   * - current-block RAMs (view + fixed)
     - 4
     - 19.63
     - 17.62
   * - vector RAMs (view + fixed)
     - 2
     - 7.11
     - 6.39
   * - clock tree
     - 235
     - 3.19
     - 2.86
   * - clock gates
     - 238
     - 0.90
     - 0.80
   * - flops
     - 8,358
     - 6.36
     - 5.70
   * - hold buffers
     - 3,506
     - 0.03
     - 0.03
   * - other logic
     - 51,756
     - 3.78
     - 3.40
   * - total
     -
     - 77.21
     - 69.30

By flavor the standard cells take RVT 7.06, LVT 5.22 and SLVT 1.97 mW at 1.25 GHz, and RVT 6.33, LVT 4.69 and SLVT 1.78 mW at 1.12 GHz.

The SRAM figure adds the views' own power, which is the internal energy of the macros' clock pins, to the fixed figure that the limits give each macro for IR analysis. The fixed figures are the specification's assumption, 6 mW for each 256x256 macro, 3 mW for each 256x64 and 2 mW for each two-port macro at 1.12 GHz (38.0 mW in all), and the same scaled by the clock, 1.25/1.12, at 1.25 GHz (42.46 mW in all). The SRAMs have typical views only, and the clock energy of these views does not depend on the enable. A gated clock pin that gets no edge charges nothing, and an edge charges the view's full energy (1.345 pJ, run r26) whatever the access. The view figures therefore follow the duty of the SRAM clock gates alone, and all SRAM figures are estimates. The SRAMs take the same power as in release 3.0 (r30) at both grades.

The static IR drop was measured by the sign-off command at the typical corner (0.7 V) with the power of the testbench's sustained workload on the final netlist, at each grade's clock. Each rail was fed over its 14 M9 straps as ideal sources along their full length. The figures are therefore the block's own drop from its M9 straps to its cells and macro pins, and hold nothing of the chip's grid. Each SRAM instance draws its view's power and its fixed figure, so the SRAM currents are above the specification's assumption, and every figure below is an estimate.

.. list-table:: Static IR drop, run r41, estimates
   :header-rows: 1

   * - figure
     - 1.25 GHz
     - 1.12 GHz
   * - worst drop on VDD
     - 1.23% (8.63 mV)
     - 1.11% (7.75 mV)
   * - worst rise on VSS
     - 1.08% (7.55 mV)
     - 0.97% (6.78 mV)
   * - workload power at TT
     - 77.21 mW
     - 69.30 mW

The worst point of both rails is at the pins of ``u_current.u_ram1`` at both grades, as in release 3.0, and the figures equal release 3.0's (r30) to the hundredth of a percent. The drop at the worst standard cell was not read for release 3.1.

The specification limits the static IR drop to 3% on each rail. In a hierarchy that limit is shared out between the levels, since their drops add, and the specification does not set the split. The chip's own drop from its supply to the block's M9 straps comes on top of the figures above, and the chip must hold the sum within 3% on each rail.

Resets and configuration
------------------------

``rst_core_n`` may be asserted at any time without regard to ``clk_core``, and its release is synchronized inside the block. ``ahb_hresetn`` is a synchronous input on ``clk_fabric``. The two resets are independent. The interface description, section "Resets", gives what each reset does, when the ports stop and resume accepting transfers, the order of the resets at power-up, and what must follow ``ahb_hresetn`` while ``clk_core`` is stopped. The chip's reset and clock control must keep to both rules.

A core reset abandons the frame in progress with every stored pixel, vector and result. While ``rst_core_n`` is low the reference stream source, the current-block source, the co-located source and the result sink must drop their held beats and partial frames, and the three input streams must restart at the first item of a frame once the engine runs again. The register file keeps its contents through a core reset, and the engine asks for a new image on leaving reset.

Since release 2.0, ``ref_tready``, ``col_ready``, ``cur_tready`` and ``res_valid`` fall as soon as ``rst_core_n`` falls, without a clock edge. ``rst_core_n`` reaches only the asynchronous clear pins of the stages of two reset synchronizers, ``u_reset_sync`` and ``u_north_reset`` beside the north pins, and each of the four outputs is gated by a stage output of one of them. The path from ``rst_core_n`` through the clear pins to each port is bounded by a maximum delay of 800 ps from the port, less that port's output delay, in the constraints of both grades. The layout timer follows the clear arcs (``sta_preset_clear_arcs_enabled`` in ``flow/load.tcl``). The sign-off command's timer does not follow these arcs and checks only the recovery of the synchronizer stages, so ``make signoff`` times the four paths in a check of its own on the final layout at SS and FF, with the functional constraints and the final stage's extraction.

.. list-table:: Paths from ``rst_core_n`` to the handshake outputs, run r41
   :header-rows: 1

   * - port
     - gated by
     - output delay
     - bound
     - delay at SS
     - slack at SS
     - slack at FF
     - slack at SS, release 3.0 (r30)
   * - ``ref_tready``
     - ``u_north_reset``
     - 480 ps
     - 320 ps
     - 271.08 ps
     - +48.92 ps
     - +173.81 ps
     - +54.95 ps
   * - ``col_ready``
     - ``u_north_reset``
     - 440 ps
     - 360 ps
     - 303.59 ps
     - +56.41 ps
     - +195.28 ps
     - +69.30 ps
   * - ``cur_tready``
     - ``u_reset_sync``
     - 320 ps
     - 480 ps
     - 323.36 ps
     - +156.64 ps
     - +294.76 ps
     - +89.72 ps
   * - ``res_valid``
     - ``u_reset_sync``
     - 350 ps
     - 450 ps
     - 265.04 ps
     - +184.96 ps
     - +305.02 ps
     - +150.82 ps

Since release 2.1 both timing models carry these paths. Each of the four outputs has two combinational arcs from ``rst_core_n``, positive unate and for a falling output alone, one with the early and one with the late delays (the early arc is the one with an ``sdf_cond``, as a comment at the top of the file says). No arc is given for the rise of ``rst_core_n``, whose release reaches the outputs only through the synchronizers and the clock. The pin ``rst_core_n`` itself carries a setup check against the rising edge of ``clk_core``, with a table for each of its edges, and no hold, recovery or removal check. The table gives the arcs' delays at zero input transition and at the smallest load of each port's tables, which is 0.69 fF for ``ref_tready``, 0.17 fF for ``col_ready``, 1.43 fF for ``cur_tready`` and 3.23 fF for ``res_valid``.

.. list-table:: Arcs from ``rst_core_n`` in the timing models, falling output, early / late, run r41
   :header-rows: 1

   * - port
     - gated by
     - SS
     - FF
   * - ``ref_tready``
     - ``u_north_reset``
     - 216.47 / 230.98 ps
     - 117.89 / 125.30 ps
   * - ``col_ready``
     - ``u_north_reset``
     - 247.34 / 262.51 ps
     - 135.67 / 143.50 ps
   * - ``cur_tready``
     - ``u_reset_sync``
     - 262.04 / 279.38 ps
     - 152.83 / 161.54 ps
   * - ``res_valid``
     - ``u_reset_sync``
     - 201.43 / 220.20 ps
     - 111.90 / 121.10 ps

The read-back of the views follows the same arcs in the block. At SS its worst setup path of ``ref_tready`` is the one from ``rst_core_n``, with 48.92 ps, where the slow model gives 48.27 ps. At FF the worst setup slack of ``ref_tready`` without the reconvergence credit is that of a clocked path, 162.41 ps in the block and 162.16 ps in the fast model.

The hand-off constraints carry the bound but not the timer's setting. The layout timer leaves preset and clear arcs out by default, and a chip that times the block flat from its netlist and SPEF must set its own timer to follow them, or the path goes untimed. A chip that times the block by its models needs no such setting, because the models' arcs are combinational, and the arcs hold the block's part of each path, which its constraints bound to 800 ps less the port's output delay.

The register clock gates of release 2.1 do not change what a core reset does. The three gated banks with a synchronous reset (``groups_written`` and ``blocks_written`` in ``u_sequencer``, ``pairs_written`` in ``u_vectors``) take ``core_reset`` into their gate enables, because their reset acts only on an edge that the gate passes. They are therefore cleared while ``core_reset`` is high, also when their own load condition is low, as at power-up while ``col_ready`` is low. The other nine gated banks have no reset. None of the twelve is on ``clk_fabric``.

The engine is configured over AHB-Lite as the interface description gives in sections "Registers" and "Configuration transfer". A frame starts as soon as an image with ``enable`` set is applied, and an idle engine applies its pending image at once, so the frame size, lambda, cluster limit and early-stop registers are written before ``CONTROL.enable``. Frames then run back to back while ``enable`` is set, each with the image that was acknowledged before its start.

Scan
----

Scan is full on eight chains. ``scan_en`` is active high, and the chains shift at 200 MHz on both clocks with budgets of 1 ns on ``scan_in`` and ``scan_out``. Every clock gate is open while ``scan_en`` is high, and the functional budgets of the other ports hold in shift too. The scan flops have only an inverted output, so each stage inverts and a chain of odd length inverts its data.

.. list-table:: Scan chains, run r41
   :header-rows: 1

   * - chain
     - clock
     - length
     - release 3.0
     - from input to output
   * - 0
     - ``clk_core``
     - 1,157
     - 1,157
     - inverted
   * - 1
     - ``clk_core``
     - 1,159
     - 1,158
     - inverted
   * - 2
     - ``clk_core``
     - 1,157
     - 1,157
     - inverted
   * - 3
     - ``clk_core``
     - 1,156
     - 1,157
     - not inverted
   * - 4
     - ``clk_core``
     - 1,157
     - 1,157
     - inverted
   * - 5
     - ``clk_core``
     - 1,158
     - 1,157
     - not inverted
   * - 6
     - ``clk_core``
     - 1,157
     - 1,157
     - inverted
   * - 7
     - ``clk_fabric``
     - 163
     - 162
     - inverted

The chains are stitched by location after global placement, and the spare cells are placed after the stitch, so the spare flops are on no chain until a fix uses them. Every chain keeps one clock. Release 3.1 holds 8,264 scan flops, two more than release 3.0, because each receiver of the crossing has a register of its own that records the request seen low (``armed`` on ``clk_core``, ``status_armed`` on ``clk_fabric``). The new placement ordered the chains afresh, so chains 1, 3, 5 and 7 differ in length from release 3.0. Chains 1 and 7 now invert, and chains 3 and 5 no longer do. The four stages of the two reset synchronizers are on no chain, because ASAP7 has no scan flop with an asynchronous clear. The 90 spare flops are on none either. The scan shift test passed through every chain of the final netlist of run r41 without a mismatch, with the lengths and inversions of the table.

In functional operation ``scan_out`` shows the last register of each chain. Every chain ends on a register with a synchronous reset, so ``scan_out`` is known once the engine has been reset. The chip must still not use it outside test.

Spare cells
-----------

The block carries 630 spare cells in 45 clusters, so that a later fix can be made in metal alone. Each cluster holds 14 RVT cells, its tie cell included, which are placed side by side in one row before legalization. Their inputs are tied low by the cluster's own tie cell and their outputs are open. The spare flops are the design's own scan cell. Their clock pins are tied like the other inputs, so they are no sinks of the clock tree, and they are on no scan chain until a fix uses them. A spare is used once an input leaves the tie nets or an output drives a load. Release 3.1 uses none, so all 585 spare gates and flops are free for later fixes, besides the 45 tie cells. Every spare is named ``spare_`` with its cluster, kind and number (for example ``spare_c07_nand2_1``, and ``spare_c07_tie`` for the tie cell), and the final stage lists each with its place.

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

Each tie cell drives 30 inputs, a load of 25.5 fF at placement in run r41. Clusters ``c00`` to ``c40`` take the free point nearest the centre of each 30 um tile of the core, outside the macro halos, the north strip and 10 um along the die edges, and no two of them lie closer than 15 um. Clusters ``c41`` to ``c44`` take the free point nearest the centre of the placed cells of a control unit. The table gives the centre of each cluster as placed before legalization. The tile clusters lie where release 1.3 has them, and the unit clusters follow their units' placement, so all four moved again in release 3.1.

.. list-table:: Cluster centres in um, run r41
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
   * - 92.62
     - ``c41`` 250.80, beside ``u_sequencer``
   * - 23.86
     - ``c42`` 198.46, beside ``u_decision``
   * - 47.45
     - ``c43`` 213.90, beside ``u_regs`` and ``u_config_sync``
   * - 69.07
     - ``c44`` 258.65, beside ``u_candidate``

Four-state reset check on the netlist
-------------------------------------

The four-state reset check of the control outputs, which the RTL passes, also runs on the final netlist with the kit's cell models at zero delay. In run r41 it passes, with 3,152 checks and none failed. The ready outputs, ``res_valid``, ``ahb_hreadyout`` and ``ahb_hresp`` are known from the first clock edges of the reset on, and so is ``scan_out``. On earlier builds six chains ended on registers without reset, and ``scan_out`` was unknown in 551 samples.
