r11: release 1.0
================

The release run took a fresh clone of ``0d89cce`` with an empty build folder and ran ``make signoff SIGNOFF_FLAGS=--release`` at 8 threads, then ``make views VIEW_RUN=r11`` and ``make picture`` on the same build, 58 minutes in all. The sign-off command applied its release bars, under which nothing may be open, and compared the run's figures with ``runs/signoff.csv`` from r10. The verdict was SIGNOFF PASS. The final DEF and netlist are byte for byte those of r10, so every figure of r10 holds for the release.

The command's report::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 81 s
    PASS  size         2 of 2 items passed, 81 s
    PASS  structure    7 of 7 items passed, 95 s
    PASS  bench        16 of 16 items passed, 213 s
    PASS  crossings    6 of 6 items passed, 239 s
    PASS  coverage     3 of 3 items passed, 269 s
    PASS  equiv        6 of 6 items passed, 386 s
    PASS  placement    4 of 4 items passed, 405 s
    PASS  grid         7 of 7 items passed, 594 s
    PASS  lvs          7 of 7 items passed, 687 s
    PASS  electrical   13 of 13 items passed, 801 s
    PASS  parasitics   3 of 3 items passed, 806 s
    PASS  slack        42 of 42 items passed, 812 s
    PASS  corners      11 of 11 items passed, 816 s
    PASS  rtl          7 of 7 items passed, 922 s
    PASS  power        4 of 4 items passed, 1169 s
    PASS  routing      6 of 6 items passed, 1483 s
    PASS  macros       15 of 15 items passed, 1499 s
    PASS  ir           2 of 2 items passed, 1779 s
    PASS  gatesim      24 of 24 items passed, 1965 s
    PASS  exceptions   3 of 3 items passed, 2211 s
    PASS  constrained  19 of 19 items passed, 2211 s
    PASS  clocks       16 of 16 items passed, 2211 s
    PASS  sdc          23 of 23 items passed, 2213 s
    PASS  drc          3 of 3 items passed, 2625 s
    PASS  mutants      2 of 2 items passed, 2635 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    N/A   frozen, antenna, rebuilt, levels, faults
    figures: bench_cycles_per_block=122.93 synth_cells=50564 die_area_um2=45884 core_area_um2=43944
      cell_area_um2=9212.9 wire_length_um=5.3803e+05 power_mw=96.48 period_ns=0.893 setup_slack_ns=0.04073
      hold_slack_ns=0.01393 timed_endpoints=36492 ...
    SIGNOFF PASS shiojiri_me: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks on the same layout::

    latency: max 296.5 ps, min 131.6 ps, mean 263.1 ps, limit 350 ps
    insertion delay: pass
      RVT     35190   56.6%
      LVT     16593   26.7%
      SLVT    10342   16.6%
    vt mix: pass
    scan_shift_tb: 8 passed, 0 failed
    scan shift: pass

``make views`` wrote GDS, the abstract LEF, the Liberty models at SS and FF, the netlist, SPEF and the SDC of both modes, each stamped ``commit 0d89cce9983d, run r11``, with their checksums in ``MANIFEST``. Its read-back passed four of five checks: the abstract against the final DEF, the fast model against the block, the reset check on the final netlist (3152 passed, 0 failed) and the planted faults, each of which failed its check. The slow model missed on one port, as in r10::

    FAIL setup slack of ahb_hwdata[3]: 977.90 ps in the block, 972.56 ps in the model; the input's driver takes
    5.10 ps longer into the model's lumped pin capacitance than into the block's port wire, and the rest differs
    by 0.24 ps, so the model is pessimistic here and the chip needs no margin

That miss stands in ``signoff/pending`` under a key of the project's own, which the release bars left alone. The DRC deck ran on 100 of the 496 windows, its own sample, at the release too. The netlist's behavior is covered by the command's gate-level simulation (``gatesim``), which was not repeated by the project.
