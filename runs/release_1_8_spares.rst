Release 1.8, spare flop clocks of the base revisions
====================================================

:Commits: ab683eb (tree stage), the records of the commits that bring in this record
:Command: ``make lp800-gds lp900-gds``, ``make -k -j2 lp800-own-checks lp900-own-checks``, ``signoff run signoff/songlark_hdn_800_lp.toml --record``, then ``_900_lp.toml``; trial layouts in separate checkouts and build folders (``make lpGRADE-clock-skew``); layout sessions at 4 threads of the Makefile's ``PNR``, sign-off at its default
:Stage reached: the cause read from the release 1.7 layouts, six trials of the tree stage laid out to the extracted clock skew check, the second laid out again in the working build to GDS with full sign-off runs and own checks
:Decided: every spare island is fed from the net that brings it nearest its clock's registers' mean, among the ungated tree nets and the islands' own repeater nets, through BUFx6fs at most 70 um apart; a tree net takes one BUFx2, which may move its loads by at most 3 ps, and all of them the registers' mean by at most 0.5 ps (estimated)

Cause
-----

The spare flops of the release 1.7 layouts were traced back to the tree net that feeds their island, on the 900 MHz layout of record (DEF ``b91d0882``) with the open extractor's parasitics and the timing set-up of ``checks/clock_skew.tcl``, by a scratch script of this run that is not in the tree.

In release 1.7 each island hung on a BUFx2 beside the buffer of its nearest leaf, fed from that buffer's input, with one more BUFx2 every 35 um up to the island.
Its clock was therefore the arrival of the net above that leaf plus a delay set by the island's distance alone, and nothing in the stage compared the sum with the registers' mean.
At 900 MHz the heads of all islands beyond 20 um stood at 357 to 378 ps at SS, 57 to 36 ps before the registers' mean of 414.2 ps, and the BUFx2 chains added:

.. list-table:: Release 1.7, 900 MHz: BUFx2s from beside the leaf's buffer to the island, extracted, SS (one row per count; 73 islands)
   :header-rows: 1

   * - BUFx2s
     - Islands
     - Distance (um)
     - Delay of the chain (ps)
   * - 1
     - 10
     - 2 to 21
     - 34 to 56
   * - 2
     - 5
     - 22 to 35
     - 75 to 87
   * - 3
     - 16
     - 39 to 69
     - 108 to 154
   * - 4
     - 18
     - 71 to 105
     - 150 to 216
   * - 5
     - 10
     - 110 to 137
     - 202 to 273
   * - 6
     - 8
     - 142 to 169
     - 255 to 325
   * - 7
     - 5
     - 177 to 209
     - 303 to 326
   * - 8
     - 1
     - 212
     - 347

The worst, ``spare_r4c10``, hung 210.6 um from its leaf's buffer: its head arrived at 357.3 ps and its eight BUFx2s added 347.3 ps, so its flops' clock came at 704.6 ps, +290.4 ps from the mean (at FF 203.1 + 164.1 = 367.1 ps, +139.0 ps).
When release 1.7 brought the registers' mean 9.7 ps earlier than release 1.6, the nets above the leaves that feed the islands hardly moved, and the latest island's clock came only 1.4 ps earlier; an island's place against the mean was whatever its leaf and its distance gave.

A second limit came from the cell: in the placement estimate of the release 1.7 tree stage database, chains laid by a scratch script from the head of ``spare_r4c10`` to its flops over 211 um gave, at SS:

.. list-table:: Chains over 211 um, placement estimate, SS (release 1.7 tree stage database, 900 MHz)
   :header-rows: 1

   * - Cell, spacing
     - Buffers
     - Delay (ps)
     - Worst slew at the loads (ps)
   * - BUFx2, 35 um
     - 8
     - 411.9
     - 46.7
   * - BUFx2, 50 um
     - 6
     - 362.3
     - 61.3
   * - BUFx4, 50 um
     - 6
     - 336.5
     - 39.4
   * - BUFx4, 70 um
     - 5
     - 306.0
     - 46.7
   * - BUFx6f, 70 um
     - 5
     - 206.3
     - 35.1
   * - BUFx6f, 100 um
     - 4
     - 188.6
     - 44.4
   * - BUFx12f, 100 um
     - 4
     - 164.7
     - 35.6

