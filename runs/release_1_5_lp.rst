Release 1.5, base revision with gated macro clocks
==================================================

:Commits: 6ed3136 (copy and configurations), f533d62 and ce2e1b8 (gating checks and mutant answers), 4bde64a (own checks), ab9d72d and 8e7e11d (tree stage as laid out)
:Command: ``make lp800-gds lp900-gds``, ``make lp800-own-checks lp900-own-checks``, ``make lp-gating lp-survivors lp-mutant-answers``, ``signoff run signoff/songlark_hdn_800_lp.toml --record`` and ``_900_lp.toml`` (``--only`` for the bench and mutant draws, each with its own ``--out``); layout sessions at 4 threads of the Makefile's ``PNR``, sign-off at its default
:Stage reached: the release 1.5 copy, its bench at both periods, sign-off's mutant draws with three more seeds, the gating checks, both base revisions to GDS, the own checks, the full sign-off runs with ``--record``
:Decided: the macro clocks gated in a base revision of both grades, laid out from the release 1.4 function with the tree stage of ``flow/cts_lp.tcl``

Power before the change
-----------------------

``flow/power_breakdown.py`` split sign-off's power report of each release 1.3 base (``signoff run signoff/songlark_hdn_800.toml --only power`` and the same for 900 MHz) by group, unit and macro before any change was made.
The full tables are ``runs/power_1_3_800.txt`` and ``runs/power_1_3_900.txt``.

.. list-table:: Power at the workload, release 1.3 bases (mW)
   :header-rows: 1

   * - Group
     - 800 MHz
     - 900 MHz
   * - Macro stated power (locked limits)
     - 44.000
     - 44.000
   * - Macro clock pins
     - 36.584
     - 41.124
   * - Macro data pins and outputs
     - 0.088
     - 0.098
   * - Macro leakage
     - 2.191
     - 2.191
   * - Clock tree and gates
     - 2.244
     - 2.640
   * - Sequential
     - 3.481
     - 3.916
   * - Combinational and cell leakage
     - 2.924
     - 3.313
   * - Total
     - 91.512
     - 97.282

The split is the plan's.
Every macro clock toggled with ``core_clk``, while the macros' enables were high in 4.6 to 5.5% of the cycles (input rows), 9.0 to 10.8% (layer 1 rows), 2.3 to 2.8% (layer 2 rows), 96.8% (the active model bank) and 0.04% (the shadow bank).
With each clock running only in the cycles of its enable, the clock pins would draw about 4.0 mW at 800 MHz and 4.4 mW at 900 MHz, 32.6 and 36.7 mW less.

Gating checks
-------------

``make lp-gating`` on the release 1.5 copy (workload, the model test and the core reset test; bad copies over the row pause test):

.. list-table:: Macro clock edges against accesses over the workload (482,183 cycles of ``core_clk``, ``scan_en`` low)
   :header-rows: 1

   * - Macro
     - Edges
     - Reads
     - Writes
     - Clock ran
   * - ``input_rows.banks[0]``, ``[2]``
     - 22,020
     - 21,540
     - 480
     - 4.57%
   * - ``input_rows.banks[1]``
     - 26,328
     - 25,848
     - 480
     - 5.46%
   * - ``layer1_rows.banks[0]``, ``[1]``, ``[4]``, ``[5]``
     - 43,560
     - 43,080
     - 480
     - 9.03%
   * - ``layer1_rows.banks[2]``, ``[3]``
     - 52,176
     - 51,696
     - 480
     - 10.82%
   * - ``layer2_rows.banks[0]``, ``[1]``, ``[4]``, ``[5]``
     - 11,250
     - 10,770
     - 480
     - 2.33%
   * - ``layer2_rows.banks[2]``, ``[3]``
     - 13,404
     - 12,924
     - 480
     - 2.78%
   * - ``model_store.bank_a``
     - 180
     - 0
     - 180
     - 0.04%
   * - ``model_store.bank_b``
     - 466,920
     - 466,740
     - 180
     - 96.83%
   * - All 17
     - 887,868
     - 880,308
     - 7,560
     - 10.83%

