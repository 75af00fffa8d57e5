Shiojiri-ME interface
=====================

Shiojiri-ME takes a reference frame, the current blocks and their co-located vector pairs on three input streams, and returns one integer-pel motion vector with its cost for every 16x16 block on a result stream. Configuration and status use an AHB-Lite port on its own clock. This page gives everything that is seen at the ports and registers. The search itself is defined in the specification.

Ports
-----

All ports are synchronous to ``clk_core`` except the AHB-Lite port and ``ahb_hresetn``, which are synchronous to ``clk_fabric``, and ``rst_core_n``, which is asynchronous.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - function
   * - ``clk_core``
     - in
     - 1
     - south
     - engine clock, 1.25 GHz or 1.12 GHz by grade
   * - ``rst_core_n``
     - in
     - 1
     - south
     - engine reset, active low, asynchronous assertion
   * - ``clk_fabric``
     - in
     - 1
     - west
     - AHB-Lite clock, 400 MHz, asynchronous to ``clk_core``
   * - ``ref_tvalid``, ``ref_tready``
     - in, out
     - 1, 1
     - north
     - reference stream handshake
   * - ``ref_tdata``
     - in
     - 256
     - north
     - 32 pixels of one row of one column group
   * - ``ref_tlast``
     - in
     - 1
     - north
     - last beat of a column group
   * - ``col_valid``, ``col_ready``
     - in, out
     - 1, 1
     - north
     - co-located vector handshake
   * - ``col_data``
     - in
     - 64
     - north
     - co-located vector pair of one block
   * - ``cur_tvalid``, ``cur_tready``
     - in, out
     - 1, 1
     - west
     - current-block stream handshake
   * - ``cur_tdata``
     - in
     - 128
     - west
     - 16 pixels of one row of one block
   * - ``cur_tlast``
     - in
     - 1
     - west
     - last row of a block
   * - ``res_valid``, ``res_ready``
     - out, in
     - 1, 1
     - east
     - result handshake
   * - ``res_data``
     - out
     - 64
     - east
     - result word
   * - ``ahb_hresetn``
     - in
     - 1
     - west
     - AHB-Lite reset, active low, synchronous to ``clk_fabric``
   * - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hwdata``, ``ahb_hready``
     - in
     - 1, 12, 2, 1, 3, 32, 1
     - west
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hrdata``, ``ahb_hresp``
     - out
     - 1, 32, 1
     - west
     - AHB-Lite slave outputs
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable, low in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - south
     - scan chains 0 to 7

Every handshake follows AXI4-Stream rules. A transfer takes place on a rising edge of ``clk_core`` at which valid and ready are both high. A sender must not withdraw valid or change data while valid is high and ready is low. The engine never waits for valid before raising ready, and never waits for ready before raising ``res_valid``.

Pixels are unsigned 8-bit values. Pixel ``i`` of a beat is ``tdata[8i+7:8i]``, and pixel 0 is the leftmost.

Frames and item order
---------------------

A frame is ``W`` block columns by ``H`` block rows, taken from the ``FRAME_SIZE`` register at the frame's start. Blocks are processed in steps, and a step holds at most one block of an upper row and one of a lower row (see the specification, section "Block order"). The current blocks, the co-located pairs and the results all follow processing order: step by step, and within a step the upper block before the lower one.

A port accepts the items of the running frame only. It accepts nothing before the frame starts, and after the last item of a frame its ready stays low until the next frame starts. A stream source may therefore send frames back to back without gaps, and every frame must be complete.

Reference stream
~~~~~~~~~~~~~~~~

The reference frame is delivered as column groups of 32 pixels. Row pair ``p`` (block rows ``2p`` and ``2p+1``) has ``G = ceil(W/2)`` groups, and group ``g`` of row pair ``p`` carries frame rows ``max(0, 32p-32)`` to ``min(16H-1, 32p+63)`` of pixel columns ``32g`` to ``32g+31``, one row a beat, top row first. Groups are sent in order of row pair, then group index. Where ``W`` is odd, pixels 16 to 31 of the last group's beats lie outside the frame and are ignored. ``ref_tlast`` must be high on the last beat of every group and low on every other beat. The engine counts beats itself and takes every beat by that count. It compares ``ref_tlast`` of each accepted beat with the count, and a beat on which they differ sets ``STATUS.ref_framing``. The beat is stored all the same, and the engine neither stalls nor drops data on a framing error.

Current-block stream
~~~~~~~~~~~~~~~~~~~~

A block is 16 beats, one row each, top row first. ``cur_tlast`` must be high on the 16th row of each block and low on the others. The engine counts rows itself and takes every row by that count. A row whose ``cur_tlast`` differs from the count sets ``STATUS.cur_framing``, and is stored all the same.

Co-located vectors
~~~~~~~~~~~~~~~~~~

