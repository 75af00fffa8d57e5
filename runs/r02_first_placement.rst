r02: first placement of the full design
=======================================

``make ci`` in a clean checkout of ``6242295``: synthesis at 893 ps, floorplan at 48%, scan swap, timing-driven global placement, repair of slews and loads, and detailed placement, with ideal clocks, 5% derates and 27 ps of setup uncertainty. No setup or hold repair ran. Every CI step passed (``10 passed, 0 failed``, 12 minutes).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells at synthesis
     - 50,385 (8,255 registers)
   * - core, utilization after placement
     - 296.5 x 148.2 um, 50.2%
   * - setup WNS and TNS, slow corner
     - -31.6 ps, -59.8 ps, three endpoints
   * - hold WNS, fast corner
     - -8.8 ps, registers into the above-row SRAM
   * - Vt mix in cells
     - RVT 63.7%, LVT 27.8%, SLVT 8.5%

The two worst paths end in the candidate unit's early-stop threshold (``round_least`` to ``clip_scaled``, -31.6 and -25.2 ps). Each starts with an INVx1 that drives about 10 fF, which costs 160 to 250 ps before the multiplier's full adders begin, so the loss is in the drive and not in the logic depth. Timing repair after the clock tree is expected to size these. The third (-3.0 ps) is in the SAD array's first reduction stage.

An earlier placement of an older RTL revision missed by 55.7 ps on the SAD accumulator through a chain of FAx1 cells whose first had a 259 ps slew. The SAD array's reduction was restructured in the RTL before this run. An experiment that barred FAx1 from synthesis met timing at placement but cost 27% more cells and 19% more area, so FAx1 stays allowed.

Hold was not repaired and the clock tree was not built, so the hold figure is ideal. Shift-mode timing was judged only by the early sign-off run.
