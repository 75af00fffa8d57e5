Design review
=============

The plan was reviewed before design work against the requirements and the plan alone, and again later on the same terms. The plan of release 3.0, the portrait derivative, was reviewed once by reading, against the requirements and the whole plan, with the macro and technology LEF files at hand. The crossing change of release 3.1 was reviewed once by reading against the requirements and the interface description and by simulating the crossing alone, with random power-up states and synchronizers that resolve late near an edge. Each fault below was shown with a concrete case, and the plan was corrected without easing a requirement. The last column names the test or run that covers it. Bench runs are named by their plusargs (``test=wide`` is ``+test=wide`` of the top-level testbench).

.. list-table::
   :header-rows: 1
   :widths: 30 8 30 32

   * - failing case
     - severity
     - fix
     - test or run
   * - A 1920-pixel frame (60 groups) with slot = group mod 8: the next row pair's groups 0 to 2 land on slots still read by the lower block at column 118.
     - critical
     - Slots are taken in delivery order, slot = (p*G + g) mod 8.
     - Bench ``test=wide`` (10 x 6 blocks, 5 groups, three row pairs) against the model. The model asserts that no group is read after its release.
   * - A still block in column 0 at P = 9 refines around (0, 0) and reads column -1, or repeats the clipped center until the cluster limit.
     - major
     - Every cluster center is clipped by the candidates' rule, and refinement ends when a cluster leaves the running best unchanged.
     - Bench ``test=frames`` (its ``edges`` case) against the model, with the sequencer's assertion that every cluster strip lies in the block's search range and the frame.
   * - At P = 5, 6, 11 and 12 the strip of 15 + ceil(P/3) pixels is one short of the cluster's columns.
     - major
     - Band of S = 3 columns up to P = 9 and 5 above, strips of 15 + S pixels, positions by distance then raster order.
     - The model's self-test of the position table for P = 5 to 15, and the pixel-path unit test (``make pixel-test``) at P = 5, 9, 11 and 15.
   * - A held word and a toggle cross the configuration. A reset of one domain alone resets its toggle, and two writes 2.5 ns apart change the word while the core samples it.
     - major
     - A whole image in a holding register, four-phase request and acknowledge, the core asks for an image after its own reset, and a fabric reset leaves the engine's image alone.
     - Bench ``test=config`` (back-to-back writes, a write during a frame), ``test=fabric_reset`` and ``test=core_reset``, and the fabric unit test (``make fabric-test``).
   * - The first AHB-Lite transfer after ``ahb_hresetn`` rises is lost behind a reset synchronizer.
     - major
     - The register file takes ``ahb_hresetn`` directly as a synchronous input.
     - Bench ``test=fabric_reset``: a write in the first cycle after the reset, read back.
   * - ``rst_core_n`` falls while a stream handshake is high, the sender sees a transfer, and the same edge resets the input register.
     - major
     - Every ready output and ``res_valid`` is held low by the core reset. From release 2.0 each is also gated by a reset synchronizer's output, so it falls with ``rst_core_n`` itself (release 2.0 finding on the ready gate below).
     - Bench ``test=core_reset``, with the assertion that no handshake completes during the reset and a beat offered in the first cycle after it, and from release 2.0 the reset-port unit test (``make reset-ports``).
   * - At 3 block columns the top-right neighbor is not final, and a frame 16 pixels high has no legal cluster center.
     - major
     - The smallest frame is 4 by 2 blocks, and the frame-size register clamps smaller values.
     - Bench ``test=small`` (a 4 x 2 frame, and register writes below the minimum read back clamped).
   * - The absolute difference, a 32-operand reduction and a carry-propagate add in one stage take 1.2 to 1.5 ns in RVT at the slow corner.
     - major
     - The reduction is split over two stages in carry-save form and resolved in the cost stage.
     - Placed timing at the slow corner, recorded in ``runs/`` with the worst ``u_sad`` paths.
   * - The step budget left out the 7-cycle drain and the single-beat refill writes, so the worst step is 265 cycles (274 at a row-pair change), not 256.
     - minor
     - The budget is corrected, and it still holds against 288. The full-width runs later showed single steps of up to 297 cycles where 96-row groups make the refill set the pace, and a row pair's first step of up to 429 cycles. Those steps average 264 cycles, so the budget is held over a row pair, not for every step, and the specification says so.
     - Bench ``test=workload``: ``FIGURE cycles_per_block`` with every block at the 12-cluster limit over three row pairs. Bench ``test=full_width`` (480 x 3 blocks) and the long run (``make long-run``, 480 x 35 blocks), each against the model, with the cycles of every row pair held to 144 a block.
   * - An RVT clock tree over the 296 um from the clock pin to the far corners reaches the 350 ps insertion cap.
     - minor
     - LVT clock buffers on a trunk and H-tree on M5 and above.
     - The insertion-delay script on the first clock-tree run.
   * - ``rst_core_n`` falls 200 ps before a clock edge. An asynchronously cleared ready falls inside the source's 320 ps input path, so the source counts a beat that the engine's registers then discard.
     - major
     - The synchronizer output is registered once more, and that register drives both the synchronous resets and the ready and valid gating, so both change on one clock edge. Release 2.0 gates the four outputs by the synchronizers' own outputs as well, because a transfer on the first edge after the assertion must not be taken. A source that samples ``ready`` as it falls may then count a beat that the engine drops, which the interface already covers: every stream neighbor drops held beats and partial frames while ``rst_core_n`` is low.
     - Fabric unit test (``make fabric-test``, reset asserted between edges), bench ``test=core_reset``, and from release 2.0 the reset-port unit test with the assertion at four phases of the cycle.
   * - A fabric-only reset during a configuration transfer returns the request to 0 (a new toggle) or changes the holding register while the core copies it.
     - major
     - Four-phase level handshake, the holding register outside the fabric reset, and no new transfer until the synchronized acknowledge is low.
     - Fabric unit test (``make fabric-test``, fabric reset in mid-transfer) and bench ``test=fabric_reset``.
   * - After a core-only reset, a beat held by a stream source is taken as the first beat of a new frame, and the streams never find a frame start again.
     - major
     - The interface requires every stream neighbor to drop held beats and partial frames during ``rst_core_n`` and to restart at a frame's first item.
     - Bench ``test=core_reset``: the sources restart at the next frame and its results match the model.
   * - A frame with an odd number of block rows (3840 x 2160 is 240 x 135 blocks) has no lower row in its last row pair, and the engine would wait for 240 blocks that never come.
     - major
     - The last row pair of an odd-height frame runs upper blocks only, with no current block, co-located pair or result for the missing row.
     - Bench ``test=odd_rows`` (7 x 5 blocks) against the model, followed by a second frame.
   * - Release 1.1 ECO: a patch that brings in only the fan-in cones of the changed registers leaves ``ahb_hrdata[4:3]``, which the register file drives from its read multiplexer and not from a register, on the release's logic, so ``STATUS`` bits 3 and 4 read 0.
     - major
     - The netlist step takes every port and register whose function changed from an equivalence comparison of the release's synthesized netlist with the patched one, and brings in the cone of each.
     - Sign-off ``equiv`` and ``rtl`` on the ECO's layout, CI's proof of the netlist step against the patched RTL, and the framing runs of the patched bench, which read bits 3 and 4.
   * - Release 1.1 ECO: ``ref_tlast`` and ``cur_tlast`` were unread in release 1.0 and have no port buffer, so the new gates would hang on the pins and the port would have no buffer.
     - major
     - The netlist step gives each newly read input a buffer beside its pin, as the flow gives every other port.
     - Sign-off ``electrical`` (every digital port has a buffer) on the ECO's layout.
   * - Release 1.1 ECO: new ``clk_core`` registers stitched onto the nearest chain by place alone can land on chain 7, which holds the ``clk_fabric`` registers, and shift on the wrong clock.
     - major
     - Each new register takes the clock net of the nearest release register on its own synthesized clock net, and goes into that register's chain just ahead of it. The chain report is traced from the layout, and each chain must keep one clock.
     - Scan shift simulation of all eight chains on the ECO's routed netlist, with the traced chain lengths.
   * - Release 1.1 ECO: size goals taken from the patch's synthesis alone (22 cells) are missed by the pin and port buffers, the copies of drivers that repair had replaced, and the rerouted nets, so the goals fail a correct ECO or are loosened after the fact.
     - minor
     - Each goal is set from the synthesis plus every part that the stage adds, each part stated, and checked against the first ECO run before it was committed.
     - The ``[frozen]`` figures and ``[[goal]]`` entries of the ECO's sign-off configuration.
   * - Release 1.1 ECO: the ECO's equivalence job needs the routed release database, which CI does not build, so no landing proves the ECO's logic.
     - major
     - CI applies the netlist step to the placed release netlist that it already builds and proves that netlist equal to the patched RTL.
     - CI step ``eco-equivalence`` of release 1.1, which CI runs whenever ``eco/`` holds a patch.
   * - Release 1.2: the pin placer puts each pin in its edge region after global placement. With ``ref_tlast`` and ``cur_tlast`` now driving port buffers and the spares shifting the placement, those pins and their neighbors take other slots, the chip's abstract changes, and no check of the release configuration notices.
     - critical
     - A pin table generated from the final DEF of release 1.1, with its generator committed beside it. Every pin is placed from it and fixed in the floorplan stage, before placement.
     - CI floorplan check, which holds every placed pin to the table and fails on a planted moved pin. The release record compares the abstract's pins and outline with release 1.1's.
   * - Release 1.2: the flow's check for unclocked registers fails on every spare flop whose clock is tied low, and a scan stitch that finds the spares collects them by their scan pins and stops on a flop with no clock.
     - major
     - Spares are created after the scan stitch. The flow's check leaves out the clock pins of unused spare flops, with the reason, and still fails on any other unclocked register. ``signoff run --early`` on the first placed database with spares decides whether tied spare clocks stand. From release 1.3 the check goes by state, not by the ``spare_`` name (finding on release 1.3 below).
     - CI flow check with its planted unclocked register, and the early sign-off of the first placed database with spares (run record r15).
   * - Release 1.2, for the next release: the ECO stage makes every change with new cells (one inverted select creates a new inverter beside an unused spare), and repair and filler removal add and move cells, so a fix in metal alone fails ``[frozen]`` ``base_layers``.
     - major
     - A metal-only mode of the stage, which maps the patch onto free spares near its loads, moves tie pins onto signal nets, keeps the fillers and adds no cell. It is asked for with the metal-only release and is not part of release 1.2.
     - Release 1.3's sign-off on ``signoff/shiojiri_me_eco.toml`` with ``[frozen]`` ``base_layers`` kept and the goals ``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized`` at 0 (run records r18 and r19).
   * - Release 1.2: the release configuration still allows ``ref_tlast`` and ``cur_tlast`` as unread inputs, so a netlist that lost the framing read still passes ``structure``.
     - minor
     - Both names are removed from the allowance.
     - Sign-off ``structure`` of the release run.
   * - Release 1.2: with the patches gone, ``make signoff`` would still run the ECO stage on the new routed database and sign off the ECO's configuration, whose ``[frozen]`` table names cells of release 1.0, and the views and picture would come from the ECO's layout.
     - minor
     - Sign-off, views and picture take the flow's final layout and ``signoff/shiojiri_me.toml``. The ECO's configuration is retired, and the ECO stage runs only while ``eco/`` holds a patch.
     - The clean-checkout release run of release 1.2 (run record r17).
   * - Release 1.3: the flag register rises on the edge after the wrong ``tlast`` is taken, so a result pushed on that edge carries 0, and up to two results waiting in the buffer leave with 0 however long the sink stalls. A bench that compares every taken word exactly with the model, which has no cycle timing, either fails the framing cases or has to mask bit 39.
     - major
     - The rule at the ports, in the interface's result word: results taken on or before the edge that takes the first wrong ``tlast`` carry 0, at most the next two may still carry 0, and from the first result with 1 every result carries 1 until the core reset. The bench checks bit 39 by this rule and every other bit exactly against the model.
     - The patched bench: ``test=stress`` and ``test=odd_rows`` put the wrong ``tlast`` of each stream in frame 1 while the last two results of frame 0 wait, ``test=core_reset`` drives a wrong ``tlast`` on the edge of a result push and resets with results waiting. ``make eco-bench-bad`` (in CI) plants bit 39 stuck at 0, taken from the flags at the port and stored from the flags' next state, and each fails its runs with the expected message.
   * - Release 1.3: the reserved bit lies between ``early`` (``head[35]``) and ``column`` (``head[36]``). A patch that inserts ``framing`` there renumbers ``head[36..54]`` and ``tail[36..54]``, and the netlist step, which pairs registers by name, sees 38 changed registers and 20 changed ports, far beyond the spares near the result buffer.
     - major
     - The bit is stored as ``head[55]`` and ``tail[55]`` and wired to ``res_data[39]``.
     - The ECO's comparison of the two synthesized netlists, which gives the one changed port ``res_data[39]`` and, register by register, the two new registers ``u_result.head[55]`` and ``u_result.tail[55]`` and no changed one; it fails on any changed register of the release (run record r18).
   * - Release 1.3: ``res_data[39]`` stays allowed as a constant output in the configuration copied from release 1.1's ECO; once the bit switches, the name matches nothing and ``structure`` fails. In release 1.2 the port buffer of ``res_data[39]`` reads a tie net shared with bits 59 to 63.
     - major
     - The ECO's configuration drops ``res_data[39]`` from the allowance. The port buffer of ``res_data[39]`` takes the new driver at its input, and the tie net stays for bits 59 to 63.
     - The ECO's sign-off, ``structure`` and ``electrical`` (run records r18 and r19).
   * - Release 1.3: ``tail[55]`` to ``head[55]`` is one gate inside a cluster and each new flop's scan input is a bare wire, while the flops hang on gated leaf nets stretched to the cluster; release 1.2 has +17.6 ps of hold, and the metal-only mode runs no repair.
     - major
     - Each new flop on the same leaf net as a neighbouring ``head`` or ``tail`` bit and on the chain directly ahead of it, a spare buffer of the cluster kept for a hold delay, and hold timed at the fast corner on extracted wires before sign-off.
     - The final stage's report of every new path at SS and FF in both modes on extracted wires (hold +25.8 ps at least, no spare buffer needed), then sign-off ``slack`` and ``corners`` (run records r18 and r19).
   * - Release 1.3: synthesis never uses the scan cell and keeps register polarity, so a run restricted to the spare kinds yields plain flops that match no spare or no flop at all, and restricting the whole run would change the netlist that ``equiv`` compares with.
     - major
     - The patched RTL synthesized as the release was, as the reference of ``equiv``; only the new gates mapped again onto the spare kinds, and each new register onto a spare scan flop by the floorplan's swap rule (D, CLK and QN as the synthesized flop, SE and SI to scan).
     - The committed mapping table ``eco/spare_map.tsv``, which the layout step checks against the routed release, sign-off ``equiv`` on the ECO's layout against the patched synthesis, and CI's proof of the rewired placed netlist against the patched RTL (``eco-equivalence``).
   * - Release 1.3: checks that leave the spares out by the ``spare_`` name would leave out a used spare flop too, so a new register on a spare with its clock still tied or off the chains passes the flow, floorplan and scan checks.
     - major
     - The checks go by state: a spare is used once an input leaves the tie nets or an output drives a load, and a used spare flop counts as a register, held to a clock and to a chain. An unused spare flop has every input, its clock included, on a tie net. The plan's shorter rule, that a spare flop with its clock on a tie net is unused, would take a used flop whose clock was left tied for an unused one, which is the fault to be caught.
     - CI's planted faults ``flow-checks-spare-bad`` (a used spare flop with its clock tied fails the flow's clock check), ``spare-chain-bad`` (a used spare flop off the chains fails the floorplan and scan-count checks) and ``spares-moved-bad`` (the final spare check against a list of places fails on a moved and a flipped spare and lists a used one).
   * - Release 2.0: two frames back to back. A ``ref_tready`` registered behind a skid buffer that shows only its own free space takes two beats of frame 1 while frame 0's last steps still run, and the frame-order check of the testbench fails; the ``tlast`` check behind the skid would also move the edge from which bit 39's rule counts.
     - major
     - The plan was a ``ref_tready`` register whose next value comes from the window's own acceptance conditions a cycle ahead. The first placement at 800 ps did not call for the change: ``ref_tready`` stays the window unit's own register, with the ``tlast`` check on the accepted beat as before, and the reference port's paths close after the tree (run records r20 and r21), so the case cannot arise.
     - The locked testbench at 800 ps: ``test=frames``, ``test=stress`` and ``test=odd_rows`` with their framing cases (run record r21).
   * - Release 2.0: ``rst_core_n`` falls 0.37 of a cycle after an edge with ``ref_tvalid`` and ``ref_tready`` high. A ready gated by a register of scan flops without an asynchronous clear still holds 1 at the next edge, so the source completes a transfer that the engine throws away, although no port may accept a transfer while the logic behind it is in reset.
     - major
     - A reset synchronizer of its own, ``u_north_reset``, with both stages cleared asynchronously and off the chains, gates ``ref_tready`` and ``col_ready`` beside the north pins, and the stage output of ``u_reset_sync`` gates ``cur_tready`` and ``res_valid``, each with ``~core_reset``. The outputs fall as soon as ``rst_core_n`` falls and rise once both synchronizers and ``core_reset`` have released. The layout timer follows the stages' clear arcs, so the path from ``rst_core_n`` to the four ports is held to its bound.
     - The reset-port unit test (``make reset-ports``, in CI): 19 cases at four phases of the cycle, each stream alone in mid-transfer and the results with every stream running, no transfer at any edge with ``rst_core_n`` low, the outputs low until the engine leaves reset, and the first item offered after it taken. ``make reset-ports-bad`` gates ``cur_tready`` by ``core_reset`` alone and must fail at edge 1. Bench ``test=core_reset`` at 800 ps.
   * - Release 2.0: moving the pairwise compares of a cluster's costs into cycle 13 puts about 450 ps behind the resolve, the rate add and the 18-bit saturation, which need about 350 ps themselves, against about 690 ps at 800 ps.
     - major
     - The plan spent the loop's spare cycle 17 on the decision. A trace of the workload run found no spare cycle: cycle 17 is the window unit's first-address stage, and every cycle of the 18-cycle loop ends on a register, so the specification's loop table was corrected. The decision unit closes at 800 ps without the split, so cycle 13 keeps the resolve, the rate add and the saturation alone, as before. The first placement had it at +6.4 ps placed and +25.3 ps routed (r20 and r21). The release layout placed it at -32.6 ps before the tree, and repair after the tree closed it to +12.4 ps, with +35.3 ps in the flow's final report (r23 and r25, one layout).
     - Placed timing by unit at 800 ps and the workload's ``FIGURE cycles_per_block`` of 122.93 (run record r20), and the release layout's timing by unit at placement, after the tree and in the final stage (run record r23).
   * - Release 2.0: a locked ``tb/`` without ``tb/pending`` counts as an empty list, to which the project may add only ``tool:`` rows, so a miss in changed RTL, a drop over the limit or an own check's miss could be neither fixed in the locked bench nor listed.
     - major
     - The locked ``tb/pending`` holds the one row ``*``, so any item can be listed with its reason. At the release nothing is open.
     - ``signoff lock`` on a copy of the project: a project row ``shiojiri_me_1250:ir`` passes against the locked list with ``*`` (with or without ``*`` in the project's copy) and fails against a locked list that is empty or missing (``fail pending: 1 pending rows are not on the locked list``).
   * - Release 2.1: a register gate enabled by its bank's load alone. At power-up ``col_ready`` is low, so a gated co-located count gets no edge and leaves reset unknown, and after a core reset in mid-traffic a count keeps its old value, so the next frame's first block can take a stale co-located pair.
     - major
     - Every gated bank with a synchronous reset takes ``core_reset`` into its gate's enable (``core_reset | frame_start | load`` for ``groups_written``, ``blocks_written`` and ``pairs_written``). The nine other gated banks have no reset, as in release 2.0, and their enables carry none. No bank on ``clk_fabric`` qualified for a new gate, so the register file and its reset are as before.
     - The four-state reset check, the reset-port unit test and the locked bench's ``test=core_reset`` and ``test=fabric_reset`` on the gated design, and the load-share monitor, which compares each gate's enable with its bank's counted condition in every cycle (run r27); sign-off's bench on the release layout (run r30).
   * - Release 2.1: a gate of 30 to 60 ps beside each SRAM clock pin, balanced with the registers, takes away the SRAMs' lead (166 to 200 ps against 215 to 285 ps at their registers), roughly doubles the hold buffers at the macro inputs and brings the far pins near 340 ps against the 350 ps cap.
     - major
     - The SRAM gates are taken off the tree and fed from an SRAM arm beside each H-tree arm, a level ahead of the taps, through a buffer among each group of gates. A gate balanced under the taps gave 310 to 328 ps at the first tree run and was rejected, and so was one leg from the arm to every gate of a side, which sign-off's extraction gave 221 ps at the far pins and a hold miss of 2.4 ps.
     - The clock-tree stage's latency report by pin, and ``make macro-timing`` on the release layout against release 2.0's: 166.7 to 194.3 ps against 166.7 to 200.1 ps by the flow's extraction (two east banks 2.8 ps later), 175.4 to 206.2 ps against 170.3 to 204.8 ps by sign-off's, input hold at FF 9.6 ps or more and output hold 37.0 ps or more by sign-off's, six hold buffers at macro inputs (runs r28 and r29); the insertion-delay check with every SRAM pin listed (302.7 ps, run r30).
   * - Release 2.1: the Vt mix is a share of the routed cells, and release 2.0's 6,775 hold buffers are a tenth of them. Removing them as RVT cells keeps RVT at 35% only if it was at least 41.5%.
     - minor
     - None needed for the hold buffers: with release 2.0's shares (RVT 51.7%, SLVT 17.9%) the worst case is RVT 46.3% and SLVT 19.9%. The mix moved for another cause: on the gated design, setup repair on global routes swapped some 10,000 cells to faster flavors and took SLVT to 24.2%, so that repair now keeps each cell's flavor.
     - The Vt mix by step in run r29 (RVT 55.5%, SLVT 14.2% with 3,626 hold buffers), and the Vt-mix check of the release run (run r31).
   * - Release 2.1: a gated bank written as ``if (push) pointer <= pointer + 1`` on a clock that pulses only with ``push`` behaves the same when the condition is mutated to 1, which the bench killed in release 2.0. A macro gate enabled by a wire other than the enable pin's gives the same kind of survivor, and the bench is locked.
     - major
     - A gated bank loads unconditionally on its gated clock, so its condition is carried by the gate's enable alone, and each SRAM gate takes the net of its macro's enable pin. Seven hand-made mutants of the new enables change no output and survive every run; they are argued equivalent in run r27, and a proof of one with the equivalence checker ended undecided.
     - The mutant check of both configurations on the gated design (29 of 30 and 19 of 20, release 2.0's two survivors), 32 hand-made mutants of the new enables, and the stream-hold test in CI, which kills the one that leaves ``frame_start`` out of the enable of ``blocks_written`` (run r27).
   * - Release 3.0: the farthest sinks of the portrait are the north port registers in the corners above the upper banks, about 370 um from the clock pin at the south middle. The planned fallback, a spine with a tap at each bank level, puts them 129 um from their tap against 111 um and moves wire from the wide trunk into the local trees, and the estimate of 325 ps counted the added buffer at 0 ps, so a first tree 5 ps above it crosses the 330 ps trigger with no remedy.
     - major
     - The north pins, their port buffers and registers lie between the upper banks' pin edges, so the farthest sink is about 331 um away and the estimate, buffer counted, about 329 ps. The fallback is another H-tree level on the wide-rule layers, a trial tree is part of the floorplan comparison, and the insertion-delay check reads the later of the flow's and sign-off's extraction. The first tree reached 360.4 ps on global routes, so the taps moved to the eighth points of the height and each clock gate got a copy in every tap's part, which brings the latest register to 306.7 ps by the flow's extraction with the buffer at the die center kept.
     - The clock-tree runs (r36) and the trial trees of the floorplan comparison (r34), the farthest sink measured at 332.6 um (r35), the insertion-delay check by both extractions (r33), and the insertion-delay check of the derivative's sign-off at both grades (r38).
   * - Release 3.0: the plan signed the derivative off with the limits of the landscape grades, whose locked files carry the names ``shiojiri_me`` and ``shiojiri_me_1250``. A configuration must include the locked limits of its own name, so the derivative's levels had none.
     - minor
     - ``shiojiri_me_portrait.limits.toml`` and ``shiojiri_me_portrait_1250.limits.toml`` are locked, equal to the landscape's in every target. The die area goal stays 45,884 um2, and the floorplan check holds the 1:2 shape.
     - ``signoff validate`` on both limits files, and the ``lock`` item of each derivative configuration (r38).
   * - Release 3.0: the plan kept the landscape's DEF and netlist equal to release 2.1's byte for byte and also rebuilt both layouts after any RTL fix for the derivative. A path such as ``u_sequencer.next_index`` to ``u_vectors.ready``, repaired by 39 ps at 800 ps in the landscape with its ends 100 to 140 um apart, lies 145 to 230 um apart in the portrait and could call for a register.
     - minor
     - One RTL for both. Without an RTL change the landscape stays byte for byte release 2.1's, and with one the path report is its reason and both layouts are implemented again, the landscape in release 2.1's abstract. No RTL change was needed, because the path misses by 10.1 ps at placement and meets by 17.4 ps on global routes.
     - The derivative's placed timing (r35) and its timing on global routes (r34), and the release run's comparison of the landscape DEF and netlist with release 2.1's (``make landscape-unchanged``, r39).
   * - Release 3.0: a bank's ``addr_in`` pins lie 79.4 to 80.5 um above its bottom, so the upper-west bank's address pins are near (33, 282) um, and the decision unit below y = 110 um is at least 239 um from them and about 310 um from mid-band, against the budget table's 190 um. A reference bit at x = 2 um reaches the lower-east bank's ``wd_in`` near (115, 155) um over about 250 um, and no place on the center line is next to all four address groups.
     - minor
     - The table is derived from the LEF pin offsets and the macro places, 240 to 310 um to the address pins and about 220 um to the write pins with the north pins between the channels. Mirroring the upper pair, which brings the four address groups to about one height, was a variable of the floorplan comparison and lost on placed slack (r34).
     - The placed distances beside their estimates (``make placement-distances``, r35). Each is within 10% of its estimate but the co-located registers, which lie nearer, and the decision unit's farthest cell, 25 um beyond the upper figure.
   * - Release 3.0: with every pin edge toward the SAD array, three current-block RAMs of a row of four face a neighbour's back across a halo, so 3 x 208 = 624 nets must cross the last RAM, which blocks M1 to M4. M6 gives 437 tracks over its 28 um, before the power straps.
     - minor
     - Two columns of two, which puts 208 nets over each RAM of the east column.
     - The map of routing demand on global routes of the chosen floorplan (r34). The tiles over the two columns read 10 to 40% against 80% and more in the densest tiles, and no layer overflows.
   * - Release 3.1: ``clk_core`` stops on the edge at which the image request has reached the engine, before the engine takes it. A one-cycle ``ahb_hresetn`` drops the request, the engine's acknowledge never comes, and four cycles later a write reloads the holding register. If ``clk_core`` starts again within 800 ps of that reload, the engine takes the holding register while it changes, and its acknowledge is taken as the answer to the new request, so ``pending`` falls with a mixed image held. The fault is older than the change.
     - major
     - None in the RTL of this release. The interface description, section "Resets", requires ``rst_core_n`` to be asserted before ``clk_core`` starts again whenever ``ahb_hresetn`` was asserted while it was stopped, and the README lists the case as open.
     - The fabric unit test's case of that procedure, and ``make fabric-test-stopped-clock``, the case without ``rst_core_n``, which fails and stands outside CI (run r40).
   * - Release 3.1: a request raised within a cycle before ``core_reset`` falls is still low in ``request_synced`` at the first edge out of reset, so the engine arms and takes it, and a write in the cycle of its copy is not in the first image.
     - minor
     - None needed: the copy holds every write made before it, and the later write goes in the next transfer, as at any other time. The specification says so.
     - The fabric unit test's writes during a core reset at ten phases, and its monitor that every image held was once the whole file (run r40).
   * - Release 3.1: the protection at power-up rests on both resets being low from the start. With ``rst_core_n`` first asserted after ``ahb_hresetn`` is released, an engine that powers up out of reset sends its random status, and with ``ahb_hresetn`` first asserted after ``clk_fabric`` runs, the engine takes a random image.
     - minor
     - The interface description, section "Resets", requires both resets low from the start and ``ahb_hresetn`` low over at least one ``clk_fabric`` edge.
     - The fabric unit test's power-up runs with either clock late, from random states and from a chosen one (run r40).
   * - Release 3.1: the status lag of 11 ``clk_fabric`` cycles has no room for a synchronizer stage that resolves late. Values 27.53 ns old were read, against 27.5 ns.
     - minor
     - The lag and the bound of ``STATUS.pending`` are derived in the specification, section "Clocks, resets and modes", with one late stage counted at each synchronizer: 17 and 25 cycles.
     - The fabric unit test holds them to 13 and 21 cycles, their bounds without a late stage (run r40).
