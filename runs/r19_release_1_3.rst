r19: release 1.3
================

The release run took a fresh clone of ``b69be32`` beside the project's other checkouts, with an empty build folder, and ran ``make signoff SIGNOFF_FLAGS=--release`` at 8 threads, then ``make views VIEW_RUN=r19`` and ``make eco-picture picture`` on the same build, 35 minutes in all (a CI run of the same commit shared the machine for the first 12). ``make signoff`` rebuilt the routed release 1.2 from its sources, made the metal-only change on it and ran the sign-off command on ``signoff/shiojiri_me_eco.toml`` with its release bars, under which nothing may be open, comparing the run's figures with ``runs/signoff.csv`` from r18. The verdict was SIGNOFF PASS, and the project's own checks passed on the same layout.

The start and the result, by SHA-256::

    f0aacff4d595855465b79bff2e29f6c0ffcec6a9cac8066fbe75f3c07c8cf951  build/flow/final/shiojiri_me.def   (release 1.2, as r17)
    eb6ac8b0b0daff63a8a4841e3ce8e275814d07d4c7e684670a41f7adefefb3f2  build/flow/final/shiojiri_me.v     (release 1.2, as r17)
    02ca4be7c4c0bac87ab8f16701270ba1e0488c2d3aada316ce5dc806e5b1baac  build/eco/final/shiojiri_me.def    (release 1.3, as r18)
    5a7210cb2db5d86d92061d6a0cec58407d8798713858c34e328b1100f4a7af43  build/eco/final/shiojiri_me.v      (release 1.3, as r18)

So the ``[frozen]`` start is release 1.2's layout byte for byte, and the final layout is r18's.

A first release run, on ``c9eeee8`` in the same way, also gave SIGNOFF PASS with 30 checks passed and the same final DEF, and its own checks and views passed. Its log showed that the synthesis of the cone onto the spare kinds wrote its log to ``/remap_log.txt``, outside the build folder, because the log's folder was set only for the script and not for make. ``b69be32`` mends that, and also gives the mapping its reach (a spare's cluster within 60 um of the cone's first cluster, with the stop by the gate's name that CI's ``eco-map-reach-bad`` shows); the committed table follows from the routed release under that reach. The run was repeated on ``b69be32``, and this record is of the repeat.

The command's report::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 74 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 97 s
    PASS  bench        16 of 16 items passed, 181 s
    PASS  design       14 of 14 items passed, 183 s
    PASS  equiv        6 of 6 items passed, 269 s
    PASS  placement    4 of 4 items passed, 279 s
    PASS  coverage     3 of 3 items passed, 280 s
    PASS  frozen       7 of 7 items passed, 335 s
    PASS  grid         7 of 7 items passed, 337 s
    PASS  crossings    6 of 6 items passed, 351 s
    PASS  parasitics   3 of 3 items passed, 419 s
    PASS  electrical   13 of 13 items passed, 420 s
    PASS  slack        42 of 42 items passed, 425 s
    PASS  corners      11 of 11 items passed, 435 s
    PASS  lvs          7 of 7 items passed, 511 s
    PASS  rtl          7 of 7 items passed, 743 s
    PASS  power        4 of 4 items passed, 946 s
    PASS  routing      6 of 6 items passed, 1052 s
    PASS  macros       15 of 15 items passed, 1147 s
    PASS  exceptions   3 of 3 items passed, 1300 s
    PASS  constrained  19 of 19 items passed, 1300 s
    PASS  clocks       16 of 16 items passed, 1300 s
    PASS  gatesim      24 of 24 items passed, 1301 s
    PASS  sdc          23 of 23 items passed, 1301 s
    PASS  ir           2 of 2 items passed, 1341 s
    PASS  drc          3 of 3 items passed, 1623 s
    PASS  mutants      2 of 2 items passed, 1644 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_cycles_per_block=122.93 synth_cells=51176 die_area_um2=45884 core_area_um2=43944 cell_area_um2=9363.6 wire_length_um=5.3817e+05 power_mw=96.03 period_ns=0.893 setup_slack_ns=0.053582 hold_slack_ns=0.017567 timed_endpoints=36440 exceptions=14 excepted_endpoints=360 max_delays_ns=0.893
    SIGNOFF PASS shiojiri_me: 30 passed; not applicable: antenna, rebuilt, levels, faults

``frozen`` kept ``ports``, ``pins``, ``pin_order``, ``outline``, ``base_layers`` and ``clock_tree`` with 0 changes, the two new sinks ``spare_c44_sdfh_1`` and ``spare_c44_sdfh_2`` excepted by name, and ``goals`` held 0 cells added, removed, moved and resized and 20 nets rerouted to their limits.

The project's own checks::

    insertion delay of clk_core at the slow corner: max 283.4 ps, min 131.5 ps, mean 265.7 ps, limit 350 ps (pass)
            SRAM clock pins 168.8 to 200.8 ps
    vt mix: RVT 60.5%, LVT 24.5%, SLVT 15.0% of 64,084 standard cells, 630 of them spares (pass)
            without the spares RVT 60.1%, LVT 24.8%, SLVT 15.1%
    scan shift: 8262 scan flops in the netlist, 2 of them used spares, besides 88 unused spares, 8262 on the chains
            8 passed, 0 failed, chain 6 at 1,159 flops
    port buffers: FAIL ahb_hwdata[2]: first cell hold12175 lies 63.24 um from the pin (the planted fault, as it must)

``make views`` wrote the views stamped with commit ``b69be324d292`` and run r19 from the ECO's final layout and read them back: the abstract, both timing models (1,210 slacks of 625 ports within 5 ps at each corner), the stand-alone SDC and the four-state reset check on the final netlist (3,152 passed) passed, 5 passed and 0 failed, and each check failed on its planted fault. The read-back tables equal r18's. The hand-off constraints count the port budgets from ``u_sad.gen_position[8].accumulator_sum[4]`` (``clk_core``, 0.68 ps from the mean arrival at SS and at FF) and ``u_regs.frame_width[5]`` (``clk_fabric``, 0.13 ps). ``make eco-picture picture`` wrote the three pictures equal, byte for byte, to those committed.

The figures equal those of r18, whose record gives the change and the comparison with release 1.2 (r17). As before, the command's DRC deck ran on its own sample of windows, the SRAM figures rest on typical-only views and are estimates, and the dynamic drop was not analysed.
