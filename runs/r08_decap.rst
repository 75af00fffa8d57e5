r08: decap before routing
=========================

Up to r06 the final stage filled every gap with plain filler cells, so the block had no decoupling at all. A decap stage now runs between the clock tree and routing (``make decap``). It puts decap cells into the free sites where the switching current is highest: the SAD array, the decision unit and the rows beside the clock tree's cells. A stretch of free sites takes decaps over a share of its length, the fill times the stretch's weight, with one site left free at each end. The weight is the share of the registers in the stretch's 10 um bin that belong to ``u_sad`` or ``u_decision``, or 1 within 10 um of a clock tree cell in the same row. The registers stand for their unit because only they keep the unit's name after synthesis.

Each setting was judged at global route first, from the same clock-tree database, by the routing stage's script stopped before detailed routing, repair included. The flow was that of ``17e54c5`` with the fill as given. The decaps have no signal pins, signals route on M2 and above, and the repair of the routing stage found room beside them, so global route did not move at either fill. Both fills were then routed in full.

.. list-table::
   :header-rows: 1

   * - fill
     - decap cells
     - decap area
     - global route setup, hold
     - overflow
     - routed setup, hold
     - router violations
   * - none
     - 0
     - 0
     - +34.6 ps, +20.0 ps
     - 0
     - not routed
     - not routed
   * - 0.6
     - 12,358
     - 1,754.5 um2 (4.0% of the core)
     - +34.6 ps, +20.0 ps
     - 0
     - +35.1 ps, +17.8 ps
     - 0
   * - 0.9
     - 17,794
     - 2,861.2 um2 (6.5% of the core)
     - +34.6 ps, +20.0 ps
     - 0
     - +34.9 ps, +17.0 ps
     - 0

The slacks are the flow's own, setup at SS and hold at FF in the functional mode, after fill with the flow's extraction. The fill is set to 0.9, so that every weighted stretch keeps a tenth of its length and both end sites for an ECO. Of the 27,627 um2 of rows, the standard cells take 9,223 um2, the decaps 2,861 um2, the taps 179 um2 and the fillers the remaining 15,365 um2.

The decaps carry no Liberty view, so timing and the power figures leave them out. The Vt-mix check leaves them out as it leaves out fillers and taps, so it counts the same cells as before. The dynamic drop, and with it the benefit of the decaps, was not analysed.
