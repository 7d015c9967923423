Songlark-HDN specification
==========================

Songlark-HDN is the histogram-cube denoiser of a flash lidar processor.
It receives the 16-bin histograms of a 240 x 160 SPAD array, runs a trained network of three fused 3x3x3 convolution layers over them row by row, and turns the last layer's 16 bins into a depth with 8 fractional bits and an 8-bit confidence per pixel.
It is one flat block, ``songlark_hdn``, on ASAP7 with RVT and LVT cells only, clocked at 800 MHz at the slow corner (SS, 0.63 V, 100 C).

The ports, the ring registers and the behaviour at resets and errors are in *Songlark-HDN interface*.
The reference model in ``model/`` computes every output bit as given here.

Network
-------

.. list-table::
   :header-rows: 1

   * - Layer
     - Input channels
     - Output channels
     - Taps per output pixel
     - Output
   * - 1
     - 1 (the histogram)
     - 4
     - 27 per output channel
     - unsigned 8-bit, ReLU
   * - 2
     - 4
     - 4
     - 108 per output channel
     - unsigned 8-bit, ReLU
   * - 3
     - 4
     - 1
     - 108
     - signed 8-bit logits

Each layer is a 3x3x3 convolution over rows, columns and bins with zero padding at every edge of the frame and of the 16 bins.

Arithmetic
----------

Activations are unsigned 8-bit, weights signed 8-bit.
For layer L, output channel o, pixel (r, c) and bin b:

.. math::

   s = \sum_{i} \sum_{d_r, d_c, d_b \in \{-1,0,1\}} w_L[o][i][t] \cdot a_{L-1}[i][r+d_r][c+d_c][b+d_b],
   \quad t = 9(d_r+1) + 3(d_c+1) + (d_b+1)

where an activation outside rows 0 to H-1, columns 0 to W-1 or bins 0 to 15 is zero.
The largest sum, 108 x 255 x 128, is below 2^23, so the sum is exact in a 24-bit signed accumulator.
In layer 3 the sum runs over all four input channels.

Requantization then gives, with ``bias`` a signed 24-bit value, ``scale`` an unsigned 16-bit value and ``shift`` 0 to 31:

.. math::

   v = s + bias, \quad p = v \cdot scale, \quad y = \lfloor (p + h) / 2^{shift} \rfloor, \quad h = 2^{shift-1} \text{ for } shift > 0, \text{ else } 0

``v`` needs 25 bits and ``p`` 41 bits, both signed.
Layers 1 and 2 clamp ``y`` to 0 to 255 (ReLU and saturation), layer 3 to -128 to 127.

The soft-argmax head takes the 16 logits z_b of a pixel:

* m is the largest z_b, and d_b = m - z_b (0 to 255),
* e_b = EXP[d_b mod 8] >> floor(d_b / 8), with EXP = 32768, 30048, 27554, 25268, 23170, 21247, 19484, 17867,
* S is the sum of e_b (32,768 to 524,288) and N the sum of b e_b,
* depth = floor(256 N / S), 0 to 3840,
* confidence = min(255, floor(2^23 / S)),
* low = 1 if confidence < T, else 0, with T the threshold in model word 179, and the depth field is then the invalid code, 0 with the code select C of word 179 clear and 4095 with it set.

The table is 2^15 x 2^(-k/8) rounded to the nearest integer, so one logit step is an eighth of a binary order of magnitude.
A single dominant bin gives a confidence of 255, and 16 equal bins give 16.

Model image
-----------

The model is 180 words of 32 bits, written through the ring as shadow words 0 to 179.
Weight byte j of a word lies at bits 8j+7 to 8j and is a signed 8-bit value.

.. list-table::
   :header-rows: 1

   * - Words
     - Content
     - Byte j of word
   * - 0 to 26
     - Layer 1 weights, word t
     - w_1[o = j][i = 0][t]
   * - 27 to 134
     - Layer 2 weights, word 27 + 27 i + t
     - w_2[o = j][i][t]
   * - 135 to 161
     - Layer 3 weights, word 135 + t
     - w_3[o = 0][i = j][t]
   * - 162 + 2n
     - Bias of output channel n, bits 23:0, signed; bits 31:24 are ignored
     -
   * - 163 + 2n
     - Scale of output channel n, bits 15:0, and shift, bits 20:16; bits 31:21 are ignored, except bits 31:23 of word 179
     -
   * - 179
     - Bits 31:24: confidence threshold T, unsigned (release 1.1; release 1.0 ignores them); bit 23: code select C (release 1.4; earlier releases ignore it); bits 22:21 are ignored
     -

Output channel n counts 0 to 3 for layer 1, 4 to 7 for layer 2 and 8 for layer 3.
With this order every tap of a pass for output pair k (or layer 3 input pair k) uses bytes 2k and 2k+1 of one word, so one model read per cycle serves both lanes.
Frame width W (4 to 240) and height H (4 to 160) are shadow words 180 and 181 and become active at the swap, together with the model.

Schedule
--------

The block computes in steps.
A frame of W x H pixels takes steps (R, C) with R from 0 to H+2 and C from 0 to W+2, in raster order.
Step (R, C) does up to three layer computations:

* layer 1 at pixel (R-1, C-1),
* layer 2 at pixel (R-2, C-2),
* layer 3 at pixel (R-3, C-3),

each only where its pixel lies inside the frame, and the step is as long as the layers that it runs.
Each layer of a pixel therefore runs once all its inputs exist: layer 1 at (r, c) needs input up to (r+1, c+1), which step (r+1, c+1) has, and likewise for the later layers.
The three extra columns at each row end need no input, so no pixel waits for the next row to start, and the last three rows of steps run without input as the frame's flush.

Each cycle issues one tap to the MAC array: a row offset, a column offset, a bin offset and an input channel.
The array has 16 bins x 2 lanes (``LANES`` = 2, 32 MACs).
Every MAC gets the activation of its bin shifted by the bin offset, zero beyond bins 0 and 15, and zero where the tap's row or column lies outside the frame.

.. list-table::
   :header-rows: 1

   * - Phase
     - Passes
     - Lanes
     - Cycles
   * - Layer 1
     - output pairs 0 and 1, 27 taps each
     - output channels 2k and 2k+1, same activation
     - 54
   * - Layer 2
     - output pairs 0 and 1, input channels 0 to 3 (outermost), 27 taps each
     - output channels 2k and 2k+1, same activation
     - 216
   * - Layer 3
     - one pass over input pairs 0 and 1, 27 taps each
     - input channels 2k and 2k+1 of one word; the two sums are added per bin
     - 54

A full step is 324 cycles.
Within 27 taps the order is row offset (outermost), column offset, bin offset, as in the tap index t.
A pass's accumulators are cleared by its first tap and copied to the requantize stage after its last, so passes follow each other without a gap.

A row of W pixels takes W+3 steps whose layer work adds up to exactly 324 W cycles, since every layer of every pixel runs once.
Steps cost one cycle of overhead each, and a row of steps that takes input two more, so the mean time between depth words at W = 240 is 324 + 245/240, about 325 cycles (limit 340).

Input
~~~~~

Pixel (R, C) of the input is stored in input SRAM R mod 3 at address C, and step (R, C) starts only once it is stored (for C < W and R < H).
A pixel's beats are accepted only after the step of the previous input pixel has started, so the input runs at most one pixel ahead.
A stored pixel is written while no layer 1 tap reads the input SRAMs.
It overwrites row R-3 at that column, which no later tap reads.

Activations
~~~~~~~~~~~