One word a block, two vectors in quarter-pel units as signed 16-bit components:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - first vector, x
   * - 31:16
     - first vector, y
   * - 47:32
     - second vector, x
   * - 63:48
     - second vector, y

The first vector is the co-located block's own vector, and the second is the one before it. Positive x points right and positive y points down.

Result word
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 7:0
     - ``mv_x``
     - best vector x, integer pel, two's complement
   * - 15:8
     - ``mv_y``
     - best vector y, integer pel, two's complement
   * - 33:16
     - ``cost``
     - cost of the best vector, saturated to 18 bits
   * - 37:34
     - ``clusters``
     - clusters evaluated for the block, 1 to 12
   * - 38
     - ``early``
     - the block stopped because its cost fell below the threshold
   * - 39
     - ``framing``
     - a stream had lost its framing when the result was stored (release 1.3; 0 in earlier releases)
   * - 48:40
     - ``column``
     - block column
   * - 57:49
     - ``row``
     - block row
   * - 58
     - ``last``
     - last result of the frame
   * - 63:59
     - reserved
     - 0

``framing`` is the OR of the two framing flags (``STATUS`` bits 3 and 4) in the cycle in which the result entered the result buffer. It is stored with the result, so that ``res_data`` holds steady while ``res_valid`` is high. Seen at the port, results taken on or before the rising edge of ``clk_core`` that takes the first beat or row whose ``tlast`` disagrees with the engine's count carry 0. After that edge, at most the next two results, which may already wait in the buffer, can still carry 0. From the first result that carries 1, every result carries 1 until the core reset, which also empties the buffer. The stage that takes the results can therefore tell misaligned input from the result word alone, without ``STATUS``.

Registers
---------

The register file sits on ``clk_fabric``. It answers every transfer with zero wait states (``ahb_hreadyout`` is always high) and an OKAY response (``ahb_hresp`` is always low). Registers are 32 bits wide and word aligned, and ``ahb_haddr[1:0]`` are ignored. ``ahb_hsize`` is ignored: every write writes the whole word. Unmapped addresses and bits that the table does not list read as zero, and writes to them and to ``STATUS`` are ignored. The fields hold frames up to 511 by 511 blocks. A read in the data phase that follows a write to the same register returns the value written, clamped where the table says so.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - reset
     - function
   * - 0x000
     - ``CONTROL``
     - RW
     - 0 ``enable``, 1 ``early_stop``
     - 0
     - run frames back to back while ``enable`` is set, and allow early stop
   * - 0x004
     - ``FRAME_SIZE``
     - RW
     - 8:0 ``width``, 24:16 ``height``
     - 480, 270
     - frame size in blocks; a field written below 4 columns or 2 rows is clamped to that minimum and reads back clamped
   * - 0x008
     - ``LAMBDA``
     - RW
     - 15:0
     - 16
     - rate weight
   * - 0x00C
     - ``CLUSTER_LIMIT``
     - RW
     - 3:0
     - 12
     - clusters a block; a field written as 0 is clamped to 1 and one above 12 to 12, and reads back clamped
   * - 0x010
     - ``STOP_MIN``
     - RW
     - 17:0
     - 0
     - least early-stop threshold
   * - 0x014
     - ``STOP_SCALE``
     - RW
     - 4:0
     - 16
     - early-stop scale in sixteenths of the neighbors' least cost
   * - 0x018
     - ``STATUS``
     - RO
     - 0 ``pending``, 1 ``configured``, 2 ``busy``, 3 ``ref_framing``, 4 ``cur_framing``, 31:16 ``frames``
     - 0
     - see below

``STATUS.pending`` is high from a write to any RW register until the engine holds an image that contains it, which takes at most 25 ``clk_fabric`` cycles from the last write, or from the engine leaving reset if that is later. ``configured``, ``busy``, ``ref_framing``, ``cur_framing`` and ``frames`` are the engine's own status as last received over the crossing: the engine holds an image, a frame is running, a beat of the reference stream or a row of the current-block stream has had the wrong ``tlast`` since the engine's reset, and the number of frames completed since the engine's reset, modulo 65536. They lag the engine by up to 17 ``clk_fabric`` cycles, and read as zero after ``ahb_hresetn`` until the next status transfer arrives. The engine copies its status into a holding register and raises a request, which the fabric side takes into ``STATUS`` and acknowledges, by the same handshake as the configuration. After ``ahb_hresetn`` the fabric side takes a status request only once it has seen the request low, so what it shows after the reset is never older than the lag above.

A framing flag is sticky. It stays set until ``rst_core_n`` resets the engine, because a stream that has lost its alignment can only be brought back by resetting the engine and the stream sources together. No status transfer runs while the engine is in reset, so ``STATUS`` shows the flags from before the reset until the first transfer after the engine leaves it, which arrives within the lag above counted from the end of the reset. Release 1.0 does not check ``tlast``, and there bits 3 and 4 read as zero.

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

