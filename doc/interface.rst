Songlark-HDN interface
======================

Songlark-HDN takes the compressed histogram cube of a flash lidar frame on a 64-bit stream, denoises it with a three-layer 3x3x3 convolution network and returns one depth and one confidence per pixel on a 32-bit stream, with a flag on pixels whose confidence is below a threshold of the model.
The network's weights, biases, scales and the frame size are loaded through a byte-wide register ring on a clock of its own.
This document gives what can be seen at the ports in release 1.6, and is the reference for the testbench.
Where release 1.0 behaves differently, section *Release 1.0* says so.
The arithmetic is given in the specification (see *Songlark-HDN specification*, section *Arithmetic*).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 800 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``hist_valid``
     - in
     - 1
     - core
     - Histogram beat valid
   * - ``hist_ready``
     - out
     - 1
     - core
     - Histogram beat accepted when both are high
   * - ``hist_data``
     - in
     - 64
     - core
     - Eight bins of one pixel
   * - ``hist_sof``
     - in
     - 1
     - core
     - Start of frame, on beat 0 of pixel (0,0)
   * - ``depth_valid``
     - out
     - 1
     - core
     - Depth word valid
   * - ``depth_ready``
     - in
     - 1
     - core
     - Depth word taken when both are high
   * - ``depth_data``
     - out
     - 32
     - core
     - Depth word
   * - ``ring_clk``
     - in
     - 1
     -
     - Ring clock, 100 MHz, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - Ring reset, active low
   * - ``ring_in_valid``
     - in
     - 1
     - ring
     - Byte valid from the previous node
   * - ``ring_in_data``
     - in
     - 8
     - ring
     - Byte from the previous node
   * - ``ring_out_valid``
     - out
     - 1
     - ring
     - Byte valid to the next node
   * - ``ring_out_data``
     - out
     - 8
     - ring
     - Byte to the next node
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 16
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - Scan chain outputs, tied low in the RTL and connected when the chains are stitched

``scan_en`` must be low in functional operation.
After any time with ``scan_en`` high, both resets must be applied before the block is used again.

Histogram stream
----------------

A pixel is sent as two beats.
Beat 0 carries bins 0 to 7 and beat 1 carries bins 8 to 15, with bin i at bits 8(i mod 8)+7 to 8(i mod 8) of ``hist_data``.
Bins are unsigned 8-bit counts.
Pixels come in raster order, row 0 first, column 0 first within a row.
``hist_sof`` is high on beat 0 of pixel (0,0) and low on every other beat.

A beat moves in a cycle in which ``hist_valid`` and ``hist_ready`` are both high.
``hist_ready`` does not depend on ``hist_valid`` in the same cycle.
The source may withdraw a beat that has not been taken.
The source may insert idle cycles anywhere, also between the two beats of a pixel and between rows.

``hist_ready`` is low while any of the following holds:

* the core is in reset, or was reset and no model has been committed since,
* no frame is open and a swap is pending or the copy after a swap is running,
* one pixel is buffered and its step has not started yet,
* the last beat of a frame has been accepted and the frame's last step, or the drain after an abandoned frame, has not ended,
* the output is stalled and the block holds as many results as it can.

The first beat of a frame is accepted only after the previous frame has ended completely and any pending swap and copy are done.
The input runs at most one pixel ahead of the computation.

Depth stream
------------

One depth word is sent for each pixel of a completed frame, in raster order.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 15:0
     - depth
     - Soft-argmax position in bins, unsigned, 8 fractional bits (0 to 3840); the invalid code when ``low`` is set
   * - 23:16
     - confidence
     - 0 to 255
   * - 24
     - first
     - Pixel (0,0) of the frame
   * - 25
     - row_end
     - Last pixel of a row (column W-1)
   * - 26
     - low
     - Set exactly when the confidence is below the threshold T of the model that computed the pixel
   * - 31:27
     -
     - Zero

The threshold T is bits 31:24 of model word 179 and the code select C is bit 23 (see *Songlark-HDN specification*, section *Model image*).
With T = 0 no pixel is flagged, and with T = 255 every pixel below the full confidence of 255 is flagged.
``low`` changes only the depth field: confidence, ``first`` and ``row_end`` are those of the unflagged word.
The depth field of a flagged pixel is the invalid code, 0 with C = 0 and 4095 with C = 1.
4095 lies above the largest depth of 3840, so a host that reads the depth field alone can tell a flagged pixel from a return in the nearest bin.
T and C are taken with the pixel's logits, so a pixel is flagged and coded by the model that computed it, even when a swap follows before its word leaves the block.

