r12: the framing check as an ECO on release 1.0
===============================================

These runs built release 1.1 in the development checkout, on the routed database of release 1.0 (the layout of r10 and r11), and judged it with the ECO's own sign-off configuration, ``signoff/shiojiri_me_eco.toml``. The layout went through four versions before the one that the release run rebuilds. Each figure below names its version.

Netlist step
------------

The patched RTL synthesizes to 51,501 cells and 8,262 registers, against 50,574 and 8,256 for release 1.0. Synthesis starts afresh, so the two netlists share register names but hardly any gate or net name.

The layout tool's own netlist step, given the patched netlist on the routed database, kept 15,083 nets that it proved equal, but it also turned 8,254 scan flops back into plain ones and removed 21,972 cells, among them every decap cell, the hold and repair buffers and the copies of clock gates that the tree had made. The ECO therefore runs that step on the synthesized netlist of release 1.0 alone. There it changed 14 register and port inputs with 32 new cells and one removed. Six of the 14 were bits 12 to 17 of ``u_sequencer.frame_blocks``, a product that the patch does not touch. The equivalence checker, run on the two synthesized netlists, found only ``ahb_hrdata[3]`` and ``ahb_hrdata[4]`` different, with the six new registers unpaired, and proved ``frame_blocks`` unchanged. The ECO takes its changed points from the checker and only the cones of those points from the layout tool: six registers and 16 gates.

Three nets of those cones no longer exist in the routed database, because repair had replaced their drivers (for example ``_019030_``, the inverter of ``_019029_``, is now ``rebuffer3436`` driving ``net3436``). The script copies such a driver from the synthesized netlist, so three more inverters come in.

Layout
------

.. list-table::
   :header-rows: 1

   * - version
     - what changed
     - setup (flow, SS)
     - hold (flow, FF)
   * - release 1.0
     - 
     - +17.7 ps
     - +18.0 ps
   * - A
     - first layout, new registers on the nearest leaf net of their clock
     - +25.2 ps
     - +4.8 ps
   * - B
     - new sinks kept off the leaf net of the reference register of the port budgets
     - +0.2 ps
     - +1.7 ps
   * - C
     - new cells placed by the drivers of their inputs and the loads of their outputs, nets over 12 pins left out (timed after routing, before fill)
     - +3.2 ps
     - +18.0 ps
   * - D
     - cells that connect to the release placed from release cells alone, then repair of the ECO's own nets on extracted wires
     - +19.6 ps
     - +18.0 ps

Version A took 26 ps of hold from every input port. The SDC counts the port budgets from the clock arrival of one register, the one nearest the mean arrival at both corners, and in release 1.0 that is ``u_window.cluster_lower_bank``. The new ``ref_framing`` register joined that register's leaf net, its arrival moved, and the reference became ``u_decision.cost[144]``, whose fast-corner arrival is 125.7 ps against 151.4 ps. The hold slack of ``scan_in[5]`` into ``u_decision.weight_y[38]`` fell from 31.3 ps to 5.4 ps. From version B on, new sinks stay off the leaf nets of both reference registers, and the reference stays where it was.

Version B placed each new cell at the mean of every cell it connects to. The reset net pulled the gate that sets ``ref_framing`` about 90 um from ``_067769_``, the AND of ``ref_tvalid`` and ready, and the new wire loaded that net from 6.65 fF to 19.0 fF. Its slew rose from 20.8 ps to 59.3 ps, and the ``ref_tvalid`` path into ``u_window.beats_left[1]`` lost 18 ps. Its hold figure came from ``ref_framing`` into ``status_held[18]``, a new register on the gated status clock, which arrives 43 ps later. Version C places a new cell by the drivers of its inputs and the loads of its outputs, leaving out nets of more than 12 pins, and the ``ref_tvalid`` path read +3.2 ps.

