r13: sign-off of release 1.1 from a clean checkout
==================================================

A fresh clone of ``7b4d445`` with an empty build folder ran ``make signoff``. The first attempt passed ``--release --record`` together, which the sign-off command refuses: it gave SIGNOFF ERROR ("CI and releases compare figures with the record; write it in a run of your own") after the build, which took 11 minutes 50 seconds for the database of release 1.0 and the ECO on it. ``make signoff SIGNOFF_FLAGS=--record`` then ran on the same build at 8 threads, in 45 minutes. The verdict was SIGNOFF PASS on the ECO's configuration, with the ``[frozen]`` table and every goal met, and the project's own checks passed on the same layout. ``runs/signoff.csv`` holds the figures that this run recorded.

The final DEF of the ECO equals that of the development build of r12, apart from its header, and the final DEF of release 1.0 in this build equals that of the development checkout byte for byte.

The command's report::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 129 s
    PASS  design       14 of 14 items passed, 145 s
    PASS  structure    7 of 7 items passed, 165 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        16 of 16 items passed, 267 s
    PASS  coverage     3 of 3 items passed, 380 s
    PASS  equiv        6 of 6 items passed, 500 s
    PASS  placement    4 of 4 items passed, 530 s
    PASS  grid         7 of 7 items passed, 559 s
    PASS  crossings    6 of 6 items passed, 634 s
    PASS  frozen       7 of 7 items passed, 661 s
    PASS  electrical   13 of 13 items passed, 835 s
    PASS  parasitics   3 of 3 items passed, 837 s
    PASS  slack        42 of 42 items passed, 846 s
    PASS  corners      11 of 11 items passed, 857 s
    PASS  lvs          7 of 7 items passed, 962 s
    PASS  rtl          7 of 7 items passed, 1181 s
    PASS  power        4 of 4 items passed, 1273 s
    PASS  routing      6 of 6 items passed, 1567 s
    PASS  macros       15 of 15 items passed, 1580 s
    PASS  ir           2 of 2 items passed, 1722 s
    PASS  gatesim      24 of 24 items passed, 1862 s
    PASS  exceptions   3 of 3 items passed, 2380 s
    PASS  clocks       16 of 16 items passed, 2380 s
    PASS  constrained  19 of 19 items passed, 2380 s
    PASS  sdc          23 of 23 items passed, 2382 s
    PASS  mutants      2 of 2 items passed, 2654 s
    PASS  drc          3 of 3 items passed, 2663 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS shiojiri_me: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: bench_cycles_per_block=122.93 synth_cells=50583 die_area_um2=45884 core_area_um2=43944
      cell_area_um2=9218 wire_length_um=5.4004e+05 power_mw=96.478 period_ns=0.893 setup_slack_ns=0.040752
      hold_slack_ns=0.013339 timed_endpoints=36516 exceptions=14 excepted_endpoints=360 max_delays_ns=0.893

The project's own checks on the ECO's layout::

    insertion delay of clk_core at the slow corner: max 299.1 ps, min 131.6 ps, mean 263.2 ps, limit 350 ps
    vt mix: RVT 56.7%, LVT 26.7%, SLVT 16.6% of 62,164 standard cells
    scan_shift_tb: 8 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - figure
     - r11 (release 1.0)
     - r13 (release 1.1)
   * - setup slack, SS
     - +40.73 ps
     - +40.75 ps
   * - hold slack, FF
     - +13.93 ps
     - +13.34 ps
   * - power at TT on the workload
     - 96.48 mW
     - 96.48 mW
   * - static drop, VDD and VSS
     - 2.69% and 2.61%
     - 2.69% and 2.61%
   * - mean clk_core arrival and skew at SS (sign-off)
     - 249.7 ps, 85.0 ps
     - 249.8 ps, 99.1 ps
   * - clk_core insertion delay (own check)
     - 296.5 ps
     - 299.1 ps
   * - timed and excepted endpoints
     - 36,492 and 352
     - 36,516 and 360
   * - ECO size
     - 
     - 46 cells added, 7 removed, 0 resized, 0 moved, 98 nets rerouted

The worst setup and hold paths of the whole design are those of release 1.0. The worst paths through the new logic, timed by the flow on the final layout with its SPEF:

.. list-table::
   :header-rows: 1

   * - endpoint
     - setup at SS, from
     - hold at FF, from
   * - ``u_window.ref_framing``
     - +35.5 ps, ``ref_tlast``
     - +42.5 ps, the core reset
   * - ``u_current.cur_framing``
     - +98.0 ps, ``cur_tlast``
     - +40.1 ps, the core reset
   * - ``u_config_sync.status_held[18]``, ``[19]``
     - +562.0 ps, the framing flag
     - +48.4 ps, the framing flag
   * - ``u_config_sync.status_image[18]``, ``[19]``
     - +483.0 ps, ``status_held`` (crossing, bounded by its maximum delay)
     - +109.8 ps, ``ahb_hresetn``
   * - ``ahb_hrdata[3]``, ``[4]``
     - +681.3 ps, the register index
     - +150.6 ps, the register index

The tightest is ``ref_tlast`` into ``ref_framing``: the ``ref_tlast`` pin lies at x = 56 um on the north edge, where the pin placer of release 1.0 put it while nothing read it, 177 um west of the gate that accepts reference beats (``_067769_`` at x = 233 um). Skew at SS rose from 85.0 ps to 99.1 ps, and the insertion delay to 299.1 ps, because the new ``status_held`` registers sit behind the status clock gate at the end of the tree. Both stay within their limits. The mutant survivors are ``config_sync.sv`` line 134 (``status_start``) and ``current_store.sv`` line 166 (the ``cmd_slot`` load), both of release 1.0 logic and argued in r04.
