Releases
========

Each release is rebuilt and signed off from its own commit, in a clean checkout with an empty build folder. Since release 2.0 the locked files also hold the testbench, its list of open items and the limits of the 1.25 GHz grade, so the sign-off command's ``lock`` item fails in a checkout of releases 1.0 to 1.3, which compared the lock of their time. Since release 3.0 the lock also holds the limits of the portrait derivative's two levels, so the ``lock`` item fails in a checkout of releases 1.0 to 2.1 as well. Since release 3.1 it holds the limits of the compact level too, which a checkout of releases 1.0 to 3.0 lacks, so the ``lock`` item fails there. Every other check of those releases is unchanged.

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - command
     - layout signed off
   * - 3.1
     - ``4efc9a5``
     - ``make signoff SIGNOFF_FLAGS=--release`` then ``make views``
     - ``build/flow/final`` on ``signoff/shiojiri_me_1250.toml`` and ``signoff/shiojiri_me.toml``, ``build/portrait/final`` on ``signoff/shiojiri_me_portrait_1250.toml`` and ``signoff/shiojiri_me_portrait.toml``
   * - 3.0
     - ``6b5d114``
     - ``make signoff SIGNOFF_FLAGS=--release`` then ``make views``
     - ``build/flow/final`` on ``signoff/shiojiri_me_1250.toml`` and ``signoff/shiojiri_me.toml``, ``build/portrait/final`` on ``signoff/shiojiri_me_portrait_1250.toml`` and ``signoff/shiojiri_me_portrait.toml``
   * - 2.1
     - ``419a84b``
     - ``make signoff SIGNOFF_FLAGS=--release`` then ``make views``
     - ``build/flow/final``, on ``signoff/shiojiri_me_1250.toml`` and ``signoff/shiojiri_me.toml``
   * - 2.0
     - ``506ef1c``
     - ``make signoff SIGNOFF_FLAGS=--release`` then ``make views``
     - ``build/flow/final``, on ``signoff/shiojiri_me_1250.toml`` and ``signoff/shiojiri_me.toml``
   * - 1.3
     - ``b69be32``
     - ``make signoff SIGNOFF_FLAGS=--release`` then ``make views``
     - ``build/eco/final``, the metal-only ECO on release 1.2, on ``signoff/shiojiri_me_eco.toml``
   * - 1.2
     - ``74a43ca``
     - ``make signoff SIGNOFF_FLAGS=--release`` then ``make views``
     - ``build/flow/final``, on ``signoff/shiojiri_me.toml``
   * - 1.1
     - ``366eec9``
     - ``make signoff SIGNOFF_FLAGS=--release`` then ``make views``
     - ``build/eco/final``, the ECO on release 1.0, on ``signoff/shiojiri_me_eco.toml``
   * - 1.0
     - ``0d89cce``
     - ``make signoff SIGNOFF_FLAGS=--release`` then ``make views``
     - ``build/flow/final``, on ``signoff/shiojiri_me.toml``

Release 3.1
-----------

Release 3.1 is commit ``4efc9a5``. Run r42 built it in a clean checkout with an empty build folder: ``make signoff`` with ``--release`` passed to the sign-off command gave SIGNOFF PASS on all four configurations, the project's own checks passed on both layouts, and ``make views`` wrote the hand-off views of both layouts and read every one of them back. Run r41 signed off the same layouts and recorded their figures.

Release 3.1 mends the configuration and status crossing of release 3.0 and implements both layouts again from synthesis, with the function, ports, outlines, macro places, pins and spare clusters of release 3.0:

- Each receiver of the two handshakes takes a request only once it has seen the request low since its own reset ended, and acknowledges one found high before then without taking it, so the engine's first image after a core reset holds every write made before or during the reset, what ``STATUS`` shows after ``ahb_hresetn`` is never older than the status lag, and neither side takes the other's random state at power-up (run r40). ``STATUS.pending`` stays high over a discarded transfer. The interface description gives the bound of ``pending``, 25 ``clk_fabric`` cycles, and the status lag, 17 cycles, which was given as 11, and the specification derives both.
- The fabric unit test covers writes during a core reset, ``STATUS`` after a long ``ahb_hresetn``, power-up with either clock starting late, and the hold-offs, and ``make fabric-test-stopped-clock`` runs, outside CI, the case that the design does not meet while ``clk_core`` is stopped.
- Both layouts come out of the flow scripts of release 3.0 unchanged, so the landscape is no longer release 2.1's layout and ``make landscape-unchanged`` is gone. The ECO stage in ``eco/`` is no longer part of the build or CI. It runs as written from the Makefile of ``6b5d114``.
- ``signoff/`` holds the locked limits of the compact level, which no configuration of this release includes.

