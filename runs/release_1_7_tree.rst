Release 1.7, clock tree of the base revisions
=============================================

:Commits: df82d2c (tree stage), flow/signoff_excerpt.py and the records of the commit that brings in this record
:Command: ``make lp800-gds lp900-gds``, ``make -k -j2 lp800-own-checks lp900-own-checks``, ``signoff run signoff/songlark_hdn_800_lp.toml --record``, then ``_900_lp.toml``; the clock skew check at FF by hand; trial layouts in a separate checkout and build folder; layout sessions at 4 threads of the Makefile's ``PNR``, sign-off at its default
:Stage reached: the cause traced step by step through the tree stage of the release 1.6 layouts, both base revisions laid out again from their unchanged placements in two trials, the second to GDS with full sign-off runs and own checks
:Decided: a hang point fed again at the tree stage may move the other loads of the net that it takes, and of the net that it leaves, by at most 3 ps at SS; every spare island hangs on a BUFx2 beside its leaf's buffer, and a leaf's first BUFx2s go behind a BUFx4 only where that gives the leaf back more than it costs them

Cause
-----

The placements of release 1.6 were laid out again through a copy of ``flow/cts_lp.tcl`` that reports the ``core_clk`` registers' arrivals at SS, on the placement estimate, after each step, and groups them by the clock gate above them (the macro pins left out).
The copy was a scratch file of this run and is not in the tree. Its tree steps printed the same feeds, islands, moves and gaps as the committed stage of f926c00 (compared line by line at 900 MHz); its extra estimates changed the repairs after them, by two cells at 900 MHz, so its last row may differ slightly from the layout of record: the tree stage database of record reads a spread of 98.6 and 92.8 ps on the same estimate.

.. list-table:: Register spread and mean arrival at SS after each step of the release 1.6 tree stage (ps)
   :header-rows: 1

   * - Step
     - 800 MHz spread
     - 800 MHz mean
     - 900 MHz spread
     - 900 MHz mean
   * - Tree builder
     - 14.0
     - 417.9
     - 14.2
     - 415.4
   * - SRAM clock feeds hung
     - 21.0
     - 430.1
     - 20.7
     - 431.5
   * - Spare islands hung
     - 75.6
     - 430.5
     - 47.2
     - 432.2
   * - Port register groups fed again
     - 75.6
     - 430.5
     - 47.2
     - 432.2
   * - Gates aimed ahead of the mean
     - 95.5
     - 432.8
     - 91.7
     - 442.3
   * - Repairs and detailed placement
     - 98.6
     - 433.4
     - 92.7
     - 442.8

Two steps made the spread, and neither looked at the registers that it moved:

- The step that aims the ``layer1_rows`` gates ahead of the mean fed the write gate again from a trunk net (``clknet_3_1__f_core_clk`` at 800 MHz, ``clknet_3_0__f_core_clk`` at 900 MHz), 97 um from it at 900 MHz.
  The wire loaded the whole net, and every register behind it moved: at 900 MHz the gates' group means went from -6.8 to +8.0 ps around the mean to -39.0 to +17.8 ps, and the mean rose by 10.1 ps.
  The step judged each candidate by the moved gate's own registers alone.
- Spare islands within 20 um of their leaf's buffer hung on the leaf itself, and the first BUFx2s of the far islands on the net that feeds that buffer.
  At 800 MHz two near islands sat on ``clknet_leaf_63_core_clk``, a BUFx2 leaf of two port registers, and the first BUFx2s of 16 far islands on the BUFx2 that feeds it, and the two registers came 66 ps late; the port register step found no net that brought them back.

Routing kept the shape: at 900 MHz the gate groups of the extracted layout stood in two sets, nine between -28.8 and -12.6 ps from the mean and thirteen between +8.5 and +22.2 ps, with the layer 1 read gate's at -2.1 ps, and the free registers reached +41.1 ps on a leaf that carried two near islands.
Those group figures come from a scratch script that lists the extracted arrivals at SS by clock gate, with the timing set-up of ``checks/clock_skew.tcl``; it is not in the tree.
The SRAM clock feeds add 12 to 16 ps to every register, as they did in release 1.5, and are unchanged.

Release 1.5's layouts were built again at 67ff337 in a separate checkout and gave the recorded figures (57.2 and 64.8 ps of register skew, 388.6 and 403.8 ps of insertion).
Their tree stage made the same kind of moves (the write gate onto ``clknet_3_3__f_core_clk`` at 800 MHz and ``clknet_3_0__f_core_clk`` at 900 MHz, and at 900 MHz the snapshot gate onto ``clknet_3_1__f_core_clk``), and their latest free registers stood at +35.0 and +43.5 ps on leaves with islands, so the smaller figures of release 1.5 came from where those moves landed on that placement.

