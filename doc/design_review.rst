Design review
=============

The plan was reviewed against the requirements before design work by reviewers who had no part in it (first review).
The second set of cases came after the design was built, and each case was run against the built design (second review).
The third and fourth sets came after the RTL freeze and cover a change of the clock plan and of hold repair in the layout flow, each reviewed by a reviewer with no part in it against trial layouts of that change.
The fifth set covers the low-confidence flag of release 1.1 and its ECO, reviewed by a reviewer with no part in it against the plan of the change (the specification's section *Release 1.1*, the interface and the RTL patch), with the cases run in simulation on the patched RTL before any ECO layout existed.
The sixth set covers the 900 MHz grade of release 1.2: the two faults that the review of its plan found (R1, R2, fixed in the plan before the grade was built) and the cases that the grade's own trials showed, each run on the grade's layouts (run record "Release 1.2, 900 MHz grade").
The seventh set covers the spare cells and tape-out bases of release 1.3: the five rows of the review of their plan (S1 to S5) and the cases that the bases' trials showed (run record "Release 1.3, tape-out bases").
The eighth set covers the metal-only ECO of release 1.4: the five rows of the review of its plan (M1 to M5) and the cases that its trials showed (run record "Release 1.4, metal-only ECO").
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
     - One hold buffer per SRAM input net, about 750, is in the cell count and the channel area. After the freeze each SRAM clock was moved 50 ps ahead of its registers at FF instead, and the SRAM inputs need no hold cell (third and fourth reviews).
     - Hold at FF in sign-off
   * - B4
     - Two columns of three macros plus the model pair needed 294 um against a box height of 288.
     - serious
     - The model pair sits in the upper arm beside the input rows.
     - The first floorplan run
   * - S1
     - ``hist_ready`` and ``depth_valid`` fall three core cycles after ``core_rst_n``, not two.
     - minor
     - The synchronized reset holds ``hist_ready`` and ``depth_valid`` low from the second ``core_clk`` edge after ``core_rst_n`` falls, the edge at which it reaches the logic, and ``ring_out_valid`` in the same way in the ring domain (release 1.6). Beats accepted up to that edge are lost, as the interface states.
     - ``core_reset``, ``core_handshake``, ``ring_handshake``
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

Third review
------------

This review covers the change to the clock tree and to hold repair in the layout flow, with the RTL unchanged: SRAM clocks scheduled ahead of their registers, clock gates fed again near the register mean, scan chains reordered by clock leaf after the tree, and hold repair without padding.
Each case was measured on the trial layouts after the tree and after the ECO round, timed one corner at a time as sign-off times them, and held against the requirements, the specification and the layout before the change.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - At SS the 78 registers behind ``argmax_head.buffer_gate`` that drive ``depth_data`` arrive on average 30.0 ps before the register mean, and ``argmax_head.entry[1][17]`` 31.1 ps before it, so ``checks/clock_skew.tcl`` fails its 30 ps limit (16.9 ps before the change, 25.1 ps now at FF). The SRAM clock buffers now hang on trunk nets, whose load grows from 5.9 to 47.9 fF on ``clknet_2_2__f_core_clk`` and from 5.4 to 28.9 fF on ``clknet_3_1__f_core_clk``, and five clock gates are moved after the port registers have been balanced. The register mean therefore moves from 405 to 432 ps while this group stays where it was, and the output hold of ``depth_data`` at FF falls from 87.4 to 68.5 ps.
     - serious
     - Not kept in this form. Each SRAM clock buffer is now fed by a second buffer beside the tree net's driver, so the long wire no longer loads the tree, and no port group is fed again; the port registers then lie within 15.5 ps of the mean at SS (fourth review, D6).
     - ``checks/clock_skew.tcl`` at SS and FF on the layout after the ECO round
   * - C2
     - Each SRAM target is set from its registers before the later macros, the port registers and the clock gates load the tree, and the closing check compares the pins with those old targets. On the routed trial the clock of ``layer1_rows.banks[0]`` leads its write registers by 147 ps at SS, where the schedule gives about 85 ps, and that of ``layer2_rows.banks[1]`` by 39.7 ps at FF, where it gives 50 ps. Over the 17 macros the lead is 63 to 147 ps at SS and 40 to 72 ps at FF. The write paths do not all leave registers directly, because ``ce_in`` and ``addr_in`` pass through the bank select, the address mux and the ``scan_en`` gate, and the worst of them at SS (``model_store.shadow_written[150]`` to ``ce_in`` of ``bank_a``) keeps 154.7 ps, down from 250.2 ps. The tree stage reported 3 of 17 pins beyond its 20 ps tolerance and went on.
     - minor
     - The comment on the write paths is corrected. The scatter of the leads remains, see D2.
     - The tree stage's SRAM check, sign-off ``slack`` on the SRAM pins at SS and FF
   * - C3
     - The worst clock slew at TT is 59.5 ps at ``stream_in.frame_open``, against the sign-off limit of 60 ps (53.2 ps before the change). The port pass hung this register alone on ``clknet_5_9__f_core_clk``, a net driven by a BUFx2 that spans 26 by 25 um with six loads. The pass moved 50 groups, where it moved 20 before the change, because the loaded trunk displaced them.
     - minor
     - Resolved with C1: the worst register clock slew at TT is 29.7 ps (D6).
     - Sign-off ``clocks`` (slew at TT)
   * - C4
     - Sign-off refers each input delay to a register chosen at one corner, and the flow's session of two corners sees input hold 32 ps better at SS and 19 ps better at FF than sign-off does. On the final trial ``scan_in[4]`` to ``layer1_rows.write_data[243]`` shows 77.6 ps in the flow and 45.4 ps in sign-off at SS, and ``hist_data[19]`` shows 34.8 ps against 16.2 ps at FF. On the trial routed without the input margin the same ``scan_in[4]`` path, whose first flop the reorder had changed, missed hold by 9.5 ps at SS. A path that the 35 ps margin leaves at 35 ps at SS would keep about 3 ps in sign-off. The two reference registers differ by 4 ps in mean arrival on the final trial, so the choice of reference does not explain the gap alone.
     - minor
     - Kept as a margin: the ECO round holds paths from inputs to 35 ps, which leaves 33.2 ps in sign-off at FF (D7). The per-corner reference was not built.
     - Sign-off ``slack``, hold from inputs at SS, TT and FF
   * - C5
     - The Timing section still plans one hold buffer on each SRAM input net, about 750, while the final trial has none of its 1,584 hold cells there. The Clocks and resets section does not say that each SRAM clock leads the registers that write and read it, nor by how much, although the write budget at SS and the hold at the SRAM pins depend on that figure. The margins that the flow now relies on (the 50 ps lead at FF scaled by latency, the 10 ps gate tolerance, the 10 ps hold aim of the ECO round and the 35 ps on input paths) are derived nowhere, and row B3 of the first review no longer holds.
     - minor
     - The Timing section derives the lead and the 3, 10 and 35 ps aims, and the clock table states the lead.
     - Review of the revised sections
   * - C6
     - The Test section says the chains are stitched by location after global placement, but they are reordered by clock leaf after the tree, and chains 3, 4, 5, 8, 10 and 15 now start on another flop. The RTL freeze section gives 53.4% after the ECO round, where the final trial gives 52.7%. The README shows 40,086 final cells, a mean clock arrival of 405 ps (SS) and 232 ps (FF), 16.9 ps at the port registers and +12 ps of hold, where the final trial gives about 32,170 cells, 432 ps and 247 ps, 31.1 ps and +4.4 ps.
     - minor
     - The Test section describes the reorder; the README's figures come from the release run.
     - The run record of the rebuild
   * - C7
     - With its clock edge ahead of the registers, each macro must still capture the word launched one cycle earlier and deliver read data to the read register in the next cycle. On the final trial the write paths keep 154.7 ps of setup at SS and 23.3 ps of hold at FF, and the read paths keep 516.6 ps of setup at SS (417.1 ps before), so the macros behave cycle for cycle as before. Read hold falls from 161.5 to 64.3 ps at SS, because a lead of up to 142 ps meets the typical 218 ps clock to output, which the corner does not slow. These are estimates on the typical SRAM view, and a faster macro at FF would take from the 114.3 ps of read hold there.
     - note
     - None.
     - Sign-off ``slack`` on the SRAM pins
   * - C8
     - Hold repair now keeps nothing in hand beyond its aim. The final trial's worst hold is 4.4 ps at FF, 12.2 ps at TT and 19.6 ps at SS, against 12.2 ps before the change. On ``requant.word[153]`` to ``layer2_rows.write_data[153]`` the flow's extraction gives 11.4 ps and sign-off 4.6 ps, although both now give the vias the same resistance, and a trial with a 5 ps aim missed by 1.0 ps on the same group of paths.
     - note
     - None. The 10 ps aim covers the 6.8 ps difference measured here and is derived in the Timing section (C5).
     - Sign-off ``slack``, hold at FF
   * - C9
     - The reorder keeps each chain's flops, ports, last flop, length and inversion, and the shift bench passes on all 16 chains of the final trial netlist, traced against the placed netlist. Links between clock leaves fall from 3,772 to 542, the flop-to-flop distance along the chains from 20.8 to 12.2 mm and the hold cells on scan paths from 4,726 to 488. Shift hold, with the SRAMs idle, is 4.4 ps at FF as in functional mode, and every link between gated branches is timed and repaired, so no lockup latch is needed.
     - note
     - None.
     - Scan shift bench, sign-off ``slack`` in ``shift``
   * - C10
     - The change alters only clock connections, scan inputs and buffers. The final netlist's proof holds ``scan_en`` at 0 and leaves out ``scan_out``, so it cannot see the scan order, which the shift bench checks instead, and it was not run on the trial netlist. The enables of the five clock gates fed again meet setup within the worst slack of 57.8 ps at SS.
     - note
     - None.
     - Equivalence of the final netlist on the rebuilt layout
   * - C11
     - The block's mean clock arrival rises from 405 to 432 ps at SS and from 232 to 247 ps at FF, and its skew at FF from 42 to 58 ps, which the timing views carry to the top. At SS the depth outputs keep 256 ps of setup and the inputs at least 148 ps.
     - note
     - The timing views are written again from the rebuilt layout.
     - The views of ``make views``

Fourth review
-------------

This review covers the second version of the clock and hold change in the layout flow, in which each SRAM clock hangs on the register tree through a feed buffer beside the tree net's driver and the clock gates are no longer fed again. It was held against the requirements, the specification and the third review, with every figure measured on the trial layout from the same placement, timed one corner at a time on the sign-off extraction unless stated otherwise.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Hold at FF from ``requant.word[213]`` to ``layer2_rows.write_data[213]`` keeps 10.8 ps in the flow and 0.8 ps in sign-off, in ``func`` and in ``shift``, so the 10 ps aim of the ECO round does not cover the gap. The two sessions agree once the flow reads sign-off's SPEF (0.79 ps), so the cause is the extraction and not the session or the reference register. The capture clock arrives 9.4 ps later in sign-off, and 6.7 ps of that is the stage into ``clkbuf_2_1_0__09612_`` (36.2 against 42.9 ps). Its input net ``clknet_0__09612_``, the root of the gated tree behind ``layer2_rows.write_gate``, carries 1.8 kohm in both files, but sign-off's SPEF holds the long wire as one 1,530 ohm piece with its coupling lumped at the far node, where the flow's has 31 pieces of about 49 ohm. The Elmore delay to the buffer input is 19.3 ps against 13.7 ps. Any hold path whose capture clock crosses such a wire loses the same amount, and the rebuild can miss.
     - serious
     - The ECO round now times on parasitics from the open extractor that sign-off runs (``flow/extract.tcl``), and aims 10 ps there.
     - Sign-off ``slack``, hold at FF in both modes on the rebuilt layout
   * - D2
     - The SRAM leads still scatter well beyond the 20 ps tolerance around their schedule (50 ps at FF, about 85 ps at SS). On the final trial they run from 35.6 ps (``input_rows.banks[0]``, ``layer1_rows.banks[0]``) to 74.0 ps (``layer2_rows.banks[4]``) at FF and from 73.3 to 119.3 ps at SS. The tree stage reported ``layer1_rows.banks[0]`` 26.4 ps off its target and went on, and its targets are still fixed before the later macros are hung. The feed wires run up to 202 um (``layer1_rows.banks[0]``) and 192 um (``layer2_rows.banks[5]``) from one BUFx10, so the SRAM clock buffer inputs see up to 114 ps of slew at SS, 105 ps at TT and 101 ps at FF. The clock slew check counts register pins only, so it does not see these. The long wires also make the lead follow the extraction, which moved it by about 12 ps between the tree stage and sign-off on ``layer1_rows.banks[0]`` (23.6 to 35.6 ps at FF) and on ``layer2_rows.banks[4]`` (61.6 to 74.0 ps).
     - minor
     - Open, listed in the README. Sign-off passes on the SRAM pins, and the SRAM clock pins' own slew stays as before.
     - The tree stage's SRAM check, sign-off ``slack`` on the SRAM pins at SS and FF
   * - D3
     - The three hold repairs in the clock tree, routing and ECO scripts now pass an option that only the router's own repair command has, so that it keeps no padding at ends that meet the margin. OpenROAD's ``repair_timing`` has no such option, and the layout scripts must keep to OpenROAD's commands.
     - minor
     - The call moved into the router hooks in ``tools/``, and the layout scripts call the hook, with OpenROAD's plain repair when no hook is there.
     - Review of ``flow/`` against ``tools/``
   * - D4
     - The specification is no longer true in four places. The clock table gives about 8,000 registers and says only that the SRAM clocks hang on the register tree, while the tree has 5,884 core registers and each SRAM clock leads its own registers through two buffers. The Timing section still plans a hold buffer on each SRAM input net, about 750, where the trial has 1,247 hold cells in all. The Test section says the chains are stitched by location after global placement, but they are reordered by clock leaf after the tree and the first flop of a chain can change. The uncommitted edit of the Timing section describes clock gates fed again near the register mean, which this version no longer does, and still holds a placeholder for the hold cell count.
     - minor
     - The clock table, the Timing and the Test sections are revised, and the count is taken from the release run.
     - Review of the revised sections
   * - D5
     - With its clock first, each macro still captures the word launched in the previous cycle and delivers read data in the next one. Write setup at SS keeps at least 316.0 ps (``input_rows.banks[1]``), write hold at FF at least 21.9 ps (``layer1_rows.banks[2]``), read setup at SS at least 448.6 ps (``layer2_rows.banks[2]``), and read hold at least 59.4 ps at SS and 111.6 ps at FF (``layer1_rows.banks[1]``). The SRAM clock pins see at most 78 ps of slew at SS and 50 ps at TT, as before the change. These are estimates on the typical SRAM view.
     - note
     - None.
     - Sign-off ``slack`` on the SRAM pins
   * - D6
     - Findings C1, C3 and C11 no longer apply. ``checks/clock_skew.tcl`` gives 15.5 ps at SS and 17.5 ps at FF at the port registers (``layer2_rows.write_data[235]``). The worst register clock slew at TT is 29.7 ps, and the worst clock gate input is 58.1 ps at ``layer1_rows.read_gate`` (55.4 ps before the change). The mean clock arrival that the top sees is 402.0 ps at SS and 231.4 ps at FF, against 406.5 and 233.2 ps before, and the skew falls from 87.0 to 42.9 ps.
     - note
     - None.
     - ``checks/clock_skew.tcl`` at SS and FF, sign-off ``clocks``
   * - D7
     - The input hold margin of 35 ps (C4) leaves the worst input path at 33.2 ps at FF (``scan_in[1]`` to ``layer2_rows.write_data[3]``), 49.8 ps at TT and 76.6 ps at SS in sign-off. It took 254 delay cells. Setup at SS falls from 46.1 to 32.7 ps, now on ``depth_ready`` to the enable of ``argmax_head.buffer_gate``, which carries no added hold cell.
     - note
     - None.
     - Sign-off ``slack``, setup at SS and hold from inputs at every corner
   * - D8
     - The reorder keeps each chain's members, ports, last flop and length, and every flop keeps its own output net, so the inversion count of a chain is unchanged. On the trial it ordered 6,071 flops in 16 chains and cut the links between clock leaves from 3,756 to 532. The shift bench and the equivalence proof (C10) were not run on this trial.
     - note
     - None.
     - Scan shift bench and equivalence on the rebuilt layout

Fifth review
------------

This review covers release 1.1: the threshold T in bits 31:24 of model word 179, the flag in bit 26 of the depth word and the zeroed depth field, added as a functional ECO on the release 1.0 layout.
Its cases ran in simulation on the patched RTL with a copy of the release 1.0 testbench whose scoreboard judges each frame by its own T, before the patched testbench and the ECO layout existed.
Runs named ``model`` and ``core_reset`` below are those of the patched testbench, whose sections are listed in the run record "Release 1.1 ECO".

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The project's own image B, and the copy image built from it, carry T = 117 in word 179, because the case generator fills bits 31:21 of each scale word with bits that release 1.0 ignores. With the patched RTL and the release 1.0 testbench, ``model`` fails at cycle 114,034: frame 2, image 1, pixel 0 gives ``05620000`` where ``01620631`` is expected (confidence 98 is below 117). Image B would flag 281 of the 1,440 words of the workload frame.
     - serious
     - The reference model reads T from word 179 and sets the flag. The patched testbench keeps image B as a release 1.0 image that flags pixels, and adds image PLAIN (image B with bits 31:24 of word 179 cleared), whose words equal release 1.0's.
     - Every testbench run of the ECO's configuration, ``model`` and ``core_reset`` first
   * - E2
     - The worst release 1.0 setup path runs from ``depth_ready`` through the port buffer, the pop gate and ``rebuffer5277`` (30 loads) to ``argmax_head.buffer_gate.icg/ENA`` with 32.7 ps at SS. In the new netlist the cones of the changed entry bits take their select from nets on this path, and the plan's repair rule cannot size the release 1.0 cells on it.
     - minor
     - The new cones' loads hang on the ``depth_ready`` port buffer's net, which is a touched net, and repair buffers them with a 40 ps setup margin, since the first trial missed by 32 ps on estimates that met. The specification names the path. The result is in the run record "Release 1.1 ECO".
     - Sign-off ``slack``, setup at SS from ``depth_ready`` on the ECO layout
   * - E3
     - The 15 core chains hold 393 flops (four chains) and 392 (eleven), so only 11 chains are one flop short, and the plan's rule places only 11 of the 19 new flops. Each new flop also adds an inversion to its chain.
     - minor
     - A new flop joins the core chain that is shortest at that moment, which ends with eight chains of 394 flops and seven of 393. The scan check and the scan description take the chains from the ECO netlist.
     - Scan shift bench on the ECO netlist, the balance check of ``checks/scan_chains.py``
   * - E4
     - ``depth_data[26]`` is not a register, so it lies outside the plan's list of changed cones, and read as written the ECO leaves the port on the tie cell that it shares with bits 27 to 31. ``entry[0][26]`` also becomes a port register.
     - minor
     - The port is a changed endpoint of the ECO. Its port buffer stays, and its input moves to the new logic. The port register skew check counts the new flop (252 port registers).
     - Equivalence of the ECO netlist, ``checks/clock_skew.tcl``, sign-off port budgets
   * - E5
     - A new flop joins the link that is cheapest by wire, whose flops may be on other gated branches, and such links need hold repair at FF. The hold fix goes on the new flop's scan input net, which the previous release 1.0 flop drives, and the plan's rule excludes it.
     - minor
     - Repair acts on the new cells and on every net whose pins changed, the scan links included. The second trial still missed hold by 6.3 ps at FF on such a link in sign-off, so the new logic keeps a 25 ps hold margin in the stage.
     - Sign-off ``slack``, hold at FF in ``func`` and ``shift``, scan shift bench
   * - E6
     - With T 200 active, a SHADOW_WRITE of word 179 with T 40 and then a core reset, FETCH 179 returns ``c814a3d7`` (T 200), the word of the model that was active before the reset. The plan's sentence that FETCH returns all 32 bits "as written" does not hold across a core reset, as for every other shadow word in release 1.0.
     - minor
     - The interface says that FETCH returns the shadow word, all 32 bits with the threshold included.
     - ``core_reset`` (FETCH of word 179 after each copy)
   * - E7
     - The plan took T with the logits because the copy would reload the parameter registers while the pixel is still in the head. In the simulation the swap comes one cycle after the last logits, the head's result at logits + 34 and the copy's write of word 179 at swap + 182, so this never happens.
     - note
     - The reason is reworded. The capture stays, so that the head does not depend on the order of the copy.
     - Review of the specification
   * - E8
     - A COMMIT of T 0 while a 4 x 8 frame with T 200 is open. The swap waits for the frame and is taken one cycle after the last pixel's logits, while the head holds two words and its engine is busy. All 32 words of the frame match T 200, and the next frame matches T 0.
     - note
     - None.
     - ``model`` (threshold raised and lowered at a swap, COMMIT while the frame is open)
   * - E9
     - T equal to the confidence does not flag (T 16 and T 252 on pixels of confidence 16 and 252), and T one above does. Confidence, ``first`` and ``row_end`` are kept.
     - note
     - None.
     - ``model`` (threshold sweep on SMALL_A)
   * - E10
     - With T = 255, 8 of 16 pixels of the edge frame are flagged and the 8 at confidence 255 are not. The head gives 255 for a dominant bin, and 255 is never below T.
     - note
     - None.
     - ``model`` (T = 255 on the edge image)
   * - E11
     - A core reset between the SHADOW_WRITE of word 179 and the COMMIT. The parameter register and ``pixel_threshold`` keep T 200, since they have no reset, but ``hist_ready`` stays low and nothing reads them before a swap reloads word 179. A COMMIT is refused as incomplete until the whole model is written again, and the frame after it matches the new T.
     - note
     - None.
     - ``core_reset`` (reset between the write and the COMMIT)
   * - E12
     - ``depth_ready`` held low for about 1,900 cycles while three words wait, one flagged under T 200, and the swap and copy to T 0 are taken meanwhile. The words come out unchanged, since the flag and the zero depth are stored in the entry.
     - note
     - None.
     - ``model`` (words held under ``depth_ready`` across the swap), ``stalls`` with seed 2 and T 116
   * - E13
     - On the release 1.0 layout the path from ``argmax_head.total[4]`` to the confidence bits of ``entry[0]`` keeps 298.2 ps at SS, and the comparison and the depth gates are added behind it. The head still takes 35 cycles, so latency and throughput are as in release 1.0.
     - note
     - None.
     - Sign-off ``slack`` on the ECO layout, ``workload`` and ``row_pause`` figures
   * - E14
     - ``param_words[575:568]``, ``pixel_threshold`` and ``entry[*][26]`` have no reset, like the other data registers, and drive only the depth field and bit 26, never ``hist_ready`` or ``depth_valid``. They sit on existing clock gates, which open in reset and in shift.
     - note
     - None.
     - Four-state reset check on the patched RTL and the ECO netlist

Sixth review
------------

This review covers the 900 MHz grade of release 1.2 (specification, section *Release 1.2: 900 MHz grade*).
R1 and R2 are the faults that the review of the grade's plan found, fixed in the plan before any layout of the grade existed.
G1 to G7 are cases that the grade's trials showed (run record "Release 1.2, 900 MHz grade", trials A to C), each run on the grade's layouts.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The port budgets left out the port register's 30 ps offset from the mean, the 5% derate and the capture setup, so a 440 ps output path fails by 44 ps and a 540 ps input path by 64 ps against budgets that it fits.
     - serious
     - Every port budget is derived in the specification with these terms: 398 ps out on ``depth_``, 360 ps in on ``depth_ready``, 479 ps in on ``hist_``, 517 ps out on ``hist_ready``, nominal. In trial C the worst paths take 282, 184, 258 and 322 ps with the derate (outputs from the register's clock pin) (slack +129.0, +57.0, +89.6 and +219.6 ps on sign-off's SS extraction).
     - Placed, tree and final timing of each port class in the run record and ``runs/worst_paths_900/``, with the worst path of each; sign-off ``slack``
   * - R2
     - Clocking the output buffer's gate late to help the ``depth_ready`` enable (-111 ps at 1,111 ps with release 1.0's delays) delays its registers, which are port registers held within 30 ps of the mean, and eats the output budget.
     - serious
     - The plan moves the gate down to its registers, so that only its own clock pin arrives later, keeps gate, port buffer and pop logic beside the pin, sizes and uses LVT, and names a registered ``depth_ready`` with one more buffer entry as later RTL work if that is not enough. In the grade the path met without any of these: 184 ps from the pin through one LVT buffer and three LVT gates, +57.0 ps at SS in functional mode (+53.8 ps in sign-off's own session) and +5,071 ps in shift mode; the port registers stay within 9.8 ps of the mean at SS and 9.6 ps at FF.
     - ``checks/clock_skew.tcl`` on the grade (open extractor's parasitics, SS and FF), sign-off ``clocks``, the class ``depth_ready`` to the buffer gate in both modes in ``runs/worst_paths_900/``
   * - G1
     - Trial A, with release 1.0's layout settings: repair left ``depth_valid`` driven straight by the NAND gate that computes it (release 1.0 had a repair buffer there by chance), and sign-off failed ``electrical``: one port meets logic with no buffer between.
     - serious
     - Every output port gets a buffer at placement (``flow/grade_900.tcl``, ``place_buffer_outputs``; 54 buffers, constant outputs aside), so the rule no longer rests on what repair does.
     - Sign-off ``electrical`` (``port_buffers``) on trials B and C
   * - G2
     - A path that appears only at 1,111 ps: the placement stage reads the constraints before the chains are stitched, so ``scan_in[0]``, which leads the ring chain, is timed as a ``core_clk`` input into ``ring_reset.first_stage``. The launch edge nearest the ring edge at 10,000 ps is the ninth, at 9,999 ps, and placement reported -578.5 ps and spent repair on it (at 1,250 ps the edge at 8,750 ps hid it).
     - minor
     - The grade reads the constraints again after stitching (``place_reread_sdc``), and placed slack became that of the real worst path, +62.7 ps.
     - Placed timing of trial C (``reports/2_place_summary.rpt``, ``runs/worst_paths_900/``)
   * - G3
     - With the output buffers, repair put a chain of inverters (one of them a ``CKINVDCx16``) between the last flop of two scan chains and the buffer of ``scan_out``, and the floorplan check, which follows only cells named BUF, INV or HB, reported that chain 11 no longer reaches ``scan_out[11]``.
     - minor
     - The check also follows clock inverters. The chains were whole, as the scan shift check on the final netlist showed.
     - ``checks/floorplan_check.py`` on trials B and C; scan shift through all 16 chains
   * - G4
     - Hold with more LVT: the grade's final netlist holds 5,668 LVT cells (18.0%, against 12.5% in release 1.1), mostly in the MAC array, requantize and the layer 2 read path, which shortens the fast paths at FF.
     - note
     - None needed: hold at FF is +10.1 ps in sign-off with 682 hold cells, against 1,422 in release 1.1, and the RVT share stays at 81.9% against the 30% floor.
     - Sign-off ``slack`` (hold at FF, both modes), hold census, ``checks/vt_check.py``
   * - G5
     - At the tree stage the SRAM clock pins land up to 81 ps at SS (55 ps at FF) later than their aim of 50 ps ahead of their registers at FF. Ten of the 17 are more than 20 ps off at one corner or both (eight at FF), against one in release 1.0.
     - note
     - None: hold into the SRAM inputs keeps 19.8 ps at FF with five hold cells, and the read stage keeps 437 ps of setup slack. The cause in the tree stage's choice of feed nets is listed as open.
     - Hold census, sign-off ``slack``, the read stage in ``runs/worst_paths_900/``
   * - G6
     - The plan foresaw misses on the multiply (-70 ps), accumulate (-59 ps) and ``clear`` to ``sum[23]`` (-103 ps) paths at 1,111 ps with release 1.0's delays.
     - note
     - Synthesis at 1,111 ps builds those cones 100 to 125 ps faster (830 and 841 ps of cells against 934 and 965), so they meet at every stage: +50.2, +66.8 and +57.1 ps in the final layout.
     - The stage table in ``runs/worst_paths_900/``, sign-off ``slack``
   * - G7
     - The plan expected 55 to 58% of the L to be filled and about 103 mW at the workload.
     - note
     - None: the grade fills 52.63% of the L (fill aside), since synthesis added 1.9% of cells and hold repair needed half the cells, and sign-off reports 96.6 mW, 87.4 mW of which are the macros' stated powers.
     - ``checks/floorplan_check.py --final``, sign-off ``power``

Seventh review
--------------

This review covers the spare cells and the tape-out bases of release 1.3 (specification, section *Release 1.3: tape-out bases*).
S1 to S5 are the rows of the review of their plan, fixed in the plan before any base was built.
B1 to B7 are cases that the bases' trials showed (run record "Release 1.3, tape-out bases", trials 1 to 6), each run on the bases' layouts.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With islands kept out of the dense region at the inner corner, cells near the centre of the MAC array (about 90 x 83 um) lie 31 to 52 um from an island, and a spare there adds 60 to 100 um of wire.
     - serious
     - Islands stand in the MAC array and requantize as in every other square. No island added overflow at the inner corner (0 edges there in both bases), and the worst cell lies 22.68 um (800 MHz) and 23.06 um (900 MHz) from an island centre.
     - ``checks/spare_check.py`` (worst distance), global-route overflow by region in the run record
   * - S2
     - Bases held only to zero slack could not take a metal-only ECO, which adds no hold cell and resizes nothing, while rerouting moves neighbours (the release 1.1 ECO lost 11.3 ps of setup and 2.7 ps of hold).
     - serious
     - Goals of +30 ps setup and +15 ps hold in both configurations, repair margins in ``flow/base.tcl``, and the clock wiring kept by the procedure. Sign-off: +51.4 / +19.7 ps at 800 MHz, +37.1 / +20.0 ps at 900 MHz.
     - Sign-off ``goals`` of both bases
   * - S3
     - With every spare flop on ``core_clk``, a ring-domain fix that needs a register would clock a core-chain flop from ``ring_clk`` and mix two clocks on one chain in shift mode.
     - serious
     - The island nearest the centre of the ring registers (``r5c2``, 9.2 and 11.1 um from it) has its two flops on a ``ring_clk`` leaf, in the ring chain (positions 15 and 16 at 800 MHz).
     - ``checks/spare_check.py`` (clock and chain of every spare flop, ring island), scan shift through the ring chain, its bad inputs ``gated_clock`` and ``ring_moved``
   * - S4
     - The plan asked the 800 MHz base for no more LVT than release 1.1, although the period is the same and the islands add LVT cells.
     - minor
     - The expectation became release 1.1's count plus the islands'. The base holds 1,612 LVT cells (95.2% RVT) after the Vt give-back, against 4,004 in release 1.1.
     - ``checks/vt_check.py``, the table of the run record
   * - S5
     - The plan overstated island area and utilization about fifteen times.
     - minor
     - An island takes 2.87 um2. The 73 islands take 209.7 um2 and 0.25 points of the L (52.88% against 52.63% without them at 800 MHz).
     - Floorplan check's final utilization with and without spares
   * - B1
     - Trial 1 put islands only in grid squares that held cells at global placement (52 islands). The tree stage then put five clock buffers in squares without one, 25.3 to 34.6 um from the nearest island.
     - serious
     - Every square with room gets an island (73), so that buffers added later in empty channels are covered too.
     - ``checks/spare_check.py`` on both bases (0 cells beyond 25 um), bad input ``no_island``
   * - B2
     - The Vt give-back judged each swap on the cell's first output, and gave back a FAx1 whose SN output lost 31 ps, which left +26.8 ps at sign-off against the +30 ps goal.
     - serious
     - Each swap is judged on the worst of all outputs.
     - Sign-off ``goals`` of the 800 MHz base
   * - B3
     - The give-back swapped a cell of the scan enable tree, which the functional mode leaves untimed, and its RVT twin reached 0.3219 ns of slew in shift mode against the 0.32 ns limit.
     - serious
     - Cells without a timed path in the functional mode keep their Vt.
     - Sign-off ``electrical`` of the 800 MHz base
   * - B4
     - Swaps timed before the ECO round's rerouting ended up to 12 ps worse at sign-off, since every swapped cell's nets are rerouted.
     - minor
     - The limit is 55 ps at 800 MHz, 25 ps above the goal, and the 900 MHz base gives nothing back.
     - Sign-off setup of both bases
   * - B5
     - At 900 MHz the SRAM clock fix moved the mean clock arrival about 11 ps later, and the input path from ``hist_valid`` to the clock gate of ``stream_in`` ended at +31.7 ps. Repair aimed at 40 ps at every stage (trial 6a) passed at +53.1 ps but overflowed 847 gcell edges over the layer 2 macros.
     - minor
     - The 40 ps aim applies in the 900 MHz ECO round only.
     - Sign-off ``goals``, global-route overflow in the run record
   * - B6
     - The ECO round of one trial left a V6 cut spacing marker that the router's own mending did not clear.
     - minor
     - A marker left at the end of the round has its nets routed again, up to three times.
     - ``flow/eco.tcl`` (the round stops with an error on any marker), sign-off ``drc``
   * - B7
     - The 900 MHz base's global route ends with 109 edges over capacity, against 59 to 69 in release 1.2, most of them in the channel between the layer 1 columns where islands ``r3c1`` and ``r4c1`` stand.
     - note
     - None: detailed routing ends with no marker, and moving those islands out of the channel would break the 25 um rule there. Listed as open.
     - Global-route overflow by region in the run record, sign-off ``routing``

   * - B8
     - The cause of the sixth review's G5: the tree stage took as SRAM clock candidates only tree nets arriving 20 ps before the aim at SS, but the two buffers and the wire to the macro take 76 to 148 ps, so every candidate landed late.
     - note
     - In the bases, tree nets are ranked by the arrival that an estimate of 69 ps plus 0.44 ps per um gives, the feed buffer is a BUFx16f, and the targets are taken again on the finished tree. One pin of 17 lands more than 20 ps from its aim at 800 MHz (+20.2 ps at FF) and none at 900 MHz.
     - The tree stage's SRAM lines in ``3_cts.log`` of each base, hold into SRAM inputs in ``runs/worst_paths_bases/``

Eighth review
-------------

This review covers the invalid-depth code of release 1.4 and its metal-only ECO on both tape-out bases (specification, section *Release 1.4: invalid-depth code*).
M1 to M5 are the rows of the review of its plan, against the requirements, the plan and the released design's documents, fixed in the plan before any edit list was written.
E1 to E5 are cases that the change's trials showed (run record "Release 1.4, metal-only ECO"), each run on the changed layouts.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - Release 1.1 ignores bits 23:21 of word 179, so an image with bit 23 set is legal there, and under release 1.4 it turns every flagged depth from 0 into 4095.
     - minor
     - The interface says that an image keeps the output of releases 1.1 to 1.3 only with bit 23 clear, and that bits 22:21 stay ignored.
     - ``model`` run with bits 22:21 set and bit 23 clear, equal to release 1.1's output; ``model`` frames of an image with bit 23 set
   * - M2
     - An OR after each depth bit needs 36 gates, more than the islands in the output buffer's channel hold, and puts a spare gate and its wire on ``depth_ready`` to ``entry[1][9]``, the 800 MHz base's worst path (+47.4 ps).
     - serious
     - The edit points come from each base's netlist: the OR2 of ``low`` and the quotient's QN ahead of the entry selects, whose inputs take ``low & ~C`` and the QN masked by ``~(low & C)``, 12 masks and four shared cells. No spare stands on the ``depth_ready`` path, which moved by 0.5 ps at 800 MHz (+47.4 to +46.9 ps on the flow's extraction).
     - Own equivalence proof and sign-off ``equiv`` and ``rtl`` of both changed netlists, paths through the rewired pins in ``runs/worst_paths_metal/``
   * - M3
     - One edit list for both bases, derived by comparing netlists, gives new cones of complex gates that no island holds, and the two syntheses name nets differently.
     - serious
     - One list for each base, written against its final netlist and spare list; ``make m800-edits`` and ``m900-edits`` write them again from the released bases and compare.
     - Sign-off ``frozen`` and ``goals`` of both changed configurations
   * - M4
     - A spare flop with QN only, wired the cheapest way, holds the complement of its RTL register, and the full proof then ends undecided.
     - serious
     - An AOI22 takes the select of the registers that the flop joins and its complement, so D is ``sel ? new : ~QN`` and the flop holds the true value; the stage writes a map from spare to register, and the own proof names each spare after its register.
     - Sign-off ``equiv``, the own equivalence proof with the map
   * - M5
     - The plan kept the patch in a new folder and asked for a make target running hand mutants, a mutation check of the project's own beside sign-off's.
     - serious
     - The patches stand in ``eco/`` under names of their own, and the new logic is covered by directed bench cases and by sign-off's mutant draws with three more seeds.
     - Bench runs ``model``, ``core_reset`` and ``stalls`` with the code select, sign-off ``mutants`` of the copy
   * - E1
     - The first edit lists left the old wiring of five changed nets on M6 and M7 out of the change: a pin that leaves a net reroutes the whole net, and the base had routed those nets up to M7 (``frozen`` failed on V5 to M7 at 800 MHz).
     - minor
     - The lists take, among nets of the same value and among spare flops, those that the base wires on M5 and below. The nets that the OR2 inputs leave cannot be chosen, and two of them at 800 MHz and three at 900 MHz reach M6 or M7, so those layers change and ``layers`` keeps V7 and up (800 MHz) and V6 and up (900 MHz). Listed as open.
     - Sign-off ``frozen``, ``flow/mask_diff.py`` on both bases
   * - E2
     - A shared NAND2x1 drove the twelve masks across four islands, and the path from the confidence through ``low`` to the entries fell from +246 ps to -7.6 ps at SS on the 800 MHz base.
     - serious
     - The island's LVT BUFx4f drives the mask net.
     - Paths through the rewired pins, sign-off ``slack``
   * - E3
     - The ``param_words[567]`` flop's QN ran 161 um to the head (0.66 ns of slew at SS against 0.32 ns), and the capture gate's enable, driven by an INVx1, gained about 100 um (0.44 ns).
     - serious
     - The head's flop stands beside the capture gate's enable, and an LVT BUFx4f drives each new net that runs far.
     - Sign-off ``electrical`` of both changed layouts
   * - E4
     - The first changed netlist was written with the 1.2 million fill, tap and decap cells, which the spare check could not read and which slowed the equivalence proof.
     - minor
     - The netlist is written without them, as the base's is.
     - The own checks of both changed layouts
   * - E5
     - The own proof takes each spare flop for its register, but the register is on a clock gate in the RTL and the spare on an ungated leaf with the enable on its D, so the gates are no cells to pair.
     - minor
     - With a register map the proof reads the clock gates as enables.
     - The own equivalence proof of both changed netlists

Ninth review
------------

This review covers the base revision of release 1.5 with its gated macro clocks (specification, section *Release 1.5: power recovery in a base revision*).
P1 to P6 are the rows of the review of its plan, against the requirements, the plan and the released design's documents, fixed in the plan before the RTL was changed.
R1 to R8 are cases that the trials showed (run record "Release 1.5, base revision with gated macro clocks").

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The register gates' ICGx1 drives a macro clock pin (25 fF) in about 180 ps at SS with about 360 ps of slew, against 60 ps of clock pin slew at TT, so all 17 pins would fail.
     - serious
     - The macro gate is a wrapper of its own, ``hdn_macro_gate``, with an ICGx8DC (45 ps and 49 ps of slew at SS, 31 ps of slew at TT into 25 fF).
     - Sign-off ``clocks`` and ``electrical`` of both bases, the gate-to-macro table of the worst paths
   * - P2
     - An aim at the gate's input puts each macro pin later by the gate's delay, taking the 50 ps lead at FF that the SRAM inputs' hold needs.
     - serious
     - The aim stays at the macro pin, the gate's input is tapped earlier, and the ranking estimate carries the gate's 48 ps.
     - SRAM input hold class of the worst paths at FF, hold census by cause, sign-off goals
   * - P3
     - A 35 ps skew target lay below what a tree without any spare flop reached on the 1.3 bases, and left out the ``layer1_rows`` drift and the SRAM feeds on the trunk.
     - serious
     - The target is 40 ps among the registers, each spare flop is judged against the registers' mean, the ``layer1_rows`` gates are aimed ahead of the mean for their routed coupling, and the feeds spread over the trunk at most four to a net.
     - The own clock skew check with the spare flops apart; the target is missed and listed (R3)
   * - P4
     - Far spare flops hung through an island's buffer would stop it being a spare and put the long wire on the leaf.
     - serious
     - Each island hangs on repeaters of its own, never through a cell of an island, and every island keeps its 26 cells: from release 1.8 on, one BUFx2 beside a tree net's driver and BUFx6fs at most 70 um apart toward the island (release 1.5 to 1.7: BUFx2s from beside the nearest leaf's buffer, at most 35 um apart).
     - The spare check of both bases (complete, tied, open, on their clocks)
   * - P5
     - The plan's split counted the macros' leakage as clock pin energy and gave the cells more than the total.
     - minor
     - 44 mW stated, 36.6 or 41.1 mW of clock pins, 2.2 mW of macro leakage, 8.6 or 9.9 mW of cells.
     - ``runs/power_1_3_800.txt`` and ``runs/power_1_3_900.txt``, from sign-off's power report before the change
   * - P6
     - With its clock stopped an idle macro keeps its last output, where the project's model made it unknown, so the bench no longer shows a read register that captures in the wrong cycle.
     - serious
     - Each read register's capture is checked against its macro's read in the cycle before, and each read against a capture.
     - ``make lp-gating``, seen to fail on read registers that load a cycle late
   * - R1
     - With one gate placed left of every macro, the five mirrored macros' gates landed 22 to 57 um from their pins.
     - minor
     - The gate goes on the side of the macro's clock pin.
     - The tree stage's placement lines of the gates
   * - R2
     - The gate's delay with the two release 1.3 buffers ahead of it left 16 of 17 macro pins late, and the top of the tree is a chain of three nets that hold all registers, so no net with a bounded load behind it arrives early enough.
     - serious
     - One feed buffer ahead of the gate, any net from the second level down, four feeds at most to a net.
     - The tree stage's gaps of each macro pin; 3 and 2 pins stay over 20 ps, late at FF by up to 52 ps
   * - R3
     - Spare islands stand up to 209 um from the nearest leaf's buffer, and a BUFx2 there cannot drive that wire within 60 ps of the registers' mean at SS; fed from nets higher up, the long input wires made the registers behind them 50 to 100 ps late.
     - serious
     - Releases 1.5 to 1.7 fed the BUFx2 from the leaf buffer's input, with further BUFx2s at most 35 um apart, and missed the target. From release 1.8 on, each island is fed from the tree net or islands' repeater net that brings it nearest the registers' mean, through BUFx6fs at most 70 um apart, and its tree BUFx2s are bounded in how far they move the tree's loads and the registers' mean; the spare flops stand within 33 ps of the mean.
     - The own clock skew check, spare flops apart; sign-off ``clocks``
   * - R4
     - The requant snapshot gate's subtree landed 35 to 40 ps after the MAC sum gates that feed it at FF, and 768 snapshot bits took hold cells.
     - serious
     - The snapshot gate is aimed 10 ps ahead of the mean. At 900 MHz the hold cells fell from 2,912 to 1,511; at 800 MHz the gate found no earlier net and the count stays above release 1.3's.
     - Hold census by cause, worst hold path into ``requant``
   * - R5
     - A scan enable net that setup repair at the tree stage split onto a BUFx2 with 21 loads came out at 0.337 ns of slew at SS in sign-off's extraction, against 0.32 ns.
     - minor
     - The tree stage repairs the design rules again after setup repair, with 35% of the limit in hand.
     - Sign-off ``electrical``
   * - R6
     - A gate enable stuck at 1, or a macro gate's test enable held at 1, changes only power, so sign-off's mutant draws left six such mutants alive.
     - minor
     - The gating checks count clock edges against accesses and accesses against their use.
     - ``make lp-gating`` with its bad copies
   * - R7
     - The spare island at the end of scan chain 15 is a port register's island; on its own BUFx2s it stood 125 ps late at SS, and hung on its leaf net 130 to 141 um from the leaf's buffer it slowed that leaf to 81.5 and 109.6 ps of clock slew at TT, against 60.
     - serious
     - No chain ends on a spare flop: the stitch gives the end to the chain's last other flop (``scan_last_avoid`` in the base revisions' settings), and every island goes on its own BUFx2s.
     - Sign-off ``clocks`` and port skew of both bases; the chain report of the placement stage
   * - R8
     - Port registers fed again at the tree stage and moved in the ECO round chose nets by arrival alone, and at 900 MHz 17 of them joined a BUFx2's net that also fed 14 spare repeaters: 115.3 ps of clock slew at TT.
     - serious
     - A net whose loads would pass 95 ps of slew at SS is no candidate for such a move, at the tree stage and in the ECO round (``eco_port_clock_slew``, set only for the base revisions).
     - Sign-off ``clocks`` of both bases; the tree stage's and the ECO round's move lines
