Release 1.6, port fixes of the base revisions
=============================================

:Commits: 9d18c05 (constraints), 98f3082 (RTL patch), e566ad3 (bench patch), 01264e2, 75e0285 and f926c00 (layout flow), 2d79752 (build scope)
:Command: ``make lp800-gds lp900-gds``, ``make lp800-own-checks lp900-own-checks``, ``signoff run signoff/songlark_hdn_800_lp.toml --record`` and ``_900_lp.toml``, ``signoff run ... --only slack,clocks,crossings`` with an ``--out`` of its own between trials; layout sessions at 4 threads of the Makefile's ``PNR``, sign-off at its default
:Stage reached: both base revisions laid out again from the mended copy in six trials, the last one to GDS with full sign-off runs and own checks
:Decided: the ports qualified by the synchronized reset, the ring node's byte bound, scan_en timed in shift mode, and the flow steps that the new layouts needed

Faults
------

Three faults were found in the delivered base revisions of release 1.5.
``hist_ready`` was built from state registers alone, and ``depth_valid`` from the output buffer's count, both of which take their reset values at the third ``core_clk`` edge after ``core_rst_n`` falls, one cycle after the synchronized reset reaches the logic.
A beat offered in that cycle was accepted and then dropped by the reset branch, and a waiting depth word was taken.
``ring_out_valid`` had the same cycle in the ring domain.
The ring node's forwarding replaced every byte from index 3 on while the packet was parsed, and ``position`` reads 7 on the eighth byte of a longer burst, so byte 7 left the node as zero.
The shift constraints held ``scan_en`` at 1 by case analysis and the functional ones at 0, so no path from ``scan_en`` was timed in any mode, and the comment that the flow freed it was not true of any script.

The bench of the copy had no test of either handshake fault or of bursts longer than 7 bytes.
Three tests were added from the interface as mended (``core_handshake``, ``ring_count``, ``ring_handshake``), chained after existing runs with ``+then=``, since sign-off takes at most 12 runs.
Run alone (``+test=NAME``) through ``signoff run --only design,bench`` on a copy made without ``eco/port_fixes_rtl.patch``, each fails, with one of these lines; with ``+max_failures=1000`` every reset phase and every burst length of 8 to 16 bytes fails on its own:

.. code-block:: text

   BENCH FAIL: beat 0 offered from core edge 2, fall at 0.05 of a period: hist_ready 1 at core edge 3 after core_rst_n fell
   BENCH FAIL: three depth words waiting, depth_ready raised with a fall at 0.05 of a period: depth_valid 1 at core edge 3 after core_rst_n fell
   BENCH FAIL: forwarded byte 1/00, expected 1/31
   BENCH FAIL: ring_rst_n falling at 0.05 of a period in a stream of bytes: ring_out_valid 1 at ring edge 3 after the fall

With the patch every run of the bench passes at 1.25 and 1.111 ns, and 72 more runs of the three tests with other seeds passed.
The tests were first run against an earlier form of the RTL patch (below), with the same outcome, and the bench then passed again at both periods on the final form (``signoff run --only design,bench`` of copies of both grades).

RTL
---

The first form gave each synchronizer a register of the ports' own, loaded from its first stage beside the second.
Sign-off's crossing check refused it, because a synchronizer's first stage must feed one flip-flop and nothing else:

.. code-block:: text

   fail reset/core_rst_n: core_rst_n to core_reset.first_stage: stage 1 of 2 (core_reset.first_stage) must feed one flip-flop of its own clock and nothing else, and feeds core_reset.port_stage, core_reset.second_stage

The ports are now qualified by the synchronized reset itself, so the reset's root register is a port register and its net reaches the two core ports and the ring output.
The byte bound limits the replacement to byte indices 3 to 6.

Scan enable
-----------

Both shift SDCs leave ``scan_en`` free, so that its paths into every scan enable, clock gate test enable and SRAM enable mask are timed against the 4.5 ns shift budget, and the functional paths are timed at the shift period too.
The reset synchronizers then need a crossing entry of their own in shift mode, which sign-off asked for.
The experiment on release 1.0's layout (``signoff run`` of a copy of its configuration with ``--only`` the timing checks) passed every timing check, with 0.894 ns of setup in shift mode and 28 ps of port skew at SS against 500 ps.

