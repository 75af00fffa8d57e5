r23: sign-off of the release 2.0 layout at 800 ps
=================================================

The layout of ``b618951``, with the reset gating, the current-block RAM grid and the port-register step, was built from synthesis to GDS at 8 threads in 3 minutes (``make final``; the same DEF, byte for byte, came from a build at 6 threads) and signed off whole on ``signoff/shiojiri_me_1250.toml`` with ``--record``, which wrote the level's figures into ``runs/signoff.csv``. The verdict was SIGNOFF PASS in 26 minutes::

    PASS  slack        42 of 42 items passed, 430 s
    PASS  corners      11 of 11 items passed, 430 s
    PASS  gatesim      24 of 24 items passed, 1088 s
    PASS  clocks       16 of 16 items passed, 1174 s
    PASS  ir           2 of 2 items passed, 1328 s
    PASS  drc          3 of 3 items passed, 1480 s
            note: the deck ran on 100 of the die's 496 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1548 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS shiojiri_me_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Placed at the slow corner before the tree, the layout had -41.9 ps WNS and -827.9 ps TNS (``u_sad`` -41.9 ps over 55 endpoints, ``u_align_even`` -35.7 ps, ``u_decision`` -32.6 ps over 16, ``u_sequencer`` -5.7 ps, every other unit passing), against -75.9 ps for the first placement of r20. No RTL change aimed at these units. The sources changed only in the reset gating and the layout timer now follows clear arcs, and synthesis and the timing-driven placement of that design gave this result, with the SAD array still the worst unit.

Mutants: 29 of 30 caught over all modules and 19 of 20 in control, with the two survivors of release 1.3 (``rtl/config_sync.sv`` line 134 and ``rtl/current_store.sv`` line 167, whose reasons stand in run record r04). Coverage: 992 of 992 lines and 363 of 363 branches.

The clock-tree stage found one register of a port path, the chain end ``u_window.bank_read_last[1]``, 44 ps ahead of the mean arrival, and delayed its leaf by one buffer (``port_skew.txt``). Sign-off's port skew was then 23.5 ps against the limit of 40 ps, where the layout of ``7917569`` had failed with 48.2 ps on the same register. The project's own checks passed on the same layout: insertion delay at most 285.1 ps (registers 215.6 to 285.1 ps, SRAM clock pins 166.7 to 200.1 ps), Vt mix RVT 51.7%, LVT 30.4% and SLVT 17.9% of 66,859 cells, scan shift through all eight chains (8,262 scan flops, 1,155 to 1,159 on each ``clk_core`` chain and 162 on the ``clk_fabric`` chain), and the port-buffer check on its planted fault.

``make views VIEW_RUN=r23``, run on ``b618951`` with the change to the hand-off constraints that ``a2ee0a6`` commits (so the views are stamped ``b618951c055c-dirty``), wrote the views, 5 of 5 read-back checks passed, and each failed on its planted fault. Both timing models read back within 5 ps on 1,210 slacks of 625 ports, and the four-state reset check on the final netlist passed 3,152 checks. The abstract equals release 1.3's (``build/flow/views`` of run r19) in its outline, all 631 pins and the obstructions; only the order of the supply pins within the file differs.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3, 893 ps (r19)
     - r21, 800 ps
     - r23, 800 ps
   * - setup slack, SS
     - +53.6 ps
     - +25.1 ps
     - +21.4 ps
   * - hold slack, FF
     - +17.6 ps
     - +12.9 ps
     - +16.8 ps
   * - power, workload at TT
     - 96.03 mW
     - 107.13 mW
     - 107.25 mW (91.0 mW in the SRAMs, an estimate)
   * - static drop, VDD and VSS
     - 2.69%, 2.62%
     - 3.00%, 2.92%
     - 2.28%, 1.99%
   * - utilization, routed
     - 52.5%
     - 53%
     - 53%
   * - Vt mix, RVT, LVT, SLVT
     - 60.5%, 24.5%, 15.0%
     - 57.8%, 28.6%, 13.6%
     - 51.7%, 30.4%, 17.9%
   * - cells, sign-off's count of the synthesized netlist
     - 51,176
     - 52,633
     - 52,905
   * - clock insertion, worst sink
     - 283.4 ps
     - not measured
     - 285.1 ps
   * - port skew, SS
     - within 44.7 ps
     - 45.2 ps (limit 40 ps)
     - 23.5 ps
   * - workload, cycles a block
     - 122.93
     - 122.93
     - 122.93

The SRAM figures rest on typical-only views and are estimates, the DRC deck ran on its own sample of windows, and the dynamic drop was not analysed.
