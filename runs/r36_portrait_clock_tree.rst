r36: clock tree and closure of the portrait derivative
======================================================

Five steps took the derivative from -98.0 ps on global routes to a layout that meets setup and hold in sign-off. The first three were judged with ``make trial OUTLINE=portrait`` (clock tree, its repair and a global route), the last two with the whole flow and sign-off. The scripts of the first two were development builds that were not committed. The third and fourth are ``f3e96d3``, the fifth ``884b978``.

.. list-table::
   :header-rows: 1

   * - step
     - clock-tree stage WNS / TNS, ps
     - global route WNS / TNS, ps
     - tree
   * - 1. taps at the quarter points of the height, behind a buffer at the die center
     - -119.3 / -2,198.2
     - -98.0 / -2,580.4
     - registers to 310.0 ps (stage), 360.4 ps on global routes
   * - 2. the window's stream-side counters held beside the ``ref_`` pins, taps at the eighth points
     - -6.3 / -6.3
     - -15.1 / -50.6
     - 3,973 sinks under one tap, to 392.1 ps on global routes
   * - 3. a copy of each clock gate in every tap's part, no center buffer
     - -0.5 / -0.5
     - -3.8 / -20.7
     - registers 236 to 296 ps on global routes, 267.6 ps (stage)
   * - 4. route stage repair and detailed routing
     - as step 3
     - +24.3 / 0 after repair
     - sign-off: hold at FF -4.3 ps at 17 north input registers
   * - 5. the buffer at the die center back
     - -1.0 / -1.0
     - +19.7 / 0 after repair
     - final stage: registers to 306.7 ps, see r37

The figures on global routes in the last column come from the layout timer with the clock nets routed globally and the late derate of the slow corner, per tap and per kind of sink. They read higher than the stage's report, which estimates the clock wires at M5.

First tree
----------

The first tree had a buffer at the die center, fed by the trunk from the clock pin, driving a cross bar up and down the center line to an arm buffer at each quarter point of the height, with two taps on each arm. The route stage stopped at global route::

    global route: worst setup slack -98.0 ps
    Error: setup misses by 98.0 ps at global route, more than the limit of 30 ps

The worst ends were the enables of the window's clock gates (``u_window.u_pair_gate``, ``u_row_gate``), which come from ``ref_tvalid`` on the north edge with its 480 ps input delay::

    291.17  clock network delay (propagated)
    480.00  input external delay
    ...
    945.03  u_window.u_pair_gate.u_icg/ENA (ICGx8DC_ASAP7_75t_R)
    168.81  clock network delay (propagated), at the gate's clock pin
   -116.04  library setup time
   -119.25  slack (VIOLATED)

The gate stood at (97.9, 86.7) um in the band below the banks, 214 um from the pin, and its 25 registers (``row_pair``, ``pairs_left``, ``group_beats``, ``first_row_quarter``) were spread from y = 26 to 155 um, so the tree builder put two buffer levels below the gate and clocked it 150 ps before its registers (315 to 319 ps). In the landscape the same gate lies 29 um from the north pins, its 12 registers within 11 um, and its clock arrives 40 ps before them.

Beyond the gates, launch registers came up to 353 ps against captures at 272 to 277 ps in the SAD array (-50.4 ps at ``u_sad.gen_position[7].accumulator_sum[5]``) and in the decision unit (-40.3 ps at ``u_decision.g_block[0].block_best_y[4]``). By tap, on global routes:

.. list-table::
   :header-rows: 1

   * - tap
     - sinks behind it
     - buffer levels below the tap
     - registers, ps
   * - west, south
     - 4,561
     - 4
     - 310.6 to 360.4
   * - east, south
     - 1,791
     - 3 to 4
     - 314.1 to 341.5
   * - east, north
     - 1,487
     - 3 to 4
     - 311.5 to 338.5
   * - west, north
     - 265
     - 2 to 3
     - 277.5 to 325.1

The tree passed the plan's 330 ps trigger, so another level was added (finding 34).

Step 2: placement region and eighth points
------------------------------------------

