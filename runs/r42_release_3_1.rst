r42: release 3.1
================

Commit ``4efc9a5`` was built in a clean clone with an empty build folder under ``/var/cache`` at 8 threads with ``make signoff SIGNOFF_FLAGS=--release`` and then ``make views VIEW_RUN=r42``. The flow built both layouts from one synthesis to GDS, the sign-off command ran whole on each layout's two configurations, and the project's own checks followed on each layout. The sign-off part took 91 minutes and the views 1.3 minutes::

    SIGNOFF PASS shiojiri_me_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS shiojiri_me: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    insertion delay: pass          (landscape, 303.4 ps by the later of both extractions)
    reset path: pass
    vt mix: pass                   (RVT 56.7%, LVT 28.1%, SLVT 15.3%)
    scan shift: pass               (scan_shift_tb: 8 passed, 0 failed)
    port buffers: FAIL ahb_hwdata[2]: first cell input9651 lies 62.59 um from the pin, over the limit of 40 um
    SIGNOFF PASS shiojiri_me_portrait_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS shiojiri_me_portrait: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    insertion delay: pass          (portrait, 311.7 ps by the later of both extractions)
    reset path: pass
    vt mix: pass                   (RVT 51.1%, LVT 31.9%, SLVT 17.0%)
    scan shift: pass               (scan_shift_tb: 8 passed, 0 failed)
    port buffers: FAIL ahb_hwdata[2]: first cell input8830 lies 62.37 um from the pin, over the limit of 40 um
    views: every read-back check fails on its planted fault, as it must
    views: 5 passed, 0 failed          (landscape)
    views: every read-back check fails on its planted fault, as it must
    views: 5 passed, 0 failed          (portrait)

The port-buffer lines are the check on its planted fault, which must fail on each layout. ``record`` passed at all four levels, so every figure lies within the table in ``signoff.csv`` that r41 wrote, and the figures of the README are those of the release. Both final DEFs and netlists have the same sha256 as the development build of r41. The views equal r41's with the stamp lines left out (LEF, both Liberty models, netlist, SPEF and the functional SDC of the 1.25 GHz grade of each layout), and the GDS files, whose bytes differ in the library header's date, compare identical by layout comparison.

CI (``.ci/run`` with an empty environment) passed 24 of 24 steps in 13.0 minutes in a clean clone of ``97c977f``. The commits after it up to ``4efc9a5`` change only documents and run records.
