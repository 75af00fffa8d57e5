Shiojiri-ME specification
=========================

Shiojiri-ME is the integer motion-estimation engine of one pipe of a real-time HEVC encoder. For every 16x16 block of the current frame it runs a predictive zonal search with candidate voting over a reference window of plus or minus 64 pixels across and 32 up and down, and returns the best integer-pel vector and its cost to the fractional-refinement stage. It is one flat block, ``shiojiri_me``, on ASAP7, made in two speed grades from one layout: 1.25 GHz (``clk_core`` at 800 ps, level ``shiojiri_me_1250``) and 1.12 GHz (893 ps, level ``shiojiri_me``). From release 3.0 the same netlist is also laid out in an upright outline of the same area, the portrait derivative ``shiojiri_me_portrait`` (section "Floorplan and clocking"). It sustains one block every 144 cycles, which is the 8K60 rate of 7.78 million blocks a second at 1.12 GHz and 8.68 million at 1.25 GHz. Ports, stream formats, registers and reset outcomes are given in the interface description.

Block order
-----------

Each block's left neighbor is one of its predictors, so blocks are processed in a two-row wavefront. Row pair ``p`` holds block rows ``2p`` (upper) and ``2p+1`` (lower). Number the blocks of the upper rows ``k = p*W + c`` for block column ``c``, and the blocks of the lower rows alike. Step ``s`` processes upper block ``s`` and lower block ``s-2``, where each exists. A frame of ``W`` by ``H`` blocks has ``R = ceil(H/2)`` row pairs and ``R*W + 2`` steps. When ``H`` is odd the last row pair has no lower row: its steps hold upper blocks only, and the two steps that would hold only the missing lower blocks are not run. A step that holds no block is never run.

Within a step the upper block is at column ``c`` of row pair ``p`` and the lower block at column ``c-2``, or at column ``W+c-2`` of row pair ``p-1`` for ``c`` below 2. Every predictor that a block needs is therefore final before its step starts, provided ``W`` is at least 4: the upper block's top-right neighbor (lower row of the row pair before, column ``c+1``) finishes ``W-3`` steps earlier. The frame-size register clamps the width to 4 and the height to 2 for this reason, and because a cluster needs 18 reference rows.

The two blocks of a step share one datapath in 9-cycle cluster slots, taken in turn (upper, lower, upper, ...). A slot whose block has finished or does not exist is left idle, so a block never starts a cluster less than 18 cycles after its previous one. The next step starts when both blocks have finished and their results have entered the result buffer.

Clusters
--------

A cluster evaluates ``P`` positions around a center, where ``P`` is the RTL parameter ``POSITIONS`` (5 to 15). The positions are offsets ``(dx, dy)`` from the center, with ``dy`` from -1 to 1 and ``dx`` from ``-h`` to ``h``, where ``h`` is 1 for ``P`` up to 9 and 2 above. They are sorted by ``dx*dx + dy*dy`` and then in raster order (``dy`` first, then ``dx``), and the first ``P`` are taken:

.. list-table::
   :header-rows: 1

   * - P
     - positions added, as (dx, dy)
   * - 5
     - (0, 0), (0, -1), (-1, 0), (1, 0), (0, 1)
   * - 6 to 9
     - (-1, -1), (1, -1), (-1, 1), (1, 1), in this order
   * - 10, 11
     - (-2, 0), (2, 0)
   * - 12 to 15
     - (-2, -1), (2, -1), (-2, 1), (2, 1)

The SAD of a position is the sum over the 256 pixels of the absolute difference between the current block and the reference block displaced by the position's vector. A cluster reads reference rows ``cy-1`` to ``cy+16`` relative to the block's top row, two rows a cycle, each as a strip of ``15 + S`` pixels, where ``S = 2h + 1`` is the band width (18 pixels at ``h`` = 1, 20 at ``h`` = 2). Each cycle compares two current rows against every position, so a cluster takes 9 cycles at every ``P``.

Search range and clipping
~~~~~~~~~~~~~~~~~~~~~~~~~

All vectors are integer pel. For a block whose top-left pixel is ``(x0, y0) = (16c, 16r)`` in a frame of ``16W`` by ``16H`` pixels, a position vector ``(vx, vy)`` is legal when

- ``vx`` lies in ``[max(-64, -x0), min(63, 16W-16-x0)]``, and
- ``vy`` lies in ``[max(-32, -y0), min(31, 16H-16-y0)]``.

A cluster center is clipped so that every position of the cluster is legal: each component is saturated to the legal interval narrowed by ``h`` across and by 1 up and down. Every cluster center is clipped this way, candidate or refinement, so no read ever leaves the block's search range or the frame.

Candidates
~~~~~~~~~~

A block builds up to seven predictors, in this order:

.. list-table::
   :header-rows: 1

   * - index
     - predictor
     - present when
   * - 0
     - left: the final vector of block ``(r, c-1)``
     - ``c > 0``
   * - 1
     - top: the final vector of block ``(r-1, c)``
     - ``r > 0``
   * - 2
     - top-right: the final vector of block ``(r-1, c+1)``
     - ``r > 0`` and ``c < W-1``
   * - 3
     - median: the median of left, top and top-right, component by component, taking a missing one as (0, 0)
     - always
   * - 4
     - co-located: the first co-located vector, rounded to integer pel
     - always
   * - 5
     - accelerated: twice the rounded first co-located vector minus the rounded second
     - always
   * - 6
     - zero
     - always

A co-located component ``q`` in quarter pel is rounded to ``floor((q + 2) / 4)``. Every present predictor is clipped as a cluster center. Predictors that clip to the same vector are merged into one candidate, whose vote count is the number of predictors merged. Candidates are ordered by vote count, highest first, and equal counts by the lowest predictor index that they hold. The unclipped median predictor is also the reference for the rate term.

Cost and decision
~~~~~~~~~~~~~~~~~

The cost of a position with vector ``v`` is ``SAD + LAMBDA * bits(v - m)``, saturated to 18 bits (262143), where ``m`` is the block's median predictor. ``bits`` is the length of the HEVC binarization of the vector difference in quarter-pel units, the sum over both components of

- 1 bit for a component of 0,
- 3 bits for a magnitude of 1, and
- 3 + ``EG1(a - 2)`` bits for a magnitude ``a`` of 2 or more, where ``EG1(n)`` is ``2k + 2`` for the largest ``k`` with ``2^(k+1) - 2 <= n``.