Every edge had an access and every access an edge, all 880,308 reads were captured by their read register in the cycle after the read and by no other, and every write was one that the function asked for.
On the release 1.4 copy the same run fails the edge count, since every macro then clocks in all 482,183 cycles, and passes the capture check with the same 880,308 captures.
The bad copies in ``checks/bad_gating/`` were each caught: a gate enable stuck at 1 (which the bench passes), a gate that misses writes, a macro gate's test enable stuck at 1 and inverted (both pass the bench), three enables that add reads (shadow bank, active bank, an input bank), and read registers that load a cycle late.
The four-state reset check samples every macro clock pin after reset (13,294 samples on the copy's RTL) and failed with 782 errors on a copy whose model bank gate has an unknown enable.

Mutants
-------

Sign-off's mutant draw on the copy (``--only mutants``, default seed and seeds 1 to 3) passed each time: 29, 29, 28 and 29 of 30 caught over all modules and 19, 17, 19 and 18 of 20 in control logic.
Mutants that landed in the macro gates or their enables: an enable stuck at 0, a gate's clock inverted and a ``ce`` stuck at 0 (caught by the bench), and a gate's test enable stuck at 1 and inverted, ``writing`` stuck at 1 in an input bank's ``ce``, and the shadow and active banks' enables stuck at 1, which the bench passes and the gating checks kill.
Every survivor of the four draws has a test of its own outside the locked files, or a proof:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Answer
   * - ``ring_node.packet_done`` stuck at 1 in ``register_write``
     - ``make lp-survivors``: writes of 8, 5 and 3 bytes must be ignored
   * - ``layer1_rows.read_gate`` enable stuck at 1
     - ``make lp-survivors``: read clock edges only after a read (43,681 edges against 7,613); also the capture check
   * - ``requant.stage1_valid`` stuck at 1 in the pipeline gate's enable
     - ``make lp-survivors``: pipeline clock edges against snapshots (43,681 against 3,955)
   * - ``drain_count == 0`` stuck at 1 in ``frame_idle``
     - ``make lp-survivors``: a commit while a frame is open, then a start of frame that abandons it; the abandoned frame's words must be a prefix of the full frame's
   * - macro gate test enable stuck at 1, inverted
     - ``make lp-gating``, edge count
   * - shadow bank, active bank and input bank enables stuck at 1
     - ``make lp-gating``, every read taken
   * - a reset constant of ``mac_array.valid_stage``
     - ``make lp-mutant-answers``: the MAC lane clocks against the tap pipeline (16 extra edges after reset)
   * - ``sequencer.step_running`` stuck at 1 in ``tap_column``
     - ``make lp-mutant-answers``: SBY proof, unbounded, 9 s, that every control output and every tap field under ``tap_valid`` equals the original's; the proof's miter fails on a mutant that keeps the column count

No mutant of the four draws landed in the feed of a macro gate's clock input or in its placement, which the bench cannot see, nor in the scan path of the gates.

Tree stage trials
-----------------

Each trial below ran from the same placement of both grades (``make lpGRADE-gds``), and figures are SS unless marked.

1. The gate left of every macro, the release 1.3 pair of buffers ahead of it, and the spare flops on a BUFx2 driven by their nearest leaf.
   Mirrored macros have their pins on the right, so five gates landed 22 to 57 um from their pins, and 16 of 17 macro pins stood over 20 ps from their aim (up to +111 ps).
   The gate's 45 to 75 ps comes on top of both buffers, and with the spare flops off the tree the registers' mean fell by 35 ps, so the aim moved earlier by as much.
   Stopped at the tree stage.
2. The gate on its pin's side, one feed buffer ahead of it, and candidate nets with at most 1,000 registers behind them.
   The tree's top is a chain of three nets, whose drivers switch at 45, 111 and 169 ps at 800 MHz with all 5,905 registers behind, and the first nets with fewer switch at 265 ps, later than the aim, so 10 of 17 pins stood over 20 ps off (up to +86 ps).
   Stopped at the tree stage.
3. Any net from the second level down, at most four feeds a net, and each far island's BUFx2 fed from whichever of the leaf buffer's input and the four nets above it brought the flops nearest the mean.
   Pins over 20 ps: 3 (800 MHz) and 2 (900 MHz).
   Routed, the registers spread over 118.1 and 87.6 ps with a mean of 432.2 and 378.8 ps, and 1,707 and 2,316 hold cells: the registers behind the nets that fed far BUFx2s from high up ran 50 to 100 ps late, because each feed added a long wire to those nets.
4. and 5. The BUFx2 fed from its leaf, or from the better of the leaf and the leaf buffer's input: the spare flops stood up to +233 and +205 ps (800 MHz) from the mean. Stopped at the tree stage.
6. The BUFx2 fed from the leaf buffer's input (kept).
   Routed: register spread 74.2 and 119.8 ps, 2,267 and 2,912 hold cells, setup +26.5 and +35.2 ps in the flow's timing.
   768 of the hold cells sat on ``requant.snapshot``, whose gate's subtree is a level deeper than the MAC lanes' sum gates that feed it: at FF the capture clock landed 40 ps after the launch (256.4 against 216.6 ps at 800 MHz).
7. The snapshot gate aimed 10 ps ahead of the mean (kept).
   At 900 MHz the gate stood 43 ps late at the tree stage and moved to 11 ps, and the hold cells fell to 1,511.
   At 800 MHz it stood 11 ps off and moved to 7 ps, the capture still landed 37 ps after the launch at FF, and the hold cells fell only to 2,212.
8. The snapshot gate aimed 35 ps ahead at 800 MHz only: no net in the search window brought it nearer, so the layout equalled trial 6, and the aim went back to 10 ps for both grades.

The layouts of trial 7 were built again from the committed scripts (ab9d72d) and came out the same, the 900 MHz DEF byte for byte.

9. The first full sign-off of the 800 MHz base revision (trial 7's layout) failed two checks, with 27 passed: ``clocks``, where 64 spare flop clock pins had up to 238 ps of slew at TT behind a BUFx2 that drove up to 260 um of wire, and ``electrical``, where a scan enable net that setup repair at the tree stage had split onto a BUFx2 with 21 loads reached 0.337 ns at SS against 0.32 ns.
   Its power at the workload was 58.8 mW (14.8 mW of cells and macro pins from its ``instances.tsv``, with the 44 mW stated).
10. A BUFx2 every 50 um between the leaf's buffer and a far island, and the design rules repaired again after setup repair with 35% of the slew limit in hand (kept, 8e7e11d).
    The spare flops now stand up to 282 ps (800 MHz) and 221 ps (900 MHz) behind the registers' mean at the tree stage.
11. The last BUFx2 beside its island, the others at most 35 um apart, the LVT twin for drivers whose loads reach 300 ps in the ECO round (``flow/base_lp.tcl``), and the island that ends a scan chain on its leaf net itself (kept, 7d2212d).
12. No scan chain ends on a spare flop (``scan_last_avoid``), so the island that had ended chain 15 goes on its own BUFx2s like the others (b9c549b).
    Sign-off passed all 29 checks at 800 MHz (clock slew at TT 45.7 ps at most) and failed ``clocks`` at 900 MHz: 115.3 ps at ``stream_in.pixel_slot[1]``, 19 pins over.
    There the tree stage and then the ECO round had moved 17 ``stream_in`` port registers onto ``clknet_7_6__f_core_clk``, a BUFx2's net that also fed 14 spare repeaters and three leaf buffers: 183 ps of slew at SS in the tree stage's estimate.
13. A port register or gate moved at the tree stage or in the ECO round takes no net whose loads would pass 95 ps of slew at SS (10647bd).
    The 17 registers stayed on their leaves (33 ps from the mean at the tree stage), and that net's loads read 97 ps.
    Sign-off of the 800 MHz layout then failed ``electrical`` on one pin: ``rebuffer2720/A`` at 0.3225 ns of slew at SS against 0.32, behind an AO221x2 whose 86 um net the ECO round had routed again; the round's own extraction read 241 ps there, and its LVT step took buffers and inverters only. The run was stopped.
14. The ECO round's LVT step takes any RVT cell with an LVT twin, and runs again after the round's own extraction for loads of 230 ps or more (198 cells at 800 MHz, 140 at 900 MHz; cb8e7ba).

Results
-------

Sign-off runs at cb8e7ba with ``--record`` (check lines in ``runs/signoff_lp_excerpt.txt``), own checks on the same layouts (``make lp800-own-checks``, ``lp900-own-checks``, and the clock skew check at FF by hand for both grades, since the make target stops at the slow corner's failure; the 900 MHz one ran at 00f1514 on a layout whose DEF and netlist equal cb8e7ba's, with spare flops up to +137.2 ps from the mean there), power split in ``runs/power_1_5_800.txt`` and ``runs/power_1_5_900.txt``. The figures of trial 11 (7d2212d) are in brackets.

.. list-table::
   :header-rows: 1

   * - Figure
     - 800 MHz
     - 900 MHz
   * - Sign-off verdict
     - PASS, 29 checks (FAIL on ``clocks``)
     - PASS, 29 checks (FAIL on ``clocks``)
   * - Power at the workload (1.3)
     - 59.08 mW (91.5)
     - 60.53 mW (97.3)
   * - Macro clock pins (1.3)
     - 3.96 mW (36.58)
     - 4.44 mW (41.12)
   * - Setup / hold, sign-off
     - +53.1 / +18.3 ps (+52.7 / +19.7)
     - +48.4 / +19.2 ps (+55.5 / +19.7)
   * - Clock slew at TT, worst
     - 48.5 ps (81.5)
     - 43.6 ps (109.6)
   * - Register skew / mean insertion, SS
     - 57.2 / 388.6 ps (73.0 / 420.4)
     - 64.8 / 403.8 ps (120.3 / 375.0)
   * - Register skew / mean insertion, FF
     - 29.6 / 218.5 ps
     - 40.9 / 227.7 ps
   * - Spare flops from the mean, SS
     - up to +303.6 ps (+337)
     - up to +293.2 ps (+282); ring island +114.4 ps
   * - Hold cells (1.3)
     - 2,358 (2,227; 1,527)
     - 2,059 (1,540; 1,982)
   * - IR drop
     - 0.71%
     - 0.75%

Own checks: floorplan, scan shift through all 16 chains, four-state reset with every macro clock known, Vt and the equivalence of the placed and final netlists with the copy's RTL (EQUIVALENT, exit 0) passed on both; the clock skew check failed on both (register skew and spare flops, and at 900 MHz ``stream_in.open_pending`` 37.6 ps from the mean against the check's 30 ps); the spare check passed at 900 MHz and failed at 800 MHz on the ring island, so its bad copy ``ring_moved`` was not told apart there.

Clean rebuild
-------------

A fresh clone of b9c549b with an empty ``build/`` ran ``make signoff``: release 1.0 (SIGNOFF PASS, 29 checks, ``lock`` judged in that clone), the release 1.1 ECO, both bases and both changed bases (SIGNOFF PASS, 30 checks each) with every record equal, and all 170 DEFs and netlists of those six configurations (synthesis, placement to ECO, metal-only edits) equal to release 1.4's clean rebuild by SHA-256. The changed bases' own proof ended undecided again (listed). The run was stopped in the 800 MHz base revision's sign-off, since trials 13 and 14 then changed the base revisions; its sign-off of release 1.0 had run beside this build's first base revision sign-off.
The clone was then brought to cb8e7ba and ``make gds eco-gds g800-gds g900-gds m800-gds m900-gds m800-syn m900-syn lp800-gds lp900-gds`` rebuilt what changed (19 minutes): the six earlier configurations' DEFs and netlists stayed equal to release 1.4's, and every DEF and netlist of both base revisions equals this build's.

After trial 14, 00f1514 gave the tree stage and the ECO round one load-slew procedure (``flow/slew.tcl``) in place of two copies and a third loop, and made the ECO round write its layout once; both base revisions rebuilt from the tree stage in this build gave the same DEFs and netlists as at cb8e7ba.
A fresh clone of 00f1514 with an empty ``build/`` then ran ``make signoff`` (219 minutes, ``runs/signoff_clean_1_5_excerpt.txt``): SIGNOFF PASS with every record equal for release 1.0 (29 checks), the release 1.1 ECO, both bases, both changed bases and both base revisions (30 each). All 170 DEFs and netlists of the six earlier configurations equal release 1.4's clean rebuild, and the 18 layout DEFs and netlists of both base revisions equal this build's, by SHA-256.
Its own checks failed as listed, and on two faults of the project's own: the base revisions' worst-path reports ran before the clock skew check had made the parasitics that they read (``6_eco_rc.spef not found``), and the two base revisions' bad spare cases, run side by side, wrote to one folder, which each emptied. c341ad6 makes the worst-path report depend on its parasitics and writes a base's cases beside its layout folder; ``make -k -j2 lp800-own-checks lp900-own-checks`` in the same clone at c341ad6 (5 minutes) then gave the listed results alone: floorplan, scan shift, four-state reset, Vt and both proofs passing, the clock skew check failing on both, the spare check failing on the 800 MHz ring island with ``ring_moved`` missed there and none missed at 900 MHz; the hold census and the worst-path summaries equal this build's. ``make g800-bad-spares`` (none missed, now in ``build/g800/bad_spares``) and ``make m800-worst-paths`` also ran there at c341ad6 and passed. No whole ``make signoff`` ran at c341ad6, whose change touches no layout input.
``make views-800-lp`` and ``views-900-lp`` in the clone then built both base revisions' views (release 1.0's views in 2 minutes, then 2 and 1 minutes), each abstract equal to release 1.0's in size and all 158 pins, each mode's SDC read back in a plain timer, with the spare list; their manifests are in ``runs/views_1_5_lp.txt``.

