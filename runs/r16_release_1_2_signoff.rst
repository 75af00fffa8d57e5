r16: sign-off of the release 1.2 layout
=======================================

Release 1.2 is built from synthesis again with the framing check in its sources, the pins of release 1.1 from the pin table, the port-buffer rule and the spare cells. This development build took ``d95ef18`` at 8 threads from the floorplan to the final layout in under 5 minutes, with the synthesized netlist of the roll-in and ran ``make signoff SIGNOFF_FLAGS=--record``, which signed off the flow's own final layout on ``signoff/shiojiri_me.toml`` and wrote its figures into ``runs/signoff.csv``, then ``make views VIEW_RUN=r16``. The verdict was SIGNOFF PASS, and the project's own checks passed on the same layout.

Before it, the rolled-in sources had been taken through the flow of release 1.1 unchanged, with the pin placer, and signed off whole on the same configuration (SIGNOFF PASS, 29 passed, 44 minutes). That run showed that the sources alone, with ``ref_tlast`` and ``cur_tlast`` no longer allowed unread, pass every check. Its pins had moved, so it is not a release candidate.

Sources
-------

The sources of ``ee219eb`` were compared with a copy of ``366eec9`` to which the two framing patches had been applied, by ``diff -r`` over ``rtl``, ``tb``, ``model``, ``models``, ``tests``, ``constraints`` and ``design.json``: no file differs. The synthesized netlist is byte for byte the one that release 1.1 synthesized from its patched copy (51,501 cells by synthesis's count, 51,491 by sign-off's).

The command's report
--------------------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 73 s
    PASS  design       14 of 14 items passed, 74 s
    PASS  structure    7 of 7 items passed, 88 s
    N/A   antenna      the kit has no antenna rules
    PASS  crossings    6 of 6 items passed, 227 s
    PASS  bench        16 of 16 items passed, 227 s
    PASS  coverage     3 of 3 items passed, 328 s
    PASS  equiv        6 of 6 items passed, 348 s
    PASS  grid         7 of 7 items passed, 511 s
    PASS  placement    4 of 4 items passed, 512 s
    PASS  lvs          7 of 7 items passed, 623 s
    PASS  electrical   13 of 13 items passed, 738 s
    PASS  parasitics   3 of 3 items passed, 745 s
    PASS  slack        42 of 42 items passed, 748 s
    PASS  corners      11 of 11 items passed, 749 s
    PASS  rtl          7 of 7 items passed, 872 s
    PASS  power        4 of 4 items passed, 905 s
    PASS  macros       15 of 15 items passed, 1194 s
    PASS  routing      6 of 6 items passed, 1479 s
    PASS  gatesim      24 of 24 items passed, 1870 s
    PASS  ir           2 of 2 items passed, 1918 s
    PASS  exceptions   3 of 3 items passed, 1977 s
    PASS  clocks       16 of 16 items passed, 1978 s
    PASS  constrained  19 of 19 items passed, 1978 s
    PASS  sdc          23 of 23 items passed, 1980 s
    PASS  drc          3 of 3 items passed, 2384 s
    PASS  mutants      2 of 2 items passed, 2411 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_cycles_per_block=122.93 synth_cells=51491 die_area_um2=45884 core_area_um2=43944
      cell_area_um2=9363.6 wire_length_um=5.3782e+05 power_mw=96.029 period_ns=0.893 setup_slack_ns=0.053129
      hold_slack_ns=0.017567 timed_endpoints=36430 exceptions=14 excepted_endpoints=360 max_delays_ns=0.893
    SIGNOFF PASS shiojiri_me: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks::

    insertion delay of clk_core at the slow corner: max 283.4 ps, min 131.5 ps, mean 265.6 ps, limit 350 ps (pass)
    vt mix: RVT 60.5%, LVT 24.5%, SLVT 15.0% of 64,084 standard cells, 630 of them spares (pass)
            without the spares RVT 60.1%, LVT 24.8%, SLVT 15.1%
    scan shift: 8260 scan flops in the netlist besides 90 spares, 8260 on the chains; 8 chains passed, 0 failed
    port buffers: FAIL ahb_hwdata[2]: first cell hold12175 lies 63.24 um from the pin (the planted fault, as it must)

``make views`` wrote the views and read every one back (5 passed, 0 failed), and each check failed on its planted fault. The models agree with the block within 2.08 ps at SS and 1.50 ps at FF.

Against release 1.1
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (r14)
     - release 1.2 (r16)
   * - setup slack, SS, func
     - +40.75 ps
     - +53.13 ps
   * - hold slack, FF
     - +13.34 ps
     - +17.57 ps
   * - core reset to ``ref_tready``, setup at SS (sign-off)
     - +87.28 ps
     - +123.29 ps
   * - power, TT, workload
     - 96.48 mW
     - 96.03 mW
   * - static drop, VDD and VSS
     - 2.69% and 2.61%
     - 2.69% and 2.62%
   * - utilization at floorplan and routed
     - 48.0% and 52.1%
     - 48.1% and 52.5%
   * - insertion delay, max
     - 299.1 ps
     - 283.4 ps
   * - Vt mix, RVT, LVT and SLVT
     - 56.7%, 26.7%, 16.6% of 62,164 cells
     - 60.5%, 24.5%, 15.0% of 64,084 cells (60.1%, 24.8%, 15.1% without spares)
   * - cells of the netlist signed off as synthesized (sign-off's count)
     - 50,583, release 1.0's synthesis with the ECO's cones
     - 51,491, the synthesis of the rolled-in sources
   * - spare cells
     - none
     - 630 in 45 clusters, 82.0 um2, 1.11% of the other standard cells at placement
   * - wire length
     - 540,037 um
     - 537,823 um

The worst setup path now runs from ``u_sequencer.next_index[3]`` to ``u_vectors.ready``, where release 1.1 had the decision unit's best-vector compare. The framing flags take the core reset from the reset tree like every other register: the core reset register's own net drives three buffers and nothing else, against six loads in release 1.1, which included the framing gates. In the read-back at SS, without the reconvergence credit, the outputs that the core reset drives are: ``res_valid`` 158.25 ps (release 1.0 128.85 ps, release 1.1 102.13 ps), ``ref_tready`` 84.47 ps (77.61 ps and 50.59 ps), ``col_ready`` 151.97 ps (105.78 ps and 79.08 ps) and ``cur_tready`` 138.13 ps (150.11 ps and 137.19 ps). Three are above release 1.0. ``cur_tready`` stays 12 ps below it, because its worst path is the core reset itself through four stages of the reset tree to the gate beside its west-edge pin (reset register clock at 260.6 ps, port at 635.9 ps in a timing session of this layout at SS), which the framing logic does not touch.

The routed utilization rose by 0.4 points, from the 630 spares (82.0 um2) and the cells of the new synthesis. The hand-off constraints count the ``clk_core`` budgets from ``u_decision.weight_y[36]``, which lies 0.68 ps from the mean arrival at SS and at FF, and the ``clk_fabric`` budgets from ``u_regs.frame_width[5]``, 0.13 ps from the mean. Sign-off counts from the register nearest each corner's mean, so the two sets of budgets differ by those offsets at most.

As before, the command's DRC deck ran on its own sample of windows, the SRAM figures rest on typical-only views and are estimates, and the dynamic drop was not analysed.