Mend
----

Both rules are in the tree stage (df82d2c, specification, section *Clock tree* of the base revisions):

1. A port register group or gate fed again takes no net whose other loads, or those of the net that it leaves, move by more than 3 ps at SS.
2. Every island hangs on a BUFx2 beside its leaf's buffer, fed from that buffer's input, so that no island loads a leaf; where the first BUFx2s of a leaf's islands move the leaf buffer's input by more than 3 ps, a BUFx4 beside that buffer takes them, and it stays only where it gives the leaf back more than it costs them.

Trials
------

Both trials ran from the placements of release 1.6, whose DEFs the change leaves equal (``2_place.def`` ``fd589196`` and ``f3b2b449``).

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - 800 MHz
     - 900 MHz
   * - 1
     - rule 1; every island on its own BUFx2, and a BUFx4 for a leaf's first BUFx2s wherever they move its buffer's input by more than 3 ps
     - tree stage spread 38.6 ps; extracted: register skew 33.8 ps, insertion 404.5 ps, spare flops +291.7 ps
     - tree stage spread 37.5 ps; extracted: register skew 38.1 ps, insertion 412.0 ps, spare flops +333.1 ps
   * - 2 (df82d2c)
     - the BUFx4 kept only where it gives the leaf back more than it costs the islands
     - tree stage spread 42.9 ps; extracted: register skew 32.7 ps, insertion 407.0 ps, spare flops +257.6 ps; SIGNOFF PASS
     - tree stage spread 42.3 ps; extracted: register skew 41.0 ps, insertion 414.2 ps, spare flops +290.4 ps; SIGNOFF PASS

In trial 1 each BUFx4 cost its islands 40 to 57 ps at SS, and gave its leaf 0 to 7 ps back, except on ``clknet_leaf_63_core_clk`` at 800 MHz, where 18 first BUFx2s had moved the leaf's buffer 27.2 ps and the BUFx4 cost them 22.7 ps.
In trial 2 that is the only BUFx4; the other leaves with islands keep 3.4 to 10.0 ps of the move.

The ``layer1_rows`` write gate stays on its net at both grades.
At 900 MHz its one candidate in the window moved that net's other loads by 13.5 ps, and leaving its net would have moved the read gate, which shares it, by 23.3 ps; at 800 MHz its three candidates moved their loads by 7.4 to 12.8 ps.
Routed, its registers stand at +11.7 and +17.1 ps from the mean, and they are the latest at both grades; at 900 MHz the skew runs from ``input_rows.write_index[0]`` at -19.1 ps to the write gate's registers at +21.9 ps.

Result
------

Trial 2 is the layout of release 1.7 (``runs/signoff_1_7_excerpt.txt``).

.. list-table:: Release 1.6 (f926c00) against release 1.7 (df82d2c)
   :header-rows: 1

   * - Figure
     - 800 MHz, 1.6
     - 800 MHz, 1.7
     - 900 MHz, 1.6
     - 900 MHz, 1.7
   * - Setup / hold slack, sign-off
     - +53.3 / +19.1 ps
     - +53.6 / +17.9 ps
     - +56.4 / +16.5 ps
     - +44.5 / +20.0 ps
   * - ``scan_en`` in shift mode, setup / hold at SS
     - +2,750.7 / +63.1 ps
     - +2,736.1 / +74.6 ps
     - +3,557.3 / +52.8 ps
     - +3,536.2 / +69.2 ps
   * - Power at the workload
     - 58.9 mW
     - 58.9 mW
     - 60.5 mW
     - 60.6 mW
   * - Clock slew at register clock pins, TT
     - 55.7 ps
     - 27.3 ps
     - 45.0 ps
     - 26.6 ps
   * - Register skew, SS / FF
     - 62.5 / 36.8 ps
     - 32.7 / 20.0 ps
     - 78.8 / 38.2 ps
     - 41.0 / 28.9 ps
   * - Mean insertion, SS
     - 407.9 ps
     - 407.0 ps
     - 423.9 ps
     - 414.2 ps
   * - Port registers from the mean, SS / FF
     - 23.9 / 15.6 ps
     - 13.6 / 7.5 ps
     - 24.9 / 11.5 ps
     - 14.5 / 13.1 ps
   * - Spare flops from the mean, SS / FF
     - +288.9 / +138.4 ps
     - +257.6 / +120.1 ps
     - +282.1 / +136.9 ps
     - +290.4 / +139.0 ps
   * - Latest spare flop clock, SS
     - 696.8 ps
     - 664.7 ps
     - 706.0 ps
     - 704.6 ps
   * - Hold cells
     - 1,494
     - 1,511
     - 1,694
     - 1,915