Version D places the cells that connect to the release from release cells alone, and the others from new cells placed before them. Routed, it read about +9 ps of setup and +14.4 ps of hold (``ref_framing`` into ``status_held[18]``). It then repairs the routed ECO on extracted wires with the start cells locked and kept at their size, and with every net that the ECO did not touch held as it is. The repair added 4 buffers for slew, 2 for setup and 7 hold buffers. Hold repair stops at 18.0 ps because the release's own paths at 18.0 ps are held. It rerouted and extracted once more and kept the round.

Pin buffers
-----------

Release 1.0 had one read-back miss, ``ahb_hwdata[3]``, whose slow model was 5.34 ps pessimistic because the Liberty pin carries the 80 um port wire as one capacitance. The port wires of the release, from the pin to the farthest cell on the port net:

.. list-table::
   :header-rows: 1

   * - inputs
     - port wire
   * - ``scan_in[6]``, ``ahb_hwdata[2]``, ``ahb_hwdata[5]``, ``ahb_hwdata[7]``, ``ahb_hwdata[3]``, ``scan_in[7]``
     - 93.8, 82.6, 82.5, 82.0, 81.9 and 71.9 um
   * - ``scan_en``, ``rst_core_n``
     - 35.9 and 26.9 um
   * - every other input
     - 7.6 um at most

The error grows with the wire, so the stage puts a buffer beside the pin of each input whose wire is over 40 um, half the wire that gave 5.1 ps. That takes the six inputs of the first row. ``make views`` on version D then read back every view, with the models within 2.36 ps of the block at SS and within 1.97 ps at FF, and the row of ``signoff/pending`` was removed.

Sign-off
--------

Partial runs of the ECO's configuration on version D (``--only``, development build):

- ``frozen`` failed on what the table had not listed yet: seven removed cells (the read gate ``_067842_`` of ``ahb_hrdata[3]`` and six inverters that repair had put behind the read gates of both bits) and the six new registers as new sinks of the clock tree. They are listed under ``except`` with the reason. Nothing else moved: ``cells_moved`` and ``cells_resized`` are 0.
- ``cells_added`` 46, ``cells_removed`` 7, ``nets_rerouted`` 98. The goals are set from these parts: 22 cells of the patch's synthesis, 3 copies of replaced drivers, 2 port buffers, 6 pin buffers and 13 repair cells.
- ``structure``, ``crossings``, ``equiv``, ``placement``, ``electrical``, ``slack``, ``routing``, ``clocks`` and ``sdc`` passed, with setup +40.75 ps and hold +13.34 ps (r11: +40.73 ps and +13.93 ps).
- ``lock``, ``design``, ``bench``, ``coverage`` and ``mutants`` passed on the patched RTL and bench: every run of the bench, full line and branch coverage, and 29 of 30 and 19 of 20 mutants on the default draw (survivors in release 1.0 logic, ``config_sync.sv`` line 134 and ``current_store.sv`` line 166).
- The scan shift simulation passed on all eight chains of the ECO's netlist with the lengths traced from the layout.

A whole run of the configuration on the development build of version D (``signoff run signoff/shiojiri_me_eco.toml``, 8 threads, 44 minutes) passed 29 checks, ``frozen`` and ``goals`` among them, and failed ``record`` alone: ``excepted_endpoints`` was 360 where ``runs/signoff.csv`` holds 352 from r10, more than 2% apart. The four new ``clk_core`` registers and the two ``clk_fabric`` ones bring their own excepted endpoints, so the figures are recorded afresh by the release run. Against r11, setup is +40.75 ps (+40.73), hold +13.34 ps (+13.93), power 96.48 mW (96.48) and the static drop 2.69% (2.69%).

CI's proof of the netlist step on the placed release against the patched RTL first ran with the release's synthesis stages as the guide, as the release's own proof does, and ran out of its 15-minute budget without an answer. With the patched synthesis's stages as the guide it proved the netlist equal in about a minute and a half at 4 threads, and in under 30 seconds at 8.

The whole run of the configuration with the release bars, the own checks and the views are in the release run, r13.
