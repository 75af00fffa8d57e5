r04: mutant survivors
=====================

The sign-off command draws 30 mutants over all modules and 20 more in control logic, at ``POSITIONS`` = 15. The default draw, which CI runs, is seed 0. Seeds 1 and 2 are further draws for review. All three were drawn again after the last RTL edits (the request terms of ``config_sync``, ``block_present`` in the sequencer and the lambda table of the decision unit), first with the bench as it stood and then with the bench of this record. The design was not changed.

.. list-table::
   :header-rows: 1

   * - draw
     - bench
     - overall
     - control
   * - default (seed 0)
     - before (3dd9b15)
     - 29 of 30
     - 19 of 20
   * - default (seed 0)
     - after (fe0f937)
     - 29 of 30
     - 19 of 20
   * - seed 1
     - before (3dd9b15)
     - 29 of 30
     - 20 of 20
   * - seed 1
     - after (fe0f937)
     - 30 of 30
     - 20 of 20
   * - seed 2
     - before (3dd9b15)
     - 28 of 30
     - 17 of 20
   * - seed 2
     - after (fe0f937)
     - 30 of 30
     - 19 of 20

Tests added
-----------

Five survivors that change a port now fail a run. The votes, stripes and slots cases run in ``test=frames``, which plays the folders edges, saturate, votes, stripes and slots back to back, and the phantom and large cases run in ``test=core_reset`` after the reset case.

