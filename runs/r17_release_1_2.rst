r17: release 1.2
================

The release run took a fresh clone of ``74a43ca`` with an empty build folder and ran ``make signoff SIGNOFF_FLAGS=--release`` at 8 threads, then ``make views VIEW_RUN=r17`` and ``make picture`` on the same build, 45 minutes in all (a CI run of the same commit shared the machine for the first 13). ``make signoff`` built the layout from synthesis and ran the sign-off command on ``signoff/shiojiri_me.toml`` with its release bars, under which nothing may be open, comparing the run's figures with ``runs/signoff.csv`` from r16. The verdict was SIGNOFF PASS, and the project's own checks passed on the same layout. Its final DEF and netlist are byte for byte those of r16.

A first release run, on ``587a235`` with the same layout, also gave SIGNOFF PASS, but its clone lay where the sign-off command finds no locked limits, so ``lock`` was not applicable and the limits file went uncompared. The run was repeated in a clone beside them, and this record is of the repeat, in which ``lock`` passed.

The command's report::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 81 s
    PASS  structure    7 of 7 items passed, 97 s
    PASS  design       14 of 14 items passed, 106 s
    PASS  equiv        6 of 6 items passed, 234 s
    PASS  placement    4 of 4 items passed, 502 s
    PASS  grid         7 of 7 items passed, 509 s
    PASS  crossings    6 of 6 items passed, 509 s
    PASS  coverage     3 of 3 items passed, 533 s
    PASS  lvs          7 of 7 items passed, 571 s
    PASS  bench        16 of 16 items passed, 575 s
    PASS  parasitics   3 of 3 items passed, 717 s
    PASS  electrical   13 of 13 items passed, 717 s
    PASS  slack        42 of 42 items passed, 720 s
    PASS  corners      11 of 11 items passed, 720 s
    PASS  rtl          7 of 7 items passed, 747 s
    PASS  macros       15 of 15 items passed, 946 s
    PASS  gatesim      24 of 24 items passed, 1097 s
    PASS  power        4 of 4 items passed, 1560 s
    PASS  routing      6 of 6 items passed, 1783 s
    PASS  ir           2 of 2 items passed, 1934 s
    PASS  exceptions   3 of 3 items passed, 1971 s
    PASS  constrained  19 of 19 items passed, 1972 s
    PASS  clocks       16 of 16 items passed, 1972 s
    PASS  sdc          23 of 23 items passed, 1973 s
    PASS  drc          3 of 3 items passed, 2245 s
    PASS  mutants      2 of 2 items passed, 2272 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_cycles_per_block=122.93 synth_cells=51491 die_area_um2=45884 core_area_um2=43944 cell_area_um2=9363.6 wire_length_um=5.3782e+05 power_mw=96.029 period_ns=0.893 setup_slack_ns=0.053129 hold_slack_ns=0.017567 timed_endpoints=36430 exceptions=14 excepted_endpoints=360 max_delays_ns=0.893
    SIGNOFF PASS shiojiri_me: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks::

    insertion delay of clk_core at the slow corner: max 283.4 ps, min 131.5 ps, mean 265.6 ps, limit 350 ps (pass)
            SRAM clock pins 168.8 to 200.8 ps
    vt mix: RVT 60.5%, LVT 24.5%, SLVT 15.0% of 64,084 standard cells, 630 of them spares (pass)
            without the spares RVT 60.1%, LVT 24.8%, SLVT 15.1%
    scan shift: 8260 scan flops in the netlist besides 90 spares, 8260 on the chains; 8 chains passed, 0 failed
    port buffers: FAIL ahb_hwdata[2]: first cell hold12175 lies 63.24 um from the pin (the planted fault, as it must)

``make views`` wrote the views stamped with commit ``74a43ca979ee`` and run r17 and read them back: the abstract, both timing models, the stand-alone SDC and the four-state reset check on the final netlist passed (5 passed, 0 failed), and each check failed on its planted fault. The hand-off constraints count the port budgets from ``u_decision.weight_y[36]`` (``clk_core``, 0.68 ps from the mean arrival at SS and at FF) and ``u_regs.frame_width[5]`` (``clk_fabric``, 0.13 ps).

Pins and outline against release 1.1
------------------------------------

The abstract of release 1.2 was read back against the final DEF of release 1.1 (``scripts/view_check.py lef`` with release 1.1's DEF of r14): the size is the die's and all 631 pins lie on the same layer at the same place (``abstract: pass``). The abstract equals release 1.1's abstract line for line, apart from the comment that stamps its commit and run. The die, the rows and the ten macro places and orientations of the final DEF equal those of release 1.1's final DEF. The PINS section differs only in the status, which is FIXED for every pin now.

Against release 1.1
-------------------

The figures equal those of r16, whose record gives the comparison with release 1.1 (r14). In short: setup +40.75 ps to +53.13 ps, hold +13.34 ps to +17.57 ps, power 96.48 mW to 96.03 mW, static drop 2.69% and 2.61% to 2.69% and 2.62%, utilization routed 52.1% to 52.5%, insertion delay 299.1 ps to 283.4 ps, RVT share 56.7% to 60.5% (60.1% without spares), and 630 spare cells (82.0 um2) where release 1.1 had none.

As before, the command's DRC deck ran on its own sample of windows, the SRAM figures rest on typical-only views and are estimates, and the dynamic drop was not analysed.