Release 3.0
-----------

Release 3.0 is commit ``6b5d114``. Run r39 built it in a clean checkout with an empty build folder: ``make signoff`` with ``--release`` passed to the sign-off command gave SIGNOFF PASS on all four configurations, the project's own checks passed on both layouts, the landscape's final DEF and netlist equalled release 2.1's, and ``make views`` wrote the hand-off views of both layouts and read every one of them back. Run r38 signed off the same portrait layout and recorded its figures.

Release 3.0 adds a portrait derivative of the block, ``shiojiri_me_portrait``, beside the landscape block of release 2.1, which it keeps as it is. Both layouts are built from one synthesized netlist of release 2.1's RTL, so the function, the ports, the locked testbench, the scan flops and the clock gates are shared, and only the layout differs:

- The landscape layout comes out of the shared scripts with a final DEF and netlist equal to release 2.1's byte for byte. ``make landscape-unchanged`` checks both against release 2.1's checksums.
- The derivative stands in an upright outline of the same area, 152.55 by 300.78 um, with the window banks in two facing pairs at the west and east edges, the current-block RAMs in two columns of two, pins placed from a table generated from its pin plan, and a clock tree of eight taps with a copy of a clock gate in each tap's part that holds its registers (runs r34 to r36). ``make`` with ``OUTLINE=portrait`` builds it in ``build/portrait``.
- Four sign-off levels, each with locked limits of its own, equal in every target at each grade: ``shiojiri_me_1250`` and ``shiojiri_me`` for the landscape, ``shiojiri_me_portrait_1250`` and ``shiojiri_me_portrait`` for the derivative. Each configuration carries its grade's power goal of release 2.1, 85 mW at 1.25 GHz and 76 mW at 1.12 GHz.
- ``make signoff`` builds both layouts, signs off all four levels and runs the project's own checks on each layout, and then checks that the landscape is unchanged. ``make views`` writes the views of both layouts, into ``build/flow/views`` and ``build/portrait/views``, and reads each set back.
- The insertion-delay check reads each ``clk_core`` sink at the later of the flow's extraction and sign-off's (run r33).
- CI also places the derivative at 800 ps with its constraint and supply checks, runs its floorplan check with planted faults, proves its placed netlist equal to the RTL and runs the early sign-off of both its levels.

Release 2.1
-----------

Release 2.1 is commit ``419a84b``. Run r32 built it in a clean checkout with an empty build folder: ``make signoff`` with ``--release`` passed to the sign-off command gave SIGNOFF PASS on ``signoff/shiojiri_me_1250.toml`` (``clk_core`` at 800 ps) and on ``signoff/shiojiri_me.toml`` (893 ps) for the same layout, with each grade's power goal met, the project's own checks passed on that layout, and ``make views`` wrote the hand-off views and read every one of them back. Run r30 signed off the same layout at both grades and recorded its figures, and run r31 built the commit that recorded them, ``1876415``, with the same verdicts and the same layout.

Release 2.1 reduces the power at 1.25 GHz with the function, outline, pins, macro places, abstract and spare cells of release 2.0, which it can replace at either clock. The workload takes 77.38 mW at 1.25 GHz and 69.46 mW at 1.12 GHz, against 107.25 and 96.21 mW:

- Each of the 14 SRAM clock pins has a clock gate of its own in its wrapper, enabled by the net that drives the macro's enable pin and opened by ``scan_en`` in shift. The gates of each kind of macro on each side are clocked from one buffer among them, driven a tree level ahead of the taps (run r28).
- The twelve register banks on the free-running clocks that load in fewer than half the workload's cycles have clock gates of their own. Each such bank loads unconditionally on its gated clock, and a bank that resets takes ``core_reset`` into its gate's enable (run r27). The stream-hold test in CI holds the current and co-located streams at frame starts and in mid-frame.
- Hold repair may use the library's hold cells and pads only the ends that miss its margin, setup repair on global routes keeps each cell's flavor, and the clock-tree stage estimates the shift mode's wires, so the layout routes 3,626 hold buffers against 6,775 (run r29).
- ``make signoff`` also runs the reset-path check, which times the path from ``rst_core_n`` through the synchronizers' clears to the four handshake ports at SS and FF on the final layout's extracted wires. The timing models carry those arcs, and the views' read-back holds them, and every port budget, to the block's own timing.
- Each grade's sign-off configuration holds its workload power to a goal, 85 mW at 1.25 GHz and 76 mW at 1.12 GHz.

