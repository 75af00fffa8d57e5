r38: sign-off of the portrait derivative at both grades
=======================================================

The derivative's layout of ``884b978`` (r37) was signed off whole on both of its configurations, one after the other, with ``make signoff-layout OUTLINE=portrait SIGNOFF_FLAGS=--record``, which wrote the figures into ``runs/signoff.csv`` and ran the project's own checks on the same layout. ``make views-layout OUTLINE=portrait VIEW_RUN=r38`` then wrote its hand-off views and read them back, and ``make macro-timing`` timed the SRAM clock pins on the final stage's extraction. The commits after ``884b978`` change the picture target, the documents and the records, not the layout.

The first sign-off of the derivative, on the layout without the buffer at the die center, failed hold at FF by 4.3 ps at 17 north input registers, and r36 gives its cause and fix.

Verdicts::

    SIGNOFF PASS shiojiri_me_portrait_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_cycles_per_block=122.93 synth_cells=51541 ... power_mw=77.386 period_ns=0.8 setup_slack_ns=0.031221 hold_slack_ns=0.011561
    SIGNOFF PASS shiojiri_me_portrait: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_cycles_per_block=122.93 synth_cells=51541 ... power_mw=69.462 period_ns=0.893 setup_slack_ns=0.124221 hold_slack_ns=0.011561

The worst setup path at 800 ps runs inside the SAD array (``u_sad.gen_position[6].half_rows_q[23]`` to ``accumulator_sum[2]``), and the worst hold path at FF from ``col_data[52]`` to ``u_vectors.hold_data[52]``, in both modes. Both configurations' ``lock`` items passed with the derivative's locked limits, which ``signoff validate`` had read as valid.

The project's own checks on the same layout::

    insertion delay of clk_core at the slow corner, parasitics from 2 extractions, the latest at each sink
    latency: max 310.4 ps, min 180.6 ps, mean 294.0 ps, limit 350 ps
    worst sink u_decision.lambda_multiple[44]$_DFF_P_/CLK, latest by extraction 2: 306.7 ps by extraction 1, 310.4 ps by extraction 2
      register: max 310.4 ps, min 250.8 ps
      clock gate: max 295.1 ps, min 180.6 ps
      SRAM: max 245.0 ps, min 217.2 ps
    insertion delay: pass
    slow    ref_tready  u_north_reset.second_stage$_DFF_PN0_/RESETN                   269.87    320.00     50.13
    slow    col_ready   u_north_reset.second_stage$_DFF_PN0_/RESETN                   284.13    360.00     75.87
    fast    ref_tready  u_north_reset.second_stage$_DFF_PN0_/RESETN                   158.56    320.00    161.44
    reset path: pass
      RVT     36581   58.6%    35993   58.2%
      LVT     18586   29.8%    18586   30.0%
      SLVT     7295   11.7%     7295   11.8%
    vt mix: pass
    scan_shift_tb: 8 passed, 0 failed
    scan shift: pass
    port buffers: FAIL ahb_hwdata[2]: first cell hold11887 lies 62.69 um from the pin, over the limit of 40 um

The last line is the port-buffer check on its planted fault, which must fail. The insertion delay reads each sink at the later of the flow's extraction (1) and sign-off's (2). Every sink is later by sign-off's, by 3.7 ps at the worst register, so the trunk with its buffer at the center agrees between the two extractions far better than the landscape's long SRAM legs did (r33). The scan chains are stitched by location in this layout: seven ``clk_core`` chains of 1,155 to 1,158 flops and the ``clk_fabric`` chain of 162, two of the seven inverting.

SRAM clock pins on the final stage's extraction (``make macro-timing``), at SS and FF, with the setup slack of each gate's enable and the worst hold of the macro's inputs and of the registers behind its outputs::

    clock pin                                   SS ps    FF ps     enable input hold output hold
    u_current.u_ram0.u_ram/rclk                 239.9    119.9      242.4       27.1       27.1
    u_current.u_ram3.u_ram/rclk                 236.3    117.7      345.1       22.0       75.0
    u_vectors.u_colocated_ram.u_ram/clk         212.5    108.1       59.4       42.5       70.7
    u_window.u_bank_r0_q0.u_ram/clk             221.1    111.6      317.1       42.4       86.1
    u_window.u_bank_r1_q1.u_ram/clk             222.0    112.1      413.6       43.7       85.7