``depth_valid`` stays high, and ``depth_data`` stable, until the word is taken.
``depth_ready`` may be low for any length of time.
The block then fills its output buffer, stops its computation between two steps and, one pixel later, lowers ``hist_ready``.
No result is lost or repeated.

Latency
-------

With the input always valid and ``depth_ready`` high, the depth of a pixel leaves the block at most three row times plus 2,000 core cycles after the pixel's first beat is accepted.
A row time is the time in which the source delivers one row.
With the input always valid, a row time is the steady one, 325 W + 5 cycles.
Where the source pauses between rows or pixels, the depth of pixel (r, c) leaves at most 2,000 cycles after pixel (r+3, c+3) is accepted, or pixel (r+3, W-1) for the last three columns, and at most three row times plus 2,000 cycles after the frame's last pixel for the last three rows.
A pixel's output never waits for input that its value does not depend on.

Register ring
-------------

The ring is a chain of nodes, each forwarding every byte from ``ring_in_*`` to ``ring_out_*`` two ``ring_clk`` cycles later.
Songlark-HDN is one node, with the node id ``RING_NODE_ID`` (a parameter of ``songlark_hdn``, 8'h31 by default).

Packet format
~~~~~~~~~~~~~

A packet is 7 bytes with ``ring_in_valid`` high on 7 consecutive cycles, followed by at least one cycle with ``ring_in_valid`` low.

.. list-table::
   :header-rows: 1

   * - Byte
     - Field
   * - 0
     - Node id
   * - 1
     - Command
   * - 2
     - Address
   * - 3 to 6
     - Data, byte 0 (bits 7:0) first

A packet whose node id differs from ``RING_NODE_ID`` is forwarded unchanged and has no other effect.
The node parses a packet only when it saw ``ring_in_valid`` low, out of reset, in the cycle before the packet's first byte.
A packet joined partway, after a ring reset or after a byte count other than 7, is forwarded and otherwise ignored.
A burst of another length that starts as a REG_READ to this node still has its bytes 3 to 6 replaced, as far as they exist.
The node acts on a packet after its last byte.

Commands
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Code
     - Command
     - Action
   * - 8'h01
     - REG_WRITE
     - Writes the data to the ring register at the address
   * - 8'h02
     - REG_READ
     - Replaces data bytes 3 to 6 of the forwarded packet with the ring register at the address
   * - 8'h03
     - SHADOW_WRITE
     - Writes the data to the shadow word at the address
   * - 8'h04
     - FETCH
     - Reads the core word at the address into ``RESULT``
   * - 8'h05
     - COMMIT
     - Asks for the shadow words to become active at the next frame boundary (address and data ignored)

A REG_READ of an address outside the register map returns zero and sets no error bit.
Only the data bytes of a REG_READ packet are replaced, every other forwarded byte is unchanged.
An unknown command, a REG_WRITE to a read-only register or to an address outside the map sets ``ERROR.INVALID`` and has no other effect.

SHADOW_WRITE, FETCH and COMMIT are requests to the core.
Each crosses into the core domain by a four-phase handshake, which completes within 8 ``ring_clk`` cycles at the nominal clocks, so that back-to-back packets never find the previous request in flight.
A request that arrives while the previous one is still in flight is dropped and sets ``ERROR.BUSY``.
The core answers every request, also while it is in reset, with one of four outcomes.

.. list-table::
   :header-rows: 1

   * - Outcome
     - Condition, checked in this order
     - Effect
   * - refused
     - The core is in reset, or a swap is pending, or the copy after a swap is running
     - Sets ``ERROR.REFUSED``, nothing else changes
   * - invalid
     - The address is outside the command's map, or a W or H value is outside its range
     - Sets ``ERROR.INVALID``, nothing else changes
   * - incomplete
     - A COMMIT while some shadow word has not been written since the last core reset
     - Sets ``ERROR.INCOMPLETE``, nothing else changes
   * - accepted
     - Otherwise
     - The request takes effect

Ring registers
~~~~~~~~~~~~~~

Ring registers are in the ``ring_clk`` domain and take their reset values on ``ring_rst_n``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 8'h00
     - ``ID``
     - RO
     - 32'h4844_0131
     - 31:16 8'h4844, 15:8 version 1, 7:0 ``RING_NODE_ID``
   * - 8'h01
     - ``STATUS``
     - RO
     -
     - See below
   * - 8'h02
     - ``ERROR``
     - R/W1C
     - 0
     - Sticky error bits, each cleared by writing 1; a bit set in the cycle of the clearing write stays set
   * - 8'h03
     - ``RESULT``
     - RO
     - 0
     - Data of the last accepted FETCH

.. list-table:: ``STATUS``
   :header-rows: 1

   * - Bit
     - Name
     - Description
   * - 0
     - ``LOADED``
     - An active model is in place (the core's level, synchronized)
   * - 1
     - ``SWAP_PENDING``
     - A commit was accepted and the swap and copy are not finished (the core's level, synchronized)
   * - 2
     - ``CORE_RESET``
     - The core is in reset (the core's level, synchronized)
   * - 3
     - ``BUSY``
     - A request to the core is in flight
   * - 31:4
     -
     - Zero

.. list-table:: ``ERROR``
   :header-rows: 1

   * - Bit
     - Name
     - Set when
   * - 0
     - ``BUSY``
     - A request arrived while the previous one was in flight
   * - 1
     - ``REFUSED``
     - The core refused a request
   * - 2
     - ``INVALID``
     - A request or register access was invalid
   * - 3
     - ``INCOMPLETE``
     - A commit was refused because the shadow model was incomplete
   * - 31:4
     -
     - Zero

The ``STATUS`` levels lag the core by up to three ``ring_clk`` cycles.
A REG_READ samples its register when its first data byte passes the node, so a REG_READ of ``RESULT`` in the packet right after a FETCH returns the fetched word at the nominal clocks.
A core reset that is shorter than a ring cycle still clears ``LOADED``, which then stays low until the next swap.

Shadow and core words
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - SHADOW_WRITE
     - FETCH
   * - 0 to 179
     - Model word (see *Songlark-HDN specification*, section *Model image*); bits 31:24 of word 179 are the threshold T and bit 23 the code select C
     - Shadow model word, all 32 bits, the threshold and code select included
   * - 180
     - Frame width W, 4 to 240 (bits 7:0, other bits zero)
     - Shadow W
   * - 181
     - Frame height H, 4 to 160 (bits 7:0, other bits zero)
     - Shadow H
   * - 182
     - invalid
     - Stream error counters: 15:0 abandoned frames, 31:16 beats dropped outside a frame, each saturating at 16'hFFFF
   * - 183 to 255
     - invalid
     - invalid

A W or H value outside its range, or with bits 31:8 not zero, is invalid.
FETCH of a shadow word not written since the core reset returns an undefined value.
All 182 shadow words must be written after a core reset before a COMMIT is accepted.
After a swap the copy makes the shadow words equal to the active ones, so a later COMMIT may follow a partial update.

Frames and model updates
------------------------

A COMMIT sets swap pending.
The swap is taken at the next frame boundary: when no frame is open and the computation of the last frame has ended, or at once if no frame is open.
At the swap the shadow model and the shadow W and H become active and ``LOADED`` is set.
The core then copies the new active model into the shadow store, which takes 183 core cycles.
Swap pending stays high until the copy has ended, so every request during the swap and the copy is refused.
A frame is opened when its first beat is accepted, and W and H of the active model apply to the whole frame.
A held frame opens when it starts after the drain, so a COMMIT accepted before then is swapped in first, with its W and H.
So does the threshold T: every pixel of a frame is judged by the T that was active when the frame opened, also when a COMMIT arrives while the frame is open or its words wait under ``depth_ready``.

A frame is closed in one of two ways:

* normally, after its last pixel (H-1, W-1), once the three rows of flush steps have ended,
* by an abandoning ``hist_sof`` (next section), once the step in progress has ended.

After the frame is closed and its last result has left the computation, any pending swap and copy are done, and only then is the next frame's first beat accepted.
The depth words of a completed frame follow in order, one per pixel.

Stream errors
-------------

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``hist_sof`` on beat 0 of a pixel other than (0,0), or on what would be beat 1
     - The open frame is abandoned and the beat is held as beat 0 of pixel (0,0) of a new frame. The abandoned-frame counter counts it. The block drains, does a pending swap and copy, then starts the new frame with the held beat.
   * - A beat without ``hist_sof`` while no frame is open
     - Accepted and dropped, the dropped-beat counter counts it
   * - A beat that completes pixel (H-1, W-1)
     - The frame's input is complete; a following beat is a new frame's first or is dropped

The depth words delivered for an abandoned frame are a prefix of those that the complete frame would give, in order and with the same values.
How many are delivered depends on how far the computation had got, and is free.
An abandoning ``hist_sof`` is a frame boundary, so a pending swap is taken there, which lets the host correct a wrong frame size.

Resets
------

Each reset is asserted asynchronously at its port and acts through a two-flop synchronizer, so the block reacts two to three cycles of its own clock later.
A reset must last at least four cycles of its clock.
The clock of a domain must run during its reset.
``ring_clk`` may stop between packets while no request is in flight, and the core runs on while it is stopped.

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``core_rst_n`` low
     - ``hist_ready`` and ``depth_valid`` are low from the second ``core_clk`` edge after ``core_rst_n`` falls until the synchronized reset ends, so no beat is accepted and no word is taken after that edge. Beats accepted up to that edge and results not yet taken are lost. The open frame, swap pending and the stream error counters are cleared. The model is marked not loaded, and every shadow word, W and H is marked not written. Requests that reach the core while it is in reset are refused. The ring keeps running and reads ``CORE_RESET`` as 1.
   * - ``core_rst_n`` released
     - ``hist_ready`` stays low until all 182 shadow words have been written and a COMMIT has been accepted and swapped. A request that reaches the core after its reset has ended is handled normally.
   * - ``ring_rst_n`` low
     - ``ring_out_valid`` is low from the second ``ring_clk`` edge after ``ring_rst_n`` falls until the synchronized reset ends. ``ERROR`` and ``RESULT`` take their reset values. The core finishes its frame with the model it holds and keeps its shadow words. A request whose handshake the ring reset cuts short may or may not take effect, and the order is free.
   * - ``ring_rst_n`` released
     - The node parses the first packet that starts after it has seen ``ring_in_valid`` low out of reset. Bytes are forwarded from the cycle the node leaves reset.
   * - ``scan_en`` high
     - SRAMs are disabled and the state is arbitrary; both resets are needed before functional use.

Requests that meet on one resource
----------------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - SHADOW_WRITE, FETCH or COMMIT during the swap or the copy
     - Refused, ``ERROR.REFUSED``
   * - COMMIT while a frame is open
     - Accepted; the swap waits for the frame boundary and the frame finishes with the model that it started with
   * - SHADOW_WRITE while a frame is open
     - Accepted; the shadow store is separate from the active model
   * - Input row write and tap read on one input SRAM
     - Never in the same cycle: input pixels are written only while the layer 1 taps are not reading
   * - Requantize write and tap read on one activation SRAM
     - Never in the same cycle, by the schedule; an assertion in the sequencer checks it
   * - Request during a core reset, or in the first core cycles after it
     - Refused while the core's synchronized reset is active, handled normally once it has ended
   * - Two requests within one handshake
     - The second is dropped, ``ERROR.BUSY``
   * - ``hist_sof`` while a swap is pending and the frame is open
     - The frame is abandoned, the swap is taken at that boundary

Earlier releases
----------------

Releases 1.0 to 1.5 lower ``hist_ready``, ``depth_valid`` and ``ring_out_valid`` one cycle later, from the third edge of their clock after the reset port falls, so a beat, a depth word or a ring byte can still move at that edge.
They also forward byte 7 of a REG_READ burst to this node that is longer than 7 bytes as zero.

Releases 1.1 to 1.3 ignore bit 23 of model word 179 and give a flagged pixel the depth field 0 whatever its value.
Release 1.4 reads it, so a model image written for those releases keeps their output only with bit 23 clear, as bits 22:21 may hold any value in both.
An image with bit 23 set turns the depth field of every flagged pixel from 0 into 4095 in release 1.4.
Bit 26, the confidence, ``first``, ``row_end``, throughput, latency, resets and stream errors are the same in all of them.

Release 1.0 has no low-confidence flag.
It ignores bits 31:24 of model word 179, keeps bit 26 of the depth word at zero and never sets the depth field to 0 for a low confidence.
FETCH of word 179 returns all 32 bits of the shadow word in both releases.

A model image written for release 1.0 with bits 31:24 of word 179 not zero flags pixels in release 1.1.
Such an image must have those bits cleared to keep release 1.0's output, since with T = 0 every depth word equals release 1.0's.
Throughput, latency, resets and stream errors are the same in both releases.