Integer-pel differences ``d`` are ``4d`` in quarter pel, so a component costs 1 bit at 0 and ``3 + EG1(4|d| - 2)`` otherwise (7 bits at ``|d| = 1``, 9 at 2 to 3, 11 at 4 to 7).

The winner of a cluster is its lowest cost; among equal costs the position that comes first in raster order (lowest ``dy``, then lowest ``dx``) wins. The block keeps a running best, which the first cluster sets and a later cluster replaces only with a strictly lower cost. Equal costs thus go to the earlier cluster, which gives candidates their order of precedence.

Search
~~~~~~

A block first evaluates its candidates in order, one cluster each, and then refines. A refinement cluster is centered on the clipped running best. Refinement ends after a refinement cluster that leaves the running best unchanged. The total number of clusters of a block, candidates included, never exceeds ``CLUSTER_LIMIT``.

When ``CONTROL.early_stop`` is set, the block also ends after any cluster, candidate or refinement, that leaves its running best cost below the threshold

``T = max(STOP_MIN, floor(N * STOP_SCALE / 16))``

where ``N`` is the least final cost among the left, top and top-right neighbors that are present. A block with none of them (block (0, 0)) uses ``T = STOP_MIN``. The threshold is tested before the cluster limit, so a block whose best cost falls below it on its last allowed cluster also ends early, and ``early`` is set in its result. ``T`` can exceed 18 bits and is compared at full width.

The result of a block is its running best vector and cost, and the number of clusters it evaluated.

Window
------

The reference window holds eight slots, each one column group of 32 pixels by up to 128 rows, in four 256-word by 256-bit single-port banks. Bank ``(r, q)`` holds rows of parity ``r`` of slots of parity ``q``. A word is the 32 pixels of one row of one group, at address ``64*(slot div 2) + (row div 2) mod 64``.

Group ``g`` of row pair ``p`` takes slot ``(p*G + g) mod 8``, in delivery order, so neighboring groups of one row pair always lie in banks of opposite slot parity and a strip of 20 pixels at any column is one read from each bank of its row parity. A row-pair change never lands a new group on a live one, whatever the width. The two blocks of a step need 95 rows by at most 175 columns, which is six groups, so two slots are filled ahead.

A group is free once no block of the current step or a later one can read it. The lowest group that the next step's lower block can read is ``max(0, 16c - 64) div 32`` of its row pair (its upper block when it has no lower block), and every group delivered before it is released when a step ends. A beat is written when its group has a slot, in a cycle in which the banks are not read. A step starts when every group that its blocks can read has been written. The first step of a row pair therefore waits for the first three groups of that row pair, which could not be written while the row before still held its slots.

Framing check
-------------

From release 1.1 the engine checks the ``tlast`` of both pixel streams against its own count, and takes every beat by that count whatever ``tlast`` says. The window unit compares ``ref_tlast`` of each accepted beat with its end-of-group flag, which is high on the last beat of a column group (the group lengths follow from the row ranges above). The current-block store compares ``cur_tlast`` with its row counter, which is 15 on the last row of a block. A mismatch sets the stream's flag, ``ref_framing`` or ``cur_framing``. Each flag is one register with a synchronous reset, set and never cleared until the core reset, so a single wrong beat stays visible. Both flags join the status image on ``clk_core`` above the frame count (image bits 18 and 19), so that the release's status bits keep their places, and cross to ``clk_fabric`` with the rest of the image. The register file returns them as ``STATUS`` bits 3 and 4.

The check adds six registers: the two flags and the two new bits of the status image on each side of the crossing. It changes no path of the search, and a framing error never stalls a stream or changes a result. Release 1.1 made it as an ECO on the routed database of release 1.0. From release 1.2 it is part of the RTL.

From release 1.3 the result word carries the framing state in bit 39, which was reserved. The result port stores the OR of ``ref_framing`` and ``cur_framing`` with each result as ``head[55]`` and ``tail[55]``, above the 55 bits of the stored fields and under the same clock gates. ``tail`` takes the OR itself and ``head`` the choice between the OR and ``tail[55]`` that the other bits make, so the change is two registers and a few gates. Placing the bit in field order, between ``early`` and ``column``, would renumber 38 registers of ``head`` and ``tail``, so it is stored at the top and wired to bit 39. The flag register rises on the edge after the wrong beat is taken, and up to two results may be waiting in the buffer by then, which gives the rule at the port in the interface description.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instances
     - macro
     - use
   * - 4
     - ``fakeram7_256x256``
     - window banks
   * - 1
     - ``fakeram_256x64``
     - above-row vectors: two entries a word (13-bit vector, 18-bit cost, valid), 512 block columns
   * - 1
     - ``fakeram_256x64``
     - co-located ring: 256 vector pairs in processing order
   * - 4
     - ``fakeregfile_64x64``
     - current blocks: RAM ``m`` holds pixels ``8(m mod 2)`` to ``8(m mod 2)+7`` of the rows of parity ``m div 2``, for eight block slots

The above-row entry of column ``c`` holds the final vector and cost of the last block finished in that column. An upper block reads the entries of the lower row before it, and a lower block those of the upper row of its own row pair. The macros have a single typical timing view, so every timing figure that involves them is an estimate.

Throughput
----------

A step with both blocks at the 12-cluster limit takes 24 slots of 9 cycles (216), a drain of 7 cycles from the last read to the last decision, at most 16 cycles of candidate build before the first slot, and refill stalls. Refill writes only in cycles without reads. Where the groups of a row pair hold 96 rows, the refill brings 48 beats a step on average, so the refill sets the pace and a step averages 264 cycles (216 reads and 48 writes, with build and drain under the writes). A new group of 96 beats is needed every second step, so single steps vary about that average, up to 297 cycles in the full-width run. At a row-pair change the first step of the next row pair waits for its first three groups, once a row pair.

The 8K frame time is derived from the full-width run of 480 by 35 blocks, every block at the 12-cluster limit (run record r07, full-width frames). A row pair of 480 steps takes 126,720 cycles where its groups hold 96 rows and 118,929 cycles for the first row pair, whose groups hold 64 rows. An 8K frame (480 by 270 blocks) has 133 row pairs of the first kind and two of the second, the first and the last, so it takes about 133 × 126,720 + 2 × 118,929 cycles, with about a thousand cycles more for the fill before the first step and for the last two steps. That is about 17.1 million cycles, under the 18.67 million that one sixtieth of a second gives at 1.12 GHz. The sustained rate over a row pair of 96-row groups is 132 cycles a block.

