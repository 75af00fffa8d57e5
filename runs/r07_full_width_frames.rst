r07: full-width frames
======================

The engine is built for frames of 480 by 270 blocks, but the largest frame of the bench had 72 blocks, so the window's slot ring, the above-row vector store and the row-pair refill had never run at the width they are sized for, and the 8K frame time in the specification rested on arithmetic alone. Two runs now take frames at the full 8K width against the reference model, every block at the 12-cluster limit and early stop off. Both use the workload's ramp picture. The ramp wraps every 256 pixels, and a block whose path to its true vector would cross a wrap takes the next farthest vector that still needs all 12 clusters, so no block ends its refinement early.

.. list-table::
   :header-rows: 1

   * - run
     - frame
     - where
     - run time
     - ``cycles_per_block``
     - row pair of 480 steps
   * - ``test=full_width``
     - 480 by 3 blocks (7680 by 48 pixels), 1,440 blocks
     - bench, in CI
     - 3.6 to 6.1 s in Verilator, as sign-off builds the bench; 9.8 to 12.1 s in the simulator on one thread
     - 119.87
     - 115,071 cycles
   * - ``make long-run``
     - 480 by 35 blocks (7680 by 560 pixels), 16,800 blocks
     - outside CI, stimulus and expected results written into ``build/long_run`` at run time
     - 253 to 293 s to generate, 64 to 103 s to simulate (the simulator on one thread, beside other jobs); 47 s in Verilator
     - 131.28
     - 118,929 cycles for the first, 126,720 for row pairs 1 to 14

Both frames have an odd row count, so each ends with a row pair that holds only its upper row. Its steps hold one block each and take 222.04 cycles on average. The figure covers the row pairs with both rows, each from its first result to the first result of the next row pair, so it includes the wait at every row-pair change. The bench checks it against 144 cycles a block, and every such row pair against 288 cycles a step.

In the 480 by 3 frame every group holds all 48 rows of the frame, 24 beats a step, so the refill never sets the pace and a step takes 240 cycles on average. In the long run the groups of row pairs 1 to 15 hold 96 rows, 48 beats a step, as in all but the first and last row pairs of an 8K frame. Such a row pair takes 126,720 cycles, exactly 264 cycles a step, or 132.0 cycles a block. The first row pair, with 64-row groups, takes 118,929 cycles. Row pair 15 takes 126,672 cycles, because the groups of row pair 16 hold only 80 rows, and row pair 16 takes 122,784 cycles with its own 80-row groups.

The long run failed its first time, on the bench as it stood just before commit 948dbc6::

    full width: 17 row pairs of two rows, 118929 to 126720 cycles each, 2142465 in all
    full width: longest step 297 cycles, longest first step of a row pair 429 cycles
    FIGURE cycles_per_block 131.28
    BENCH FAIL a step took 297 cycles, over the specification's worst step of 265

All 16,800 results matched the model. The check came from the specification's throughput section, which spread the 48 beats of refill evenly over the steps and gave 265 cycles as the worst step. A group of 96 beats is needed every second step, so single steps vary about their average of 264 cycles, and the frame arithmetic, which used 265 for every step, still holds. The RTL was not changed. The specification now gives the average, the longest step measured, and an 8K frame time derived from the measured row pairs: 133 row pairs of 126,720 cycles and two of about 118,929 (the first and the last, whose groups hold 64 rows), about 17.1 million cycles against 18.67 million at 60 frames a second. The former bound was 17.2 million. The bench now checks the row pairs instead of single steps and prints the longest step. The long run then passed at 948dbc6, b20da56 and fe0f937, with the same figures.

The long run also reaches the ``blocks_left`` survivor of the seed 2 draw (see r04), which matters only past 16,383 blocks. Built with the sign-off command's mutated RTL and run with that mutant on, it fails after 416 blocks::

    BENCH FAIL watchdog: no stream handshake for 20000 clk_core cycles; reference beats 6976 of 391680,
    current rows 6656 of 268800, co-located 674 of 16800, results 416 of 16800

Because the long run is outside the bench, the mutant is now also caught in ``test=core_reset``, which starts a 480 by 35 frame, checks its first 598 results and abandons it with a core reset (see r04).

To make room for ``test=full_width`` in the twelve runs, the edges and saturate cases now run in one run, ``test=frames``, together with the new votes, stripes and slots cases of r04. Sign-off reports 11.8 s of processor time for the twelve runs together in Verilator on the loaded machine, 6.1 s of them in ``test=full_width`` and 2.8 s in ``test=core_reset`` (7.3 s and 4.4 s before the large case was added, with less load).

CI's sign-off step, ``signoff run signoff/shiojiri_me.toml --only lock,design,bench,coverage,mutants``, was timed on the final bench with ``-j 4`` instead of CI's ``-j 8``, on a machine busy with two other jobs. It took 7 min 49 s at fe0f937, with the bench, coverage and mutant checks running side by side. Two earlier measurements, at 948dbc6 and b20da56, took 6 min 52 s and 6 min 23 s::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 11 s
    PASS  bench        16 of 16 items passed, 107 s
    PASS  coverage     3 of 3 items passed, 120 s
    PASS  mutants      2 of 2 items passed, 466 s

Not run: an 8K frame itself, the full-width frames on the netlist, at other ``POSITIONS`` values, with early stop, or with back-pressure and dry streams. The long run was run on the RTL only, and with one mutant.
