r10: sign-off of the closure changes from a clean checkout
==========================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of ``0046f2b`` with an empty build folder, at 8 threads. It rebuilt synthesis, floorplan, placement with the scan chains, clock tree, decap, routing, fill and GDS, ran the sign-off command whole and then the project's own checks on the same layout, 42 minutes in all. The verdict was SIGNOFF PASS with both goals met, and ``runs/signoff.csv`` holds the figures that this run recorded. ``make views VIEW_RUN=r10`` then ran on the same build.

Since r06 the layout changed in four ways: the RTL change of r09, decap cells before routing (r08), a scan_en tree repaired with its case analysis lifted, and scan chains that end on registers with a synchronous reset. The dev run at ``17e54c5`` had failed ``electrical`` on nine pins of the scan_en tree (0.3244 ns against the 0.32 ns limit at SS, in both modes). The routing stage saw no violation there, because the case analysis of both modes holds that tree constant and hides its slews from the repair. With the case analysis lifted for ``repair_design`` the tree was rebuilt and those pins read 0.174 ns.

The command's report, one line a check::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 63 s
    PASS  design       14 of 14 items passed, 63 s
    PASS  structure    7 of 7 items passed, 70 s
    PASS  bench        16 of 16 items passed, 177 s
    PASS  crossings    6 of 6 items passed, 190 s
    PASS  coverage     3 of 3 items passed, 245 s
    PASS  equiv        6 of 6 items passed, 262 s
    PASS  placement    4 of 4 items passed, 486 s
    PASS  lvs          7 of 7 items passed, 539 s
    PASS  parasitics   3 of 3 items passed, 596 s
    PASS  electrical   13 of 13 items passed, 596 s
    PASS  slack        42 of 42 items passed, 599 s
    PASS  corners      11 of 11 items passed, 600 s
    PASS  grid         7 of 7 items passed, 672 s
    PASS  rtl          7 of 7 items passed, 717 s
    PASS  power        4 of 4 items passed, 809 s
    PASS  ir           2 of 2 items passed, 1160 s
    PASS  routing      6 of 6 items passed, 1418 s
    PASS  macros       15 of 15 items passed, 1435 s
    PASS  gatesim      24 of 24 items passed, 1671 s
    PASS  exceptions   3 of 3 items passed, 1813 s
    PASS  constrained  19 of 19 items passed, 1813 s
    PASS  clocks       16 of 16 items passed, 1813 s
    PASS  sdc          23 of 23 items passed, 1814 s
    PASS  drc          3 of 3 items passed, 2153 s
    PASS  mutants      2 of 2 items passed, 2202 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS shiojiri_me: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - r06 at ``e260935``
     - r10 at ``0046f2b``
   * - setup WNS, func, SS with extracted parasitics
     - +39.8 ps
     - +40.7 ps
   * - hold WNS, func and shift, FF
     - +11.3 ps
     - +13.9 ps
   * - setup WNS, shift, SS
     - +664 ps
     - +421 ps (a max-delay crossing, 893 ps bound)
   * - clk_core mean latency, skew, clock-pin slew (sign-off's)
     - 242.8 ps, 46.3 ps, 33.1 ps
     - 249.7 ps, 85.0 ps, 28.0 ps
   * - port-register skew
     - 18.2 ps
     - 31.6 ps
   * - static IR drop, VDD
     - 2.69% (18.8 mV)
     - 2.69% (18.8 mV), at the current-block RAMs' pins, 1.01% at the cells
   * - power on the workload, TT
     - 95.8 mW
     - 96.5 mW
   * - cells at synthesis, placed cells, decap cells
     - 50,375, 62,505, none
     - 50,564, 62,125, 17,794
   * - die area (goal at most 45,884 um2)
     - 45,884 um2
     - 45,884 um2
   * - ``bench_cycles_per_block`` (goal)
     - 122.93
     - 122.93
   * - mutants, coverage
     - 29 of 30 and 19 of 20, 100% and 100%
     - 29 of 30 and 19 of 20, 100% and 100%

The power of r06 was recorded as 81.6 mW in the SRAMs' assumed figures. The power report shows otherwise: the command counts each SRAM with its Liberty view's power at the workload's activity (43.6 mW for the ten in r10) and adds the specification's figures to each instance (38.0 mW), so the 81.6 mW are the sum of both. The specification's power section now gives the groups. The static drop was fed over the 14 M9 straps of each rail as ideal sources, so it is the block's own drop, with the chip's on top.

The project's own checks on the final layout:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clk_core insertion delay, SS, from the extracted SPEF
     - pass: 296.5 ps at most (registers 204.4 to 296.5 ps, clock gates 131.6 to 278.0 ps, SRAM clock pins 174.7 to 198.2 ps), limit 350 ps
   * - Vt mix of the 62,125 standard cells (taps, fillers, decaps and macros left out)
     - pass: RVT 56.6%, LVT 26.7%, SLVT 16.6%
   * - scan shift through all eight chains on the routed netlist
     - pass: 8 passed, 0 failed
   * - hand-off views read back (``make views``)
     - 4 of 5 passed. The SS model misses the block's setup slack of ``ahb_hwdata[3]`` by 5.34 ps against the 5 ps tolerance (977.90 ps in the block, 972.56 ps in the model), 5.10 ps of it from the model's single pin capacitance against the block's 80 um port wire. The model is pessimistic there. The miss stands in ``signoff/pending``. The reset check on the final netlist passed (3152 passed, 0 failed).

Worst paths
-----------

From the command's own reports (``timing/func/SS/setup.rpt`` and ``timing/*/FF/hold.rpt``), with slack and what dominates each path.

.. list-table:: Five worst setup paths, func, SS
   :header-rows: 1

   * - start
     - end
     - slack
     - dominant part
   * - ``u_decision.cost[55]``
     - ``u_decision.g_block[1].block_best_y[4]``
     - +40.7 ps
     - the compare of the cluster's saturated 18-bit costs with each other and with the running best, 15 stages of AO, OA and OR gates (about 470 ps) after a 15-load inverter, then a carry chain of full adders (about 170 ps) into the best vector
   * - ``ref_tvalid`` (480 ps budget)
     - ``u_window.beats_left[6]``
     - +41.2 ps
     - the 480 ps budget, and three hold buffers of about 30 ps each that the 0 ps minimum delay of the same port requires
   * - ``u_decision.cost[55]``
     - ``u_decision.g_block[0].block_best_y[4]``
     - +41.5 ps
     - as the first, for the other block of the step
   * - ``ref_tvalid``
     - ``u_window.beats_left[1]``
     - +42.3 ps
     - as the second
   * - ``ref_tvalid``
     - ``u_window.beats_left[2]``
     - +42.6 ps
     - as the second

.. list-table:: Five worst hold paths, FF, the same in func and shift
   :header-rows: 1

   * - start
     - end
     - slack
     - dominant part
   * - ``scan_in[4]``
     - ``u_sad.gen_position[8].accumulator_sum[13]`` (SI)
     - +13.9 ps
     - the 0 ps minimum input delay against a capture clock 21 ps later than the budget's reference, covered by two hold buffers
   * - ``scan_in[5]``
     - ``u_decision.weight_y[38]`` (SI)
     - +16.7 ps
     - as the first
   * - ``u_regs.frame_height[0]``
     - ``u_regs.stop_min[16]`` (clk_fabric)
     - +16.8 ps
     - a direct connection from one register to the next, whose clock gate and extra buffer level put the capture edge 25 ps after the launch
   * - ``u_sad.gen_position[0].half_rows_q[13]``
     - ``u_sad.gen_position[0].half_rows_q[2]`` (SI)
     - +17.3 ps
     - the scan path from a chain neighbour, whose capture clock arrives 27 ps after its launch clock
   * - ``u_window.gen_read_data[1].data[137]``
     - ``u_window.gen_read_data[1].data[133]`` (SI)
     - +17.6 ps
     - as the fourth, 29 ps of clock skew

The decision unit limits the clock. Its best-vector stage compares every position of a cluster with the others and with the running best in one cycle (cycle ``t+16`` of the refine loop in the specification), and the 18-cycle refine loop leaves it no second cycle. The input path of ``ref_tvalid`` comes next, within 0.5 ps. A clock 10% faster (812 ps) needs about 81 ps more on both. The next step would be to split the decision's compare so that the comparisons among a cluster's positions finish in the cost stage, leaving only the compare with the running best and the selection in the best-vector stage, which keeps the loop at 18 cycles. For the reference port it would be a register at the port for ``ref_tvalid``, with ``ref_tready`` computed a cycle ahead, or a minimum input delay from the reference cache that removes the hold buffers. SLVT is at 16.6% of the cells against the cap of 25%, so swapping the cells of both paths to SLVT is the cheapest part of the 81 ps.

Not run or not judged here: the DRC deck ran on 100 of the die's 496 windows, which is the command's own sample. The dynamic drop was not analysed. The SRAM figures rest on their single typical view and on the specification's power for them, so they are estimates.
