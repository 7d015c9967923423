Release 1.2, 900 MHz grade
==========================

:Commits: 7ace329 (trial A), ae8545d (trial B), 889ae5c (trial C), 735c263 (trial C's settings with their comments tidied, and the clean rebuild of release 1.2)
:Command: ``make g900-gds g900-own-checks``, then ``signoff run signoff/songlark_hdn_900.toml`` (``--record`` for trials B and C); at 735c263 ``make signoff`` from an empty ``build/`` in a fresh checkout, then ``make views-900``; layout stages at the Makefile's 8 threads (``FLOW_THREADS``), sign-off at its default
:Stage reached: synthesis of the patched copy at 1,111 ps, floorplan to GDS, the own checks, the full sign-off run with ``--record``, the hand-off views
:Decided: the 900 MHz grade of release 1.2, signed off (SIGNOFF PASS) with the settings of trial C

Synthesis
---------

Synthesis of the release 1.1 patched copy with the grade's constraints gave 26,694 cells as sign-off counts them (6,090 registers), against 26,199 for the same RTL at 1,250 ps: 495 cells (1.9%) more, 41,816 against 41,783 units of area, and 2,410 LVT cells against 1,850.
Its own estimate met 1,111 ps with 3 ps to spare, and named ``clear`` to ``sum[23]`` of a MAC as the latest path (``tools/logs/synthesis_900.txt``).
The multiply and accumulate cones came out about 100 and 125 ps faster than release 1.0's at SS: 830 and 841 ps of cells in the final layout against 934 and 965 ps (specification, section *Timing*), so the misses that the plan foresaw at 1,111 ps with release 1.0's delays (multiply -70, accumulate -59, ``clear`` to ``sum[23]`` -103 ps) did not appear at any stage.

Trials
------

Each trial is a whole layout from the floorplan to GDS, 3.5 to 4.5 minutes, and a sign-off run of 16 to 18.5 minutes.
Slacks in ps at SS for setup and at FF for hold; "placed" is the placement database on its estimates with ideal clocks, "tree" the database after the clock tree and its repair, "global route" the first timing on global routes before repair, "ECO" the end of the ECO round on the router's parasitics.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Placed / tree / global route / ECO setup (ps)
     - Sign-off setup / hold (ps)
     - Outcome
   * - A, 7ace329
     - Release 1.0's layout settings with the grade's constraints and netlist
     - -578.5 (one path, below) / +28.7 / -8.3 / +59.5
     - +64.9 / +10.0
     - SIGNOFF FAIL: ``electrical`` (``port_buffers``: ``depth_valid`` meets logic with no buffer between; repair had left the port on the NAND gate that computes it) and ``record`` (no row yet). Every other check passed
   * - B, ae8545d
     - Every output port buffered at placement (``buffer_ports -outputs``, 54 buffers)
     - -578.5 / +29.7 / -20.0 / +30.8
     - +38.2 / +10.0
     - SIGNOFF PASS, recorded. The own checks passed once the floorplan check followed the clock inverters that repair had put into two scan links behind the new output buffers
   * - C, 889ae5c
     - The constraints read again once the scan chains are stitched
     - +62.7 / +30.5 / +28.1 / +44.2
     - +50.8 / +10.1
     - SIGNOFF PASS, recorded; kept

The -578.5 ps of trials A and B was one path, from ``scan_in[0]`` to the scan input of ``ring_reset.first_stage``.
The placement stage reads the constraints before the chains are stitched, when every scan port counts as a ``core_clk`` port, and ``scan_in[0]`` then leads the ring chain: at 1,111 ps the nearest launch edge before the ring clock's edge at 10,000 ps is the ninth, at 9,999 ps, which leaves 1 ps (at 1,250 ps release 1.0 took the edge at 8,750 ps and never showed it).
The tree stage reads the constraints again, so neither the routed layouts nor sign-off saw the path, but placement's repair and its report did.
Trial C reads them again after stitching, and the placed slack became that of the real worst path, ``clear`` to ``sum[23]`` at +62.7 ps.
After its repair, global route left 59 to 69 gcell edges over their adjusted capacity (70 to 77 before it), all with free tracks (release 1.0: 211), and detailed routing ended with no marker.

Path classes
------------

``runs/worst_paths_900/stages_and_classes.txt`` holds the pipeline stages and the plan's path classes of trial C at placement, after the tree and in the final layout on sign-off's SS extraction in both modes, and ``setup_ss.rpt`` there the full worst path of each (``flow/worst_paths.tcl``; the final rows equal those on the open extractor's parasitics that ``make g900-own-checks`` reads).
The data column of those files starts at the launching register's output or at the input port, with the 5% late derate. For the two output classes the table below gives the delay from the register's clock pin instead (``setup_ss.rpt``), since their budgets hold the clock to output. The port budgets of the specification are nominal, so they are given here with the derate too.

.. list-table:: Setup slack by path class, trial C (ps, SS)
   :header-rows: 1

   * - Class
     - Plan at 1,111 ps with release 1.0's delays
     - Placed
     - Tree
     - Final, functional mode
     - Final, shift mode
     - Data delay, final / budget
   * - read: SRAM to group read register
     - +310
     - +315.3
     - +410.1
     - +437.0
     - 
     - 
   * - select: read register to operand register
     - +448
     - +446.6
     - +394.1
     - +434.5
     - 
     - 
   * - multiply
     - -70
     - +63.9
     - +37.3
     - +50.2
     - 
     - 
   * - accumulate
     - -59
     - +72.8
     - +37.1
     - +66.8
     - 
     - 
   * - ``clear`` to ``sum[23]``
     - -103
     - +62.7
     - +32.0
     - +57.1
     - +8,946
     - 822.0
   * - ``depth_ready`` to ``argmax_head.buffer_gate``
     - -111
     - +224.5 (ideal clock)
     - +75.7
     - +57.0 (sign-off's own session: +53.8)
     - +5,071
     - 184.3 / 378
   * - ``depth_data`` and ``depth_valid`` out
     - budget 398 nominal
     - +145.6
     - +115.5
     - +129.0
     - +5,125
     - 281.7 / 418
   * - ``hist_`` in
     - budget 479 nominal
     - +152.0
     - +57.6
     - +89.6
     - +4,979
     - 257.7 / 503
   * - ``hist_ready`` out
     - budget 517 nominal
     - +143.8
     - +177.4
     - +219.6
     - +5,095
     - 321.5 / 543

The worst ``depth_ready`` path runs from the pin through one LVT port buffer (``BUFx12f``), an OA21, an AO21 and an OR3 into the gate's enable, 184 ps in all.
The gate was not moved: the tree builder hangs ``argmax_head.buffer_gate.icg`` on a short branch, whose clock pin arrives at 275.5 ps at SS, 119 ps before the register mean of 394 ps, and the enable still meets it with 57 ps to spare.
The output buffer's registers are port registers and stay within 9.8 ps of the mean at SS (below).
Since no class missed, no fix of the plan's list was applied and none is called for; the record keeps the plan's fix for ``depth_ready`` (the gate moved down to its registers, a registered ``depth_ready`` with one more buffer entry as later RTL work) for a grade that misses.

Figures against release 1.1
---------------------------

Release 1.1 figures are those of its clean rebuild (run record "Release 1.1 ECO"); the grade's are trial C's, which the clean rebuild of 735c263 repeated.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1, 800 MHz
     - Release 1.2, 900 MHz grade
     - Source
   * - Period
     - 1,250 ps
     - 1,111 ps
     - constraints
   * - Setup slack, all modes and corners
     - +21.4 ps
     - +50.8 ps (``weight[3]`` to ``product[14]`` of a MAC, and ``lane_scale`` to ``product_high`` in requantize)
     - sign-off ``slack``
   * - Hold slack, all modes and corners
     - +7.4 ps
     - +10.1 ps (FF, ``sum[1]`` to ``requant.snapshot[121]``)
     - sign-off ``slack``
   * - Power at the workload
     - 91.2 mW
     - 96.6 mW (of which 87.4 mW the macros' stated powers and clock energy, 2.2 mW leakage)
     - sign-off ``power``
   * - Static IR drop, VDD / VSS
     - 0.84% (5.86 mV) / 0.86% (6.02 mV)
     - 0.90% (6.31 mV) / 0.93% (6.48 mV), both at ``model_store.bank_a.ram``
     - sign-off ``ir``
   * - Cells, synthesis / final netlist
     - 26,199 / 32,076
     - 26,694 / 31,423
     - sign-off ``size``, ``checks/vt_check.py``
   * - Cell area, taps included
     - 4,952.7 um2
     - 4,932.4 um2
     - sign-off
   * - RVT share of the final netlist; LVT cells
     - 87.5%; 4,004
     - 81.9%; 5,668
     - ``checks/vt_check.py``, ``flow/lvt_units.py``
   * - Utilization of the L, fill aside
     - 52.65%
     - 52.63%
     - ``checks/floorplan_check.py --final``
   * - ``core_clk`` insertion delay, skew, port registers from the mean (SS)
     - 402.0, 32.4, 11.7 ps
     - 394.0, 22.7, 9.8 ps
     - ``checks/clock_skew.tcl`` (the grade's on the open extractor's parasitics)
   * - The same at FF
     - 230.1, 23.6, 10.6 ps
     - 221.1, 19.7, 9.6 ps
     - ``checks/clock_skew.tcl``
   * - Hold cells (SRAM inputs, scan inputs, input paths, other)
     - 1,422 (0, 314, 471, 637)
     - 682 (5, 146, 487, 44)
     - hold census
   * - Wire length
     - 661,329 um
     - 653,912 um
     - sign-off
   * - Cycles per pixel, latency beyond three rows, with row pauses
     - 326, 1,673, 1,622
     - 326, 1,673, 1,622
     - bench at the grade's period
   * - Frame rate at 240 x 160
     - 63.9 frames/s
     - 71.9 frames/s
     - 326 cycles per pixel, 12,518,400 cycles a frame

.. list-table:: LVT cells by unit in the final netlists (``flow/lvt_units.py``)
   :header-rows: 1

   * - Unit
     - Release 1.1
     - Grade
   * - ``mac_array``
     - 2,037 of 9,406
     - 2,596 of 9,168
   * - ``requant``
     - 1,047 of 6,819
     - 1,652 of 6,771
   * - ``layer2_rows``
     - 525 of 2,760
     - 691 of 2,621
   * - ``argmax_head``
     - 199 of 2,243
     - 349 of 2,173
   * - ``model_store``
     - 58 of 3,174
     - 87 of 3,069
   * - port buffers and cells that reach only ports
     - 34 of 126
     - 85 of 151
   * - ``layer1_rows``, ``stream_in``, ``sequencer``, ``tap_select``, ``input_rows``, ``ring_node``, resets
     - 104 of 7,548
     - 208 of 7,470
   * - all
     - 4,004 of 32,076 (12.5%)
     - 5,668 of 31,423 (18.0%)

A cell without an RTL name counts to the unit of the first register, clock gate or macro that its output reaches, so repair and hold cells count to the unit that they serve.
The grade holds fewer cells than release 1.1 despite the larger synthesis, because it needs 682 hold cells against 1,422; repair added 3,576 buffers against 3,614, and the clock trees 523 against 550 (hold census, by origin).

What the plan expected and what came
------------------------------------

* The plan expected the utilization to rise to 55 to 58%; it stayed at 52.6%, because synthesis added only 1.9% of cells and hold repair needed half the cells.
* The plan expected about 103 mW; sign-off reports 96.6 mW, since 87.4 mW of it is the macros' stated power, which does not scale with the clock in sign-off's estimate.
* At the tree stage the SRAM clock pins came out up to 81 ps later at SS (55 ps at FF) than their aim of 50 ps ahead of their registers at FF, ten of the 17 more than 20 ps off at one corner or both, eight at FF (release 1.0: one). Hold into the SRAM inputs still has 19.8 ps at FF with five hold cells, and the read stage 437 ps of setup slack; the cause in the tree stage's choice of feed nets was not looked into.

Own checks of trial C
---------------------

``make g900-own-checks``: the floorplan check (six checks passed: utilization 52.01% at the floorplan, notch, macros, pins, layers, 16 chains with ring 187 and core 393 to 394 flops; final utilization 52.63%), the clock skew check on the open extractor's parasitics at SS and FF (above), scan shift through all 16 chains on the final netlist, the Vt check (no SLVT cell in the netlists or the GDS; RVT 90.9% after synthesis, 83.2% placed, 81.9% final), the four-state reset check on the final netlist, the hold census, the worst paths, and equivalence of the final netlist with the patched RTL (EQUIVALENT, 15 s; the placed netlist too, in CI).

Sign-off of trial C
-------------------

SIGNOFF PASS for ``songlark_hdn_900``: 29 checks passed, with antenna, rebuilt, levels and faults not applicable and the record written by ``--record`` (``runs/signoff_900_excerpt.txt`` holds the verdict lines).
``frozen`` held ports, pins, pin order and outline to the release 1.0 DEF.
The ``rtl`` check rests on random cycles for 500 of 22,020 compare points (MAC products), as for release 1.0; the project's own equivalence job proves the final netlist in full.

Clean rebuild
-------------

``make signoff`` from an empty ``build/`` in a fresh checkout of 735c263 took 59 minutes and ended with SIGNOFF PASS for all three configurations, each with its record equal (19 of 19 figures): release 1.0 (29 checks passed), release 1.1 (30) and the grade (30; ``runs/signoff_900_excerpt.txt``).
The release 1.0 and 1.1 DEFs and final netlists came out byte for byte as before the grade was added, so the parameters that the grade added to the Makefile and the settings leave them as they were, and the tidied ECO stage of 50a557c is now signed off too.
The grade's DEF and final netlist equal trial C's.
Every own check of the three layouts passed, the bad inputs of release 1.0's checks were all caught, and the grade's final netlist was proved equal to the patched RTL.
``make views-900`` then built the grade's views in 2.5 minutes (release 1.0's first): ``checks/lef_pins.py`` found the abstract's size and its 158 pins equal to release 1.0's and its 36 obstructions clear of the notch, both modes' constraints read back in a plain timer (500 and 496 statements), and the Vt check passed on the GDS and both netlists.

Not done
--------

* No trial moved macros, changed the outline or the clock tree settings, since no path class missed and the congestion stayed below release 1.0's.
* The hand-built mutants of the release 1.1 head logic (29 of 30 caught) were run on a copy that is not kept, so that figure cannot be rebuilt; it stands as written in run record "Release 1.1 ECO". The grade's sources are release 1.1's, and sign-off's mutant draw on them again put no mutant in the new logic.
