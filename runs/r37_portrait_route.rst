r37: routed portrait derivative
===============================

The derivative was built to GDS with ``make final OUTLINE=portrait`` at ``884b978`` (the clock tree of r36, step 5), from the landscape's synthesized netlist. The figures below are the flow's own, with the layout tool's extraction in the final stage. Sign-off of the same layout is r38.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS at SS, ps
     - hold WNS at FF, ps
   * - placement, ideal clocks
     - -74.1 / -587.6
     -
   * - clock tree, after repair
     - -1.0 / -1.0
     - +20.0
   * - global route, after repair
     - +19.7 / 0
     -
   * - final, extracted
     - +21.3 / 0
     - +15.0

Detailed routing ended with no violation and the antenna check found none::

    [INFO DRT-0199]   Number of violations = 0.
    antenna violations: 0

.. list-table::
   :header-rows: 1

   * - figure
     - portrait
     - landscape, release 2.1 (r30)
   * - routed wire
     - 573,352 um
     - 541,543 um
   * - hold buffers (route stage's report)
     - 2,948, of which 1,986 on scan links and 656 behind input ports
     - 3,626
   * - standard cells by the Vt-mix script, spares included
     - 62,462: RVT 58.6%, LVT 29.8%, SLVT 11.7%
     - 62,759: RVT 55.5%, LVT 30.3%, SLVT 14.2%
   * - spare cells
     - 588 in 30 um tiles and beside the control units, none used
     - 630
   * - clock gate copies
     - 33
     - none
   * - mean register arrival, clock-tree stage, SS
     - 252.6 ps
     - 243.4 ps
   * - latest register, final stage's report, SS
     - 306.66 ps (``u_decision.lambda_multiple[44]``)
     - 302.7 ps
   * - SRAM clock pins, clock-tree stage, SS
     - 180.7 to 202.2 ps
     - 166.7 to 194.3 ps (final)
   * - longest pin to first cell
     - 19.99 um (``clk_fabric``'s root buffer, moved from 48.1 um)
     - 39.40 um (``clk_fabric``)

Every port register lies within the 30 ps window of the mean arrival, so no leaf was delayed. The trunk of the derivative has one buffer more than the landscape's, which makes the SRAM pins later than in the landscape. By the clock-tree stage's estimate they lead the mean register by 50 ps and more, and by the final stage's extraction by 30 ps and more (r38).

The portrait holds 42 clusters of 14 spare cells, the landscape 45, each on the grid of 30 um tiles drawn over its own outline.