The output of layer 1 at (r, c) is written to the layer 1 group, row slot r mod 3, pair SRAM k, address c, as one 256-bit word holding channels 2k (bits 127:0) and 2k+1 (bits 255:128), bin b of a channel at bits 8b+7 to 8b.
Layer 2 writes the layer 2 group in the same way.
Layer 2 of step (R, C) reads the layer 1 word (R-1, C-1) written in the same step, and layer 3 the layer 2 word (R-2, C-2).
With input channels outermost, the first read of such a word is issued 52 cycles after the last tap of the pass that produces it, and the word reaches its SRAM 26 cycles after that tap (table below), which leaves 26 cycles of margin.
A write into a pair SRAM also ends before the next phase starts reading that SRAM, so the single port is never asked for twice.
The sequencer asserts, in simulation, that every word is written before its first read and that no write meets a read on one SRAM in one cycle.

.. list-table:: Tap pipeline, in cycles after a tap is issued
   :header-rows: 1

   * - Cycle
     - Stage
   * - 0
     - Issue registers drive the SRAM enables and addresses and the model store's read
   * - 1
     - Group read mux into the read register, model word into its register
   * - 2
     - Layer and channel select, bin shift and zeroing into the operand registers; weight byte into each group of four MACs
   * - 3
     - 8x8 product register
   * - 4
     - 24-bit accumulator
   * - 5
     - Snapshot into the requantize stage (``snap_valid``)
   * - 25
     - Requantize write request (``wr_valid``), at most 20 cycles after the snapshot
   * - 26
     - The word is written into its SRAM

Latency
~~~~~~~

The depth of pixel (r, c) comes from step (r+3, c+3).
With the input always valid, a pixel's first beat is accepted at most about three steps ahead of its own step (for column 0, from the start of step (r-1, W-1)).
From its own step to the end of step (r+3, c+3) are three rows of W+3 steps plus about four steps, followed by the requantize tail (at most 25 cycles) and the head (at most 60 cycles).
The latency is therefore three row times plus about 1,700 cycles, against the limit of three row times plus 2,000.
Where the source pauses between rows, step (r+3, c+3) needs no pixel later than (r+3, c+3), so the latency follows the source's row time and adds no wait for the next row.

Frames and the model
~~~~~~~~~~~~~~~~~~~~

A frame closes after its last step (H+2, W+2), or after the step in progress when a ``hist_sof`` abandons it.
Once it is closed and the requantize stage is idle, a pending swap is taken: the shadow bank becomes active, the shadow W and H become the active ones, and the core copies the active bank word by word into the other bank (183 cycles).
Swap pending stays high through the copy.
The copy also loads the 18 bias and scale words into registers beside the requantize stage, which therefore never reads the model SRAM.
After a core reset bank A is active, no shadow word is marked written, and a commit is accepted only when all 182 have been written.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``songlark_hdn``
     - Top level, wires the units and the two reset synchronizers
   * - ``hdn_stream_in``
     - Beat pairing, frame position, ``hist_sof`` checks and error counters, the one-pixel input buffer and its SRAM write
   * - ``hdn_sequencer``
     - Step and tap loops, row rotation, edge masks, model read addresses, same-step assertions, frame open and close
   * - ``hdn_row_store``
     - One SRAM group (3 input SRAMs, or 6 activation SRAMs), its write register, read mux and read register
   * - ``hdn_tap_select``
     - Layer select, channel select, bin shift and edge zeroing, MAC-local operand registers
   * - ``hdn_mac_array``, ``hdn_mac``
     - Registered 8x8 product, one-cycle 24-bit accumulate, one clock gate per lane
   * - ``hdn_requant``
     - Snapshot of the 32 sums, bias, scale with two multipliers, rounding shift, clamp, word assembly
   * - ``hdn_argmax_head``
     - Exponent table, sums, iterative divide, confidence, low-confidence flag, output buffer
   * - ``hdn_model_store``
     - Two 256x32 banks, shadow writes, swap and copy, parameter registers, the core side of the ring handshake
   * - ``hdn_ring_node``
     - Packet parser, forwarding, ring registers, the ring side of the handshake and the status synchronizers
   * - ``hdn_sram_256x256``, ``hdn_sram_256x128``, ``hdn_sram_256x32``
     - SRAM wrappers, which hold ``ce_in`` and ``we_in`` low while ``scan_en`` is high
   * - ``hdn_clock_gate``
     - The kit's integrated clock gate, with ``scan_en`` as its test enable
   * - ``hdn_sync``, ``hdn_reset_sync``
     - Two-flop synchronizers for levels and for resets

Unit boundaries
~~~~~~~~~~~~~~~

The units meet at the following signals, all in the core domain unless the table says otherwise.
A cycle count is from the cycle in which the named signal is high.

.. list-table:: MAC array to ``hdn_requant``
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``snap_valid``
     - 1
     - A pass has ended, its sums are on ``snap_sum`` in this cycle only
   * - ``snap_sum``
     - 768
     - Sum of lane l, bin b at bits 24(16l+b)+23 to 24(16l+b), signed
   * - ``snap_layer``
     - 2
     - 1, 2 or 3
   * - ``snap_pair``
     - 1
     - Output pair k (layers 1 and 2)
   * - ``snap_slot``, ``snap_col``
     - 2, 8
     - Row slot and column of the output word (layers 1 and 2)
   * - ``snap_first``, ``snap_row_end``
     - 1, 1
     - Flags of the output pixel (layer 3)

.. list-table:: ``hdn_requant`` outputs
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``wr_valid``
     - 1
     - Write one activation word, at most 20 cycles after ``snap_valid``
   * - ``wr_layer``, ``wr_slot``, ``wr_pair``, ``wr_col``
     - 2, 2, 1, 8
     - Destination group, row slot, pair SRAM and address
   * - ``wr_data``
     - 256
     - The word
   * - ``logit_valid``, ``logit_data``
     - 1, 128
     - The 16 layer 3 logits, z_b at bits 8b+7 to 8b, signed
   * - ``logit_first``, ``logit_row_end``
     - 1, 1
     - Flags for the depth word
   * - ``busy``
     - 1
     - A snapshot is being processed

The requantize stage takes its parameters from ``param_words`` (18 x 32 bits, word n at bits 32n+31 to 32n, in the order of the model image from word 162).

.. list-table:: ``hdn_argmax_head``
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``logit_valid``, ``logit_data``, ``logit_first``, ``logit_row_end``
     - 1, 128, 1, 1
     - From requantize; never high while ``held`` is 3
   * - ``threshold``
     - 8
     - Bits 31:24 of model word 179 from the parameter registers (``param_words[575:568]``), taken with the logits
   * - ``code_select``
     - 1
     - Bit 23 of model word 179 (``param_words[567]``, release 1.4), taken with the logits into ``pixel_code_select``
   * - ``held``
     - 2
     - Results taken from requantize and not yet sent on the depth port (0 to 3)
   * - ``depth_valid``, ``depth_ready``, ``depth_data``
     -
     - The port

The sequencer starts a step with a layer 3 phase only while ``held`` plus the layer 3 results in flight is below 3, so a ``depth_ready`` stall holds the computation only between steps.

.. list-table:: ``hdn_model_store``
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``weight_rd``, ``weight_addr``
     - 1, 8
     - From the sequencer's register, read one word of the active bank
   * - ``weight_word``
     - 32
     - The word, registered, valid two cycles after ``weight_rd``
   * - ``param_words``
     - 576
     - Bias and scale words, loaded during the copy
   * - ``active_w``, ``active_h``
     - 8, 8
     - Active frame size
   * - ``loaded``, ``swap_pending``
     - 1, 1
     - Levels, also read by the ring through synchronizers
   * - ``frame_idle``
     - 1
     - From the sequencer: no frame open and requantize idle; the swap may be taken
   * - ``stream_errors``
     - 32
     - From ``hdn_stream_in``, returned by FETCH 182