The engine never reads the register file directly. A write to an RW register marks the register file changed. Whenever the file is changed, or the engine asks for an image, and no transfer is in progress, the whole register image is copied into a holding register and a request is raised. The engine copies the holding register into its pending image and acknowledges, and the request and acknowledge then return low in turn (a four-phase handshake). The holding register does not change from the request until the acknowledge has returned low. Writes made during a transfer are sent in the next one.

The engine takes a request only once it has seen the request low since its own reset ended. A request that is already high when the engine leaves reset was raised before then, or by a fabric side not yet reset, so the engine acknowledges it without taking the holding register. The engine then holds no image, so the next transfer follows at once and copies the register file after the reset, with every write made before or during it.

The engine applies its pending image at the start of each frame, so a frame runs from start to end with one configuration. While the engine is idle its pending image is applied at once. A frame starts when the applied image has ``enable`` set and the engine holds an image.

Contention and ordering
-----------------------

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - refill write and window read on one bank
     - the read takes the bank; the write waits for a cycle without a read, so refill never changes the data of a running cluster
   * - above-row read and write
     - reads for a step happen before its blocks start and writes after both have finished, so a block always reads the final vectors of the finished row and never its own step's
   * - configuration write and frame start
     - the frame runs on the image last taken before its start; a later write takes effect at the next frame start
   * - two register writes in back-to-back cycles
     - both take effect in order. The second can miss the transfer that the first starts and then goes in the next one, so ``enable`` is written last
   * - result back-pressure
     - results wait in a two-entry buffer; a full buffer stops the engine at the end of the step, and ``res_data`` holds steady while ``res_valid`` is high
   * - input back-pressure and dry streams
     - the engine waits for the data it needs. Ready falls when the store behind the port is full or the frame's items are all taken. ``ref_tready`` also falls in cycles in which the window banks are read, and ``col_ready`` for the cycle after each pair and for each cycle in which the ring behind the port is read for a block's co-located predictor (once a block) before that pair is stored, so the co-located port takes at most one pair every two cycles

Resets
------

The two resets are independent, and either can be asserted alone at any time. At power-up both resets must be low from the start, and ``ahb_hresetn`` must stay low over at least one rising edge of ``clk_fabric``. The two resets can then be released in either order, and either clock can start after the other domain has left reset.

``clk_core`` can be stopped and started again while ``clk_fabric`` runs. While it is stopped, ``ahb_hresetn`` must not be asserted unless ``rst_core_n`` is also asserted before ``clk_core`` starts again, because an engine stopped in the middle of taking an image would otherwise finish taking it while the fabric side loads the next one into the holding register.

``rst_core_n`` low resets the engine. It holds ``ref_tready``, ``col_ready``, ``cur_tready`` and ``res_valid`` low from the moment it falls, without waiting for an edge of ``clk_core``. No transfer completes on any of the four handshakes at a rising edge of ``clk_core`` at which ``rst_core_n`` is low, and that includes the first edge after it falls. In the RTL the fall is immediate. In the layout it takes a combinational path from the pin, which is bounded so that a receiving register sees the outputs low within 800 ps of the fall of ``rst_core_n`` at the pin. The engine leaves reset at the third or fourth rising edge of ``clk_core`` after ``rst_core_n`` rises, and the four outputs stay low until then. From that edge on the engine behaves as after any reset, and a transfer offered in the first cycle after it is taken as soon as its port is ready. The frame in progress is abandoned with every stored pixel, vector and result, and both framing flags are cleared. The register file is unchanged. On leaving reset the engine asks for an image, and once it holds one it starts a new frame if ``enable`` is set. Because every partial frame is lost, the stream sources, the co-located source and the result sink must also drop held beats and partial frames while ``rst_core_n`` is low, and all three input streams must restart at the first item of a frame.

``ahb_hresetn`` low resets the register file to its reset values, as a synchronous input on ``clk_fabric``. The transfer in the first cycle after ``ahb_hresetn`` rises is taken. The engine keeps its pending and applied images and keeps running. The holding register is not reset, so an image already in flight still arrives with the values from before the reset. No new image is sent until the engine's acknowledge of the last one has returned low and four more ``clk_fabric`` cycles have passed. After this reset the register file no longer matches the engine's image, and the next write sends the whole file, reset values included.

Scan
----

In scan shift (``scan_en`` high) every register but the four stages of the two reset synchronizers lies on one of eight chains. Chains 0 to 6 hold ``clk_core`` registers and chain 7 the ``clk_fabric`` registers. ``scan_out`` is low while scan is not stitched, as in the RTL. In the stitched netlist every chain ends on a register with a synchronous reset, so in functional mode each ``scan_out`` bit follows that register and is known once the reset of its clock's domain has acted. Its value outside a shift carries no meaning.
