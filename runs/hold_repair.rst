Hold repair at its cause
========================

The layout of the clean rebuild of 773baec held 9,372 hold cells in 40,086 cells, where the specification had planned about 750.
``make hold-census`` (``flow/hold_census.tcl``) counts every hold cell under the endpoint that its chain feeds.
The SRAM inputs were not the largest class, the scan inputs were.

.. list-table:: Hold cells of the 773baec layout
   :header-rows: 1

   * - Endpoint
     - Cells after the tree
     - After routing
     - After the ECO round
     - Endpoints served
   * - SRAM input pin
     - 832
     - 1,120
     - 1,292
     - 1,075 of 3,690
   * - Scan input (SI) of the next flop in a chain
     - 2,671
     - 4,199
     - 4,726
     - 2,581
   * - Port path
     - 215
     - 247
     - 349
     - 130
   * - Other register or gate input
     - 1,495
     - 2,412
     - 3,005
     - 1,777
   * - Total
     - 5,213
     - 7,978
     - 9,372
     -

Three causes came out of the paths and logs.

* Chains were stitched by location before the tree existed, so 3,761 of the 6,055 links joined flops on different leaves of the tree. At FF the 5% derates on the branches below their common point add about 20 ps to a hold check between two leaves, and a gated branch could sit up to 50 ps from another (``mac_array...product[13]`` clocked at 203 ps against ``requant.snapshot[730]`` at 255 ps), which a flop's 40 to 50 ps of clock to output cannot cover.
* Hold repair pads endpoints that already meet the margin. The routing stage found 6 endpoints under the margin and put in 2,672 cells, and the ECO round found 6 and put in 1,394.
* Each SRAM input needs 55 ps of hold with the derate plus 8 ps of uncertainty, and its clock pin was aimed at the mean arrival of its own registers.

The write data, the largest part of the SRAM class (937 of 944 SRAM endpoints after routing in trial A), leave registers directly, and the write paths had 237 ps of setup slack at SS or more (``we_in``, ``ce_in`` 278, ``addr_in`` 355, ``wd_in`` 476).
The read path had 411 ps (worst read stage path at SS).

Trials
------

Each trial ran the tree, routing, final and ECO stages on the placed database of 773baec, at the Makefile's fixed thread count, in its own folder.
Counts are hold cells after the ECO round unless marked.
Sign-off columns come from ``signoff run --only slack,electrical,clocks`` on the trial's final DEF.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - SRAM
     - Scan
     - Port
     - Other
     - Total
     - Flow setup / hold WNS (ps)
     - Sign-off
   * - 773baec
     - none
     - 1,292
     - 4,726
     - 349
     - 3,005
     - 9,372
     - +34 / +13
     - pass, +46 / +12
   * - A
     - chains reordered by clock leaf after the tree
     - 1,341
     - 646
     - 334
     - 3,524
     - 5,845
     - +39 / +9
     - not run
   * - B
     - A, gate re-hang (no gate was over 10 ps off the mean, none moved)
     - as A
     - as A
     - as A
     - as A
     - as A
     - as A
     - not run
   * - C
     - B, SRAM clocks 50 ps ahead at FF, padding kept; counts after routing, where A had 1,127, 498, 220 and 2,224 (4,069)
     - 38
     - 877
     - 281
     - 3,931
     - 5,127 after routing
     - not run
     - not run
   * - D
     - B, no padding at the tree, routing and ECO stages
     - 958
     - 334
     - 211
     - 1,639
     - 3,142
     - +55 / +2.7
     - hold -5.2 ps at FF, 8 endpoints
   * - E
     - B, no padding at routing and ECO only
     - 1,039
     - 380
     - 222
     - 1,934
     - 3,575
     - +42 / +3.7
     - not run
   * - F
     - D with SRAM clocks 50 ps ahead (5 gates re-hung)
     - 0
     - 441
     - 253
     - 727
     - 1,421
     - +48 / +3.4
     - hold -9.5 ps at SS, -6.8 at FF (``scan_in`` to the first flop)
   * - G
     - F, vias extracted with resistance, ECO margin 5 ps
     - 0
     - 445
     - 253
     - 728
     - 1,426
     - +48 / +5.3
     - the same port misses
   * - H
     - G, input paths held to 35 ps in the ECO round
     - 0
     - 453
     - 295
     - 728
     - 1,476
     - +48 / +5.3
     - hold -1.0 ps at FF, 2 endpoints
   * - I
     - H, ECO margin 10 ps
     - 0
     - 488
     - 295
     - 801
     - 1,584
     - +46 / +9.6
     - slack passed, +57.8 / +4.4; own port register check failed (31.1 ps at SS)
   * - I2
     - I from the rebuilt placement, port register groups balanced by their worst register (20 ps)
     - 0
     - 413
     - 571
     - 692
     - 1,676
     - +25 / +9.7
     - not run; own port register check failed (30.1 ps at SS)
   * - I3
     - I2 with a second balancing round
     - 0
     - 395
     - 567
     - 860
     - 1,822
     - +63 / +10.2
     - not run; own port register check failed (32.1 ps at SS)
   * - J
     - I without the SRAM advance and the gate re-hang, from the rebuilt placement
     - 1,048
     - 381
     - 488
     - 1,818
     - 3,735
     - +57 / +4.6
     - pass, +54.1 / +2.3
   * - K
     - J, SRAM clocks 50 ps ahead through one buffer beside the tree net's driver
     - 630
     - 259
     - 439
     - 1,908
     - 3,236
     - +69 / +10.1
     - not completed; 12 SRAM clocks missed their target by over 20 ps
   * - L
     - J, SRAM clocks 50 ps ahead through a buffer at the pin fed by one beside the tree net's driver
     - 0
     - 266
     - 477
     - 504
     - 1,247
     - +28 / +10.0
     - pass, +32.7 / +0.8
   * - M
     - L, ECO round timed on the open extractor's parasitics
     - 0
     - 286
     - 471
     - 637
     - 1,394
     - +27 / +5.9
     - pass, +32.7 / +10.1; the clean rebuild of 1968cd5 gave the same layout and passed every check

