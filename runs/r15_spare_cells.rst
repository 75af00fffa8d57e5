r15: spare cells in the placement of release 1.2
================================================

This development build of release 1.2 took the synthesized netlist and floorplan of the new sources and placed them with the spare cells, then went on to the final layout. The place stage made 45 clusters of 14 cells, 630 cells and 82.0 um2 in all, which is 1.12% of the 56,189 other standard cells at that point. Each tie cell drives 30 inputs with 18.4 to 25.5 fF of pin capacitance, and the extracted wires of the final layout add 0.7 to 2.3 fF a tie net, well inside the 46 fF that the flow allows. Repair would give such a tie net buffers or more tie cells, and in every step it warned of the 45 tie nets and left them whole, because they are dont_touch. Sign-off's electrical check below finds no limit on them.

Tied clocks at sign-off
-----------------------

The flow's own constraint check listed the 90 tied clock pins of the spare flops as unclocked, so it now leaves them out by name and still fails on any other pin. The question was whether sign-off's ``constrained`` check takes tied clocks as well, or whether the spare flops must hang on a clock net and become sinks of the tree. The early run on the first placed database with spares answered it::

    PASS  constrained  19 of 19 items passed, 289 s
      clock/func: 0 register clock pins have no clock
      endpoints/func: 0 endpoints are unconstrained
      clock/shift: 0 register clock pins have no clock
      endpoints/shift: 0 endpoints are unconstrained
      registers: 0 registers are clocked in no mode
    SIGNOFF PARTIAL shiojiri_me (not signed off): 5 passed

The spare flops therefore keep their clock pins tied, and the tree has 8,100 ``clk_core`` and 162 ``clk_fabric`` sinks, as without spares. A fix that uses a spare flop joins its clock pin to the nearest leaf net of its clock.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - without the change for spares
     - result
   * - flow checks, placed design
     - 90 unclocked pins
     - 0 failed, 90 pins of spare flops left out
   * - flow checks, one sequencer register clocked from a tie net
     -
     - fails and names ``u_sequencer.block_column[0]$_DFF_P_/CLK``
   * - floorplan check, scan flops
     - 8,350 scan flops
     - 8,260 on the chains, 90 spare flops apart
   * - scan shift, flops against the chain report
     - 8,350 against 8,260
     - 8,260 against 8,260, eight chains passed
   * - spares in the final layout
     -
     - 630 of 630, none changed
   * - equivalence of the placed netlist with the RTL
     -
     - proved equal, spare flops included

The Vt mix of the final layout is 63.7% RVT, 23.4% LVT and 12.8% SLVT of 63,615 cells, spares included, and 63.4%, 23.7% and 13.0% without them.

.. list-table:: Placed and final figures
   :header-rows: 1

   * - figure
     - placement
     - final layout
   * - setup WNS, slow corner
     - -23.2 ps
     - +29.6 ps
   * - hold WNS, fast corner
     -
     - +15.2 ps
   * - design area
     - 22,352 um2
     - 23,014 um2

The placement of the same netlist without spares had the same WNS of -23.2 ps and 22,270 um2. Global routing ended without overflow, and the detailed router and the antenna check found no violation.

Sign-off's checks of the netlist, the tree and the electrical limits, run on the final layout, took the spares as they are::

    PASS  structure    7 of 7 items passed, 72 s
    PASS  equiv        6 of 6 items passed, 448 s
    PASS  electrical   13 of 13 items passed, 812 s
            note: neither Liberty nor the SDC limits fanout
    PASS  clocks       16 of 16 items passed, 2068 s

Slack, power, drop, DRC and LVS of the whole sign-off were not run on this build.
