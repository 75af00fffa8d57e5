r35: first placement of the portrait derivative and its budget table
====================================================================

The distances that the plan's budget table estimates were measured on the placed design (``make placement-distances OUTLINE=portrait``, ``scripts/placement_distances.tcl``) in Manhattan distance between cell or pin centers. A port's registers are those that its pins reach through buffers alone. The first placement is that of the first comparison (r34), before the window's stream-side counters were held beside the ``ref_`` pins. The committed placement is that of ``f3e96d3``. The landscape figures are those of release 2.1's placement, which the landscape build of this commit gives again.

.. list-table::
   :header-rows: 1

   * - item
     - plan's estimate
     - first placement
     - placement of ``f3e96d3``
     - landscape
     - held to
   * - north signal pins
     - 325 on 78 um, 0.24 um apart
     - 325 from 37.40 to 115.16 um, 0.240 um apart
     - the same
     - 325 from 55.98 to 282.64 um, 0.096 um apart at least
     - M5 pitch (0.048 um), pin spacing
   * - reference input registers to the farthest bank write pins
     - about 220 um
     - 194.6 um (256 registers)
     - 198.2 um (256 registers)
     - 118.6 um
     - one cycle at 800 ps
   * - co-located input registers to the co-located RAM's write pins
     - about 200 um
     - 131.6 um (59 registers)
     - 126.7 um (64 registers)
     - 64.2 um
     - one cycle at 800 ps, ``col_ready`` budget of 440 ps
   * - decision unit to the farthest bank address pins
     - 240 to 310 um
     - 266.9 um from the middle of its cells, 326.3 um from its farthest cell
     - 289.8 um, 334.7 um
     - 232.7 um, 265.1 um
     - the refine loop's 18 cycles
   * - clock pin to the farthest clock sink
     - about 331 um
     - 331.2 um (``u_window.u_bank_r0_q0`` clock pin)
     - 332.6 um (``u_window.beat_data[3]``)
     - 279.4 um
     - insertion cap 350 ps

In the first placement five of the 64 co-located registers lay behind a cell other than a buffer and were not counted. The estimates hold within 10%, but for the co-located registers, which the placer put between the ``col_`` pins and the co-located RAM, 127 um from the RAM rather than 200 um, and the decision unit's farthest cell, which lies 25 um beyond the plan's upper figure. The paths of both meet setup at global route (r34), and the decision unit's way to the address pins is one stage of the refine loop's 18 cycles.

The placed timing at 800 ps with ideal clocks, first placement and that of ``f3e96d3``:

.. list-table::
   :header-rows: 1

   * - unit
     - first placement, worst / total, ps
     - ``f3e96d3``, worst / total, ps
   * - ports (``ref_tready`` from ``rst_core_n``)
     - -131.2 / -225.8
     - -74.1 / -107.4
   * - SAD array
     - -60.3 / -1,984.2
     - -46.7 / -450.0
   * - window
     - -42.0 / -205.1
     - meets (+51.4)
   * - decision unit
     - meets (+1.0)
     - -2.2 / -2.7
   * - sequencer
     - -9.3 / -22.3
     - -5.3 / -5.3
   * - vector unit (``u_vectors.ready``)
     - -8.8 / -8.8
     - -10.1 / -10.1
   * - candidate unit
     - meets (+12.0)
     - -11.9 / -11.9
   * - whole design
     - -131.2 / -2,446.3
     - -74.1 / -587.6

The ``ref_tready`` path runs from ``rst_core_n`` at the south edge through the clear of ``u_north_reset`` to the north edge, 300 um, and is held by its maximum delay of 800 ps. It meets once the repair after the tree has buffered it. The path ``u_sequencer.next_index`` to ``u_vectors.ready``, which the landscape repaired by 39 ps at 800 ps, misses by 10.1 ps at placement and meets by 17.4 ps at global route (r34), so it needs no register and the RTL stays as released.

The map of routing demand of the chosen floorplan is in r34. The current-block RAMs stand in two columns of two, and the tiles over them read 10 to 40% of the tracks in that map.
