Design review
=============

The plan was reviewed against the requirements before design work by reviewers who had no part in it (first review).
The second set of cases came after the design was built, and each case was run against the built design (second review).
Each row below is a fault that the review showed with a concrete case, the change that the specification made, and the test or run that covers it.
Test names are runs of the top-level testbench (``+test=NAME``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - At W = 240, step 2,405 computes layer 1 at (9, 4), whose (+1, +1) tap reads input (10, 5) before the single-port input SRAM could take its write, so the tap read the row three above.
     - serious
     - A pixel is written during the previous step, outside its layer 1 phase, and a step starts only once its pixel is stored. An assertion in the sequencer checks it.
     - The sequencer's assertions in every run
   * - O2, B1
     - The latency budget left out the input lead (worst excess 2,328 cycles), and with 16 MACs three lags of a 648-cycle step alone take 1,944 of the 2,000 cycles.
     - serious
     - The input runs at most one pixel ahead, the head is bounded, and ``LANES`` is 2 (32 MACs).
     - ``FIGURE latency_excess_cycles`` of ``workload``, held to 2,000 by the limits
   * - O3
     - After reset the host loads bank B, commits, then changes one word and commits again. Bank A, holding unknown data in 179 words, became active.
     - serious
     - After every swap the core copies the new active bank into the shadow bank.
     - ``model`` (a one-word update after a full load)
   * - O4
     - The last flush step runs only layer 3, the next ``hist_sof`` could be accepted during it, and the last pixel's bias and scale came from the new bank.
     - serious
     - The swap waits until the frame is closed and the requantize stage is idle.
     - ``model`` (back-to-back frames with a model change)
   * - L1
     - A core reset between commit and swap left the refusal state in the ring, so every reload was refused, and a bare commit then activated the old bank.
     - serious
     - Swap pending is a core level, cleared by the core reset and read by the ring through a synchronizer.
     - ``core_reset`` (reset between commit and swap, then a reload)
   * - L2
     - A reset never reached registers behind a closed clock gate, so a full skid buffer kept ``depth_valid`` high through a core reset.
     - serious
     - Every clock gate opens while its domain is in reset.
     - ``core_reset`` with the output stalled, the four-state reset simulation
   * - L3
     - A 5 ns core reset fell between two ring edges, and a write issued just before a long reset landed after it.
     - serious
     - The ring reads levels that a short reset cannot hide, and the core answers every request, refusing it while in reset.
     - ``core_reset`` (4-cycle reset in mid-load, a ring write in the first cycle after it)
   * - L4
     - A ring reset between commit and swap restored 240 x 160 after W = 8, H = 4 had been committed, and a late W write could be captured torn.
     - serious
     - W and H are shadow words of the core, written through the same crossing and taken at the swap.
     - ``ring_reset`` (reset between commit and swap in a short frame)
   * - L5
     - After a ring reset released mid-packet, the parser took a data byte of another node's packet as this node's id.
     - serious
     - Packets are exactly 7 valid cycles with an idle cycle between, and the parser starts only after an idle cycle seen out of reset.
     - ``ring_reset`` (release mid-packet, a write in the next packet)
   * - B2
     - A 15 um channel leaves 11 um rows beside the macros' halos, which get no taps.
     - serious
     - Macros abut or leave a channel of at least 20 um.
     - The floorplan check in CI, the tap rule of the early sign-off run
   * - B3
     - Hold into the SRAM inputs at FF was short by 15 to 27 ps on every write, address and enable net.
     - serious
     - One hold buffer per SRAM input net, about 750, is in the cell count and the channel area.
     - Hold at FF in sign-off
   * - B4
     - Two columns of three macros plus the model pair needed 294 um against a box height of 288.
     - serious
     - The model pair sits in the upper arm beside the input rows.
     - The first floorplan run
   * - S1
     - ``hist_ready`` and ``depth_valid`` fall three core cycles after ``core_rst_n``, not two.
     - minor
     - The interface states three cycles and that beats accepted in that window are lost.
     - ``core_reset``
   * - S2
     - The bin mapping of ``hist_data`` was misstated, and a beat with ``hist_sof`` was not bound to beat 0.
     - minor
     - Bin i is at bits 8(i mod 8)+7 to 8(i mod 8), and a ``hist_sof`` beat always starts a pixel.
     - Every run against the model, ``sof``
   * - S3
     - One multiplier cannot requantize a 32-value word within 21 cycles.
     - minor
     - The requantize stage has two multipliers.
     - The sequencer's write-before-read assertions
   * - S4
     - A ``depth_ready`` stall inside a step froze an SRAM read in flight.
     - minor
     - The sequencer stops only between steps.
     - ``stalls``
   * - S5
     - W and H beyond the 256-word rows were accepted.
     - minor
     - W is refused outside 4 to 240 and H outside 4 to 160.
     - ``stalls`` (refused sizes)
   * - S6
     - Scan flop clock-to-output and the select span were underestimated.
     - minor
     - The timing budget uses 80 to 110 ps and 230 um; the multiply stage closes at about 1,050 ps.
     - Placed timing at SS
   * - S7
     - The power check adds the macro power to the Liberty clock energy.
     - note
     - The drop figure is stated as conservative.
     - Static drop in sign-off
   * - S8
     - A source slower than the block adds three of its own pixel periods to the latency.
     - note
     - The limit holds at the workload's pacing.
     - ``workload``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A host polling swap pending writes word 170 during the 200-cycle copy after a swap. None of the drop conditions applied, so the write was acknowledged, then overwritten by the copy, and the next commit ran the old weight.
     - serious
     - Swap pending stays high until the copy has ended, so writes, read-backs and commits during the copy are refused and flagged.
     - ``model`` (writes at several points of the copy)
   * - R2
     - With a linear step index, layer 3 of pixel (r, 237) ran in the step of pixel (r+4, 0), so a readout that pauses between rows made the latency three row times plus 23,786 cycles.
     - serious
     - Steps run over rows of W+3 columns, and the three columns at each row end need no input. The layer work per row is unchanged.
     - ``row_pause`` (latency with pauses between rows)
   * - R3
     - A source that sends 120 rows while H = 160 is active never completes a frame, because each ``hist_sof`` abandons it, so a commit of H = 120 is never swapped and every later write is dropped.
     - serious
     - An abandoning ``hist_sof`` is a frame boundary: the beat is held, the block drains, any pending swap and copy are done, then the new frame starts.
     - ``sof`` (a size corrected by a commit while the source sends short frames)
   * - R4
     - A core reset always made bank A active. After one commit the host wrote word 5 to A, a core reset made B the shadow, and the next commit used the old word. A reset during a copy left B part new and part old.
     - serious
     - A core reset marks every shadow word, W and H as not written, and a commit is refused with ``ERROR.INCOMPLETE`` until all 182 have been written again.
     - ``core_reset`` (partial reload after a reset, reset during a copy)
