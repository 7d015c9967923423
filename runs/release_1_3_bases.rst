Release 1.3, tape-out bases
===========================

:Commits: 9e7d0fa (set-up, trials 1 to 3), 3745ed4 (trials 4 to 6b), d5087bd (trial 7), b363586 (the bases as released, and the clean rebuild)
:Command: ``make g800-gds g900-gds``, ``make g800-own-checks g900-own-checks``, ``signoff run signoff/songlark_hdn_800.toml`` and ``_900.toml`` (``--only slack,electrical`` for the trials, ``--record`` for the release); at b363586 ``make signoff`` from an empty ``build/`` in a fresh checkout, then ``make views-800 views-900``; layout stages at the Makefile's 8 threads, sign-off at its default
:Stage reached: synthesis of the patched copy at both periods, floorplan to GDS with spare islands, the own checks, the full sign-off runs with ``--record``, the hand-off views
:Decided: the tape-out bases of both grades, signed off (SIGNOFF PASS) with the settings of trial 7

Constraints and synthesis
-------------------------

The shared body with ``constraints/grade_800.sdc``, written out by the timer on the release 1.0 placed netlist, gave the same 770 lines as ``constraints/func.sdc`` and the same 766 as ``shift.sdc``, and with ``grade_900.sdc`` the same 770 lines as release 1.2's ``grade_func.sdc``.
Synthesis of the 800 MHz base is therefore byte-identical to release 1.1's (26,199 cells as sign-off counts them), and that of the 900 MHz base has release 1.2's 26,694 cells.

Trials
------

Each trial is a whole layout of both bases from the floorplan to GDS, 4 to 5 minutes each, and a sign-off run of ``slack`` and ``electrical`` of 4.5 to 5 minutes.
Setup at SS and hold at FF, in ps.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Sign-off setup / hold (ps)
     - Outcome
   * - 1, 9e7d0fa's first run
     - Islands only in grid squares holding cells or ports at global placement (52 islands), ECO margins, no Vt give-back, release 1.0's SRAM clock candidates
     - 800: +58.0 / +19.9
     - The spare check failed coverage on the final layout: five clock tree cells that the tree stage put in squares without an island lay 25.3 to 34.6 um from the nearest one (``sram_clock_buffer_155091`` the farthest). 4,825 LVT cells against release 1.1's 4,004
   * - 2
     - Vt give-back at 45 ps, judged on the first output of each cell
     - 800: +26.8 / +19.7
     - The worst path ran through ``_37541_``, a FAx1 given back although its SN output lost 31 ps (57.5 to 26.4 ps): the swap was judged on CON alone. Fixed to the worst of all outputs
   * - 3
     - Give-back on all outputs; SRAM clock candidates ranked by arrival (below)
     - 800: +32.8 / +19.6
     - Met the goals, but the round's rerouting of the 3,569 swapped cells' nets took 12 ps below the 45 ps limit
   * - 4, 3745ed4
     - Islands in every square with room (73 islands)
     - 800 ECO round: one V6 cut spacing marker left by the router, on which the round stopped; 900 ECO round: router setup +2.3 ps
     - The marker is now cleared by routing its net again. At 900 MHz the give-back at 45 ps left no margin, so it was turned off there and set to 55 ps at 800 MHz
   * - 5
     - Give-back 55 ps at 800 MHz, none at 900 MHz
     - 800: +52.9 / +19.2, 900: +31.7 / +20.0
     - 800 failed ``electrical``: ``rebuffer2078`` reached 0.3219 ns of slew in shift mode against 0.32, an RVT cell of the scan enable tree that the functional mode leaves untimed and the give-back had swapped. 900 met the goal by 1.7 ps on ``hist_valid`` to ``stream_in.high_gate.icg`` (below). Untimed cells now keep their Vt, and the 900 MHz repair aims at 40 ps
   * - 6a
     - Repair aims at 40 ps after the tree, after routing and in the ECO round at 900 MHz
     - 900: +53.1 / +20.1, SIGNOFF PASS
     - Global route left 847 edges over capacity after repair, 657 of them over the layer 2 macros near the ``depth_`` pins, against 59 to 69 in release 1.2
   * - 6b, d5087bd's parent
     - The 40 ps aim only in the 900 MHz ECO round
     - 900: not signed off
     - 109 edges over capacity, but the port register check failed: the clock of ``layer1_rows.rd_data[96]`` stood 30.9 ps from the mean at SS (7 ps at the tree stage, where its leaf buffer was 11 ps faster on placement estimates). Reordering the chains ahead of the tree stage's port register step, a 5 ps tolerance in that step, and release 1.0's SRAM clock candidates (31.1 ps) left it there
   * - 7, d5087bd
     - The ECO round moves a port register over 25 ps from the mean to the tree net within 80 um that brings it nearest (``clknet_0__09630_``, 13.9 ps)
     - 800: +51.4 / +19.7, 900: +37.1 / +20.0
     - SIGNOFF PASS for both, recorded. The 800 MHz base moved no register and rebuilt with the DEF and netlist of trial 5 with untimed cells fixed. A 20 ps limit had moved 60 input registers there, one after another onto one net, and opened -130 ps of setup. Kept