What failed or went unchecked
-----------------------------

- The targets on register skew, spare flop clocks and hold cells are missed on both bases, the own port register limit at 900 MHz and the ring island at 800 MHz (``signoff/pending``). The spare flop target rests on islands that stand up to 209 um from the nearest leaf; the 800 MHz hold cells on the snapshot gate, which found no earlier net; the 900 MHz rise of hold cells from 1,540 to 2,059 with trials 12 to 14 was not traced.
- The single clean ``make signoff`` ran at 00f1514; c341ad6 changed two own checks after it, and only the base revisions' own checks were run again at c341ad6.
- ``make lpGRADE-clock-skew`` stops at the slow corner's failure, so the fast corner ran by hand on both grades.
- The GDS stage writes a new file when a layout's inputs change, even with the same DEF, so GDS files were not compared between builds.
- CI took 22.5 minutes in a fresh clone of 8e7e11d (empty ``HOME``) with layouts and sign-off beside it, 683 s in the landing check of aaef1c1 and 855 s in that of 61971bd, after trials 12 to 14.
- Review leftovers, not changed: ``CHECK_SETTINGS`` and ``GRADE_SETTINGS_DEPS`` name the same file in the base revisions, the base revisions' ``design.json`` is made by a ``sed`` over the grade's, and the tree stage's second design-rule repair and the ECO round's LVT steps both answer slews near the limit. The three copies of the load-slew loop were made one in 00f1514.