Four other islands gave the same order.
BUFx6fs 70 um apart take half the delay of the BUFx2s at a lower slew, and the longer spacings of BUFx6f and BUFx12f gain little more for more slew or a larger cell.

Mend
----

The tree stage now aims every island, of both clocks, at its clock's registers' mean (ab683eb, specification, section *Clock tree* of the base revisions):

1. An island is fed from the net that brings its flops nearest that mean at SS and FF, among the clock's tree nets that no gate drives (other than the macros' clock feeds) and the nets of the islands' own repeaters laid before it; the farthest islands from their nearest tree net go first.
2. A tree net takes one BUFx2 beside its driver; later islands hang on from the repeaters' nets, so the tree carries few pins.
3. Beyond 20 um, BUFx6fs at most 70 um apart carry the wire, the last beside the island.
4. The nets are ranked by their arrival and an estimate of the repeaters' delay, and the best four are laid and timed, counting the islands already behind a net.
5. A new BUFx2 may move its tree net's other loads by at most 3 ps at SS against the driver's input, and all of them together the registers' mean by at most 0.5 ps, estimated from each load's move weighted by the registers behind it.

Trials
------

All trials ran from the placements of release 1.7, whose DEFs the change leaves equal (``2_place.def`` ``fd589196`` and ``f3b2b449``), in separate checkouts, each routed through the ECO round and extracted; the figures are the clock skew check's at SS (FF in brackets).
The trial scripts other than trial 2 were scratch copies of the tree stage and are not in the tree.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change against trial 2
     - 800 MHz
     - 900 MHz
   * - 1
     - a BUFx2 on its tree net for each island; no island fed from another's repeaters; no bound on the mean
     - not checked
     - registers' mean 431.6 to 437.2 ps in the tree stage; register skew 37.9 ps, insertion 418.6 ps, spare flops -36.9 (-23.5) ps
   * - 2 (ab683eb)
     - 
     - register skew 39.5 (25.0) ps, insertion 407.0 ps, spare flops -32.2 (-21.6) ps
     - register skew 39.5 (28.9) ps, insertion 415.7 ps, spare flops -21.6 (-22.3) ps
   * - 3
     - bound on the mean 0.3 ps (0.25 ps at 800 MHz)
     - tree stage only: 14 flops over 60 ps, up to 97.2 ps
     - tree stage: 12 flops over 60 ps; register skew 51.2 (32.1) ps, insertion 413.2 ps, spare flops +93.1 (+40.7) ps
   * - 4
     - at most two islands fed from each repeater net
     - register skew 42.5 (27.0) ps, insertion 405.8 ps, spare flops -33.0 (-24.2) ps
     - register skew 46.4 (34.9) ps, insertion 417.6 ps, spare flops -30.4 (-24.4) ps
   * - 5
     - no feed whose straight line to the island crosses a macro, where another remains
     - register skew 36.5 (22.4) ps, insertion 405.9 ps, spare flops +102.8 (+50.0) ps
     - register skew 42.8 (29.9) ps, insertion 412.2 ps, spare flops +61.7 (+36.3) ps
   * - 6
     - release 1.7's feeds, each island's chain either its BUFx2s or BUFx6fs, whichever lands nearer the mean
     - register skew 37.1 (23.7) ps, insertion 406.8 ps, spare flops +154.2 (+81.7) ps
     - register skew 42.6 (26.3) ps, insertion 413.8 ps, spare flops +154.3 (+85.8) ps