Refine loop
~~~~~~~~~~~

A refinement cluster is centered on the block's running best, which must reach the bank address pins before the block's next slot, 18 cycles after its last cluster's first read.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - 0 to 8
     - row-pair read addresses at the four banks
   * - 1 to 9
     - bank read data registered beside the bank pins
   * - 2 to 10
     - strip cut by the alignment network and registered
   * - 3 to 11
     - absolute differences and the first half of the 32-operand reduction, in carry-save form
   * - 4 to 12
     - second half of the reduction, accumulated in carry-save form
   * - 13
     - SAD resolved, plus the rate term, saturated to 18 bits
   * - 14
     - minimum over the cluster and the running best
   * - 15
     - next center, clipped, into the sequencer's command registers
   * - 16
     - command taken by the window unit
   * - 17
     - first row-pair address worked out and registered for the bank pins
   * - 18
     - first read of the block's next cluster

The SRAM clock gates take their enables at the macros' enable pins, which are registers (the window banks' enables are registered in cycle 17 with the first address) or short logic after registers (the current-block RAMs' write enables and the vector RAMs' enables). Their enable paths keep 56 ps or more of setup slack at 800 ps on the release layout (run r28), so no enable moved a cycle earlier and the loop keeps its 18 cycles.

No stage holds an absolute difference, a full reduction and a carry-propagate add together, because that is 1.2 ns of RVT logic at the slow corner. Every cycle of the loop ends on a register, so a stage added anywhere in it would make the loop 19 cycles and break the 9-cycle slots of the two interleaved blocks. At 800 ps the SAD array's two stages therefore keep their split, and their paths are closed by sizing and threshold choice after the clock tree rather than by a third stage.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk_core``
     - 800 ps (1.25 GHz grade) or 893 ps (1.12 GHz grade)
     - everything but the register file
   * - ``clk_fabric``
     - 2.5 ns, asynchronous to ``clk_core``
     - AHB-Lite and its registers

``rst_core_n`` is asserted asynchronously into a two-stage synchronizer on ``clk_core``, whose output is registered once more. That register, ``core_reset``, resets every other ``clk_core`` register synchronously, because ASAP7's scan flops have no asynchronous reset. A second synchronizer of the same kind lies beside the north pins. Each handshake output is the AND of its unit's handshake register, ``~core_reset`` and the output of one synchronizer, which is low from the moment ``rst_core_n`` falls:

.. list-table::
   :header-rows: 1

   * - synchronizer
     - outputs gated
   * - ``u_reset_sync`` (two stages, then ``core_reset``)
     - ``cur_tready`` (west), ``res_valid`` (east)
   * - ``u_north_reset``
     - ``ref_tready``, ``col_ready`` (north)

The four outputs therefore fall as soon as the clear reaches the stages, with no clock edge, while the rest of the engine, the accept and pop terms behind the ports included, follows ``core_reset`` from the next edge. After ``rst_core_n`` rises, each synchronizer releases on the second edge of ``clk_core``, or on the third when the rise comes within a setup time of an edge, and ``core_reset`` falls one edge after ``u_reset_sync`` releases. The outputs stay low until both synchronizers and ``core_reset`` have released. The path from ``rst_core_n`` through the clear pins to each of the four ports is held to 800 ps less that port's output delay. The layout timer is set to follow the clear arcs of the stages, because by default it leaves them out and the path would go untimed.

``ahb_hresetn`` resets the register file directly as a synchronous input. Configuration crosses to ``clk_core`` as a held image with a four-phase request and acknowledge, each through a two-stage synchronizer, and status crosses back the same way.

A receiver of either crossing takes a request only once it has seen the request low since its own reset ended (``armed`` on ``clk_core``, ``status_armed`` on ``clk_fabric``). Until then it acknowledges without taking, because a request that it finds high was raised before its reset ended or by a side not yet reset, and the holding register behind it may be stale or random. A request raised within the synchronizer's delay before the reset ends still reads low to the receiver and is taken. Its copy was made then, so it holds every write made before it, and a write that lands in the cycle of the copy goes in the next transfer, as at any other time. The engine's ``acknowledge``, ``image_valid`` and status request also take ``released``, because ``core_reset`` is an ordinary register whose power-up value holds until the first ``clk_core`` edge, while ``rst_core_n`` clears ``released`` without a clock. The carrying term of ``STATUS.pending`` clears when a handshake has returned low while the engine holds an image, so a discarded transfer leaves it set until the next one delivers the write.

The bounds of the interface description follow from the crossing as built. A level that crosses arrives within the constraint's 800 ps (``d``). The first synchronizer stage takes it at the first edge after that, or at the second when that stage resolves late, and the register that acts on it changes two edges later. A side therefore reacts to the other within ``d`` + 4 periods of its own clock, and within ``d`` + 3 without a late stage, which is the case that simulation covers. With ``F`` = 2.5 ns and ``C`` = 893 ps, the slower grade:

- ``STATUS.pending``: a write that lands as a transfer starts goes in the next one. Each transfer takes two reactions of each side (acknowledge up, request down, acknowledge down, and the next start or the clearing of the carrying term), 4 ``d`` + 8 ``C`` + 8 ``F`` = 30.3 ns, and the fabric side's hold-off of four cycles ends inside that. Two transfers take 60.7 ns, so ``pending`` is low 25 ``clk_fabric`` cycles after the write (19 without a late stage). After a core reset the first reaction is the engine's discard, one ``C`` after the reset ends, so that case ends sooner.
- ``STATUS`` lag: a status held at one ``clk_core`` edge is shown until the next one is taken, which is one reaction of the fabric side (``d`` + 4 ``F``), one of the engine (``d`` + 4 ``C``), the hold-off of 13 ``clk_core`` cycles or the return of the acknowledge (2 ``d`` + 4 ``F`` + 4 ``C``, the longer at these clocks), and one more of the fabric side, in all 41.1 ns, or 17 ``clk_fabric`` cycles (13 without a late stage).

Sign-off has two modes: ``func``, and ``shift`` with both clocks at 200 MHz and ``scan_en`` high. Scan is full on eight chains, and every register bank has a clock gate behind a wrapper, whose test enable is tied to ``scan_en``. The four stages of the two reset synchronizers are the only registers off the chains. ASAP7 has no scan flop with an asynchronous clear, so they are DFFASRHQNx1 cells.

Units
-----

