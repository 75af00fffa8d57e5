r21: first route and sign-off at 800 ps
=======================================

The placed database of r20 (``e2a286a``, the sources of release 1.3 unchanged) was taken through the clock tree, repair, decap, routing and the final stage at 800 ps, in 2.5 minutes at 8 threads (``make final``), and signed off whole on ``signoff/shiojiri_me_1250.toml`` at 6 threads in 35 minutes. It was the first test of how far the routed design is from the 1.25 GHz grade before any change for it.

The flow's final report gave +19.3 ps of setup at SS and +16.3 ps of hold at FF, with 66,681 standard cells (630 spares among them), 53% utilization and RVT 57.8%, LVT 28.6% and SLVT 13.6% of the cells. Every unit passed (``u_sad`` +19.4 ps, ``u_vectors`` +20.1 ps, ``u_sequencer`` +22.2 ps, ``u_candidate`` +23.1 ps, ``u_decision`` +25.3 ps, ``u_window`` +26.2 ps).

The command's report::

    PASS  slack        42 of 42 items passed, 500 s
    PASS  corners      11 of 11 items passed, 500 s
    PASS  power        4 of 4 items passed, 1254 s
    FAIL  clocks       15 of 16 items passed, 1604 s
            fail port_skew/func/SS/clk_core: 0.04519 ns (at most 0.04), u_window.bank_read_last[0]$_SDFF_PP0_/CLK at 0.2082, mean 0.2534; 2 of 682 port registers over
    PASS  ir           2 of 2 items passed, 1605 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for shiojiri_me_1250: run once with --record, and commit it
    SIGNOFF FAIL shiojiri_me_1250 (not signed off): 27 passed; failed: clocks, record; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed, mutants and gatesim included.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 at 893 ps (r19)
     - r21 at 800 ps
   * - setup slack, SS
     - +53.6 ps
     - +25.1 ps
   * - hold slack, FF
     - +17.6 ps
     - +12.9 ps
   * - power, workload at TT
     - 96.03 mW
     - 107.13 mW
   * - static drop, VDD and VSS
     - 2.69%, 2.62%
     - 3.00% (21.0 mV), 2.92% (20.4 mV)
   * - cells, synthesis (sign-off's count)
     - 51,176
     - 52,633
   * - port skew, SS
     - within 44.7 ps
     - 45.2 ps against 40 ps

Two findings followed.

The limit on registers of port paths is 5% of the period, 40 ps at 800 ps against 44.7 ps at 893 ps. A leaf of the west-north tap that drives the window unit's bank-address registers of banks 0 and 1 and ``bank_read_last[1:0]`` had one stage fewer than its neighbours, so those registers were clocked at 208 ps against a mean of 253 ps. The clock-tree stage now measures every register on a port path against the mean arrival at the slow corner after the tree is built and, where a register lies more than 30 ps early (the window less a 10 ps margin), puts one buffer after the driver of its leaf (``flow/port_skew.tcl``, report ``port_skew.txt``).

The static drop reached the limit on VDD. Its worst point was again the supply pins of the four current-block RAMs (0.6790 V at ``u_current.u_ram1``), where the M4 rails of each 8.36 um-wide RAM meet only one or two of the core's M5 straps at a 5.4 um pitch, while the worst standard cell saw 7.95 mV. The grid change that followed is recorded in run record r22. The workload power rose by 11.6%, as the clock, and almost all of the rise is in the SRAMs (91.0 mW of the 107.1 mW), whose figures are estimates.