The views' read-back passed 5 of 5, each check failing on its planted fault. The models agree with the block on 1,210 slacks of 625 ports within the 5 ps tolerance at both corners, the reference registers lying within 0.25 ps of each corner's mean arrival.

Against the landscape
---------------------

The landscape's figures are those of release 2.1's development sign-off (r30), which its release run (r32) repeated, and of r33 for the insertion delay by both extractions.

.. list-table::
   :header-rows: 1

   * - figure
     - landscape (release 2.1)
     - portrait
   * - setup slack at SS
     - +19.8 ps at 800 ps, +112.8 ps at 893 ps
     - +31.2 ps at 800 ps, +124.2 ps at 893 ps
   * - hold slack at FF, both modes
     - +3.8 ps (``scan_in[0]``)
     - +11.6 ps (``col_data[52]``)
   * - port-register skew at SS, ``clk_core``, against 40 ps
     - 37.3 ps
     - 28.9 ps
   * - first cell behind ``clk_fabric``, against 40 um
     - 39.40 um
     - 19.99 um
   * - insertion delay at SS, flow's extraction
     - 302.7 ps (registers 200.5 to 302.7 ps)
     - 306.7 ps (registers from 250.8 ps by the later reading)
   * - insertion delay at SS, later of both extractions
     - 316.4 ps
     - 310.4 ps
   * - SRAM clock pins at SS, flow's extraction
     - 166.7 to 194.3 ps
     - 212.5 to 239.9 ps
   * - SRAM clock pins at SS, sign-off's extraction
     - 175.4 to 206.2 ps
     - 217.2 to 245.0 ps
   * - hold buffers
     - 3,626
     - 2,948
   * - cells after synthesis (shared netlist)
     - 51,541
     - 51,541
   * - standard cells in the layout, Vt-mix script's count
     - 62,759
     - 62,462
   * - Vt mix (RVT, LVT, SLVT)
     - 55.5%, 30.3%, 14.2%
     - 58.6%, 29.8%, 11.7%
   * - static drop, VDD and VSS, 1.25 GHz
     - 1.23%, 1.08%
     - 1.44%, 1.52%
   * - static drop, 1.12 GHz
     - 1.11%, 0.97%
     - 1.29%, 1.36%
   * - utilization, routed, by sign-off's count
     - 52.3%
     - 52.3%
   * - routed wire
     - 541,544 um
     - 573,353 um
   * - workload power at TT
     - 77.38 mW at 1.25 GHz, 69.46 mW at 1.12 GHz
     - 77.39 mW at 1.25 GHz, 69.46 mW at 1.12 GHz
   * - cycles a block on the workload
     - 122.93
     - 122.93

The worst static drop of the derivative lies at the SRAM clock group buffer of the current-block RAMs (41.6, 95.9 um), where the landscape's lay at ``u_current.u_ram1``. The grid is the landscape's script over the new outline.

Power by group, from ``scripts/power_groups.py`` on each configuration's ``power/instances.tsv``, landscape from r32. The SRAM rows add the view's own power to the fixed figure of the limits, and both rest on typical-only views, so they are estimates.

.. list-table::
   :header-rows: 1

   * - group, mW
     - landscape, 1.25 GHz
     - portrait, 1.25 GHz
     - landscape, 1.12 GHz
     - portrait, 1.12 GHz
   * - window banks (view + fixed)
     - 9.41 + 26.80
     - 9.42 + 26.80
     - 8.49 + 24.00
     - 8.50 + 24.00
   * - current-block RAMs (view + fixed)
     - 10.67 + 8.96
     - 10.68 + 8.96
     - 9.62 + 8.00
     - 9.63 + 8.00
   * - vector RAMs (view + fixed)
     - 0.41 + 6.70
     - 0.41 + 6.70
     - 0.39 + 6.00
     - 0.39 + 6.00
   * - clock tree
     - 3.47
     - 2.91
     - 3.12
     - 2.62
   * - clock gates
     - 1.00
     - 1.59
     - 0.90
     - 1.43
   * - flops
     - 6.39
     - 6.40
     - 5.73
     - 5.74
   * - hold buffers
     - 0.03
     - 0.03
     - 0.03
     - 0.03
   * - other logic
     - 3.55
     - 3.48
     - 3.19
     - 3.13
   * - total
     - 77.38
     - 77.39
     - 69.46
     - 69.46

The derivative's 33 clock gate copies take 0.59 mW more in the gates at 1.25 GHz, and its clock tree 0.56 mW less, because each copy drives a shorter local tree.