The flow's handling of ``scan_en`` took four trials.
Lifted around every repair, design, setup and hold (trials 1 to 3), ``scan_en`` was timed against its 500 ps functional budget.
At 900 MHz its paths into the ring registers came out 1,034 ps short, since the core period does not divide the ring's, and, with those left out in trial 3, its paths into the SRAM clock gates still missed by 67.7 ps, and the ECO round's setup repair ended short.
Lifted around design repair alone (trial 4), the ECO round ended at +36.5 ps at 900 MHz, but in shift mode ``scan_en`` reached the spare flops' scan enables 314 ps too early, because their clocks come up to 300 ps after the registers' mean:

.. code-block:: text

   fail hold/shift/SS: -0.31424 ns (at least 0), scan_en to spare_r0c0_flop_1/SE; 10 of 22335 endpoints miss, by 1.494 ns in all

Lifted around hold repair too (trial 5), the 800 MHz base revision signed off, but at 900 MHz the scan links kept only 6.4 ps of hold (``spare_r6c7_flop_0/QN`` to ``spare_r7c7_flop_0/SI`` at FF) against the goal of 15 ps.
The last form lifts the case around design repair in the placement, tree and routing stages, and the ECO round lifts it once more to pad ``scan_en``'s hold paths, a buffer a round for each scan enable under 35 ps (trial 6).

ECO round
---------

Two steps were added to the ECO round.
After its own extraction, each RVT cell on a path under 40 ps takes its LVT twin, which keeps the wiring, and the swap is undone where an output falls under the round's hold margin.
In trial 1 a layer 2 read path at 800 MHz read -9.4 ps there after the round's rerouting (0.1 ps in the open extractor's parasitics), against the goal of 30 ps.
The second step blocks a marker's box while its nets route again.
In trial 2 a V6 cut spacing marker on ``_28515_``, where the net jogs from M6 to M7 at 0.2 um from the bottom edge, came back unchanged in three passes, also with the cut layer alone blocked; with M6 and M7 blocked as well the second pass ended with no marker.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - 800 MHz
     - 900 MHz
   * - 1
     - ports' own register from the first stage; ``scan_en`` free in every repair
     - own checks only: -9.4 ps after the round (+0.1 ps open extractor), register skew 40.4 ps, spare flops +230.2 ps, 1,503 hold cells
     - sign-off FAIL: crossings, setup -3.5 ps (``requant.lane_scale`` to ``requant.product_low``)
   * - 2
     - ports qualified by the reset; shift crossing entry; LVT for setup
     - one marker left, then none with the blocking; setup +52.5 ps, hold +19.2 ps
     - setup +24.5 ps (``depth_ready`` into the output buffer, whose gated clock came 35 ps early), hold +18.5 ps
   * - 3
     - ring registers out of ``scan_en``'s repair at 900 MHz
     - not run
     - round ends at +13.4 ps in its own extraction
   * - 4
     - ``scan_en`` free in design repair alone
     - round ends at +40.3 / +17.3 ps; register skew 62.2 ps, spare flops +287.4 ps, 1,494 hold cells
     - sign-off FAIL: setup +56.4 ps, hold +16.5 ps in functional mode, -314.2 ps in shift mode
   * - 5
     - ``scan_en`` free in design and hold repair
     - SIGNOFF PASS: setup +50.9 ps, hold +15.7 ps, 58.9 mW; 1,628 hold cells
     - setup +49.1 ps, hold +6.4 ps
   * - 6
     - ``scan_en`` free in design repair, its hold padded in the ECO round
     - SIGNOFF PASS: setup +53.3 ps, hold +19.1 ps, 58.9 mW; 1,494 hold cells, register skew 62.5 ps, spare flops +288.9 ps, ring island missed (13.6 against 12.6 um)
     - SIGNOFF PASS: setup +56.4 ps, hold +16.5 ps, 60.5 mW; 1,694 hold cells, register skew 78.8 ps, insertion 423.9 ps, spare flops +282.1 ps

Figures of trials 2, 3 and 5 at 900 MHz and of trial 2 at 800 MHz come from ``signoff run --only slack,clocks,crossings`` or ``--only slack``; trial 1's and trial 4's at 800 MHz from the own checks and the round's reports; the rest from full sign-off runs.