.. list-table:: Ring to core handshake
   :header-rows: 1

   * - Signal
     - Width
     - From
     - Meaning
   * - ``req``
     - 1
     - ring register
     - Four-phase request, synchronized in the core
   * - ``req_kind``, ``req_addr``, ``req_data``
     - 2, 8, 32
     - ring registers
     - 1 SHADOW_WRITE, 2 FETCH, 3 COMMIT; stable from ``req`` rising to ``ack`` falling; no reset
   * - ``ack``
     - 1
     - core register
     - Follows ``req`` once the request is handled, synchronized in the ring
   * - ``ack_status``, ``ack_data``
     - 2, 32
     - core registers
     - 0 accepted, 1 refused, 2 invalid, 3 incomplete; FETCH data; stable while ``ack`` is high; no reset

The core side of the handshake runs on the core clock without reset, so it answers also while the core is in reset.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Use
     - Word
   * - ``fakeram_256x128``
     - 3
     - Input rows, row r in SRAM r mod 3
     - One pixel, 16 bins
   * - ``fakeram7_256x256``
     - 6
     - Layer 1 rows, 3 row slots x 2 channel pairs
     - One pixel, 2 channels x 16 bins
   * - ``fakeram7_256x256``
     - 6
     - Layer 2 rows, likewise
     -
   * - ``fakeram7_256x32``
     - 2
     - Model banks A and B, active and shadow
     - 4 weights, or a bias or scale word

The macros are single-port with no write mask.
``rd_out`` is used only in the cycle after a read.
The project's own simulation model of each macro (in ``sim/``) writes the word as given, with no OR of old and new data, and leaves ``rd_out`` unknown in every cycle that does not follow a read.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Registers
     - Notes
   * - ``core_clk``
     - 1.25 ns
     - 5,884 and the 17 SRAM clock pins
     - One tree from the bottom edge; each SRAM clock pin hangs on the register tree 50 ps ahead of its own registers at FF
   * - ``ring_clk``
     - 10 ns
     - about 150
     - Own small tree at the left edge, asynchronous to ``core_clk``

Both clocks run at 10 ns in scan shift (mode ``shift``).
Each domain's reset passes through a two-flop synchronizer and then acts synchronously, because the kit has no scan flop with an asynchronous reset.
From release 1.6 the synchronized reset also qualifies the domain's handshake outputs (``hist_ready``, ``depth_valid``, ``ring_out_valid``), whose state registers take their reset values a cycle after it rises.
Every clock gate opens while its domain is in reset, so that the reset reaches every register.

.. list-table:: Crossings
   :header-rows: 1

   * - From
     - To
     - Signals
     - Scheme
   * - ring
     - core
     - ``req``
     - Two-flop synchronizer
   * - ring
     - core
     - ``req_kind``, ``req_addr``, ``req_data``
     - Held data, qualified by the synchronized ``req``
   * - core
     - ring
     - ``ack``, ``loaded``, ``swap_pending``, core in reset
     - Two-flop synchronizers
   * - core
     - ring
     - ``ack_status``, ``ack_data``
     - Held data, qualified by the synchronized ``ack``
   * - ports
     - core, ring
     - ``core_rst_n``, ``ring_rst_n``
     - Reset synchronizers

Timing
------

The period is 1,250 ps with 38 ps of setup and 8 ps of hold uncertainty, 5% derates on cells and nets, and 10% on the SRAMs, whose Liberty is typical only (218 ps clock to output, 50 ps setup and hold).
Every path is single-cycle.
The only exceptions are the crossings and the reset inputs, each bounded by a ``set_max_delay`` of 1.25 ns with no hold check.

.. list-table:: Pipeline stages at SS
   :header-rows: 1

   * - Stage
     - Path
     - Estimate (ps)
     - Measured (ps): launch + wire + cells + setup, slack
   * - read
     - SRAM clock to group read register, through the 6:1 group mux
     - 240 + 60 wire + 120 mux + 40 setup
     - 240 + 90 + 434 + 50, slack 449
   * - select
     - read register to the MAC-local operand register, through layer mux, bin shift and zeroing, up to 230 um
     - 100 + 170 wire + 150 + 40
     - 176 + 23 + 351 + 27, slack 587
   * - multiply
     - operand and weight registers to the product register
     - 100 + 800 + 40
     - 115 + 8 + 934 + 34, slack 69
   * - accumulate
     - product plus accumulator
     - 100 + 350 + 40
     - 85 + 4 + 965 + 30, slack 80

The measured column is the worst path of each stage in the release layout, timed on sign-off's extraction (``runs/worst_paths/``).
Its wire figure is the RC delay from pin to pin alone, and the delay that a wire's load adds to its driver counts under cells, so the wires read small against the estimates.
The slack also holds the clock difference between launch and capture and the uncertainty.

Placed setup slack at SS with scan flops, clock gates, OCV and uncertainty must be within 5% of the period (-62 ps) before routing starts.
Hold at FF sets the number of delay cells.
An SRAM input needs 55 ps of hold with the derate, plus 8 ps of uncertainty, against 40 to 50 ps of clock to output from a flop beside it, and a check between registers on two leaves of the tree carries about 20 ps of derate on the branches below their common point.
Each SRAM clock pin is therefore aimed 50 ps ahead of the registers that write and read it at FF (about 85 ps at SS), which the write paths can spare (237 ps of setup slack or more at SS when aligned) and the read paths gain. The routed leads come out between 36 and 74 ps at FF (trial L of run record "Hold repair at its cause").
Its clock buffer stands beside the pin and is fed by a second buffer beside the driver of the tree net, so that the long wire to the macro does not load the register tree.
The scan chains are reordered after the tree so that flops on one leaf follow each other, and hold is repaired only where it misses: to 3 ps after the tree and after routing, and to 10 ps in the ECO round, 35 ps on paths from inputs.
The 10 ps cover sign-off's later clock on gated branches at FF (up to 9 ps on ``requant.word`` to ``layer2_rows.write_data``), and the 35 ps its choice of reference register for input delays at each corner (up to 32 ps).
The final layout then holds 1,394 hold cells (run "Release 1.0" in ``runs/``), where aligned SRAM clocks, chains in placement order and padded repair had given 9,372 (run record "Hold repair at its cause").

Floorplan
---------

The outline is an L: a box of 346.032 x 276.48 um whose upper-right notch, 115.344 x 110.70 um from (230.688, 165.78), holds the sensor readout block and no cell, wire, via or strap of this one.
The L's area is 82,902 um2.
The synthesis gave 26,505 cells (6,071 registers) with 4,394 um2 of cell area after the scan swap, against 38,432 um2 of macros, so the macros set the size.

The requirements estimate the block at about 48,000 cells.
With ``LANES`` at 2, the top of its range (32 MACs), the planned size is taken from the measured counts below, and the final netlist stays at about two thirds of that estimate.
The size check's ceiling, 1.5 times a planned 96,000 cells, lies far above both counts on purpose, so that synthesis settings alone cannot trip it.

.. list-table:: Cell counts (run "Release 1.0")
   :header-rows: 1

   * - Part
     - Cells
   * - Synthesized netlist, as sign-off counts it (scan flops and the 25 clock gates included)
     - 26,465
   * - Final netlist, taps and fill aside
     - 31,895
   * - of which synthesized logic, after repair resized some
     - 26,339
   * - of which clock tree and SRAM clock buffers
     - 550
   * - of which hold cells
     - 1,394
   * - of which repair buffers for slew, fanout and setup
     - 3,587
   * - of which port buffers of the ECO round
     - 8
   * - of which SRAM macros
     - 17
   * - Taps, outside the count
     - 9,115