The engine is one flat block with the units below. The RTL parameter ``POSITIONS`` (``P``) is set at the top only and passed down. ``h`` is 2 for ``P`` above 9 and 1 otherwise, and a strip is ``16 + 2h`` pixels wide.

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - function
   * - ``u_reset_sync``
     - ``reset_sync``
     - reset synchronizer and the registered core reset
   * - ``u_north_reset``
     - ``reset_synchronizer``
     - reset synchronizer of ``ref_tready`` and ``col_ready``, beside the north pins
   * - ``u_regs``
     - ``register_file``
     - AHB-Lite register file on ``clk_fabric``
   * - ``u_config_sync``
     - ``config_sync``
     - configuration and status crossings
   * - ``u_sequencer``
     - ``sequencer``
     - frames, steps, slot interleave, cluster issue, stalls
   * - ``u_candidate``
     - ``candidate``
     - predictors, clipping, merging and vote order
   * - ``u_decision``
     - ``decision``
     - cost, running best, refine and stop decisions, next center
   * - ``u_vectors``
     - ``vectors``
     - above-row vectors and the co-located ring
   * - ``u_result``
     - ``result_port``
     - result buffer and port
   * - ``u_window``
     - ``window``
     - window banks, refill and read addresses
   * - ``u_align_even``, ``u_align_odd``
     - ``align``
     - strip cut for each row parity
   * - ``u_sad``
     - ``sad``
     - absolute differences and carry-save accumulation
   * - ``u_current``
     - ``current_store``
     - current-block RAMs

Every ``clk_core`` unit has the inputs ``clk``, ``core_reset`` (active high, synchronous, from ``u_reset_sync``) and ``scan_en``, the test enable of its clock gates. Every register bank with a load enable is clocked through ``clock_gate``. From release 2.1 this holds also for the twelve banks on the free-running clocks that load in fewer than half the workload's cycles (run r27), such as the sequencer's written counts and the window's row and group counters. Such a bank loads unconditionally on its gated clock, so its load condition is carried by the gate's enable alone, and a bank with a synchronous reset takes ``core_reset`` into that enable, because the reset acts only on an edge that the gate passes. SRAMs are used only through ``sram_window_bank``, ``sram_vector`` and ``sram_current``, whose read data is valid in the cycle after a read and undefined otherwise. Each wrapper clocks every clock pin of its macro through a clock gate of its own, enabled by the net that drives the macro's enable pin (``ce_in``, ``ren_in`` or ``wen_in``), so the macro sees only the edges at which it is accessed. Synchronizers are used only through ``synchronizer``, except for the reset synchronizers. These are ``reset_synchronizer`` inside ``u_reset_sync`` and as ``u_north_reset``, and they are the only logic with an asynchronous reset. A unit that drives a ready or valid port also has the input ``released`` from one of them, and holds the port low while ``released`` is low or ``core_reset`` is high. Its accept or pop term leaves ``released`` out, so the asynchronous clear reaches no register or clock gate.

Window and current store
~~~~~~~~~~~~~~~~~~~~~~~~

``window`` takes ``ref_tvalid`` and ``ref_tdata`` and drives ``ref_tready``. At ``frame_start`` (a one-cycle pulse) it takes ``frame_width`` and ``frame_height``, which stay stable for the frame. It pulses ``group_written`` when the last beat of a group is written, and the sequencer returns slots with ``release_count``, the number of groups freed in that cycle. The window writes a group only while it has a free slot, so at most eight groups are held. After the frame's ``R*G`` groups ``ref_tready`` stays low until the next ``frame_start``. Refill writes only in cycles without a bank read.

``current_store`` takes the current-block stream alike, with ``frame_blocks`` (``W*H``), a ``block_written`` pulse for each complete block and a ``block_release`` pulse for each freed slot of its eight.

Cluster command
~~~~~~~~~~~~~~~

The sequencer starts a cluster with ``cmd_valid`` and these fields, at most once every 9 cycles:

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - meaning
   * - ``cmd_block``
     - 1
     - 0 for the upper block, 1 for the lower
   * - ``cmd_x``
     - 13
     - frame column of the strip's first pixel, ``x0 + cx - h``
   * - ``cmd_y``
     - 13
     - frame row of the first reference row, ``y0 + cy - 1``
   * - ``cmd_slot_base``
     - 3
     - ``(p*G) mod 8`` for the block's row pair, so group ``gx`` of that row pair lies in slot ``(cmd_slot_base + gx) mod 8``
   * - ``cmd_current_slot``
     - 3
     - the block's processing index mod 8

With ``cmd_valid`` high in cycle ``t``, the addresses of the nine row pairs (rows ``cmd_y + 2k`` and ``cmd_y + 2k + 1``) are at the bank pins in cycles ``t+2`` to ``t+10``. Each alignment network cuts the strip of its row parity. Because the even row is the second of a pair when ``cmd_y`` is odd, the current store sends the SAD array the rows for both row orders and ``cmd_y_odd`` selects them. The SAD array's ``sad_valid`` is high in cycle ``t+15`` with ``position_sad`` (position ``j`` in bits ``16j+15:16j``, in the order of the position table), straight out of the final carry-propagate add. The decision unit tags the result with the block of the command, adds the rate term, which it computes in cycles ``t+12`` to ``t+14``, saturates and registers the cost in the same cycle. It compares all positions with each other and with the running best in cycle ``t+16``, and clips the next center in cycle ``t+17``, so the next command for the same block comes in cycle ``t+18``.

Register file and crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``reset_sync`` turns ``rst_core_n`` into ``released`` and ``core_reset``, and ``u_north_reset`` gives the north ports a ``released`` of their own. ``register_file`` drives ``config_image`` and a one-cycle ``config_written`` on any write to an RW register, and takes ``pending`` and ``status_image`` (``frames``, ``busy``, ``configured`` from bit 17 down). ``config_sync`` carries the image to ``clk_core`` as ``image`` with ``image_valid`` (the engine holds an image since its reset), and takes ``core_busy`` and ``core_frames`` back.

.. list-table::
   :header-rows: 1

   * - image bits
     - field
   * - 0
     - ``enable``
   * - 1
     - ``early_stop``
   * - 10:2
     - ``width``
   * - 19:11
     - ``height``
   * - 35:20
     - ``lambda``
   * - 39:36
     - ``cluster_limit``
   * - 57:40
     - ``stop_min``
   * - 62:58
     - ``stop_scale``

Floorplan and clocking
----------------------