At 900 MHz the binding path of trial 5 is an input path to a clock gate: 500 ps of input delay against the mean clock arrival, then 310 ps in the block with a 36 ps hold buffer, against the gate's clock, which arrives 160 ps before the register that sign-off takes as the mean.
The SRAM clock fix below added about 11 ps to the mean arrival on release 1.2's placement, which a path timed against the mean and ending on an early gate loses.

The 800 MHz base of trial 7 is the layout that trial 5 gave once untimed cells kept their Vt: the later changes touch only the 900 MHz settings or act over limits that it does not reach, and it rebuilt with the same DEF and netlist byte for byte each time.

Timing by stage and path class
------------------------------

Slack at SS in ps, from ``flow/worst_paths.tcl`` on the placement database (estimates, ideal clocks), after the tree (placement estimates, propagated clocks) and on the final layout (the open extractor's parasitics).
The files are in ``runs/worst_paths_bases/``.

.. list-table::
   :header-rows: 1

   * - Path class
     - 800 placed / tree / final
     - 900 placed / tree / final
   * - All paths
     - +50.6 / +59.5 / +47.4
     - +49.7 / +41.8 / +43.1
   * - Read stage
     - +324.9 / +518.2 / +351.6
     - +297.5 / +418.8 / +405.2
   * - Select stage
     - +557.6 / +554.8 / +566.4
     - +450.0 / +409.3 / +418.3
   * - Multiply stage
     - +61.4 / +88.4 / +52.1
     - +51.3 / +42.0 / +53.9
   * - Accumulate stage
     - +82.8 / +70.6 / +54.0
     - +58.9 / +41.8 / +65.9
   * - ``clear`` to ``sum[23]``
     - +68.1 / +59.5 / +54.3
     - +63.6 / +50.8 / +72.4
   * - ``depth_ready`` to the buffer gate
     - +248.4 / +133.9 / +77.2
     - +218.6 / +80.8 / +61.4
   * - ``depth_ready`` in
     - +152.4 / +118.2 / +47.4
     - +103.0 / +80.8 / +61.4
   * - ``depth_`` outputs
     - +197.6 / +171.6 / +97.6
     - +146.4 / +135.6 / +125.6
   * - ``hist_`` inputs
     - +238.0 / +108.2 / +71.2
     - +166.3 / +69.1 / +43.1
   * - ``hist_ready`` out
     - +283.8 / +266.6 / +321.6
     - +184.4 / +167.1 / +196.4

Placed timing met the period at both grades, so no base entered routing more than 5% of the period short. The final column times the flow's own session on the open extractor's parasitics, a few ps below sign-off's figure.

Congestion
----------

Global route after its repair left these gcell edges over their adjusted capacity, all with free tracks, and detailed routing ended with no marker in both bases.

.. list-table::
   :header-rows: 1

   * - Layout
     - Edges over capacity
     - At the inner corner (x 150 to 231 um, y 100 to 166 um)
     - In the layer 1 channel (x 33 to 54 um)
   * - Release 1.2 (trial B)
     - 67
     - 0
     - 25
   * - 800 MHz base
     - 59
     - 0
     - 20
   * - 900 MHz base
     - 109
     - 0
     - 59
   * - 900 MHz base, trial 6a (aim of 40 ps at every stage)
     - 847
     - 0
     - 55

No island added overflow at the inner corner, so every island there was kept.
The 900 MHz base ends above release 1.2's count, in the channel between the layer 1 columns, where islands ``r3c1`` and ``r4c1`` stand among the layer 1 registers. They cannot move out of the channel and keep the 25 um rule, since the next islands stand 32 um away along it. The overflow is listed as open below.

SRAM clocks
-----------

In release 1.2 ten of the 17 SRAM clock pins landed more than 20 ps later than their aim at the tree stage (sixth review, G5).
The tree stage took as candidates only the tree nets that arrive 20 ps before the aim at SS and ranked them by distance, but the pin buffer, the feed buffer and the wire between them take 76 to 148 ps at SS (about 69 ps plus 0.44 ps per um), so every candidate tried landed late, by up to 153 ps.
The bases rank every tree net by the arrival that this estimate gives, feed through a BUFx16f, and take the targets again on the finished tree, because the feed buffers on a trunk net move the registers behind it.
On release 1.2's placement this gave 0 of 17 over 20 ps, against 10.

.. list-table::
   :header-rows: 1

   * - Layout
     - Pins over 20 ps from the aim
     - Worst pin, slow / fast (ps)
     - Hold into SRAM inputs at the tree stage (ps)
   * - Release 1.2
     - 10 of 17
     - up to +153 (slow)
     - +19.8 (final)
   * - 800 MHz base
     - 1 of 17
     - ``layer1_rows.banks[0]``, +1.9 / +20.2
     - +31.1
   * - 900 MHz base
     - 0 of 17
     - ``layer1_rows.banks[4]``, -16.1 / -10.7
     - +34.0

Bases against their releases
----------------------------

Sign-off figures of the recorded runs, and the own checks' figures of the same layouts (clock skew check on the open extractor's parasitics, Vt check, hold census, floorplan and spare checks).
Release 1.1 and 1.2 figures are from their records.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - 800 MHz base
     - Release 1.2
     - 900 MHz base
   * - Setup at SS, hold at FF (ps)
     - +21.4, +7.4
     - +51.4, +19.7
     - +50.8, +10.1
     - +37.1, +20.0
   * - Power at the workload (mW)
     - 91.2
     - 91.5
     - 96.6
     - 97.3
   * - Leakage at TT (mW)
     - 2.198
     - 2.197
     - 2.200
     - 2.201
   * - Static drop, worst rail
     - 0.86% (6.02 mV)
     - 0.86% (6.02 mV)
     - 0.93% (6.48 mV)
     - 0.93% (6.49 mV)
   * - Cells, synthesis / final
     - 26,199 / 32,076
     - 26,199 / 33,752
     - 26,694 / 31,423
     - 26,694 / 34,376
   * - LVT cells, RVT share
     - 4,004, 87.5%
     - 1,612, 95.2%
     - 5,668, 81.9%
     - 6,503, 81.0%
   * - Hold cells (census)
     - 1,422
     - 1,527
     - 682
     - 1,982
   * - Utilization of the L, with / without spares
     - 52.65%
     - 52.88% / 52.63%
     - 52.63%
     - 52.98% / 52.72%
   * - Islands, spare cells, spare area
     - none
     - 73, 1,898, 209.7 um2
     - none
     - 73, 1,898, 209.7 um2
   * - Worst cell / port distance to an island centre
     - -
     - 22.68 / 22.95 um
     - -
     - 23.06 / 22.95 um
   * - ``core_clk`` insertion / skew, SS (ps)
     - 402 / 32
     - 437.5 / 48.2
     - 394.0 / 22.7
     - 465.0 / 55.4
   * - Port registers from the mean, SS / FF (ps)
     - 11.7 / 10.6
     - +21.8 / -13.1
     - 9.8 / 9.6
     - +20.9 / +14.6
   * - Wire length (um)
     - 661,329
     - 652,351
     - 653,912
     - 663,308