.. list-table::
   :header-rows: 1

   * - mutant
     - case
     - failing line
   * - seed 2, 98: ``slots_running`` stuck at 1 in ``slots_running & (phase == 4'd8)`` (sequencer)
     - slots: two 10 by 4 frames with a vector of its own for every block, and a sink that takes each result only after 150 cycles plus its index in the frame
     - ``result 30 of frame 9 (block 6, 2) does not match``, expected mv (-19, -17) cost 90 clusters 7, received mv (-32, 15) cost 8126 clusters 8
   * - seed 2, 18: ``vote_leading[i] && rank[i] == 3'(k)`` stuck at 1 (candidate)
     - votes: an 8 by 4 frame with four blocks at (0, 0) behind six candidates
     - ``result 7 of frame 7 (block 2, 1) does not match``, expected mv (0, 0) cost 60 clusters 7, received mv (48, 9) cost 8914 clusters 8
   * - seed 2, 94: ``stage1_active`` reset to 1 (sad)
     - phantom: a 6 by 4 frame at LAMBDA 0 whose first block is noise and whose other blocks are exact copies, restarted after 36 core resets of 8 to 23 cycles
     - ``result 0 of frame 2 (block 0, 0) does not match``, expected mv (9, 10) cost 16443 clusters 4, received mv (1, 0) cost 9960 clusters 3
   * - seed 2, 7: ``blocks_left`` bit 14 stuck at 0 in the decrement (current_store)
     - large: the first 600 blocks of a 480 by 35 frame, abandoned with a core reset
     - ``BENCH FAIL watchdog: no stream handshake for 20000 clk_core cycles``, with 416 of the frame's results taken
   * - seed 1, 4: ``cost[i] < cost[j]`` stuck at 1 in the cluster winner (decision)
     - stripes: a 6 by 4 frame on a picture that is constant along (-1, 2), at LAMBDA 0
     - ``result 0 of frame 8 (block 0, 0) does not match``, expected mv (48, 4) cost 0, received mv (47, 4) cost 0

The prepare term matters only in the cycle after a step that ends exactly at slot phase 8, when ``phase`` stays at 8 while ``slots_running`` is low. The mutant then starts a cluster for the upper block before its candidates are built, on the candidate list of the step before, and skips the block's own first candidate. A step normally ends at phase 0, right after its last block finishes, so only a step held back by the result buffer or by a dry stream can end at phase 8. With two results a step, each held four cycles longer than the step before, step ends move four cycles a step and reach every phase within nine steps. A block then loses a cluster only where its first candidate differs from the one of the block before, which the scattered vectors of the slots frames make likely. An earlier version on 8 by 4 frames reached phase 8 only before steps without an upper block and before upper blocks at the right edge, where the first candidate and the one before were clipped to nearly the same vector, and it passed on the mutant.

The unrolled term is the one for ``i`` = 5 and ``k`` = 5. Stuck at 1, it ORs the clipped accelerated predictor into the sixth candidate. Nothing changes with seven candidates, where the accelerated predictor holds rank 5 itself, or with fewer than six. In the votes frame a marked block has co-located and accelerated predictors that agree on a far vector (two votes), four distinct neighbor predictors, and the zero predictor in sixth place. The block lies at (0, 0) in a rough picture, so only the sixth cluster finds it.

The winner compare is the one of position (-1, 1) against the earlier position (0, -1). Stuck at 1, both win when they tie at the lowest cost, and the winner's offset and cost are ORed. Both offsets lie on the line along (-1, 2), so in the stripes picture a cluster centered one row below the true vector finds two exact matches there. The co-located vectors point at that center.

With ``stage1_active`` reset to 1, the SAD array runs one pass of nine row pairs after every core reset on the data that its registers still hold, and raises ``sad_valid`` once. ``stage1_count`` has no reset and counts on through the reset, so the pass ends up to about 20 cycles after ``rst_core_n`` rises, depending on the reset's length. The decision unit takes it as a cluster of the block named by the last command before the reset. If the first step has not started yet, the step start clears the block's state and only ``res_data`` differs while ``res_valid`` is low. If the image request is already waiting when the reset ends, the first step starts about 17 cycles after ``rst_core_n`` rises, and a later pass sets the first block's running best to the cost of the stale data, which no real cluster of a poorly matching block beats. The sweep therefore resets the core just after clusters with exact matches, at 36 combinations of length and start, and restarts on a first block of pure noise. In the failing round the leftover pass arrived one cycle after the first step had started.

``blocks_left`` is loaded with the frame's block count and counts down at each block's last row, and the current store stops taking rows when it reaches 1. With bit 14 of the decrement's operand stuck at 0, a frame of 16,384 blocks or more loses 16,384 at the first block, so a 480 by 35 frame (16,800 blocks) stops after 416. The whole frame takes 2.2 million cycles, too long for the bench, so the large case lists only its first 600 blocks and 160 groups of row pair 0. Their results come from a 480 by 4 frame of the same content, because rows 0 and 1 have the same search range and row pair 0 the same groups at every height from 4 rows on, which the generator checks. The run checks the 598 results that leave before the listed items run out, clears enable and abandons the frame with a core reset.

Earlier answers stay in the bench: the 4 by 4 frame (``test=small``), the early-stop threshold set by the top neighbor alone (``test=natural``), the fabric resets after core resets (``test=fabric_reset``), the held streams (``test=wide``), the rate of the first three groups (``test=workload``), late AHB-Lite write data (``test=config``), the sink check that every result follows its co-located pair and its last current row, and the flat frames with cost ties (saturate, now in ``test=frames``).

Survivors
---------

- Default draw, 10: ``~status_acknowledge_synced`` stuck at 1 in ``status_start`` (``config_sync``). No output changes at the specified clock periods. The term is false only while the synchronized status acknowledge is high. The request falls on a ``clk_core`` edge, by the handshake or by a core reset, and the same edge sets the hold-off to 12, so the next ``status_start`` is decided on the acknowledge registered 12 cycles later, 10.7 ns after the fall. The fabric side registers the low request in the first stage at its next edge, passes it through the second stage one edge later, and clears the acknowledge on the third edge, at most 7.5 ns after the fall. Two more ``clk_core`` edges bring the low acknowledge to the core side, at most 9.3 ns after the fall. A fabric reset only clears the acknowledge sooner. The removed term is therefore always true when it is read, as long as three ``clk_fabric`` periods and two ``clk_core`` periods stay under twelve ``clk_core`` periods, that is for ``clk_fabric`` periods below 2.98 ns. The command cannot use the clock ratio and leaves it undecided.
- Default draw, 111: the load condition of ``cmd_slot`` inverted (``current_store``). No output changes. ``cmd_slot`` is read only when ``cmd_delay[1]`` is high, two cycles after a cycle ``t`` with ``cmd_valid``, and the design reads ``cmd_block`` of cycle ``t`` there. The mutant loads in every cycle without ``cmd_valid`` and reads ``cmd_block`` of cycle ``t+1``. ``cmd_valid`` is high in ``t+1`` only after ``prepare`` in ``t``, and ``prepare`` is never high in two cycles running: after a prepare, ``slots_running`` is high and ``phase`` is 0, or a step advance in the same cycle sets ``build_wait`` to 4 and clears ``slots_running``, and either blocks both terms of ``prepare`` for the next cycle. So the mutant loads in ``t+1``. ``cmd_block`` is ``cmd_current_slot``, which changes only on ``prepare``, so the value of ``t+1`` is the value of ``t``.
- Seed 2, 101: ``~status_acknowledge_synced`` inverted in the hold term of ``status_request`` (``config_sync``). The status request becomes a one-cycle pulse that repeats every second cycle until the acknowledge returns, and the held status is renewed with each pulse. ``STATUS`` then follows the engine more closely than before. The RTL has no metastability, so every value that the fabric side takes is one that the engine held, and the interface gives only an upper bound on the lag (11 ``clk_fabric`` cycles). No test written from the interface can tell the mutant from the design.