The outline follows from the first synthesis at ``POSITIONS`` = 15: 7,555 um2 of standard cells and 13,513 um2 of macros, at the specification's starting utilization of 48%, give a core of 43,890 um2. At an aspect of 2:1, wide side north, and snapped to the rows (0.27 um) and sites (0.054 um), that is 296.46 by 148.23 um, inside a die of 300.78 by 152.55 um. These figures are frozen with the RTL, which is frozen at commit ``de69aee``: from there on an RTL change needs a reason from a sign-off report, a review finding or a failing test, and the outline stays as given here. One change followed, at ``5f6077e``, because the equivalence reference built from the RTL held an index past the end of the lambda table in the decision unit and x defaults in three registers of the crossings and one of the sequencer. The table now has four entries and those registers are written as plain next-state terms, with no change of behavior. Release 1.1 left the frozen RTL as it was, and made its framing check as an ECO on the routed database of release 1.0 inside the same outline. Release 1.2 takes the two patches of that ECO into ``rtl/`` and the testbench unchanged, because a released ECO is rolled into the sources before the block is implemented again. Its sources are equal to the patched copy that release 1.1 signed off, and its synthesized netlist is equal to the one that release 1.1 synthesized from that copy. The outline, the macro places and the pins stay those of release 1.1. Release 1.3 adds the framing state to the result word after the freeze, because the fractional-refinement stage that takes the results sees neither ``STATUS`` nor the fabric and would go on refining vectors found on misaligned pixels. The change lies in ``eco/`` as patches and is made in metal alone on the routed database of release 1.2, with its spare cells, so ``rtl/`` stays as released. Release 2.0, the 1.25 GHz grade, takes release 1.3's two patches into ``rtl/`` and the testbench unchanged and is implemented again from synthesis in the same outline. Its one change to the RTL after the freeze gates the four handshake outputs by the reset synchronizers, because a transfer on the first edge after ``rst_core_n`` falls must not be taken. The placed timing at 800 ps called for no other change (run record r20). Release 3.1 changes the configuration and status crossing, because each receiver took a request raised before its own reset ended (run record r40), and implements both layouts again from synthesis in their outlines, macro places and pins.

.. list-table::
   :header-rows: 1

   * - region
     - contents
     - size
   * - north strip
     - reference and co-located input registers, under 325 pins
     - 8 um tall, full width
   * - bank row
     - four window banks (33.25 by 84 um), even-row pair west and odd-row pair east, each pair mirrored (MY, R0) so that the pin edges face a 20 um channel holding its alignment network, 16 um between the pairs for the sequencer and the window addresses
     - 189 um wide, centered
   * - center, below the banks
     - SAD array between the two channels' outputs, with the decision unit toward the east edge
     - about 56 um tall, full width
   * - west column
     - four current-block RAMs (8.36 by 28 um), mirrored so that their pins face east, beside the 131 current-block pins
     - 115 um tall, 16 um from the west edge
   * - south-west corner
     - register file and crossings, beside the 87 AHB-Lite pins
     - as placed
   * - north-east
     - the two vector RAMs (16.72 by 42 um) on the east edge, pins facing west, with the candidate unit
     - 85 um tall
   * - east edge
     - result port, beside the 66 result pins
     - as placed

Every macro has a 2 um halo, kept free of rows, for the hold buffers that its inputs need. Each of the 1,780 SRAM input pins needs about 50 ps of hold at the fast corner, because the macros' typical view gives a flat 50 ps hold time, and the SRAMs' early clock covers most of it. Hold repair aims at a margin of 20 ps at the fast corner in both modes and may use the library's hold buffers (``HB1xp67`` to ``HB4xp67``), which the other repairs leave out with the other small sizes. Most hold buffers sit on scan links, whose direct flop-to-flop paths hold by 8 to 30 ps, and on the data inputs, which have a minimum input delay of 0 at the mean clock arrival and need 22 to 57 ps each. Release 2.1 routes 3,626 of them against release 2.0's 6,775 (run r29).

Signal pins lie on M4 (east and west edges) and M5 (north and south). From release 1.2 every pin is placed and fixed in the floorplan stage from a pin table, ``flow/pins.tsv``, which ``scripts/pin_table.py`` generates from the final DEF of release 1.1 (``make pin-table``). The pin placer of earlier releases put each pin in its edge region after a first global placement, where the cells of the netlist land, so a new implementation would have moved pins that the chip's abstract fixes. Every read input has a port buffer, placed beside its pin and kept as it is by the repairs, and the first cell behind every input pin lies within 40 um of it, because the timing model lumps the port wire into one pin capacitance. The clock pins drive the tree's root buffers instead, which also lie within that distance.

The standard-cell area holds spare cells for fixes in metal alone, about 1% of the standard cells. They are placed in clusters after the scan stitch, one in each 30 um tile of the core outside the macro halos, the north strip and a 10 um margin along the die edges, and one beside each control unit (sequencer, decision unit, register file with its crossing, candidate unit). A cluster holds two inverters, two buffers, two NAND2, two NOR2, an AOI22, an OAI22, an XOR2 and two scan flops, RVT cells of drive 1 or 2, with their inputs tied low by the cluster's own tie cell and their outputs open. The spare flops have their clocks tied and are on no scan chain until a fix uses them. The integration notes list the clusters.

A fix in metal alone starts from the routed database of the release. The patched RTL is synthesized as the release was, and an equivalence comparison of the two synthesized netlists gives the changed ports and registers and the cones that feed them. The cone cells are synthesized again onto the spare kinds alone, reading through the release's inverters and buffers so that a signal and its complement count as one, and an inverter or buffer whose output the release already has is taken from the release. Each new register takes a spare scan flop, with the D, clock and inverted output of the synthesized flop and the scan pins of the scan cell, as the floorplan swaps every other flop. Each gate takes a free spare of its cell in the cluster nearest the pins that the patch joins, all in one cluster where it has the cells, and otherwise in the next cluster whose centre lies within 60 um of that one; where none is in reach, the mapping stops with the gate's name. The mapping is written as a table and kept in the repository, and the layout step fails where the table no longer follows from the routed release. A used spare's inputs leave the tie net for the signal nets, unused inputs stay tied, and a new flop is clocked from the leaf net of a register of its own gated tree and put on that register's chain just ahead of it. A net of the release that drives only a buffer of the repair is read at that buffer's output, where the release's own loads read it. Only the nets whose pins changed are routed, with every other net's wires held as fixed shapes, so no other wire moves. No cell is added, removed, moved or resized, and the fill stays.

