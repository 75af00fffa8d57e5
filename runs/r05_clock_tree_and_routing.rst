r05: clock tree, routing and the first whole sign-off
=====================================================

The clock tree, routing and final stages ran for the first time on the placed design of r03, and the whole sign-off command ran on the result. The stage scripts were not yet committed, and the fixes below went into them before ``e260935``.

Clock-tree trials at the slow corner, with estimated wires, chose the structure:

.. list-table::
   :header-rows: 1

   * - structure
     - register latency
   * - separate trees for each tap and each clock gate
     - 195 to 488 ps, 293 ps of skew, rejected
   * - tree below a fixed trunk with a buffer at the die center
     - 232 to 322 ps, 160 ps of it in the trunk
   * - BUFx16f trunk without the center buffer, clock gates copied to the leaves
     - 209 to 302 ps, taps at 134 ps
   * - the tree builder alone, without the H-tree
     - 217 to 296 ps

The first sign-off run (setup +20.6 ps, 285.5 ps insertion) failed on these lines, each fixed as shown:

- ``yosys exited with 1: ... Cannot add cell \clock_sram_u_current_u_ram0...``: the SRAM clock buffers had the names of their nets, so the netlist could not be read, and equivalence, gate simulation, structure, crossings, power and IR could not run. The buffers were renamed.
- ``hold/shift/SS: -0.075253 ns, scan_in[3] to u_sad.gen_position[0].accumulator_sum[15]/SI``: the flow repaired only the functional mode. The shift mode now has scenes of its own after the tree, so repair covers both modes.
- ``hold/func/FF: -0.004352 ns`` on scan-chain paths: detailed routing took back up to 14 ps of the hold repaired on global routes, so the hold margin went from 10 to 20 ps.
- ``slew/func/SS: 52 pins over; worst u_current.level_for_odd[29]/SE 0.4316 ns``: case analysis kept repair off the ``scan_en`` tree. Repair now includes ports under case analysis.
- ``port_buffers: 28 ports meet logic with no buffer``: ports are buffered at the start of the clock-tree stage.
- ``rule/M6.W.2: 168`` and ``rule/V7.M7.EN.1: 33``: the power grid's via stack from M5 to M8. M7 straps (0.544 um at 10.8 um) now carry the current from M6 to M8, and IR drop stayed at 2.69%.

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - after the fixes
   * - setup WNS, slow corner
     - +20.6 ps
     - +39.8 ps
   * - hold WNS, fast corner
     - -75.3 ps (shift)
     - +11.3 ps
   * - DRC beyond stock
     - 201
     - 0
   * - insertion delay, own check
     - 285.5 ps
     - 280.4 ps
   * - IR drop
     - not run
     - 2.69%

The second and third runs passed every check on its own merits. Their verdict was still FAIL, because the open-items list named checks that no longer failed, and ``record`` waited for a run with ``--record``. The DRC deck ran on 100 of the 496 windows, which is the command's own sample.