Release 2.0
-----------

Release 2.0 is commit ``506ef1c``. Run r25 built it in a clean checkout with an empty build folder: ``make signoff`` with ``--release`` passed to the sign-off command gave SIGNOFF PASS on ``signoff/shiojiri_me_1250.toml`` (``clk_core`` at 800 ps) and on ``signoff/shiojiri_me.toml`` (893 ps) for the same layout, the project's own checks passed on that layout, and ``make views`` wrote the hand-off views and read every one of them back. Runs r23 and r24 signed off the same layout at each grade and recorded its figures.

Release 2.0 is the 1.25 GHz speed grade of the engine, with the function of release 1.3, implemented again from synthesis in the outline, macro places, pins and spare clusters of releases 1.2 and 1.3, so that its abstract equals release 1.3's and it can replace release 1.3 at either clock:

- ``rtl/``, the testbench, ``design.json`` and the bench's run list take release 1.3's two patches unchanged, and the RTL equals the patched copy that release 1.3 signed off. The patches, the mapping table and the ECO's configuration are retired. The ECO stage stays and runs only while ``eco/`` holds a patch.
- The testbench is locked as release 1.3's patched bench, and ``tb/pending`` is the list of open items, which is empty of project rows at the release.
- ``signoff/shiojiri_me_1250.toml`` and ``signoff/shiojiri_me.toml`` share ``signoff/implementation.toml``. The functional constraints take ``clk_core``'s period from the speed grade, and ``make views`` writes the stand-alone constraints of both modes for each grade.
- ``ref_tready``, ``col_ready``, ``cur_tready`` and ``res_valid`` fall as soon as ``rst_core_n`` falls, gated by the reset synchronizer ``u_reset_sync`` and a second one, ``u_north_reset``, beside the north pins, so no transfer is taken at an edge while ``rst_core_n`` is low. The interface description gives the rule.
- The four current-block RAMs have M5 straps of their own, which bring the static drop at 1.25 GHz from 3.00% to 2.28%.
- After the clock tree, a leaf whose registers on port paths come more than 30 ps ahead of the mean arrival gets one buffer, to hold sign-off's port skew within 5% of the shorter period.
- The Vt-mix script takes spares by state, as the other checks do.

Release 1.3
-----------

Release 1.3 is commit ``b69be32``. Run r19 built it in a clean checkout with an empty build folder: ``make signoff`` rebuilt the routed database of release 1.2 from its sources, made the change on it in metal alone and, with ``--release`` passed to the sign-off command, gave SIGNOFF PASS on ``signoff/shiojiri_me_eco.toml``. The project's own checks passed on the same layout, and ``make views`` wrote the hand-off views and read every one of them back. Run r18 signed off the same layout and recorded its figures and the change.

Release 1.3 gives the stage that takes the results the framing state in result bit 39, which release 1.2 kept reserved at 0: the OR of ``STATUS.ref_framing`` and ``STATUS.cur_framing`` when the result entered the result buffer, stored with the result. The interface description gives the rule at the ports. ``STATUS`` and every other bit stay as in release 1.2.

The change is an ECO in metal alone on the routed database of release 1.2, so the RTL, testbench, model and flow of release 1.2 stand unchanged and ``make final`` still builds release 1.2:

- ``eco/framing_result_rtl.patch`` and ``eco/framing_result_bench.patch`` hold the RTL and testbench changes, which make applies to a copy in ``build/eco/source``. The bit is stored as ``head[55]`` and ``tail[55]``, so that no register of release 1.2 is renamed.
- The netlist step takes the changed port ``res_data[39]`` and the two new registers from an equivalence comparison of the two synthesized netlists, and synthesizes the cone's gates again onto the spare kinds alone.
- The layout step (``ECO_LAYOUT = metal``) maps the gates and registers onto seven spares by the committed table ``eco/spare_map.tsv``, rewires them, clocks and scans each new flop beside its neighbouring ``head`` or ``tail`` bit, and routes only the 20 changed nets, around every other wire held fixed. No cell is added, removed, moved or resized, and the fill stays.
- The flow's spare checks go by state: a used spare flop counts as a register, held to a clock and to a chain.
- Its sign-off configuration, ``signoff/shiojiri_me_eco.toml``, includes the specification's limits, the ``[frozen]`` table with its start at the routed release 1.2 and ``base_layers`` kept, and goals of 0 cells added, removed, moved and resized and at most 20 nets rerouted.