A spare is used once an input leaves the tie nets or an output drives a load. The flow's clock check, the floorplan and scan-count checks and the final stage's spare check go by that state: a used spare flop is a register, which must have a clock and be on a chain, and an unused one stays off the chains.

Signals route on M2 to M7. The power grid has M1 and M2 rails, M5 and M6 straps at a 5.4 um pitch over the cells and the macros' M4 supply pins, M7 straps 0.544 um wide at a 10.8 um pitch, and an M8 and M9 mesh at a 21.6 um pitch for power alone, fed at the block's M9 pins. The M7 straps carry the current from M6 to M8, because a via stack from M5 straight to M8 breaks the M6 width and V7 enclosure rules. From release 2.0 each current-block RAM has M5 straps of its own at a 1.08 um pitch over its M4 rails, joined to the M6 straps, because its 8.36 um width met only one or two core straps and its pins drew the worst static drop. 

Decap cells are placed after the clock tree and before routing, where the switching current is highest: in the SAD array, in the decision unit and beside the cells of the clock tree. A stretch of free sites in a row is filled with decaps over 90% of its length times its weight, one site being left free at each end. The weight is the share of the registers in the stretch's 10 um bin that belong to the SAD array or the decision unit (only registers keep their unit's name after synthesis), or 1 within 10 um of a clock tree cell in the same row. What is left of each stretch stays free for the repair buffers of routing and for an ECO. Only the static drop is analysed. The dynamic drop, and with it the effect of the decaps, is not analysed.

``clk_core`` enters at the middle of the south edge. A trunk of BUFx16f buffers on M5 to M7, at double spacing, runs to the center of the core and splits into an H-tree of four taps whose arms lie in the two bank channels. The layers' width tables have no double width, so the trunk is drawn 0.12 um wide on M5 and 0.16 um on M6 and M7. Below the taps the tree builder balances the registers and the clock gates. From release 2.1 each SRAM clock pin has a clock gate of its own, an ICGx8DC placed beside the pin, whose enable is the macro's own enable net. Each arm of the H-tree has a second buffer beside it, the SRAM arm, whose net (the SRAM leg) clocks the SRAMs of its side a tree level ahead of the taps through a buffer among each group of gates (the current-block RAMs, the window banks of that side, the vector RAMs), so the SRAM pins arrive at 167 to 194 ps at the slow corner against 201 to 303 ps at the registers, within release 2.0's 167 to 200 ps (run r28). The tree uses LVT buffers, because an RVT tree over the 296 um from the clock pin to the far corners comes close to the 350 ps insertion cap. The plan is 300 ps of insertion at the slow corner. The registers on port paths must lie within 5% of the period of the mean arrival, 40 ps at 800 ps, so after the tree is built a leaf whose port registers arrive more than 30 ps early gets one buffer after its driver. ``clk_fabric`` enters on the west edge beside the AHB-Lite pins and drives only the register file and the crossings.

Portrait derivative
~~~~~~~~~~~~~~~~~~~

The layout above is that of release 2.1. Release 3.0 keeps it unchanged, and its final DEF and netlist equal release 2.1's byte for byte.

Release 3.0 adds a derivative, ``shiojiri_me_portrait``, for a chip that stands the engines side by side, each in a column under its reference cache. It is laid out from the landscape's synthesized netlist in an upright outline of the same area, so the function, ports, registers, scan flops and clock gates are those of the landscape and only the layout differs. It is signed off at both grades, as levels ``shiojiri_me_portrait_1250`` (800 ps) and ``shiojiri_me_portrait`` (893 ps), each with its own locked limits, equal to the landscape grade's in every target.

Outline
^^^^^^^

The landscape's core turned upright is 148.23 by 296.46 um, which is 2,745 sites by 1,098 rows. With the same margin of 2.16 um the die is 152.55 by 300.78 um, 45,884 um2, which is the die area that the limits hold. The netlist fills 47.7% of the core at synthesis, as in the landscape, and the floorplan check holds the shape to 1:2 with the short side north. The landscape's row of two facing bank pairs is 189 um wide and does not fit into 148 um, so the banks stand at the west and east core edges and the datapath lies between them.

.. image:: layout_portrait.png
   :alt: routed portrait layout: window banks in facing pairs at the west and east edges, current-block RAMs in two columns of two in the south-west, vector RAMs on the east edge

The picture is the routed derivative at the scale of the landscape's picture in the README (``make picture OUTLINE=portrait``, run r41).

Macros
^^^^^^

The even-row banks stand under the north strip and the odd-row banks 6 um below them. Each row has one bank on the west core edge and one on the east core edge, and the west bank is mirrored (MY) so that both pin edges face the 81.7 um between them. Inside the 2 um halos this leaves a channel of about 78 um for each row parity, which holds that parity's alignment network. The band below the banks reaches up to 4 um below the lower banks, to y = 112.6 um.

Four current-block RAMs in one column would take 115 um, more than the band. In one row with every pin edge facing east, three of them would face a neighbour's back across a halo, which puts 3 x 208 = 624 nets over the last RAM, where M6 offers 437 tracks over its 28 um. The RAMs therefore stand as two columns of two, which puts 208 nets over each RAM of the east column.

.. list-table::
   :header-rows: 1

   * - region
     - contents
     - place and size
   * - north strip
     - reference and co-located input registers and their port buffers, under the 325 north pins
     - 8 um tall, full width
   * - upper channel
     - even-row banks (33.25 by 84 um), ``u_bank_r0_q0`` west (MY) and ``u_bank_r0_q1`` east (R0), pins facing the channel, with ``u_align_even`` and the window's stream-side counters between them
     - banks from y = 206.64 to 290.64 um, at x = 2.16 and 117.14 um
   * - lower channel
     - odd-row banks ``u_bank_r1_q0`` west (MY) and ``u_bank_r1_q1`` east (R0), with ``u_align_odd`` between them
     - banks from y = 116.64 to 200.64 um, at x = 2.16 and 117.14 um
   * - band, west
     - four current-block RAMs (8.36 by 28 um) in two columns of two, mirrored (MY) so that their pins face east toward the SAD array, beside the 131 current-block pins
     - columns at x = 18.16 and 30.52 um (16 um from the west core edge, 4 um apart), rows from y = 55.63 and 84.62 um
   * - band, middle
     - SAD array, reaching up into the lower channel, and below it the decision unit toward the result pins
     - as placed
   * - south-west corner
     - register file and crossings, beside the 87 AHB-Lite pins
     - as placed
   * - band, east
     - the two vector RAMs (16.72 by 42 um) on the east core edge, pins facing west, the co-located RAM on top toward the ``col_`` pins, with the candidate unit
     - x = 133.67 um, from y = 70.66 um (co-located) and 27.65 um (above-row)
   * - south-east corner
     - result port, below the vector RAMs beside the 66 result pins
     - as placed