The window's stream-side counters and their three clock gates are held to a region in the north channel (40 to 112 um across, 230 to 288 um up) during global placement (``STREAM_CONTROL_REGION``, ``STREAM_CONTROL_CELLS``), beside ``ref_tvalid``, and the region is removed before the later stages. At placement the window then met setup by +51.4 ps, against -42.0 ps, and its gate enables met by +12.9 ps on global routes. Each arm of the H got a branch buffer at its tap's place, driving a tap at each eighth point of the height.

The tree was worse. One tap held 3,973 sinks behind four levels at up to 392.1 ps, because the SAD array's first-stage gate (2,296 registers from x = 37 to 105 um and y = 65 to 201 um) and the current-block data gate (512 registers) stood in its part and took all their registers with them.

Step 3: clock gate copies, no center buffer
-------------------------------------------

Before the tree is built, each clock gate whose registers lie in the parts of several taps gets a copy in every further part, with the same enable and test enable, beside its registers there (``CLOCK_GATE_SPLIT``, 33 copies), and each tap's tree then holds only the registers of its own part. The center buffer cost 40 ps and went: the trunk runs from the clock pin straight to both arms, the north arm 150 um further up, about 20 ps later, which the north parts' two-level trees take up. On global routes:

.. list-table::
   :header-rows: 1

   * - tap
     - sinks behind it
     - registers, ps
   * - west, south, lower and upper
     - 1,395 and 1,240
     - 259.3 to 290.0
   * - east, south, lower and upper
     - 2,002 and 1,095
     - 263.6 to 295.6
   * - west, north, lower and upper
     - 944 and 233
     - 236.4 to 269.8
   * - east, north, lower and upper
     - 876 and 319
     - 249.8 to 278.3

The mean register arrival at the slow corner is 224.5 ps by the stage's estimate (landscape 243.4 ps), the SRAM pins 151.2 to 172.6 ps, and every port register lies within 30 ps of the mean, so no leaf was delayed.

Two rules of the port buffers needed the layout's help. The tree builder put the root buffer of ``clk_fabric`` 48.1 um from its pin, against the 40 um rule, because the register file's cells lie 48 um east of the AHB-Lite pins. A root buffer past the rule is moved toward its pin, to 20 um. In one run of this step, the repairs after the tree moved the port buffers of ``res_ready`` and ``col_valid`` to 45.77 and 41.18 um from their pins, while moving 270 cells off the supply rails that sag most, so a port buffer past the rule now goes back beside its pin before the last legalization of the clock-tree and route stages. Neither rule moves a cell of the landscape, whose layout equals release 2.1's (``make landscape-unchanged``).

The SRAM clock pins keep their lead over the registers behind them: 151 to 173 ps by the stage's estimate, against registers from 236 ps on global routes, as in release 2.1 (167 to 194 ps against 201 ps).

Step 4: sign-off's extraction and the trunk
-------------------------------------------

Routed, step 3's layout met setup and hold in the flow's final stage (+23.7 ps and +15.5 ps), and sign-off of ``shiojiri_me_portrait_1250`` met every item but hold at FF in both modes::

    fail hold/func/FF: -0.004344 ns (at least 0), col_data[3] to u_vectors.hold_data[3]$_DFF_P_/D; 17 of 18105 endpoints miss, by 0.03073 ns in all

Without the center buffer the south arm hangs on the trunk 75 um above the clock pin and the north arm 225 um above it. Sign-off's extraction gives that long wide-rule net more resistance than the layout tool's (r28), and at FF its arms came out at 60.4 ps (south) and 98.1 ps (north), where the flow's estimate had about 20 ps between them. Inputs are timed from the register nearest the mean arrival, here ``u_current.read_address[3]`` at 149.3 ps in the south, and ``col_data[3]`` reaches ``u_vectors.hold_data[3]``, clocked at 189.5 ps in the north, with 46 ps of wire and buffers. The other misses were ``col_data`` bits and south-to-north register paths into ``u_align_odd``.

Step 5: the center buffer back
------------------------------

The trunk again ends at a buffer at the die center, which drives the cross bar up and down the center line to the two arms, so both arms hang on one symmetric net whatever the extraction. The final stage of the flow reads +21.3 ps setup and +15.0 ps hold, the clock-tree stage's mean register arrival is 252.6 ps and the latest register 306.7 ps by the flow's extraction (r37), 40 ps more than without the buffer and under the plan's 329 ps.
