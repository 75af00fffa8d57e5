r14: release 1.1
================

The release run took a fresh clone of ``366eec9`` with an empty build folder and ran ``make signoff SIGNOFF_FLAGS=--release`` at 8 threads, then ``make views VIEW_RUN=r14`` and ``make picture`` on the same build, 65 minutes in all (a CI run shared the machine for the first 22). ``make signoff`` rebuilt the database of release 1.0 and the ECO on it and ran the sign-off command on the ECO's configuration with its release bars, under which nothing may be open, comparing the run's figures with ``runs/signoff.csv`` from r13. The verdict was SIGNOFF PASS, and the project's own checks passed on the same layout.

The command's report::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 166 s
    PASS  size         2 of 2 items passed, 169 s
    PASS  structure    7 of 7 items passed, 213 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        16 of 16 items passed, 306 s
    PASS  coverage     3 of 3 items passed, 416 s
    PASS  equiv        6 of 6 items passed, 552 s
    PASS  placement    4 of 4 items passed, 597 s
    PASS  grid         7 of 7 items passed, 671 s
    PASS  crossings    6 of 6 items passed, 703 s
    PASS  frozen       7 of 7 items passed, 797 s
    PASS  parasitics   3 of 3 items passed, 971 s
    PASS  electrical   13 of 13 items passed, 971 s
    PASS  slack        42 of 42 items passed, 984 s
    PASS  corners      11 of 11 items passed, 992 s
    PASS  macros       15 of 15 items passed, 1048 s
    PASS  lvs          7 of 7 items passed, 1135 s
    PASS  power        4 of 4 items passed, 1345 s
    PASS  rtl          7 of 7 items passed, 1369 s
    PASS  routing      6 of 6 items passed, 1828 s
    PASS  gatesim      24 of 24 items passed, 2032 s
    PASS  ir           2 of 2 items passed, 2391 s
    PASS  constrained  19 of 19 items passed, 2648 s
    PASS  exceptions   3 of 3 items passed, 2648 s
    PASS  clocks       16 of 16 items passed, 2648 s
    PASS  sdc          23 of 23 items passed, 2649 s
    PASS  drc          3 of 3 items passed, 2841 s
    PASS  mutants      2 of 2 items passed, 2863 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_cycles_per_block=122.93 synth_cells=50583 die_area_um2=45884 core_area_um2=43944
      cell_area_um2=9218 wire_length_um=5.4004e+05 power_mw=96.478 period_ns=0.893 setup_slack_ns=0.040752
      hold_slack_ns=0.013339 timed_endpoints=36516 exceptions=14 excepted_endpoints=360 max_delays_ns=0.893
    SIGNOFF PASS shiojiri_me: 30 passed; not applicable: antenna, rebuilt, levels, faults

The project's own checks::

    insertion delay of clk_core at the slow corner: max 299.1 ps, limit 350 ps (pass)
    vt mix: RVT 56.7%, LVT 26.7%, SLVT 16.6% of 62,164 standard cells (pass)
    scan shift: 8 chains passed, 0 failed

``make views`` wrote the views stamped with commit ``366eec978a52`` and run r14, and read them back: the abstract, both timing models, the stand-alone SDC and the four-state reset check on the final netlist passed, and each check failed on its planted fault. Every port of both models agrees with the block within 2.36 ps at SS and 1.97 ps at FF, the same read-back files as on the development build of r12. Release 1.0 had missed this on ``ahb_hwdata[3]``.

The ``[frozen]`` figures: 46 cells added, 7 removed, 0 resized, 0 moved, 98 nets rerouted, against the goals of 50, 7, 0, 0 and 110. Against r11, setup went from +40.73 to +40.75 ps, hold from +13.93 to +13.34 ps, power stayed at 96.48 mW and the static drop at 2.69% on VDD and 2.61% on VSS. r13 gives the worst paths through the new logic.

As in release 1.0, the command's DRC deck ran on 100 of the 496 windows, its own sample, the SRAM figures rest on typical-only views and are estimates, and the dynamic drop was not analysed.
