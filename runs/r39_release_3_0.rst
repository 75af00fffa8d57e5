r39: release run of 3.0, cut off before its end
================================================

Commit ``6b5d114`` was built in a clean clone with an empty build folder under ``/var/cache`` at 8 threads with ``make signoff SIGNOFF_FLAGS=--release``, to be followed by ``make views VIEW_RUN=r39``. The commits after ``f1706df`` change only the specification and run records, so this commit carries release 3.0's documents with the layout scripts of ``f1706df``. The run started at 14:15 and had not ended when the working session had to stop, so release 3.0 is not yet named and this record gives only what had finished.

Finished before the stop::

    SIGNOFF PASS shiojiri_me_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS shiojiri_me: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    insertion delay: pass          (landscape, 316.4 ps by the later of both extractions, 302.7 ps by the flow's)
    reset path: pass
    vt mix: pass                   (RVT 55.5%, LVT 30.3%, SLVT 14.2%)
    scan shift: pass               (scan_shift_tb: 8 passed, 0 failed)
    port buffers: FAIL ahb_hwdata[2]: first cell input7833 lies 62.59 um from the pin, over the limit of 40 um
    SIGNOFF PASS shiojiri_me_portrait_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The port-buffer line is the check on its planted fault, which must fail. ``record`` passed at each finished level, so every figure lies within the table in ``signoff.csv`` that r30 (landscape) and r38 (portrait) wrote.

Not reached: the sign-off of ``shiojiri_me_portrait`` at 893 ps, the own checks on the portrait layout, ``make landscape-unchanged`` and ``make views`` of both layouts.

Release 2.1's views were rebuilt beside it in a clean clone of ``419a84b`` (``make views VIEW_RUN=r32``, 6 threads) as the reference for the landscape views of release 3.0, and read back::

    views: every read-back check fails on its planted fault, as it must
    views: 5 passed, 0 failed

Their comparison with release 3.0's landscape views, stamps aside, was not made, since the release run did not reach its views.