Cells, taps and macros fill 52.0% of the L at the first floorplan, against the target of 52%.
Because the cell area is about half of the plan's 8,000 um2, the box is narrower than the plan's 372 um, and the layer 2 row reaches the right edge, so the depth pins stand in its last channel rather than in a corner of their own.

.. list-table:: Macro placement
   :header-rows: 1

   * - Group
     - Place
     - Reason
   * - Layer 1, six 256x256
     - Two columns of three flush with the top-left corner, MY and R0, pins into one 20 um channel
     - The layer 2 taps read them; the strip below holds the ring and scan pins
   * - Layer 2, six 256x256
     - Three facing pairs along the bottom edge, MY and R0 around 20 um channels, abutting the layer 1 block
     - Layer 3 reads them and the depth pins leave through the bottom edge
   * - Input rows, three 256x128
     - In the upper arm against the notch's inner vertical edge, MY, each with a 20 um channel on its pin side
     - The histogram pins enter from the notch edge beside them
   * - Model banks, two 256x32
     - Stacked beside the input rows, R0, pins facing the MAC array
     - Every tap reads a weight word

Macros are R0 or MY only, flush with the core edges, and either abut or leave a channel of at least 20 um, so that every row beside a macro is at least 14 um long and gets taps.
Macros stacked one above the other (the layer 1 columns and the model pair) stand one macro grid step, 2.16 um, apart rather than flush: the kit's SRAM abstract has M4 supply straps and ``rd_out[0]`` within 96 nm of its top and bottom edges, and flush stacks broke M4 spacing there (run record "First routed layout").
The gap is under twice the 2 um halo, so no row stands in it, and the rule above still holds.
The ``hist_`` pins stand on M4 along the notch's inner vertical edge from the inner corner upward (``hist_ready``, ``hist_valid``, ``hist_sof``, then ``hist_data[0]`` to ``[63]``), the ``ring_`` and ``scan_`` pins on the left edge below the layer 1 block, and ``core_clk``, ``core_rst_n`` and the ``depth_`` pins on the bottom edge.
Signals route on M1 to M7; M8 and M9 carry only the power grid, whose M9 straps are the ``VDD`` and ``VSS`` pins.

Test
----

Every register is a scan flop on one of 16 chains, swapped after the floorplan and stitched by location after global placement.
Once the clock tree is built, each chain is reordered so that flops on one leaf of the tree follow each other, which keeps its members, ports, length and last flop but can change its first flop.
The ring-domain registers form one chain, and the core's registers 15 chains balanced within one flop.
The kit's scan flop has only an inverted output, so a chain inverts between stages.
No chain ends on a synchronizer's first stage.
``scan_en`` disables the SRAMs and opens every clock gate.
The functional constraints hold it low, and the shift constraints leave it free, so that its paths are timed there against the 4.5 ns budget (releases up to 1.5 held it high in shift mode and timed none of them).

RTL freeze
----------

RTL freeze is declared at commit 773baec, whose clean build from an empty ``build/`` through the GDS passed the full sign-off (SIGNOFF PASS) and the project's own checks.
The frozen outline is the L above: a box of 346.032 x 276.48 um less its upper-right notch of 115.344 x 110.70 um from (230.688, 165.78), a core area of 82,902 um2, filled to 52.0% by cells, taps and macros at the first floorplan and to 53.4% after the ECO round, fill and decap aside.
Any later RTL change names its reason: a report, a review finding or a failing test.
The RTL has not changed since.
The hold rework after the freeze changed only the layout flow (clock tree, scan order, repair and extraction), and release 1.0 fills the L to 52.6% after the ECO round.

Release 1.1
-----------

Release 1.1 adds the low-confidence flag (section *Arithmetic*) as a functional ECO on the release 1.0 layout.
The RTL, testbench and scripts of release 1.0 stay as they are, so that ``make signoff`` still rebuilds and signs off the 1.0 database.
The RTL, model and testbench changes are patches in ``eco/``, which make applies to a copy in ``build/eco/src``.

Logic
~~~~~

