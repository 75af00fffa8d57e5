r40: crossing receivers after their own reset
=============================================

The receiving side of each four-phase handshake in ``config_sync``, the image towards ``clk_core`` and the status towards ``clk_fabric``, took a request level that it found high when its own reset ended. That request had been raised before the end of the reset, or by a sender that had not been reset yet, so the data behind it was stale or random. It showed in four ways at the ports:

- After a core reset the engine took the image copied when the reset began, because the fabric side saw ``configured`` fall and started a transfer at once, and ``take`` was not held off by ``core_reset``. A write made during the reset only went in the next transfer, after the engine had already started a frame on the old image (``enable`` or ``FRAME_SIZE`` of before the reset).
- After ``ahb_hresetn`` alone the fabric side took the status held when the reset began, 750 ns old.
- At power-up with ``clk_fabric`` starting after the engine left reset, the engine took the unreset holding register, a random image, and could start a frame of random size.
- At power-up with ``clk_core`` starting late, ``STATUS`` showed the unreset status register.

Fix
---

Each receiver now takes a request only once it has seen the request low since its own reset ended (``armed``, ``status_armed``), and until then acknowledges it without taking. The sender then sends again with data copied after the reset. The carrying term of ``STATUS.pending`` clears when a handshake has returned low while the engine holds an image, so ``pending`` stays high over a discarded transfer until the next one delivers the write. ``core_reset`` is an ordinary register whose power-up value holds until the first ``clk_core`` edge, so the engine's ``acknowledge``, ``image_valid`` and status request also take ``released``, which ``rst_core_n`` clears without a clock. The specification, section "Clocks, resets and modes", gives the rule and the bounds below.

Tests
-----

The top-level testbench is locked, so the new cases are in the fabric unit test (``make fabric-test``, ``make fabric-test-verilator``), each run with the plain synchronizer and with every crossing as late as its bound:

- ``CONTROL`` = 0x2 and, separately, ``FRAME_SIZE`` 5 x 3 to 4 x 2, written while ``rst_core_n`` is low with no transfer in flight, at ten phases. Every image that the engine holds after the release must contain the write, and ``pending`` must read 1 during the reset.
- ``STATUS`` read in every cycle after a 300-cycle ``ahb_hresetn`` while frames complete every 56 cycles and every cycle: zero until a status arrives, and then never older than the bound.
- Power-up with ``clk_fabric`` or ``clk_core`` starting 25 to 400 ns after the other domain has left reset, from a random state of every register that no reset reaches before the first edges (seeds 1 to 4), and from a chosen state with the engine's reset register at 0 before the first edge.
- A core reset as the request falls and a fabric reset as the engine leaves its reset, each over ten ``clk_core`` phases, which exercise the hold-offs.

The monitors that every request is taken by the other side allow only a request that rose before the receiver's reset last ended, and a new monitor fails any request answered by an acknowledge captured before it rose. A monitor holds ``pending`` to 21 ``clk_fabric`` cycles from the last write or engine reset, and the ``STATUS`` check holds its age to 13 cycles.

Against the RTL before the fix (``1719405``) the final testbench fails, with the same counts in both simulators:

.. list-table::
   :header-rows: 1

   * - run
     - before the fix
     - after
   * - unit tests, plain synchronizer
     - 1299 passed, 17 failed: ``engine holds image 40071dc001001815, expected 40071dc001001816`` (4) and ``... expected 40071dc001001011`` (4); ``STATUS 00020006 was last presented 728031 ps earlier`` and 15 more like it
     - 1316 passed, 0 failed
   * - unit tests, late synchronizer
     - 1297 passed, 19 failed, the same kinds
     - 1316 passed, 0 failed
   * - ``clk_fabric`` late, seeds 1 to 4
     - seeds 1, 2, 3 fail: ``engine image 0a25d3ee3b597382 was never in the register file``, ``STATUS 00bc0006 shows frames or busy``
     - 165 passed each
   * - ``clk_core`` late, seeds 1 to 4
     - seeds 2 and 3 fail: ``STATUS 35590002 was never presented by the engine``
     - 491, 341, 289, 327 passed
   * - ``clk_core`` late, engine running before its reset
     - 481 passed, 10 failed: ``acknowledge, image_valid and status request 000 before the first clk_core edge, 111 after``
     - 491 passed

