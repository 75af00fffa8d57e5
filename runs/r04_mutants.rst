r04: mutant survivors
=====================

The sign-off command draws 30 mutants over all modules and 20 more in control logic. The first draw (seed 1) at ``POSITIONS`` = 9 left seven survivors, and a second draw (seed 2) at 15 first failed the overall bar at 24 of 30. Every survivor that changes a port was answered with a test, and the design was not changed.

.. list-table::
   :header-rows: 1

   * - draw
     - state
     - overall
     - control
   * - seed 1
     - first bench
     - 27 of 30
     - 16 of 20
   * - seed 1
     - answered
     - 29 of 30
     - 19 of 20
   * - seed 2
     - first bench
     - 24 of 30
     - 18 of 20
   * - seed 2
     - answered
     - 28 of 30
     - 18 of 20

The tests added: a 4 by 4 frame, in which an upper block's top-right neighbor is the lower block of the step before (``test=small``), a block whose top neighbor alone sets its early-stop threshold in bit 4 (``test=natural``), eight core resets each followed by a short fabric reset 0.6 to 3.4 ns later (``test=fabric_reset``), current and co-located streams held back while the reference stream must stall (``test=wide``), the rate of the first three groups (``test=workload``), AHB-Lite write data valid only late in the data phase (``test=config``), a sink check that every result follows its co-located pair and its last current row, and a flat frame at LAMBDA 1 in which costs tie with low bits set (``test=saturate``).

Survivors that remain:

- ``config_sync.sv``, ``~status_acknowledge_synced`` stuck at 1 (seed 1). At the specified periods the status acknowledge has always fallen before the 13-cycle hold-off allows a new request, at most 9.3 ns after the request fell against 10.7 ns, so the removed term is true whenever it matters. A side-by-side simulation of the mutant and the design over all twelve runs shows no difference at the ports.
- ``current_store.sv``, the load condition of ``cmd_slot`` inverted (seed 1). The register is read only two cycles after a command, and the command fields cannot change in the cycle after a command, because ``prepare`` is never high two cycles running. The side-by-side simulation shows no difference.
- ``blocks_left`` bit 14 stuck (seed 2) matters only in frames of more than 16,383 blocks, which take about 1.8 ms of simulation, beyond the bench's 40-second budget.
- ``stage1_active`` reset to 1 (seed 2) changes ``res_data`` only while ``res_valid`` is low, which the interface leaves undefined.
- ``slots_running`` stuck at 1 in the prepare step (seed 2) needs a step that ends exactly at slot phase 8. No run reached it, and a sweep of sink hold lengths was not tried.
- One unrolled voting term in ``candidate.sv`` (seed 2) was not analysed. The side-by-side simulation shows no port difference over the bench.