A first run of trial 1 also took the macros' clock feeds as candidates, and 23 to 28 islands hung on them; they were left out from then on, because the macros' pins were aimed before the islands.
In trial 1 six or seven BUFx2s stood on some tree nets and moved the registers' mean 5.6 ps later in the tree stage; in trial 2 the islands moved it 0.8 ps (431.6 to 432.4 ps at 900 MHz, 430.1 to 430.9 ps at 800 MHz) where the bound estimated 0.5 ps, the rest coming through the slews below the moved loads, which the estimate leaves out.
Trials 3 and 4 crowded the islands onto few nets, and trial 5 left the islands between the macros to late nets.
Trial 6 keeps release 1.7's tree loads exactly (registers' mean 432.3 and 430.4 ps in the tree stage, as in release 1.7), and its register skew still moved by several ps.

The latest registers are the ``layer1_rows`` write gate's in every trial, as in release 1.7, and their place against the mean moved with the routing around them in the layer 1 channel.
In trial 2 at 800 MHz they stand at +24.6 ps against +19.1 ps in release 1.7: the gate's output comes 0.7 ps later, and the BUFx16f net that crosses the layer 1 macros to their leaves (``clknet_2_1__f__09652_``) came out 21.7 fF against 19.2 fF, so its BUFx6f leaf buffers end 5.6 ps later.
In trial 2 at 800 MHz eleven islands' BUFx6fs and one BUFx2 stand within 1 um of (99, 109) um, beside one repeater net's driver and 10 um from the driver of that BUFx16f net; trial 4, which spreads such piles, moved these registers further (+29.2 ps at 900 MHz).
The write gate stays on its net in every trial, under the rule of release 1.7 that keeps a gate off nets whose loads it would move by more than 3 ps.

Trial 2 was kept: of the trials laid out at both grades, it is the only one that meets all four clock targets of the base revisions at both (register skew 40 ps, insertion 420 ps, port registers 30 ps, spare flops 60 ps), and the only one whose 900 MHz register skew comes within release 1.7's figure.
It leaves three figures behind release 1.7 (below).

Result
------

Trial 2, laid out again in the working build at ab683eb, gave the same register, insertion and spare flop figures, and is the layout of release 1.8 (``runs/signoff_1_8_excerpt.txt``).

.. list-table:: Release 1.7 (df82d2c) against release 1.8 (ab683eb)
   :header-rows: 1

   * - Figure
     - 800 MHz, 1.7
     - 800 MHz, 1.8
     - 900 MHz, 1.7
     - 900 MHz, 1.8
   * - Setup / hold slack, sign-off
     - +53.6 / +17.9 ps
     - +51.5 / +19.6 ps
     - +44.5 / +20.0 ps
     - +48.5 / +19.9 ps
   * - Shift hold slack at SS, sign-off
     - +42.7 ps
     - +45.3 ps
     - +43.3 ps
     - +35.6 ps
   * - ``scan_en`` in shift mode, setup / hold at SS
     - +2,736.1 / +74.6 ps
     - +2,743.4 / +76.2 ps
     - +3,536.2 / +69.2 ps
     - +3,553.1 / +62.7 ps
   * - Power at the workload
     - 58.9 mW
     - 59.2 mW
     - 60.6 mW
     - 61.0 mW
   * - Clock slew at register clock pins, TT
     - 27.3 ps
     - 27.1 ps
     - 26.6 ps
     - 26.9 ps
   * - Register skew, SS / FF
     - 32.7 / 20.0 ps
     - 39.5 / 25.0 ps
     - 41.0 / 28.9 ps
     - 39.5 / 28.9 ps
   * - Registers' mean (insertion), SS / FF
     - 407.0 / 228.0 ps
     - 407.0 / 227.6 ps
     - 414.2 / 228.1 ps
     - 415.7 / 229.0 ps
   * - Port registers from the mean, SS / FF
     - 13.6 / 7.5 ps
     - 14.9 / 8.7 ps
     - 14.5 / 13.1 ps
     - 13.9 / 7.3 ps
   * - Latest spare flop clock, SS / FF
     - 664.7 / 348.1 ps
     - 432.8 / 242.5 ps
     - 704.6 / 367.1 ps
     - 429.9 / 235.5 ps
   * - Worst spare flop from the mean, SS / FF
     - +257.6 / +120.1 ps
     - -32.2 / -21.6 ps
     - +290.4 / +139.0 ps
     - -21.6 / -22.3 ps
   * - Hold cells
     - 1,511
     - 1,367
     - 1,915
     - 1,702
   * - IR drop, worst rail
     - 0.70%
     - 0.70%
     - 0.74%
     - 0.77%