Trial C kept the SRAM class near zero, but the SRAM clock buffers, hung earlier in the tree with their long wires, loaded its nets and moved the MAC and requantize branches by up to 28 ps (MAC sums at 248 ps against 221 in trial A at FF), and the padding then grew the other class.
With no padding, the same advance removed the SRAM class (trial F), but it moved 50 port register groups instead of 20 and five clock gates 29 to 61 ps off the mean, and after routing a port register lay 31.1 ps from the mean at SS (trial I, limit 30 ps). Balancing each port group by its worst register instead of its mean, in one round or two, left another register 30 to 32 ps off (trials I2 and I3), because later moves load the nets that earlier groups were hung on.
Trial K moved the SRAM clock buffer beside the tree net's driver: the register tree was left as built (skew 36 ps at SS, no port group fed again), but the buffer then drove up to 200 um of wire, and 12 SRAM clocks came out 20 to 154 ps late.
Trial L keeps both: a buffer beside the pin sets each SRAM clock, and a BUFx10 beside the tree net's driver feeds it, so the long wire loads that buffer and not the tree.

Sign-off timed paths that the flow had passed, for three reasons found in its reports.
Sign-off refers each input's delay to a register near the mean arrival of the one corner that it times, and at SS that register arrived 27 ps earlier than the one that the flow's two-corner session picks, so ``scan_in[4]`` to ``layer1_rows.write_data[243]`` read +21.5 ps in the flow and -9.5 in sign-off.
Sign-off's extraction gave the vias their resistance, and the flow's did not until trial G.
The flow's own extraction splits a long clock wire into about 50 ohm pieces where the open extractor that sign-off runs keeps one 1,530 ohm piece with its coupling at the far end, so the gated branch behind ``layer2_rows.write_gate`` came up to 9.4 ps later in sign-off, and ``requant.word[213]`` to ``layer2_rows.write_data[213]`` kept +10.8 ps in the flow against +0.8 in sign-off (trial L).
From trial M the ECO round times on parasitics from the open extractor.

Kept
----

Trial M is what the flow now does: chains reordered by clock leaf after the tree (``flow/scan_order.tcl``), each SRAM clock pin 50 ps ahead of its registers at FF (about 85 ps at SS) through a buffer at the pin fed by a buffer beside the tree net's driver, hold repair without padding at every stage, vias extracted with resistance, and an ECO round timed on the open extractor's parasitics that aims for 10 ps of hold, 35 ps on paths from inputs.
Not kept: the clock gate re-hang, which moved no gate once the SRAM wires no longer loaded the tree, and the balancing of port registers by their worst member (trials I2 and I3), which moved the failing register without curing it.
The chains keep their members, ports, lengths and inversion, so the scan shift check still compares them with the placed netlist.
The change moves the clock plan, and its two reviews are in *Songlark-HDN design review*, sections Third review and Fourth review.

Not checked in the trials: power, IR drop, equivalence and the decks, which the release run (``runs/release_1_0.rst``) runs.