Release 1.2
-----------

Release 1.2 is commit ``74a43ca``. Run r17 built it in a clean checkout with an empty build folder: ``make signoff`` with ``--release`` passed to the sign-off command gave SIGNOFF PASS on ``signoff/shiojiri_me.toml``, the project's own checks passed on the same layout, and ``make views`` wrote the hand-off views and read every one of them back. Run r16 signed off the same layout and recorded its figures.

Release 1.2 has the function of release 1.1 and is implemented again from synthesis, so that spare cells can stand in the base layers for a later fix in metal alone:

- ``rtl/`` and the testbench take the two framing patches of release 1.1 unchanged, and equal the patched copy that release 1.1 signed off. The patches and the ECO's configuration are retired. The ECO stage stays and runs only while ``eco/`` holds a patch.
- The outline, the rows, the macro places and every pin are those of release 1.1. The pins are placed and fixed from ``flow/pins.tsv``, which ``make pin-table`` generates from release 1.1's final layout, and the abstract of release 1.2 equals release 1.1's.
- Every read input has a port buffer beside its pin, and the first cell behind every input pin lies within 40 um of it, as release 1.1's ECO had made it for six inputs.
- 630 spare cells in 45 clusters, with their own tie cells, are placed after the scan stitch. The integration notes list them.
- The framing flags take the core reset from the reset tree like every other register, which gives ``res_valid``, ``ref_tready`` and ``col_ready`` back the setup slack that release 1.1 had lost. ``cur_tready``, whose worst path is the reset tree itself, stays near its release 1.1 slack (integration notes, section "Timing models").
- Sign-off, views and picture take the flow's own final layout, and the sign-off configuration no longer allows ``ref_tlast`` and ``cur_tlast`` unread.

Release 1.1
-----------

Release 1.1 is commit ``366eec9``. Run r14 built it in a clean checkout with an empty build folder: ``make signoff`` rebuilt the database of release 1.0 and the ECO on it, and with ``--release`` passed to the sign-off command gave SIGNOFF PASS on the ECO's configuration. The project's own checks passed on the same layout, and ``make views`` wrote the hand-off views and read every one of them back. Run r13 signed off the same layout and recorded its figures.

Release 1.1 adds a check of the stream framing. The engine compares ``ref_tlast`` and ``cur_tlast`` with its own beat count and sets ``STATUS.ref_framing`` (bit 3) or ``STATUS.cur_framing`` (bit 4) on a mismatch, until the next core reset. It still takes every beat by its own count. With correct framing every port behaves as in release 1.0.

The change is an ECO on the routed database of release 1.0, so the RTL, testbench, model and flow of release 1.0 stand unchanged and ``make final`` still builds release 1.0:

- ``eco/framing_rtl.patch`` and ``eco/framing_bench.patch`` hold the RTL and testbench changes, which make applies to a copy in ``build/eco/source``.
- The netlist step takes the changed ports and registers from an equivalence comparison of the two synthesized netlists and brings in their cones, 6 registers and 16 gates, with copies of 3 drivers that repair had replaced. Seven cells of release 1.0 that nothing reads any more are removed.
- The layout step places the new cells in free sites with every cell of release 1.0 locked, gives the newly read ``ref_tlast`` and ``cur_tlast`` port buffers, puts a buffer beside the pins of the six inputs whose port wires ran over 40 um, clocks and scans each new register beside the nearest register of its own clock, routes the touched nets, and repairs the ECO's own nets on extracted wires.
- Its sign-off configuration, ``signoff/shiojiri_me_eco.toml``, includes the specification's limits, the ``[frozen]`` table with its start at the routed release 1.0, and goals on the ECO's size.

The pin buffers also close the one open item of release 1.0: every timing model now reads back within 2.4 ps of the block, and its row in ``signoff/pending`` is removed. Runs r12 to r14 record the ECO and its sign-off.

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