Result
------

Trial 6 is the layout of release 1.6 (``runs/signoff_1_6_excerpt.txt``).

.. list-table:: Release 1.5 (cb8e7ba) against release 1.6 (f926c00)
   :header-rows: 1

   * - Figure
     - 800 MHz, 1.5
     - 800 MHz, 1.6
     - 900 MHz, 1.5
     - 900 MHz, 1.6
   * - Setup / hold slack, sign-off
     - +53.1 / +18.3 ps
     - +53.3 / +19.1 ps
     - +48.4 / +19.2 ps
     - +56.4 / +16.5 ps
   * - ``scan_en`` paths timed
     - none
     - all, +2,750.7 / +63.1 ps at SS
     - none
     - all, +3,557.3 / +52.8 ps at SS
   * - Power at the workload
     - 59.1 mW
     - 58.9 mW
     - 60.5 mW
     - 60.5 mW
   * - Register skew, insertion, SS
     - 57.2, 388.6 ps
     - 62.5, 407.9 ps
     - 64.8, 403.8 ps
     - 78.8, 423.9 ps
   * - Spare flops from the mean, SS
     - +303.6 ps
     - +288.9 ps
     - +293.2 ps
     - +282.1 ps
   * - Port registers from the mean, SS
     - 19.1 ps
     - 23.9 ps
     - 37.6 ps
     - 24.9 ps
   * - Hold cells
     - 2,358
     - 1,494
     - 2,059
     - 1,694

The own checks of trial 6 gave floorplan, scan shift through all 16 chains (189 ring-domain flops, 403 or 404 core flops a chain), four-state reset, Vt and both proofs passing on both grades, the spare check and its bad cases passing at 900 MHz, and the clock skew check failing on both as listed; at 800 MHz the spare check failed on the ring island and the bad case ``ring_moved`` went untold, as in release 1.5.
The fast corner of the clock skew check was run by hand, since ``make lpGRADE-clock-skew`` stops at the slow corner's failure: register skew 36.8 and 38.2 ps, spare flops up to +138.4 and +136.9 ps.
``make lp-gating lp-survivors lp-mutant-answers`` passed on the mended copy, and sign-off's mutant draws left the survivors that those checks answer (2 and 104) and none in the changed logic.
Release 1.0, rebuilt after the flow changes, gave the same DEF and netlist as before them (netlist sha256 ``aa2cf1d7``, as in the release 1.1 record).

Not done: the register skew, insertion and spare flop targets were not worked on under these fixes, whose layouts changed them; the tree stage is release 1.5's.

Clean rebuild
-------------

``make -j3 signoff`` at 5c295ae, in a checkout laid anew on a new machine with an empty ``build/``, ran from 09:56 to 11:09 UTC (73 minutes; ``runs/signoff_clean_1_6_excerpt.txt``).
Release 1.0 gave SIGNOFF PASS (29 checks passed) and both base revisions SIGNOFF PASS (30 checks passed each, the record check among them), each with its 19 recorded figures equal.
The rebuilt layouts' files by SHA-256, first eight digits:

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
     - ``fc407972``
     - ``aca0886b``
   * - 900 MHz base revision
     - ``f3b2b449``
     - ``45dc3f9c``
     - ``737f77c6``

Release 1.0's netlist equals the one in the release 1.1 record.
The base revisions' files of trial 6 were not kept with their digests, so their equality with the signed layouts rests on the sign-off figures above, which equal the recorded ones in every digit printed, wire length and cell area included; later rebuilds compare against this table.
The own checks of both base revisions gave the listed misses alone (clock skew of both at SS, the 800 MHz spare check and its bad case ``ring_moved``) and passed the rest, the 900 MHz spare check and its 12 bad cases, the gating checks, survivor checks and mutant answers included; ``make signoff`` therefore ended with exit 2.

At e93318e, which makes the ECO round's two hold loops one procedure and changes flow comments, release 1.0 and both base revisions were rebuilt from the changed stages (the base revisions from their floorplan, since their settings file changed) and gave the digests of the table above for all eight files; ``make -j3 signoff`` on that tree then gave SIGNOFF PASS for all three with every record equal and the same own check results (11:29 to 12:41 UTC).
