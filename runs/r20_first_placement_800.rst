r20: first placement at 800 ps
==============================

The sources of release 1.3, rolled into ``rtl/`` and the testbench at ``e2a286a``, were synthesized and placed with ``clk_core`` at 800 ps (``SPEED_GRADE`` 1250), scan flops, clock gates, 5% derates and 27 ps of setup uncertainty, with ideal clocks and no setup or hold repair (``make place``, 8 threads, 27 seconds from synthesis to the placed database). The RTL equals release 1.3's patched copy file for file (``diff -r`` against the patched copy of the release 1.3 build). Synthesis gave 52,643 cells and 8,264 registers.

Placed setup at the slow corner was -75.9 ps WNS and -1,375 ps TNS over 84 of 18,056 endpoints.

.. list-table::
   :header-rows: 1

   * - unit
     - endpoints
     - failing
     - worst ps
     - worst endpoint
   * - ``u_sad``
     - 5,412
     - 72
     - -75.9
     - ``gen_position[4].accumulator_sum[5]``
   * - ports
     - 103
     - 1
     - -41.8
     - ``cur_tready``
   * - ``u_align_odd``
     - 321
     - 1
     - -24.9
     - ``strip[146]``
   * - ``u_current``
     - 1,712
     - 3
     - -15.9
     - ``blocks_left[6]``
   * - ``u_sequencer``
     - 801
     - 4
     - -9.8
     - ``frame_blocks[17]``
   * - ``u_candidate``
     - 1,362
     - 2
     - -8.6
     - ``round_least[1]``
   * - ``u_vectors``
     - 1,303
     - 1
     - -3.4
     - ``ready``
   * - ``u_decision``
     - 1,931
     - 0
     - +6.4
     - ``cost[103]``

Slack histogram of the 18,056 endpoints, in ps: 2 from -80 to -60, 5 from -60 to -40, 18 from -40 to -20, 59 from -20 to 0, 259 from 0 to 20, 477 from 20 to 40, 608 from 40 to 60, 515 from 60 to 80, 367 from 80 to 100, and 15,730 above 100.

Both stages of the SAD array fail: the accumulators (stage 2) by up to 75.9 ps and ``half_rows_q`` (stage 1) by up to 44.3 ps. The worst path runs from ``half_rows_q`` through nine full adders into the accumulator, and its FAx1 cells, which the kit has in one drive, take 100 to 190 ps each behind slews of up to 212 ps. ``cur_tready`` is timed against the ideal clock before the tree, and passes by 92.5 ps once the tree gives its budget a reference register. The decision unit, ``ref_tvalid``, ``res_ready`` and ``u_sequencer.next_index``, which the plan expected to fail at 800 ps from their slack at 893 ps, pass at placement.

Three fixes were tried for the SAD array:

- A third SAD stage in the refine loop's spare cycle. A trace of the workload run found no spare cycle in the RTL. With ``cmd_valid`` in cycle t, the next center is clipped into the sequencer's command registers in t+17, the window unit takes the command in t+18 and registers the first address for the bank pins in t+19, and the first read is in t+20. Every cycle of the 18-cycle loop ends on a register, and cycles 13 to 15 had 6.4, 13.4 and 4.0 ps of placed slack, so no stage can move. The specification's loop table was corrected to show this.
- A split of the SAD stages at another point. Both stages fail, so moving a compressor level from one to the other cannot mend both.
- FAx1 barred from synthesis. Placed ``u_sad`` improved to -34.5 ps, but synthesis grew to 65,025 cells (+24%), ``cur_tvalid`` to ``u_current.ready`` fell to -98.4 ps at placement, and the routed layout (build ``trial_fa``) had 78,340 standard cells at 56% utilization with 21.2% SLVT, for +27.8 ps against +19.3 ps with FAx1 allowed. The same trade was seen in r02, so FAx1 stays allowed.

The RTL was therefore not changed for timing. The same sources taken through the clock tree, repair and routing at 800 ps reached +19.3 ps of setup and +16.3 ps of hold in the flow's own final report, with every unit passing (``u_sad`` +19.4 ps, ``u_vectors`` +20.1 ps, ``u_sequencer`` +22.2 ps, ``u_decision`` +25.3 ps) and a Vt mix of RVT 57.8%, LVT 28.6% and SLVT 13.6%. Timing repair after the tree swaps the SAD array's adders to LVT and SLVT for more than the last 20 ps of their paths, which the plan had reserved for RTL work. The placed WNS stays at -75.9 ps, short of the plan's bar of about -40 ps before the tree.

The workload run gave ``FIGURE cycles_per_block 122.93``, as in release 1.3. Hold was not repaired at placement.
