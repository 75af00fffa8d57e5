Releases
========

Release 1.0
-----------

Release 1.0 is commit ``0d89cce``. Run r11 built it in a clean checkout with an empty build folder: ``make signoff`` with ``--release`` passed to the sign-off command gave SIGNOFF PASS, the project's own checks passed on the same layout, and ``make views`` wrote the hand-off views and read them back, with one listed miss on the timing model (``signoff/pending``). The figures equal those of r10, the sign-off of ``0046f2b``, whose layout is the same.

It is the first release. Since the first whole sign-off, at ``e260935`` (r06), these changed:

- The RTL lost its x sources in the equivalence reference (a lambda table read past its end, x defaults of four registers), so the equivalence job runs with ``golden_x: free`` (r09).
- Decap cells are placed after the clock tree in the SAD array, the decision unit and beside the clock tree's cells (r08).
- The scan_en tree is repaired with its case analysis lifted, and every scan chain ends on a register with a synchronous reset, so ``scan_out`` is known after a reset.
- The bench answers the mutant survivors that had no test and runs a 480 x 3 frame, and ``make long-run`` runs a 480 x 35 frame against the model (r04, r07). The specification's step lengths and 8K frame time follow the measured runs.
- The hand-off views carry their commit and run, the SDC stands alone, and ``make views`` reads every view back. The integration notes give the chip's figures.
- The specification's limits carry the frozen outline as a goal on the die area, and the specification has a power section that says what the static drop covers.
