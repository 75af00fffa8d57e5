r06: sign-off from a clean checkout
===================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of ``e260935`` with an empty build folder: synthesis, floorplan, placement with the scan chains, clock tree, routing, fill, GDS, the sign-off command whole in both modes at every corner (38 minutes at 8 threads), and then the project's own checks on the same layout. The verdict was SIGNOFF PASS, and ``runs/signoff.csv`` holds the figures that this run recorded.

The command's report, one line a check::

    N/A   antenna      the kit has no antenna rules
    N/A   faults       no [[fault]] is listed for this run
    N/A   frozen       the configuration freezes nothing
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    PASS  bench        16 of 16 items passed, 182 s
    PASS  clocks       16 of 16 items passed, 2225 s
    PASS  constrained  19 of 19 items passed, 2225 s
    PASS  corners      11 of 11 items passed, 785 s
    PASS  coverage     3 of 3 items passed, 221 s
    PASS  crossings    6 of 6 items passed, 240 s
    PASS  design       14 of 14 items passed, 71 s
    PASS  drc          3 of 3 items passed, 2353 s
    PASS  electrical   13 of 13 items passed, 771 s
    PASS  equiv        6 of 6 items passed, 347 s
    PASS  exceptions   3 of 3 items passed, 2225 s
    PASS  gatesim      24 of 24 items passed, 1248 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  grid         7 of 7 items passed, 709 s
    PASS  ir           2 of 2 items passed, 1518 s
    PASS  lock         2 of 2 items passed, 0 s
    PASS  lvs          7 of 7 items passed, 691 s
    PASS  macros       15 of 15 items passed, 1552 s
    PASS  mutants      2 of 2 items passed, 2417 s
    PASS  parasitics   3 of 3 items passed, 778 s
    PASS  placement    4 of 4 items passed, 652 s
    PASS  power        4 of 4 items passed, 1074 s
    PASS  routing      6 of 6 items passed, 1728 s
    PASS  rtl          7 of 7 items passed, 972 s
    PASS  sdc          23 of 23 items passed, 2226 s
    PASS  size         2 of 2 items passed, 72 s
    PASS  slack        42 of 42 items passed, 783 s
    PASS  structure    7 of 7 items passed, 82 s
    SIGNOFF PASS shiojiri_me: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS, func, SS with extracted parasitics
     - +39.8 ps
   * - hold WNS, func and shift, FF
     - +11.3 ps
   * - setup WNS, shift, SS
     - +664 ps
   * - clk_core mean latency, skew, clock-pin slew
     - 242.8 ps, 46.3 ps, 33.1 ps
   * - port-register skew
     - 18.2 ps
   * - static IR drop
     - 2.69% (18.8 mV)
   * - power on the workload, TT
     - 95.8 mW, of which 81.6 mW in the SRAMs: 43.6 mW from their Liberty views at the workload's activity and 38.0 mW of the specification's figures, which the command adds to each instance; 1.39 mW leakage (corrected in r10, where this line first said that all 81.6 mW were the assumed figures)
   * - DRC beyond the stock blocks' markers, router violations
     - 0, 0
   * - cells at synthesis, placed cells
     - 50,375, 62,505
   * - utilization
     - 52.1% of a 296.46 x 148.23 um core, die 300.78 x 152.55 um (45,884 um2)
   * - mutants, coverage
     - 29 of 30 and 19 of 20 caught, 100% of lines and branches

The project's own checks on the final layout:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clk_core insertion delay, SS, from the extracted SPEF
     - pass: 280.4 ps at most (registers 228.1 to 280.4 ps, clock gates 160.6 to 237.7 ps, SRAM clock pins 164.9 to 198.1 ps), limit 350 ps
   * - Vt mix of the 62,505 standard cells (taps, fillers and macros left out)
     - pass: RVT 62.3%, LVT 23.7%, SLVT 14.0%
   * - scan shift through all eight chains on the routed netlist
     - pass: 8 passed, 0 failed

The DRC deck ran on 100 of the 496 windows of 10 um, which is the command's own sample. The SRAM figures rest on their single typical timing view and on the power that the specification assumes for them, so they are estimates.
