r39: release 3.0
================

Commit ``6b5d114`` was built in a clean clone with an empty build folder under ``/var/cache`` at 8 threads with ``make signoff SIGNOFF_FLAGS=--release`` and then ``make views VIEW_RUN=r39``. The commits after ``f1706df`` up to it change only the specification and run records, so the release commit carries release 3.0's documents. The sign-off part, both layouts included, took 88 minutes. The flow built both layouts from one synthesis to GDS, the sign-off command ran whole on each layout's two configurations, and the project's own checks followed on each layout::

    SIGNOFF PASS shiojiri_me_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS shiojiri_me: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    insertion delay: pass          (landscape, 316.4 ps by the later of both extractions, 302.7 ps by the flow's)
    reset path: pass
    vt mix: pass                   (RVT 55.5%, LVT 30.3%, SLVT 14.2%)
    scan shift: pass               (scan_shift_tb: 8 passed, 0 failed)
    port buffers: FAIL ahb_hwdata[2]: first cell input7833 lies 62.59 um from the pin, over the limit of 40 um
    SIGNOFF PASS shiojiri_me_portrait_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS shiojiri_me_portrait: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    insertion delay: pass          (portrait, 310.4 ps by the later of both extractions, 306.7 ps by the flow's)
    reset path: pass
    vt mix: pass                   (RVT 58.6%, LVT 29.8%, SLVT 11.7%)
    scan shift: pass               (scan_shift_tb: 8 passed, 0 failed)
    port buffers: FAIL ahb_hwdata[2]: first cell hold11887 lies 62.69 um from the pin, over the limit of 40 um
    build/flow/final/shiojiri_me.def: OK
    build/flow/final/shiojiri_me.v: OK

The port-buffer lines are the check on its planted fault, which must fail on each layout. The last two lines are ``make landscape-unchanged``: the landscape's final DEF and netlist equal release 2.1's. ``record`` passed at all four levels, so every figure lies within the table in ``signoff.csv`` that r30 (landscape) and r38 (portrait) wrote, and the figures of the README are those of the release. The portrait's final DEF has the same sha256 (``687cc9b46170421f9012...``) as the development build that r37 and r38 used.

``make views VIEW_RUN=r39`` wrote both layouts' views stamped with ``6b5d114`` and run r39 and read each set back::

    views: every read-back check fails on its planted fault, as it must
    views: 5 passed, 0 failed          (landscape)
    views: every read-back check fails on its planted fault, as it must
    views: 5 passed, 0 failed          (portrait)

Release 2.1's views were rebuilt beside it in a clean clone of ``419a84b`` (``make views VIEW_RUN=r32``, 6 threads), which also read back 5 of 5. The landscape views of release 3.0 equal them with the stamp lines left out (LEF, both Liberty models, netlist, SPEF and the four SDC files), and the GDS files differ only in the library header's date, since the layout comparison of the two found them identical.

A first release run of ``f1706df`` in an earlier session gave the same verdicts, but its records were lost with that machine, so this run is the release run.

CI was not run on ``6b5d114`` or later commits. Its last run, in a clean clone of ``f1706df``, passed 24 of 24 steps in 11.8 minutes, and the commits after it change only documents and run records.