Both sign-off runs gave SIGNOFF PASS with 29 checks and wrote their records (``runs/signoff.csv``).
The own checks on the same layouts (``make -k -j2 lp800-own-checks lp900-own-checks``) gave floorplan, scan shift through all 16 chains (ring 189 flops, core 403 or 404), four-state reset, Vt, both equivalence proofs (EQUIVALENT), the hold census and the ``scan_en`` report, the 900 MHz spare check with its 12 bad cases, and the clock skew check failing as listed: the spare flops at both grades and the register skew at 900 MHz; at 800 MHz the spare check failed on the ring island, as in release 1.6, and the bad case ``ring_moved`` went untold there.
The fast corner of the clock skew check was run by hand, since ``make lpGRADE-clock-skew`` stops at the slow corner's failure.

What got worse, and why:

- Hold cells rose by 17 at 800 MHz and by 221 at 900 MHz, and stay under their targets (fewer than 1,527 and 1,982).
  At 900 MHz the census of release 1.6, run again on its layout rebuilt at 50fc258 (DEF ``45dc3f9c``), puts 414 hold cells on chains into the ``requant.snapshot`` registers and 24 into the ``input_rows`` write registers, against 730 and 114 now: both groups stood 10 to 30 ps ahead of the registers that feed them in release 1.6's split tree and stand 4 to 12 ps ahead now.
- At 900 MHz the spare flops' figure rose from +282.1 to +290.4 ps, while the latest spare flop's clock came 1.4 ps earlier (704.6 against 706.0 ps): the figure counts from the registers' mean, which came 9.7 ps earlier.
  At FF it rose from +136.9 to +139.0 ps.
- At 900 MHz the worst setup slack fell from +56.4 to +44.5 ps (``depth_ready`` into ``argmax_head.entry``), against the goal of +30 ps.

Not done: the register skew at 900 MHz misses its 40 ps target by 1.0 ps, at the write gate above, which no net within rule 1 brings nearer its aim; the spare flops, far from their 60 ps target at both grades, and the 800 MHz ring island, which the tree stage does not touch, were not worked on.

The project's clock skew check on the 900 MHz layout of release 1.6, built again at 50fc258 in the trial checkout with the DEF of record (``45dc3f9c``), fails as it did: register skew 78.8 ps over 40 and mean insertion 423.9 ps over 420.

Clean rebuild
-------------

``make -j3 signoff`` at 24513bc, in a fresh clone with an empty ``build/``, ran from 15:05 to 16:03 UTC (58 minutes; ``runs/signoff_clean_1_7_excerpt.txt``, written by ``flow/signoff_excerpt.py`` from the run's output).
Release 1.0 gave SIGNOFF PASS with 28 checks and both base revisions SIGNOFF PASS with 29 each, the record check among them with all 19 figures equal; ``lock`` was not applicable there, since the clone has no locked files beside it, and it passed in both ``--record`` runs above.
All eight DEFs and netlists equal the layouts of record by SHA-256 (first eight digits):

.. list-table::
   :header-rows: 1

   * - Layout
     - ``2_place.def``
     - ``6_eco.def``
     - ``6_eco.v``
   * - Release 1.0
     - (not compared)
     - ``75b8b093``
     - ``aa2cf1d7``
   * - 800 MHz base revision
     - ``fd589196``
     - ``f0a8813c``
     - ``bdf5e808``
   * - 900 MHz base revision
     - ``f3b2b449``
     - ``b91d0882``
     - ``a710240b``

Release 1.0's own checks passed; the base revisions' own checks gave the listed misses alone (the clock skew check on the spare flops of both and the register skew at 900 MHz, the 800 MHz spare check and its bad case ``ring_moved``), and the gating checks, survivor checks and mutant answers passed, so ``make signoff`` ended with exit 2.

At 89d8a70, which makes the tree stage measure the candidate nets' loads once instead of reconnecting each hang point to its own net before every candidate, both base revisions were rebuilt from the tree stage in the working build and gave the same ``3_cts.def``, ``6_eco.def`` and ``6_eco.v`` by SHA-256; ``make -k -j2 lp800-own-checks lp900-own-checks`` then gave the same figures and the listed misses alone. No sign-off ran at that commit.