Both sign-off runs gave SIGNOFF PASS with 29 checks and wrote their records (``runs/signoff.csv``).
Release 1.7's 800 MHz figures at FF (registers' mean 228.0 ps, latest spare flop 348.1 ps) come from the clock skew check run again in the clean rebuild's clone of 24513bc, whose layout is release 1.7's (DEF ``f0a8813c``); the other release 1.7 figures are from its run record.
The own checks on the same layouts (``make -k -j2 lp800-own-checks lp900-own-checks``) gave floorplan, scan shift through all 16 chains (ring 189 flops, core 403 or 404), four-state reset, Vt, both equivalence proofs (EQUIVALENT), the hold census, the ``scan_en`` report and the 900 MHz spare check with its 12 bad cases; the clock skew check passed at both corners of both grades; at 800 MHz the spare check failed on the ring island, as in releases 1.6 and 1.7, and the bad case ``ring_moved`` went untold there.
Release 1.0's ECO stage ran again, since its script's comment changed, and gave the same ``6_eco.def`` (``75b8b093``) and ``6_eco.v`` (``aa2cf1d7``).

What got worse, and why:

- Register skew at 800 MHz: 39.5 ps at SS and 25.0 ps at FF, against 32.7 and 20.0 ps in release 1.7, within the 40 ps target; the ``layer1_rows`` write gate's registers, above.
- Mean insertion at 900 MHz: 415.7 ps against 414.2 ps, within the 420 ps target; the islands' BUFx2s moved the registers' mean 0.8 ps later in the tree stage, and routing 0.7 ps more.
- Within their targets or goals: the setup slack at 800 MHz (+51.5 against +53.6 ps), the hold slack at 900 MHz (+19.9 against +20.0 ps), the power (+0.3 and +0.4 mW), the 800 MHz port registers (14.9 / 8.7 against 13.6 / 7.5 ps), and at 900 MHz ``scan_en``'s hold in shift mode (+62.7 against +69.2 ps) and sign-off's shift hold slack (35.6 against 43.3 ps, into ``spare_r5c5_flop_1``'s scan input): the spare flops' clocks come up to 275 ps earlier than in release 1.7, and a late capture clock had lent those paths hold.

The hold cells fell to 1,367 and 1,702 (1,511 and 1,915 in release 1.7), and the 900 MHz setup slack rose to +48.5 ps.

Clean rebuild
-------------

``make -j3 signoff`` at d561497, in a fresh clone with an empty ``build/``, ran from 19:44 to 20:41 UTC (57 minutes; ``runs/signoff_clean_1_8_excerpt.txt``, written by ``flow/signoff_excerpt.py`` from the run's output).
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
     - ``a0f8c782``
     - ``30ac4017``
   * - 900 MHz base revision
     - ``f3b2b449``
     - ``fe650b3a``
     - ``77e2f475``

Release 1.0's own checks passed; the base revisions' own checks gave the listed misses alone (the 800 MHz spare check on the ring island and its bad case ``ring_moved``), and the gating checks, survivor checks and mutant answers passed, so ``make signoff`` ended with exit 2.
CI (``.ci/run`` in a fresh clone of f6c97f5 with an empty ``HOME`` and no environment but ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE``) passed in 619 s, while the clean rebuild ran.

At d1b3d3a, which makes the tree stage read each trial's load arrivals once for both bounds and take the load weights from the baseline's own pins, both base revisions were rebuilt from the tree stage in the working build and gave the same ``3_cts.def`` (``3a152a3d``, ``66d9a820``), ``6_eco.def`` and ``6_eco.v`` by SHA-256; ``make -k -j2 lp800-own-checks lp900-own-checks`` then gave the same figures and the listed misses alone. No sign-off ran at that commit.