The places are the lower left corners of the macros. The window's stream-side counters (``row_pair``, ``pairs_left``, ``groups_left``, ``group_beats``, ``beats_left``, ``slot`` and the other registers that ``STREAM_CONTROL_CELLS`` names) and their three clock gates are held to a region of the upper channel, 40 to 112 um across and 230 to 288 um up, during global placement, and the region is removed before the later stages. The gates' enables come from ``ref_tvalid`` with its input delay of 480 ps. Left free, the placer spread the counters from y = 26 to 155 um, the tree builder clocked their gate 150 ps ahead of them, and the gate enable missed setup by 119.3 ps after the tree (run r36). Held beside the ``ref_`` pins, the window meets setup at placement by 51.4 ps (run r35).

The arrangement was chosen by a comparison at 800 ps against the same pairs with the upper pair mirrored about its horizontal axis and against both pairs stacked on the center line (run r34). The stacked pairs missed by 167.3 ps on global routes. The mirrored upper pair ended 2 ps better on global routes, but placed with six times the total negative slack and routed globally with 1% more wire, so the upper pair stays unmirrored.

Pins
^^^^

The derivative's pins are placed from a table of their own, which ``scripts/pin_plan.py`` writes from a pin plan (``make pin-table-portrait``), and the floorplan check holds them to it as it holds the landscape's pins to theirs. The plan lists each interface as a group in bit order, on the same edge as in the landscape and opposite the unit that it feeds, and places the group by one anchor. The first pin is snapped to the nearest track and the others follow at 0.24 um, which is five tracks of M4 or M5. Pins lie on M5 on the north and south edges and on M4 on the west and east edges, with the landscape's shape. The integration notes, section "Portrait derivative", give the generated positions.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - anchor
     - reason
   * - north
     - ``ref_`` (259), then ``col_`` (66)
     - centred on the die's middle, 37.40 to 115.16 um
     - between the upper banks' pin edges, so that the port buffers and input registers lie in the north strip above the channel and none in a corner
   * - west
     - ``ahb_hresetn``, ``clk_fabric`` and the other AHB-Lite pins (88)
     - from 8 um up
     - beside the register file in the south-west corner
   * - west
     - ``cur_`` (131)
     - centred on 84.12 um
     - level with the middle of the current-block RAMs' two rows
   * - east
     - ``res_`` (66)
     - from 6 um up
     - beside the result port, below the vector RAMs
   * - south
     - ``clk_core``
     - the die's middle
     - foot of the trunk on the center line
   * - south
     - ``scan_in``, ``scan_en`` (9)
     - ending 5 um west of ``clk_core``
     - beside the clock pin
   * - south
     - ``rst_core_n``, ``scan_out`` (9)
     - from 5 um east of ``clk_core``
     - beside the clock pin

Clock tree
^^^^^^^^^^

``clk_core`` enters at the middle of the south edge, now 148 um from the core center against 74 um in the landscape. The farthest sinks are the north port registers, whose pins lie between the upper banks, about 331 um from the clock pin against 296 um in the landscape. At about 0.3 ps/um for the 35 um more and one buffer level of about 15 ps, release 2.1's 302.7 ps becomes about 329 ps, which leaves about 20 ps under the cap of 350 ps.

The trunk runs north from a root buffer beside the clock pin up the center line, on M5 to M7 with the landscape's wide rule, to a buffer at the die center, which drives the cross bar of the H up and down the center line to an arm buffer at each quarter point of the height. Each arm runs west and east to a branch buffer, and each branch runs south and north to a tap buffer at each eighth point of the height, so the tree has eight taps. A branch stands in the middle of the span between the center line and the bank at its arm's height, or the core edge where no bank lies there, because the registers of its part can only lie in that span. Every register and clock gate is joined to the tap of its part, which is one side of the center line within one quarter of the height, and the tree builder balances each part below its tap. All trunk cells are BUFx16f buffers of LVT.