Synthesis counts are sign-off's, without the 17 macros, and final counts the Vt check's, with them, as in the earlier records.
The 800 MHz base holds 2,392 fewer LVT cells than release 1.1, because the ECO round gave back 3,798 of the 5,239 LVT cells that repair had chosen. Sign-off's leakage at TT barely moves with it (2.197 against 2.198 mW).
The plan expected about release 1.1's count and two for each island (4,150 with 73 islands), and the base ends well below that.
Utilization of the L rises 0.25 points with the islands, against the plan's 0.15 for 40 islands, and the clock trees gained 146 sinks.

Own checks
----------

``make g800-own-checks`` and ``make g900-own-checks`` passed on the recorded layouts: floorplan, clock skew at SS and FF with the spare flops, scan shift through all 16 chains (the ring chain 189 flops, the core chains 403 to 404), four-state reset on the final netlist, Vt, equivalence of the placed and final netlists with the patched RTL (EQUIVALENT), hold census, worst paths and the spare check.
``checks/bad_spares.sh`` fed the spare check twelve bad copies of each base (an island short of one cell, a spare moved 30 um, a spare set to PLACED, a tie cut to ``core_rst_n``, a loaded output, a spare flop on a gated clock, its enable tied, a flop off its chain, an island removed, the ring island's flops moved, a truncated netlist, a missing DEF), and each failed with its own fault line, 0 missed on both bases.
Earlier, on trial 1's layout, the check failed for real on the five clock tree cells named above.

Clean rebuild
-------------

``make signoff`` from an empty ``build/`` in a fresh clone of b363586 took 106 minutes and ended with SIGNOFF PASS for all four configurations, each with its record equal: release 1.0 (29 checks passed, 19 of 19 figures), release 1.1 (30), the 800 MHz base (30) and the 900 MHz base (30).
The DEFs and netlists of release 1.0 and 1.1 equal those built before release 1.3, and those of both bases equal the recorded runs of trial 7. Every own check of the four layouts passed, and ``checks/bad_spares.sh`` missed none of its twelve cases on either base.
``make views-800`` (with release 1.0's views first) took 4.2 minutes and ``make views-900`` 1.6, and both abstracts equal release 1.0's in size and all 158 pins.
CI (``.ci/run``, empty ``HOME``, fresh clone of b363586) passed in 9.3 minutes.

Not run or open
---------------

- The 900 MHz base's global route ends with 109 edges over capacity against release 1.2's 59 to 69, in the layer 1 channel. It routed with no marker and passed sign-off's routing check.
- The port registers of the 900 MHz base lie up to 20.9 ps from the mean at SS once the ECO round has moved ``layer1_rows.rd_data[96]``, against release 1.2's 9.8 ps. That register's leaf buffer is 11 ps slower on routed wires than on the tree stage's estimates; why the leaf drifts that far was not looked into further.
- The give-back limit rests on one measured loss (12 ps at 800 MHz, trial 3), and its effect on a metal-only ECO's reroute is not measured.
- No metal-only ECO was made on either base, so the procedure of the integration notes has not been run.
- The spare check does not read dont_touch, which neither the DEF nor the netlist carries, and does not compare the DEF's nets with the netlist.