.. list-table::
   :header-rows: 1

   * - Registers
     - Unit and clock gate
     - Function
   * - ``param_words[575:568]``
     - ``hdn_model_store``, ``param_gate``
     - Bits 31:24 of word 179, loaded by the copy after a swap like the rest of the word (release 1.0's synthesis removed them, since nothing read them)
   * - ``pixel_threshold[7:0]``
     - ``hdn_argmax_head``, ``capture_gate``
     - The threshold, taken together with the pixel's logits
   * - ``entry[0..2][26]``
     - ``hdn_argmax_head``, ``buffer_gate``
     - The flag of each output buffer entry

In the result cycle the head compares the confidence with ``pixel_threshold`` and, for a low confidence, puts 0 into the depth field of the result before it enters the output buffer.
The flag then travels with the word through the buffer, so a stall under ``depth_ready`` cannot mix thresholds.
The threshold is taken with the logits rather than read at the result.
A swap can be taken in the cycle after the last pixel's logits, and the copy writes word 179 about 182 cycles later, while the head gives its result 34 cycles after the logits, so reading at the result would also serve today, but only by that ordering of the copy.
With the capture, the head does not depend on the copy's order.
Requantize is busy from the snapshot to the logits, which holds off the swap, so the threshold taken is that of the model whose parameters requantize used.
The copy loads word 179 before the next frame's first beat is accepted, so a new threshold applies from the first pixel of the next frame.

The new logic lies in the head's result cycle: an 8-bit comparison on the confidence, which already ends at the output buffer's input, and one gate on each of the 12 depth bits.
All 19 registers are core-domain flops on existing clock gates, so the crossings, resets and modes are unchanged.

ECO
~~~

The patched RTL is synthesized with the script of release 1.0.
The ECO stage (``flow/functional_eco.tcl``) starts from the signed-off release 1.0 database and copies into it the logic cone of every register that the patch adds or whose input changes (the 19 above and the depth bits 11:0 of the three entries) and of ``depth_data[26]``, taken from the new netlist.
The port buffer of ``depth_data[26]`` stays, and its input moves from the tie cell that it shares with bits 27 to 31 to the new logic, so ``entry[0][26]`` becomes a port register.
The registers of release 1.0 keep their names, and the new ones take the names that synthesis gave them, so the equivalence checks match the two netlists register by register.
Cells of release 1.0 that then drive nothing are removed.
New cells are placed in free sites next to the cells that they connect to, with every 1.0 cell locked.
Each new register becomes a scan flop and is clocked from the leaf of its clock gate's tree whose buffer is nearest.
It joins the chain link that costs the least wire among the core chains that are shortest at that moment, so that the chains stay balanced within one flop (from 4 chains of 393 flops and 11 of 392 to 8 of 394 and 7 of 393).
Each new flop adds an inversion to its chain, and the scan shift check and the scan description take the chains from the ECO netlist.
Repair of slew, capacitance, setup and hold acts only on the new cells and the nets whose pins changed, the scan links of the new flops included, and only those nets lose their wires and are routed again, though the router also moves some wires of their neighbours.
The cells of release 1.0 that drive changed nets (the ``depth_ready`` port buffer among them) are neither sized nor moved, so the new loads on the path from ``depth_ready`` to the output buffer, which set the setup slack of release 1.0, are repaired with buffers of their own.

Release 1.2: 900 MHz grade
--------------------------

Release 1.2 adds a second speed grade: the release 1.1 function (the patched copy of section *Release 1.1*, unchanged) hardened afresh at 900 MHz in the outline, notch, pins, pin order and macro places of release 1.0, so that the chip top takes either grade through the same abstract.
The release 1.0 rebuild and the release 1.1 ECO stay as they are, and ``make signoff`` builds and signs off all three.
The grade has its own configuration (``signoff/songlark_hdn_900.toml``, with the grade's limits), constraints (``constraints/grade_func.sdc`` and ``constraints/grade_shift.sdc``, whose numbers all stand in ``constraints/grade_900.sdc``), layout settings (``flow/grade_900.tcl``, read after the release 1.0 settings) and build folders (``build/g900``).
Its ``design.json`` is built by make from the patched copy's, with ``core_clk`` at the grade's period, so the bench runs at that period.
Release 1.3 replaced ``flow/grade_900.tcl`` with ``flow/base.tcl``, and the two constraint files became the body that both bases share, which reads ``constraints/grade_900.sdc`` for this grade (section *Release 1.3: tape-out bases*).

Numbers
~~~~~~~

The grade's periods, uncertainties, port budgets and crossing bound are set once, in ``constraints/grade_900.sdc``, and derive as follows. The derates and the port loads are the requirements' fixed figures and stand in the constraints as in release 1.0.

.. list-table::
   :header-rows: 1

   * - Number
     - Value
     - Derivation
   * - ``core_clk`` period
     - 1,111 ps
     - 1 / 900 MHz = 1,111.1 ps, rounded down, so that the constraint is the tighter one
   * - ``ring_clk`` period, and both clocks in shift mode
     - 10,000 ps
     - The ring and scan shift run at 100 MHz, as in release 1.0
   * - Setup and hold uncertainty
     - 38 and 8 ps
     - The requirements' figures, unchanged
   * - Derates
     - 5% on cells and nets, 10% on the SRAMs
     - As in section *Timing*; the SRAMs have a typical view only
   * - ``hist_`` ports, outside the block
     - 500 ps
     - The requirements' budget in picoseconds, unchanged by the period
   * - ``depth_`` ports, outside the block
     - 625 ps
     - As above
   * - ``ring_`` ports, outside the block
     - 4,500 ps
     - As above, against ``ring_clk``
   * - ``scan_en``, scan ports and resets in functional mode
     - 500 ps
     - As in release 1.0, within the limits' bound for all other ports
   * - All ports in shift mode
     - 4,500 ps
     - As in release 1.0, against 10 ns
   * - ``set_max_delay`` on the crossings and the reset inputs, both modes
     - 1,111 ps
     - One core period, as the limits' ``max_delay_ns`` of 1.111 asks; no hold check on these paths

The port budgets count from the mean clock arrival at the registers, and a port register may stand 30 ps from it (section *Clocks and resets*), so the delay left inside the block also loses that offset, the setup uncertainty, a capture setup of about 40 ps on inputs, and the 5% late derate on the path.
In nominal delay the grade's port paths then have:

.. list-table::
   :header-rows: 1

   * - Port path
     - Budget inside the block (ps, nominal)
   * - ``depth_data`` and ``depth_valid`` out: clock to output, port buffer and wire
     - (1,111 - 625 - 38 - 30) / 1.05 = 398
   * - ``depth_ready`` in, to a register or clock gate
     - (1,111 - 625 - 38 - 30 - 40) / 1.05 = 360
   * - ``hist_`` in, to a register or clock gate
     - (1,111 - 500 - 38 - 30 - 40) / 1.05 = 479
   * - ``hist_ready`` out
     - (1,111 - 500 - 38 - 30) / 1.05 = 517

The bench's cycle counts do not depend on the period, so the grade keeps 326 cycles per pixel.
A 240 x 160 frame then takes 326 x 240 x 160 = 12,518,400 cycles, 13.9 ms at 900 MHz: 71.9 frames/s, against 63.9 at 800 MHz.
50 frames/s uses 70% of the grade.

Flow
~~~~

The grade runs the release 1.0 layout scripts with its own constraints and settings (``make g900-STAGE``, such as ``make g900-gds``).
Synthesis reads the grade's constraints, so it builds the multipliers and the 24-bit accumulate for 1,111 ps.
``flow/grade_900.tcl`` holds only what differs from release 1.0. Every output port gets a buffer at placement, and the constraints are read again once the chains are stitched. Run record "Release 1.2, 900 MHz grade" gives the trial that called for each.
The grade's own checks are those of release 1.0 on its layout (``make g900-own-checks``), except that the clock skew check and the worst paths read the parasitics of the open extractor that sign-off runs (``build/g900/layout/6_eco_rc.spef``), and equivalence proves the final netlist against the patched RTL.

Release 1.3: tape-out bases
---------------------------

Release 1.3 makes the block ready for metal-only ECOs.
Each grade gets a tape-out base, a fresh layout of the release 1.1 function (the patched copy of section *Release 1.1*, unchanged) that carries spare cells from global placement on, so that a later fix can be wired from spares without a change to any base layer.
Both bases keep the outline, notch, pins, pin order and macro places of release 1.0, and sign-off holds them to it with a ``[frozen]`` section that starts from the release 1.0 DEF (``build/layout/6_eco.def``) and keeps ``ports``, ``pins``, ``pin_order`` and ``outline``.
The 900 MHz base replaces the layout of release 1.2, which stays buildable at its release commit.
The release 1.0 rebuild and the release 1.1 ECO stay as they are, and ``make signoff`` builds and signs off all four layouts.

.. list-table::
   :header-rows: 1

   * - Base
     - Configuration
     - Limits
     - Build folder
     - Views
   * - ``songlark_hdn_800``
     - ``signoff/songlark_hdn_800.toml``
     - ``signoff/songlark_hdn.limits.toml``, as release 1.0
     - ``build/g800``
     - ``build/views_800``
   * - ``songlark_hdn_900``
     - ``signoff/songlark_hdn_900.toml``
     - ``signoff/songlark_hdn_900.limits.toml``, as release 1.2
     - ``build/g900``
     - ``build/views_900``

Both bases run the release 1.0 layout scripts with the settings of ``flow/base.tcl``, which are read over those of release 1.0.
``make gGRADE-STAGE`` runs a stage in the base's folder (``make g800-place``, ``make g900-gds``), ``make gGRADE-own-checks`` runs the base's own checks, and ``make views-GRADE`` writes its views.
The own checks are those of the release 1.2 grade, with the spare check (``checks/spare_check.py``), its bad inputs and the equivalence of the placed netlist added.
Each base's ``design.json`` is built by make from the patched copy's, with ``core_clk`` at the grade's period.
``flow/base.tcl`` also keeps the two placement settings of release 1.2 (section *Flow* above) for both grades.
The results of both bases are in run record "Release 1.3, tape-out bases".

Constraints
~~~~~~~~~~~

Both bases read one constraint body for each mode, ``constraints/grade_func.sdc`` and ``constraints/grade_shift.sdc``.
The body takes the grade's numbers from ``constraints/grade_800.sdc`` or ``constraints/grade_900.sdc``, as the variable ``GRADE`` of each mode in the sign-off configuration selects.
A constraint fix is therefore made once for both bases, while release 1.0's ``func.sdc`` and ``shift.sdc`` stay as released for the release 1.0 and 1.1 layouts.
With ``grade_800.sdc`` the body writes out the same constraints as ``func.sdc`` and ``shift.sdc`` on the release 1.0 netlist.

Only these numbers differ between the grades.
All others are those of section *Numbers* under release 1.2, which equal release 1.0's.

.. list-table::
   :header-rows: 1

   * - Number
     - 800 MHz base
     - 900 MHz base
   * - ``core_clk`` period in functional mode
     - 1,250 ps
     - 1,111 ps
   * - ``set_max_delay`` on the crossings and the reset inputs, both modes
     - 1,250 ps
     - 1,111 ps

The crossing bound is one core period in either grade.

Spare islands
~~~~~~~~~~~~~

A spare island is one fixed set of 26 cells, listed in ``spare_island_cells`` of ``flow/base.tcl``.
Each cell is named ``spare_rRcC_KIND_N`` after the island's grid square (row R and column C, counted from 0 at the lower-left corner of the core), its kind and its number within the kind, counted from 0 (``spare_r3c5_nand2_1``).
The island's TIELO drives its tie net, ``spare_rRcC_tie``.

.. list-table::
   :header-rows: 1

   * - Cell
     - Kind, numbers
     - Count
     - Vt
     - Connection
   * - TIELOx1
     - ``tielo``, 0
     - 1
     - RVT
     - Drives the tie net
   * - TIEHIx1
     - ``tiehi``, 0
     - 1
     - RVT
     - Output open, kept for an ECO's constant 1
   * - INVx2
     - ``inv``, 0 and 1
     - 2
     - RVT
     - Inputs on the tie net, output open
   * - INVx4
     - ``inv``, 2
     - 1
     - LVT
     - As above
   * - BUFx2
     - ``buf``, 0 and 1
     - 2
     - RVT
     - As above
   * - BUFx4f
     - ``buf``, 2
     - 1
     - LVT
     - As above
   * - NAND2x1, NOR2x1, AND2x2, OR2x2
     - ``nand2``, ``nor2``, ``and2``, ``or2``, 0 and 1
     - 2 each
     - RVT
     - As above
   * - XOR2x1, XNOR2x1
     - ``xor2``, ``xnor2``, 0
     - 1 each
     - RVT
     - As above
   * - AOI22xp5, OAI22xp5
     - ``aoi22``, ``oai22``, 0 and 1
     - 2 each
     - RVT
     - As above
   * - AO21x1, OA21x2
     - ``ao21``, ``oa21``, 0
     - 1 each
     - RVT
     - As above
   * - SDFHx1, the design's scan flop
     - ``flop``, 0 and 1
     - 2
     - RVT
     - D on the tie net, SE on ``scan_en``, clock from an ungated leaf, SI and QN on a scan chain

The two LVT drivers of each island are meant for timing fixes.
The gates and the ties are dont_touch, and so are the tie nets, so repair leaves them alone.
The flops are left to the flow.
Their clock pins are put on the root clock net, so that the tree builder gives them an ungated leaf, and they are stitched by location with the other registers, so that the chains stay balanced within one flop and the spares themselves are tested in shift mode.
The flops of every island hang on ``core_clk`` and join the core chains, except those of the ring island, the island whose centre lies nearest the mean place of the ``ring_clk`` registers.
Its two flops hang on ``ring_clk`` and join the ring chain, so that a fix in either domain has a register without mixing two clocks on one chain.
The spare flops have no reset.

The cells of an island take 10.638 um of row in the kit's LEF, 2.87 um2 at the row height of 0.27 um.
They are packed on the site grid from two rows below the island's centre upward, in rows of at most 3.4 um and past the tap cells, so an island fills four rows and at most five.

Grid and coverage
~~~~~~~~~~~~~~~~~

Every standard cell of the design must lie within 25 um of an island's centre, and every signal port within 40 um.
At 25 um a spare gate adds at most about 50 um of wire to a path, about 10 ps at SS with the LVT drivers.

``flow/spares.tcl`` cuts the core into squares of 32 um from its lower-left corner, right after global placement.
Every square with room gets an island, whether or not placement has put cells in it, because the tree builder and hold repair later place buffers in channels that placement left empty.
The 32 um pitch puts every point of a square within 22.6 um of its centre, which leaves room for an island that cannot stand at the centre.
The island stands at the place of its square nearest the centre, searched in steps of 1.08 um, where the rows run unbroken by a macro or the core edge across its width, from two rows below that place to two above.
A square largely under a macro thus gets its island in a channel beside the macro, and a square with no such place gets none.
The islands are fixed where they are packed, before the scan stitching and the detailed placement, so legalization moves the other cells around them.
Islands are not kept out of the MAC array and requantize, so the global-route overflow at the inner corner is compared with release 1.2's in the run record.

Because an island can move off its centre, both radii are measured on the final layout by the spare check, which also checks that every island is complete, tied, open, on its chains and clocks, and where placement left it.
The floorplan check gives the final utilization with and without the spare cells.
The number of islands and cells, the worst distances and the utilization of each base are in the run record.

ECO margins
~~~~~~~~~~~

A metal-only ECO can add no hold cell and resize no driver, and its rerouting moves neighbouring wires.
The release 1.1 ECO lost 11.3 ps of setup and 2.7 ps of hold against release 1.0 (``runs/signoff.csv``, setup +32.7 to +21.4 ps and hold +10.1 to +7.4 ps), and a spare adds the wire of the 25 um rule above.
Each base therefore keeps at least +30 ps of setup at SS and +15 ps of hold at FF in every mode at sign-off, as goals of its configuration (``setup_slack_ns`` and ``hold_slack_ns``).
The flow's repair margins for the bases are set in ``flow/base.tcl``.

.. list-table::
   :header-rows: 1

   * - Repair
     - Releases 1.0 and 1.2
     - Bases
   * - Setup, after the tree and after routing
     - 0 ps
     - 10 ps
   * - Setup in the ECO round
     - 0 ps
     - 10 ps at 800 MHz, 40 ps at 900 MHz
   * - Hold, after the tree and after routing
     - 3 ps
     - 10 ps
   * - Hold in the ECO round
     - 10 ps
     - 20 ps
   * - Hold on paths from inputs, ECO round
     - 35 ps
     - 35 ps

The ECO round is the last repair before sign-off, and its hold margin is set a little above the goal, because sign-off's hold comes out about where that margin lies.
At 800 MHz setup repair stops at 10 ps, and the rest of the setup goal rests on the slack that the layout has at release 1.1's period, with the Vt give-back below keeping 55 ps.
At 900 MHz the ECO round aims at 40 ps, because the input paths to the clock gates ended 5 ps below the router's figure at sign-off and at +31.7 ps with a 10 ps aim.
The same aim at every stage overflowed global routing over the layer 2 macros, so the earlier stages keep 10 ps.

The tree stage sets the port registers near the mean clock arrival on placement estimates, and a routed leaf can end up later (one port register of the 900 MHz base moved from 7 ps to 30.9 ps).
The ECO round of a base therefore measures every port register on the extracted parasitics at SS, and one that lies more than 25 ps from the mean moves to the tree net within 80 um that brings it nearest the mean: a sibling leaf of its buffer, or the net that drives that buffer.
Each move changes the load of the net that it joins, so the limit stays above the port registers of a normal layout (22 ps at 800 MHz), where a 20 ps limit moved 60 registers one after another onto one net.

Vt give-back
~~~~~~~~~~~~

The ECO round of the 800 MHz base gives LVT cells back to RVT before its timing repair, which saves leakage.
Every LVT cell whose worst output keeps 55 ps of setup slack in the round's timing takes the RVT cell of the same size, taken in order of slack from the largest.
Each swap is timed on its own and undone if the slack falls short.
The limit is 25 ps above the setup goal, because the round's rerouting of the swapped cells' nets took up to 12 ps of it at sign-off.
Clock cells, spare cells and cells that the functional mode leaves untimed (the scan enable tree, whose slews only the shift mode sees) keep their Vt, so the islands' INVx4 and BUFx4f stay LVT.
The 900 MHz base gives back nothing.
The 800 MHz base runs at release 1.1's period and is therefore expected to hold about as many LVT cells as release 1.1 (4,004, run record "Release 1.2, 900 MHz grade") plus the islands' two each.
The Vt check's bar of at least 30% RVT and no SLVT cell is unchanged.

SRAM clocks
~~~~~~~~~~~

Each SRAM clock pin is fed as in section *Timing*, by a buffer beside the pin and a feed buffer beside the driver of a clock tree net.
Release 1.0 took as candidates the tree nets that arrive at least 20 ps before the pin's target at SS and ranked them by distance.
On the finished tree both buffers and the wire between them take 76 to 148 ps at SS, about 69 ps plus 0.44 ps per um of distance, far more than the 20 ps lead.
The bases rank every tree net instead by how far its arrival at SS plus that estimate lands from the target, and try the six best.
The feed buffer is a BUFx16f (a BUFx10 in release 1.0), which drives the long wire to the macros farthest from an early net faster, and the pin buffer can also be sized up to a BUFx16f.
The feed buffers load the tree nets that they hang on, and a trunk net moves every register behind it, so the targets are taken again before the second round of tuning and on the finished tree.
These settings stand in ``flow/base.tcl`` and apply to the bases only.

Release 1.4: invalid-depth code
-------------------------------

Release 1.4 gives a flagged pixel a depth code that a host can tell from any measured depth, and makes that change on both tape-out bases of release 1.3 by metal alone.
Bit 23 of model word 179 becomes the code select C.
A flagged pixel's depth field is 0 with C = 0, as in release 1.1, and 4095 with C = 1 (section *Arithmetic*, and the interface's depth stream).
The RTL, model and testbench changes are patches of their own in ``eco/`` (``code_select_rtl.patch``, ``code_select_model.patch`` and ``code_select_bench.patch``), which make applies after release 1.1's patches to a copy in ``build/code/src``.
Release 1.1's patches and copy, the bases' scripts and their released layouts stay as they are.

Logic
~~~~~

.. list-table::
   :header-rows: 1

   * - Register
     - Unit and clock
     - Function
   * - ``param_words[567]``
     - ``hdn_model_store``, ``param_gate``
     - Bit 23 of word 179, loaded by the copy after a swap like the rest of the word
   * - ``pixel_code_select``
     - ``hdn_argmax_head``, ``capture_gate``
     - C, taken together with the pixel's logits and ``pixel_threshold``

The model store already loads all 32 bits of each parameter word, so its RTL is unchanged.
Synthesis removed bits 23:21 of word 179 while nothing read them, and bit 23 now stays because the head reads it.
Neither register has a reset, as no parameter bit has one.
Both are read only after a model is loaded, since every depth word leaves the block from a frame that a loaded model computed.
A spare flop has no reset either, so a register with one could not be built from the islands.
In the head each of the 12 depth bits of the result becomes ``low ? C : q`` for the quotient bit q, which is ``d | (low & C)`` for the release 1.1 bit d.
Bit 26, the confidence, ``first`` and ``row_end`` are unchanged, and so are throughput, latency, resets and crossings.

Edit points
~~~~~~~~~~~

Both bases come from their own synthesis, so each has its own edit list, written against its final netlist and spare list (``eco/code_select_800.edits`` and ``eco/code_select_900.edits``).
``flow/metal_edits.py`` found the edit points by query in each base's netlist and chose the spares, and its output is committed.
``make m800-edits`` and ``m900-edits`` write the lists again from the released bases and compare them with the committed ones.

In both netlists synthesis folds the zeroing of each depth bit into one OR2 ahead of the output buffer's select gates, whose inputs are ``low`` and the quotient register's QN, so that the OR2 gives the complement of the release 1.1 depth bit to the three entries.
The change rewires the two inputs of each OR2 and leaves every gate after it as it is.
Its ``low`` input takes ``low & ~C``, and its quotient input takes the quotient's QN masked by ``~(low & C)``.
The OR2 then gives the quotient's QN for ``low`` = 0 and ``~C`` for ``low`` = 1.
The edit stage checks each OR2's function from Liberty before it writes the list.
No spare gate stands on the path from ``depth_ready`` to the entries.

.. list-table:: Spares of each base's edit list
   :header-rows: 1

   * - Function
     - Spares
   * - ``param_words[567]``
     - a flop, an AOI22 for the load and hold, the island's LVT BUFx4f toward the head
   * - ``pixel_code_select``
     - a flop, an AOI22 for the capture and hold, the island's LVT BUFx4f toward the depth bits
   * - C in true form, ``~(low & C)``, ``low & ~C``
     - an INV, a NAND2 with the island's LVT BUFx4f on its twelve loads, an AND2
   * - each depth bit's mask
     - an AND2, AO21 or OA21 used as a two-input AND, 12 in all

Each new register is a spare flop on a ``core_clk`` leaf, so it has no clock gate.
Its AOI22 takes the select of the registers that it joins and its complement, both already in the netlist.
For ``param_words[567]`` they are the select of word 179's load, which the other bits of the word take, and the QN of ``copy_word[23]``.
For ``pixel_code_select`` they are the enable of the capture gate and its complement, and the first flop's QN behind its buffer.
The flop's D is then ``sel ? new : ~QN``, so the flop holds the register's true value, and each spare flop keeps its scan chain place, clock leaf and scan enable.
The edit stage writes a map from spare flop to RTL register (``register_map.txt``), and the project's own equivalence proof names each spare flop after its register.
Each group takes the island nearest what it connects to: the word 179 registers, the capture gate's enable, and the head's OR2 gates for the shared terms and each bit's mask.
The head's flop stands beside the capture gate, so that the gate's enable, which the change cannot resize, gains no long wire, and each new net that runs far (the two flops' values and the mask) is driven by an LVT BUFx4f.
A flop whose scan net the base wires above M5 is taken last, and so is a net of the same value that the base wires above M5.
That edit list uses 22 spares in 6 islands and touches 47 nets on each base.

Layout
~~~~~~

``flow/metal_eco.tcl`` reads the released base database and applies the list: each listed pin leaves its net (a spare's tie, or the OR2's old input) and joins the listed net.
It stops unless every listed spare pin is on its island's tie or open, every base pin is an input, and every changed net ends with one driver and a load.
The changed nets lose their wiring.
``flow/metal_route.tcl`` reads that DEF into a scratch session, turns the wiring of every other net into special wires, which the router neither moves nor routes again, and routes the changed nets alone on M2 to M5.
``flow/metal_splice.py`` copies their wiring into the edited DEF, whose other nets keep the base's wiring line for line, and stops on a changed net that connects other pins or lies above M5.
``flow/metal_final.tcl`` reads the result, marks the unused spares dont_touch again and stops on an antenna violation, since a metal-only change can add no diode.
Every cell, fill included, stays in its base place.
Sign-off holds the result to the base with ``[frozen]`` ``base_layers``, ``clock_tree``, ``ports``, ``pins``, ``pin_order`` and ``outline``, and with the goals on added, removed, moved and resized cells and on rerouted nets.

Timing and masks
~~~~~~~~~~~~~~~~

The new paths run from the confidence through ``low`` and the shared gates into the entries, and from the quotient registers through each bit's mask.
On the changed layouts their worst setup slack at SS is +67.2 ps (800 MHz) and +111.8 ps (900 MHz), and their worst hold slack at FF +43.2 and +40.4 ps, both above the bases' goals; sign-off's setup moved by 0.5 and 0.6 ps, on paths that the change does not touch, and hold did not fall (run record "Release 1.4, metal-only ECO").
The changes need the masks M2 to M7 and V1 to V6 (800 MHz) and M2 to M6 and V1 to V5 (900 MHz), with every base layer and M1 unchanged.
On the upper layers of those lists the change only removes wiring: each net that a rewired pin leaves is routed again as a whole on M2 to M5, and a few of those nets reached M6 or M7 in the base.

Release 1.5: power recovery in a base revision
----------------------------------------------

Release 1.5 lays out both grades again, as for a respin, from the release 1.4 function with the SRAM macro clocks gated.
At the workload the 1.3 bases draw 91.5 mW (800 MHz) and 97.3 mW (900 MHz), of which 36.6 and 41.1 mW is the macros' clock pin energy: the kit's models charge 1.345 pJ on each clock edge, and all 17 macro clocks ran with ``core_clk``, although about 0.9 macros are read or written in an average cycle (``runs/power_1_3_800.txt`` and ``runs/power_1_3_900.txt``, from sign-off's power report of each base).
The bases are ``songlark_hdn_800_lp`` and ``songlark_hdn_900_lp``, in release 1.0's outline, notch, pins, pin order and macro places, with the 73 spare islands of release 1.3 and the grade's constraints and numbers.
Releases 1.0 to 1.4 build as before.

Macro clock gates
~~~~~~~~~~~~~~~~~

The change is ``eco/macro_gate_rtl.patch`` on the release 1.4 copy, which ``make lp-src`` builds into ``build/lp/src``.
Each SRAM wrapper clocks its macro through ``hdn_macro_gate``, a wrapper of one ICGx8DC cell with the wrapper's ``ce`` (a read or a write in that cycle) on its enable and ``scan_en`` on its test enable.
In shift mode every macro gate is open, as every register gate is, and the wrapper still holds ``ce_in`` and ``we_in`` low.
No port, register or cycle changes, so the release 1.4 bench, model and cases pass unchanged at both periods.
A macro whose clock is stopped keeps its last output, where the project's macro model made it unknown at every edge without a read, so two checks of their own stand in for what the bench no longer sees (see *Checks of the gating* below).

The register gates' ICGx1 cannot drive a macro clock pin, which takes 25 fF.
With 30 ps of input slew the kit's Liberty gives (``make macro-gate-cells``, ``flow/macro_gate_cells.tcl``):

.. list-table:: Clock gate cells into 25 fF
   :header-rows: 1

   * - Cell
     - Slew SS
     - Delay SS
     - Slew TT
     - Delay FF
   * - ICGx1
     - 357 ps
     - 182 ps
     - 220 ps
     - 78 ps
   * - ICGx2
     - 181 ps
     - 106 ps
     - 112 ps
     - 48 ps
   * - ICGx5p33DC
     - 71 ps
     - 54 ps
     - 44 ps
     - 26 ps
   * - ICGx8DC
     - 49 ps
     - 45 ps
     - 31 ps
     - 23 ps

ICGx8DC keeps the pin within sign-off's 60 ps of clock slew at TT with room for the wire and a slower input.

Clock tree
~~~~~~~~~~

The tree stage of the base revisions is ``flow/cts_lp.tcl``, the release 1.3 stage with four changes.

1. Each macro gate is placed beside its macro's clock pin, outside the halo on the pin's side, so that only the gate's input lies on the shared tree.
2. The gates' inputs are taken off the tree before it is built and hung afterwards, each through one feed buffer beside the driver of a tree net on the second level or below, at most four feeds to a net.
   The aim stays at the macro pin, 50 ps ahead of the macro's registers at FF and scaled to each corner's latency, so the gate's input is tapped earlier by the gate's delay.
   Tree nets are ranked by their arrival plus an estimate of the feed and its wire (40 ps plus 0.44 ps per um) and the gate (48 ps at SS), and the best of six is kept over net and feed size.
   The buffer that stood beside each macro pin in release 1.3 is gone, because the gate takes its place and the path cannot spare its delay.
3. Spare flops leave the tree before it is built, so that the tree builder no longer balances the whole tree to the farthest island.
   Each island's pair is then fed from the net that brings it nearest the mean of its clock's registers at SS and FF, among that clock's tree nets that no gate drives (other than the macros' clock feeds) and the nets of the islands' own repeaters laid before it, farthest islands first, since they have the fewest nets to choose from; it never goes through a cell of an island.
   A tree net takes one BUFx2 beside its driver, and later islands hang on from the repeaters' own nets, so that the tree carries few small pins and the registers' leaves keep the load that the tree sized their buffers for.
   Where the island is more than 20 um from the net's driver, BUFx6fs at most 70 um apart carry the wire, the last beside the island: over 212 um they take about half the delay of BUFx2s every 35 um (206 against 412 ps at SS in the placement estimate), with 35 ps of slew at their loads.
   The nets are ranked by their arrival and an estimate of the repeaters' delay (25 ps for the BUFx2 and 40 ps a BUFx6f at SS), and the best four are laid and timed, counting the islands already behind a net as well.
   A new BUFx2 may move its tree net's other loads by at most 3 ps at SS against the arrival at the driver's input, and all of them together the registers' mean by at most 0.5 ps at SS, estimated from each load's move and the registers behind it.
   No scan chain ends on a spare flop: the stitch gives the end to the chain's last other flop, because the last flop is a port register, whose clock must stay near the mean, and an island hung on its leaf net instead slowed that leaf to 81.5 and 109.6 ps of clock slew at TT.
   The ring-domain island stays on ``ring_clk``.
4. The ``layer1_rows`` read and write gates are fed again, each from the tree net that brings its registers nearest to 19 and 18 ps ahead of the registers' mean at SS; a gate stays on its net where no net within the rule below brings it nearer.
   Routed inside the layer 1 channel, the long nets below these gates couple to the channel's signal wires, and their extracted capacitance comes out 8% over the tree stage's estimate where the rest of the tree comes out 12 to 28% under it, so they ended 19 to 20 ps behind the mean on both 1.3 bases.

A port register or gate that the tree stage feeds again from another net takes no net whose other loads, or those of the net that it leaves, would move by more than 3 ps at SS, since the wire to a far hang point loads the whole net, and on a trunk net it moves every register behind that net.
A port register or gate that the tree stage feeds again from another net, or that the ECO round moves to another leaf, takes no net whose loads would then pass 95 ps of clock slew at SS (sign-off's 60 ps at TT, scaled by the ratio of 1.6 that one net showed), since at 900 MHz 17 port registers had moved onto a BUFx2's net beside 14 spare repeaters and read 115 ps at TT.
The design rules are repaired again after setup repair, with 35% of the slew limit in hand, because a scan enable net that setup repair had split onto a BUFx2 came out 5% over its limit once extracted.
The enable of each macro gate is timed at the gate's clock pin, where the ICG's own setup check applies, and the SRAM inputs keep their hold check at the gated pin.

Checks of the gating
~~~~~~~~~~~~~~~~~~~~

``make lp-gating`` runs the workload and the model test with checkers bound into the copy (``checks/macro_gating.sv``, ``checks/gating_checks.sh``).
It counts each macro's clock edges against its reads and writes with ``scan_en`` low, and fails on an edge without an access or an access without an edge.
It checks that each read register captures a macro's output only in the cycle after that macro's read, with a capture defined by the register's own clock edge and load condition.
Both fail on bad copies in ``checks/bad_gating/`` (a gate whose enable is stuck at 1, a gate that misses writes, and read registers that capture a cycle late), and the reset check samples every macro clock pin after reset, so a gate latch that stays unknown fails it.