The bench's new monitors and checks were each seen to fail: with the bounds cut to 14 and 10 cycles, ``STATUS.pending high 37500 ps after the last write or engine reset`` and ``STATUS ... was last presented`` fire, and copies of the fixed RTL with ``armed`` or ``status_armed`` never set fire the narrowed monitors 1819 and 778 times.

Bounds
------

The interface description gave the status lag as 11 ``clk_fabric`` cycles. With every crossing as late as its bound, the first run of the new ``STATUS`` check read values up to 27.9 ns old in steady state, before and after the fix, so that figure was too small. Derived from the crossing as built (specification, section "Clocks, resets and modes"), the lag is at most 41.1 ns, 17 cycles, when a synchronizer stage resolves late, and 13 cycles without, which the simulation holds. ``STATUS.pending`` falls within 25 cycles of the last write, 19 without a late stage. The longest ``pending`` in the unit tests is 37.5 ns with the plain synchronizer and 40.0 ns with the late one.

Review
------

The change was reviewed once by reading and by simulating the crossing alone outside the project's benches, with random power-up states and synchronizers that resolve late near an edge. It found no deadlock and no case in which ``pending`` reads 0 for a write that the engine does not hold, and it measured ``pending`` at 16 ``clk_fabric`` cycles at most at 893 ps and the status lag at 27.53 ns at most. Its findings are in the design review under release 3.1:

- With ``clk_core`` stopped on the edge at which the request has reached the engine, a one-cycle ``ahb_hresetn``, a write, and ``clk_core`` starting again within 800 ps of the holding register's reload, the engine takes the holding register while it changes, and its acknowledge answers the new request, so ``pending`` falls with a mixed image held. The fault is older than this change, and this release does not mend it. The interface description now requires ``rst_core_n`` before ``clk_core`` starts again whenever ``ahb_hresetn`` was asserted while it was stopped. The fabric unit test runs that procedure at 15 phases around the reload and passes. ``make fabric-test-stopped-clock`` runs the case without ``rst_core_n`` in both synchronizer models, outside CI, and fails on the crossing-bound monitor, ``engine took the holding register 2 ps after it was loaded`` and four more, up to 782 ps. In simulation the 63 bits change on one edge, so the image itself comes out whole and only the monitor shows the fault.
- A request raised within a cycle before ``core_reset`` falls is taken, and holds every write made before its copy.
- The power-up protection needs both resets low from the start, which the interface description now says.
- The 11-cycle lag had no room for a late stage, as the bounds above show.

Mutants
-------

The sign-off command's mutant check on the fixed RTL (``shiojiri_me_1250``, ``--only lock,design,bench,coverage,mutants``) drew a new sample, since the RTL changed, and passed with 30 of 30 and 16 of 20 in control. Four control mutants survived the locked testbench::

    survivor 92 (control): rtl/config_sync.sv:120: u_reset_sync.u_synchronizer.released stuck at 1 in 'request_synced & released'
    survivor 95 (control): rtl/config_sync.sv:65: u_config_sync.holdoff[1] stuck at 0
    survivor 98 (control): rtl/config_sync.sv:66: bit 1 of the value after 'holdoff <= 2'd3;' stuck at 0 in 'if (!ahb_hresetn) begin'
    survivor 109 (control): rtl/current_store.sv:185: u_sequencer.cmd_valid inverted as the condition of 'if (cmd_valid) begin'

Copies of ``config_sync`` with the first three made by hand also passed every run of the fabric unit test as it then stood, except that the second failed one check with the late synchronizer. The directed cases above were added for them, and each now fails in both synchronizer models and both simulators: the first on ``acknowledge, image_valid and status request 000 before the first clk_core edge, 100 after`` in the run with the engine running before its reset, the hold-off mutants on ``request answered 2500 ps after it rose, by an acknowledge captured before`` (12 and 4 times with the plain synchronizer) and ``request answered before the engine took it`` (162 and 27 times with the late one). The locked testbench cannot reach power-up or these phases, so the command's survivors stand, and the fabric unit test is the test that catches them. The fourth is release 1.3's survivor in the current store, which changes no output for the reason in run record r04.