.. list-table::
   :header-rows: 1

   * - buffers
     - place
   * - ``clock_root``
     - beside ``clk_core``, 2 um above the core's south edge
   * - ``clock_center``
     - die center, y = 150.4 um
   * - ``clock_arm_south``, ``clock_arm_north``
     - center line, y = 75.2 and 225.6 um
   * - ``clock_branch_buffer_west_south``, ``_east_south``
     - y = 75.2 um, x = 39.2 and 113.3 um (between the center line and the core edges)
   * - ``clock_branch_buffer_west_north``, ``_east_north``
     - y = 225.6 um, x = 56.8 and 95.7 um (between the center line and the upper banks' halos)
   * - ``clock_tap_buffer_SIDE_south_lower``, ``_upper``
     - below and above the south branches, y = 37.6 and 112.8 um
   * - ``clock_tap_buffer_SIDE_north_lower``, ``_upper``
     - below and above the north branches, y = 188.0 and 263.2 um
   * - ``clock_sram_arm_south``, ``clock_sram_arm_north``
     - beside the arm buffers
   * - ``clock_sram_current_buffer_south``, ``clock_sram_vectors_buffer_south``, ``clock_sram_banks_buffer_north``
     - amid the clock gates of their group

The places are those that the clock-tree script gives, before legalization. The clock pin lies on the line of the cross bar, so without the buffer at the center the south arm would hang on the trunk 150 um before the north arm. Sign-off's extraction, which gives long wide-rule nets more resistance than the layout tool's, then put the north arm 38 ps after the south one at FF, and 17 north registers behind input ports missed hold by up to 4.3 ps (run r36). The buffer at the center costs about 40 ps of insertion delay and keeps both arms on one symmetric net. The first tree had taps at the quarter points alone and reached 360.4 ps on global routes (run r36), past the plan's trigger of 330 ps, so the branches and the taps at the eighth points were added.

Before the tree is built, a clock gate whose registers lie in the parts of several taps gets a copy in each further part, with the same clock, enable and test enable, placed amid its registers there. Each tap's tree then holds only the registers of its own part. Left whole, the SAD array's first-stage gate took 2,296 registers from three parts under one tap, which reached 392 ps four buffer levels deep. The layout holds 37 such copies, named after their gate with ``_part_`` and a number (run r41).

The SRAM clock pins are gated and fed a tree level ahead of the taps as in the landscape, but the SRAM arms and legs go by level rather than by side. An SRAM arm buffer beside each arm buffer drives the SRAM leg of its level, which feeds one buffer amid each group of gates, and a group is the gates of one kind of macro below or above the middle of the height. A bank's clock pin lies 83.7 um above its bottom edge, so the gates of all four banks lie above the middle and hang on the north leg, while the current-block RAMs and the vector RAMs hang on the south leg. In run r37 the SRAM pins arrive at 180.7 to 202.2 ps at the slow corner by the clock-tree stage's estimate, against a mean register arrival of 252.6 ps. By the final stage's extraction they arrive at 212.5 to 239.9 ps against a mean of 270.5 ps, a lead of 30 ps or more, and their inputs hold with 22.0 ps or more at FF (run r38). Every port register lies within 30 ps of the mean, so no leaf was delayed, and the latest register arrives at 306.7 ps by the final stage's extraction. Read at the later of the flow's and sign-off's extraction at each sink, the insertion delay at SS is 310.4 ps, the SRAM pins 217.2 to 245.0 ps, and sign-off's port-register skew 28.9 ps of 40 (run r38).

``clk_fabric`` enters on the west edge among the AHB-Lite pins. The tree builder puts a clock's root buffer amid its sinks, and the register file lies about 48 um east of its pins, so the root of ``clk_fabric`` came 48.1 um from its pin, past the port-buffer rule of 40 um (run r36). A root buffer beyond the rule is therefore moved toward its pin to 20 um, half the rule. For the same rule, a port buffer that the repairs after the tree move beyond 40 um from its pin is put back beside the pin before the last legalization of the clock-tree and route stages. Neither step moves a cell of the landscape.

Paths across the height
^^^^^^^^^^^^^^^^^^^^^^^

The longer outline stretches some paths. ``make placement-distances`` measures them on the placed design, in Manhattan distance between cell or pin centers, against the plan's estimates from the macros' pin offsets (run r35, placement of commit ``f3e96d3``).

.. list-table::
   :header-rows: 1

   * - from, to
     - estimate
     - placed
     - landscape
     - held to
   * - reference input registers, farthest bank write pins
     - about 220 um
     - 198.2 um
     - 118.6 um
     - one cycle at 800 ps
   * - co-located input registers, co-located RAM's write pins
     - about 200 um
     - 126.7 um
     - 64.2 um
     - one cycle at 800 ps
   * - decision unit, farthest bank address pins
     - 240 to 310 um
     - 289.8 um from the middle of its cells, 334.7 um from its farthest cell
     - 232.7 um, 265.1 um
     - one stage of the refine loop's 18 cycles
   * - clock pin, farthest clock sink
     - about 331 um
     - 332.6 um
     - 279.4 um
     - insertion cap of 350 ps

The path from ``rst_core_n`` through the clear of ``u_north_reset`` to ``ref_tready`` runs from the south edge to the north edge, about 300 um, under its bound of 800 ps less the port's output delay. It misses by 74.1 ps at placement and is met once the repair after the tree has buffered it. The path from ``u_sequencer.next_index`` to ``u_vectors.ready``, which the landscape repairs by 39 ps at 800 ps, misses by 10.1 ps at placement and meets by 17.4 ps on global routes (runs r35 and r34), so the derivative needs no register there and the RTL stays as released.

Power grid
^^^^^^^^^^

The grid is drawn by the landscape's script over the new outline, with the same rails, the same M5, M6 and M7 straps, the current-block RAMs' M5 straps and the M8 and M9 mesh at the same pitches and offsets. Across the width of 152.55 um that gives seven M9 straps of each net, the supply pins, running the full height of the core. The static drop is 2.24% on VDD and 1.58% on VSS at 1.25 GHz and 2.01% and 1.42% at 1.12 GHz, at the SRAM clock group buffer of the current-block RAMs, an estimate (run r41).

Power
-----

Power is taken at the typical corner (TT, 0.7 V, 25 C) with the activity of the testbench's sustained workload (``test=workload``) on the final netlist and the extracted parasitics. Each SRAM counts with its view's power and with the specification's figure, scaled by the clock (6.7, 3.35 and 2.24 mW at 1.25 GHz for the three sizes). The views are typical only and charge 1.345 pJ on every edge of a clock pin, whether the macro is enabled or not, so the SRAM figures are estimates.

Release 2.1 gates every SRAM clock pin by its macro's access and every register bank that loads in fewer than half the cycles. Each grade's sign-off configuration holds the workload to a goal, 85 mW at 1.25 GHz and 76 mW at 1.12 GHz, and run r30 gives 77.38 and 69.46 mW, against release 2.0's 107.25 and 96.21 mW (run r26). The layouts of release 3.1 take 77.21 and 69.30 mW (landscape) and 78.14 and 70.14 mW (portrait) in run r41. The integration notes give release 3.1 by group in section "Power" and releases 2.1 and 2.0 in section "Release 2.1".

The workload's run takes 7,972 ns at 1.25 GHz. Earlier releases at 1.12 GHz gave 96.5 mW (run r10, release 1.0) to 96.03 mW (run r16, release 1.2).

The static IR drop is analysed at that power, with each rail fed over its 14 M9 straps as ideal sources along their whole length. The figure is therefore the block's own drop from its M9 straps to the pins of its cells and macros. In run r10 it is 2.69% of the supply on VDD (18.8 mV) and 2.61% on VSS (18.3 mV), and in run r16 of release 1.2 2.69% and 2.62%, both at the pins of the four current-block RAMs, and at most 1.01% (7.1 mV) at the standard cells in r10 and 1.02% (7.2 mV) in r16. At 1.25 GHz with the grid of release 1.3 it reached 3.00% on VDD and 2.92% on VSS (run r21), again at the current-block RAMs, and with their own M5 straps it is 2.28% (16.0 mV) and 1.99% (13.9 mV) in run r23, with at most 1.21% (8.45 mV) at the standard cells. With the SRAM clocks gated it falls to 1.23% (8.63 mV) on VDD and 1.08% (7.55 mV) on VSS at 1.25 GHz and to 1.11% and 0.97% at 1.12 GHz (run r30), at the pins of ``u_current.u_ram1``, and the landscape of release 3.1 gives the same figures at the same pins (run r41). The chip's drop up to the M9 straps comes on top of it, since the drops of the two levels add. The specification limits the static drop to 3% of the supply on each rail and does not set how the chip and the block share it. The dynamic drop is not analysed.
