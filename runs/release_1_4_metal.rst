Release 1.4, metal-only ECO
===========================

:Commits: 568d27c (stage, checks and configurations), b74cb0a (function patches), a94ee2c (spare check with the edit list), 518fd44 (record and clean rebuild), 5061736 (synthesis as a prerequisite)
:Command: ``make m800-gds m900-gds``, ``make m800-own-checks m900-own-checks``, ``make code-bench``, ``signoff run signoff/songlark_hdn_800_metal.toml --record`` and ``_900_metal.toml`` (``--only`` for the trials, each with its own ``--out``); layout sessions at 4 threads of the Makefile's ``PNR``, sign-off at its default
:Stage reached: the release 1.4 copy, its bench at both periods and sign-off's mutant draws, synthesis of the copy at both periods, edit lists of both bases, the changed layouts to GDS, the own checks, the full sign-off runs with ``--record``
:Decided: the invalid-depth code on both tape-out bases by metal alone, from the released databases, with 22 spare cells and 47 rerouted nets each

Edit lists
----------

``flow/metal_edits.py`` read each base's final netlist (``6_eco.v``) and DEF, found each depth bit's OR2 by its inputs (the quotient register's QN behind buffers, and one ``low`` net common to all twelve), checked its function from Liberty, found the select of word 179's load as the one signal that the gates of every word 179 register share, and took the capture gate's enable and its complement from the netlist.
The two lists are ``eco/code_select_800.edits`` and ``eco/code_select_900.edits``, 86 connections and 2 register maps each.

.. list-table:: Spares used, by island
   :header-rows: 1

   * - Base
     - Island
     - Spares
     - Function
   * - 800 MHz
     - ``r5c4``
     - flop, AOI22, BUFx4f
     - ``param_words[567]`` and its driver toward the head
   * - 800 MHz
     - ``r3c3``
     - flop, AOI22, BUFx4f
     - ``pixel_code_select`` beside the capture gate's enable
   * - 800 MHz
     - ``r0c3``
     - NAND2, BUFx4f, AND2, INV, and 3 of the 12 bit masks
     - ``~(low & C)``, ``low & ~C``, C
   * - 800 MHz
     - ``r0c4``, ``r1c3``, ``r2c3``
     - 4, 4 and 1 bit masks (AND2, AO21 or OA21)
     - depth bits
   * - 900 MHz
     - ``r5c4``
     - flop, AOI22, BUFx4f
     - ``param_words[567]``
   * - 900 MHz
     - ``r3c3``
     - flop, AOI22, BUFx4f
     - ``pixel_code_select``
   * - 900 MHz
     - ``r1c6``
     - NAND2, BUFx4f, AND2, INV, and 3 bit masks
     - shared terms
   * - 900 MHz
     - ``r0c6``, ``r2c6``, ``r3c5``
     - 4, 4 and 1 bit masks
     - depth bits

Both lists touch 47 nets: 20 new ones, the 12 quotient nets and the 2 ``low`` nets that the OR2 inputs leave (the shared gates tap one of the two), the tie nets of the 6 islands used, the two flops' scan nets, which gain loads, the load select and the capture enable with their complements, and ``copy_word[23]``'s QN.

The changed paths
-----------------

Slack in ps of the worst path through each rewired pin, from ``flow/worst_paths.tcl`` with ``CHANGED_PINS`` on the base (before) and the changed layout (after), both on the open extractor's parasitics; setup at SS, hold at FF.
The lists are in ``runs/worst_paths_metal/``.

.. list-table::
   :header-rows: 1

   * - Path, worst of its kind
     - 800 MHz before / after
     - 900 MHz before / after
   * - OR2 ``low`` input, setup (confidence through ``low & ~C``)
     - +246.3 / +122.2
     - +252.3 / +111.8
   * - OR2 quotient input, setup (confidence through ``~(low & C)`` and the mask)
     - +809.2 / +67.2 (before: the quotient register alone)
     - +797.5 / +126.5
   * - OR2 quotient input, hold
     - +37.6 / +58.8
     - +24.4 / +54.7
   * - ``param_words[567]`` D, setup / hold
     - tied / +545.2 / +49.8
     - tied / +489.1 / +40.4
   * - ``pixel_code_select`` D, setup / hold
     - tied / +627.7 / +43.2
     - tied / +540.2 / +43.1
   * - ``depth_ready`` to the entries (all paths' worst at 800 MHz)
     - +47.4 / +46.9
     - +61.4 / +61.4

The quotient input's worst path is, after the change, the one from the confidence through ``low``, the shared NAND2 and its buffer, and the bit's mask, the longest new path; the quotient register's own path through the mask keeps hundreds of ps.
Every changed path keeps more than the base's setup goal of +30 ps and hold goal of +15 ps, so the margins that the bases kept for a metal-only change are untouched by these paths.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - 800 MHz base
     - 800 MHz change
     - 900 MHz base
     - 900 MHz change
   * - Setup, all modes and corners
     - +51.4 ps
     - +50.9 ps
     - +37.1 ps
     - +36.5 ps
   * - Hold, all modes and corners
     - +19.7 ps
     - +19.8 ps
     - +20.0 ps
     - +20.0 ps
   * - Cells added, removed, moved, resized
     -
     - 0, 0, 0, 0
     -
     - 0, 0, 0, 0
   * - Nets rerouted (goal: the edit list's count)
     -
     - 47 (47)
     -
     - 47 (47)
   * - Power at the workload
     - 91.5 mW
     - 91.5 mW
     - 97.3 mW
     - 97.3 mW
   * - Static IR drop, worst rail
     - 0.86%
     - 0.86%
     - 0.93%
     - 0.93%
   * - Wire length
     - 652,351 um
     - 653,129 um
     - 663,308 um
     - 664,440 um
   * - Hold cells (census)
     - 1,527
     - 1,527
     - 1,982
     - 1,982
   * - ``core_clk`` at SS: mean, skew; port registers from the mean, SS / FF (own check)
     - 437.5, 48.2; 21.8 / 13.1 ps
     - 437.5, 48.2; 21.8 / 12.6 ps
     - 465.0, 55.4; 20.9 / 14.6 ps
     - 465.5, 55.4; 20.8 / 14.6 ps

The bases kept at least +30 ps of setup and +15 ps of hold for a metal-only change.
At 800 MHz the change took 0.5 ps of setup (+51.4 to +50.9 ps, on the path from ``depth_ready`` into the entries, which it does not touch) and no hold.
At 900 MHz it took 0.6 ps of setup (+37.1 to +36.5 ps, on the path from ``hist_valid`` to ``stream_in``'s low gate, which it does not touch) and no hold.
The 900 MHz change's clock figures move by 0.4 to 0.5 ps, as the new wires add coupling to nearby clock wires in the extraction, while the clock nets keep their wiring (sign-off ``frozen`` ``clock_tree``: 0 changes).

Masks
-----

``flow/mask_diff.py`` compared each base's GDS with its change's by layer, flattened only where a compare of the cells by name left a layer open (``runs/masks_800.txt``, ``runs/masks_900.txt``, 133 s each on 4 threads).
Every base layer (wells, fins, gate, active, selects, local interconnect, V0, the Vt layer) shows no difference on either base, and so does M1 as a mask, which gains only via pads inside cell pins.
The 800 MHz change needs M2 to M7 and V1 to V6, the 900 MHz change M2 to M6 and V1 to V5.
On V5 to M7 (800 MHz) and V5 and M6 (900 MHz) the change only removes shapes: the old wiring of the nets that the OR2 inputs leave (trial 1).
The same compare on each base against itself found no difference on any of the 49 layers, and on a copy of the 800 MHz base with one box added on the LVT layer it failed on that layer alone.

Trials
------

1. The first lists (19 spares, 43 nets) failed sign-off's ``frozen`` on V5, M6, V6 and M7 at 800 MHz: five changed nets had wiring up to M7 in the base (``_10840_``, ``net4005``, ``net4439``, ``net5033`` and the scan net of the head's spare flop), and a net that a pin leaves is routed again as a whole on M2 to M5.
   The lists now take, among the nets of one value and among spare flops, those that the base wires on M5 and below, which removed three of the five.
   The nets that the OR2 inputs leave cannot be chosen: ``net5033`` (bit 3's quotient) at 800 MHz, and ``_00387_`` (bit 9's quotient) and the ``low`` net ``net4442`` at 900 MHz, reach M6 or M7, and so do the 800 MHz capture enable's complement ``_10840_`` and the 900 MHz load select's complement ``_15601_``, the only nets of their value.
   ``layers`` therefore keeps V7 and up at 800 MHz and V6 and up at 900 MHz.
   Keeping V5 and up would need the router to extend a net's held wiring to a new pin, which the scratch method does not do; it stays open.
2. A shared NAND2x1 drove the twelve bit masks across four islands. The path from the confidence through ``low``, the NAND2 and a mask into ``entry[1][5]`` came out at -7.6 ps at SS on the 800 MHz base, against +246 ps through the OR2's ``low`` input before the change. The island's LVT BUFx4f now drives the mask net, and the worst such path is +67.2 ps.
3. The first final netlists held the 1.2 million fill, tap and decap cells of the DEF, which the spare check could not read. They are written without them, as the bases' are.
4. A partial sign-off (``--only`` slack, electrical and the layout checks) of the 800 MHz change failed ``electrical``: ``param_words[567]``'s spare flop drove its QN 161 um to the head's AOI22 (0.655 ns of slew at SS against 0.32 ns), and the capture gate's enable, which an INVx1 of the base drives, gained about 100 um to the head's flop (0.440 ns). The head's flop now stands beside the capture gate, and an LVT BUFx4f drives each of the two flops' values toward its loads (22 spares, 47 nets). Sign-off then passed ``electrical`` on both bases.
5. The own equivalence proof of the changed netlists with the copy's RTL did not end in any form tried (up to 49 minutes), while the same job on each base ends in 30 s. See *Equivalence* below.

Equivalence
-----------

Sign-off's ``equiv`` (against the copy synthesized at the grade's period) and ``rtl`` (against the copy's RTL, all but the multipliers' 501 points proved) passed on both changed netlists.
The project's own proof (``make m800-eq-final``, ``m900-eq-final``: the final netlist against the copy's RTL, each spare flop named after its register by the map, clock gates read as enables) ended undecided on both bases, exit code 2 after 2,911 s (800 MHz) and 2,914 s (900 MHz): the search for a relation between the registers used up its share, 5,229 of the golden's registers stayed unknown, and no port showed a difference.
The same job on each base as released ends EQUIVALENT in 30 s.
The first form, without reading the clock gates as enables, had not ended when it was stopped after 18 minutes.
The proof takes its guiding stages from the copy's synthesis, whose netlist (25,972 cells at 800 MHz) is not the one that the change keeps (the base's, from release 1.1's synthesis, 26,199).
A trial at 800 MHz with the base's synthesis stages as the guide in their place ended undecided as well (exit 2 after 2,885 s), and one without the register map had not ended when it was stopped after 10 minutes, so the cause is not settled.
The own proof is a listed miss (``signoff/pending``), with sign-off's ``equiv``, ``rtl`` and gate-level bench runs on both changed netlists as the evidence that stands.

The bases' clock trees
----------------------

Against their releases, the bases' ``core_clk`` trees rose at SS: the 800 MHz base to 437.5 ps of insertion and 48.2 ps of skew against release 1.1's 402 and 32, the 900 MHz base to 465.0 and 55.4 against release 1.2's 394.0 and 22.7, and the 900 MHz base's hold cells from 682 to 1,982.
The released bases were read as they stand (the clock skew check and a dump of every sink's clock path at SS and FF, the hold census, a retiming with the SRAM feed buffers swapped), and tree-stage trials ran in a scratch folder from each base's placement through the ECO round; the 900 MHz trial with nothing changed gave the base's final DEF byte for byte.
Release 1.1's and 1.2's trees were not rebuilt, so their figures are those of their records.

The earliest sinks in both bases are spare flops in the islands right of the register area (x 240 to 336 um, where no register stands): ``spare_r3c10_flop_0`` at 412.9 ps at 800 MHz, ``spare_r4c9_flop_0`` at 440.9 ps at 900 MHz.
The latest are the ``layer1_rows`` read gate's registers (``rd_data[5]`` at 461.1 ps, ``rd_data[164]`` at 496.3 ps).
The spare flops hang on the root net, and 58 of the 146 stand 40 to 160 um from any register, the farthest 84 um farther from the clock pin than any register, so the tree builder balances the whole tree to that branch.
With the spare flops taken off the clock before the tree (trial), the final tree came out at 401.6 ps and 35.7 ps of skew at 800 MHz (release 1.1: 402 and 32) and at 410.8 ps and 56.9 ps at 900 MHz, with 332 and 416 clock buffers against 409 and 513.

.. list-table:: Causes, by trial and retiming (SS, final layout)
   :header-rows: 1

   * - Suspect
     - 800 MHz base
     - 900 MHz base
   * - Spare flops on the root net
     - +35.9 ps insertion, +12.5 ps skew
     - +54.2 ps insertion, no skew (1.5 ps less with them)
   * - BUFx16f SRAM feeds on trunk nets
     - about 7 ps insertion, 4.5 ps less skew
     - about 7 ps insertion, about 3 ps skew
   * - SRAM ranking by arrival (off in a trial)
     - not tried
     - about 5 ps insertion, no skew, 4 SRAM pins off their aim again
   * - Port-register move
     - moved no register
     - 55.3 to 55.4 ps skew

The 900 MHz skew has a second cause: the ``layer1_rows`` read and write gate subtrees, balanced at the tree stage (+3 ps from the mean), end 20 to 23 ps late once routed, inside the layer 1 channel where the base's global route overflows; the mechanism was not found.
The 900 MHz hold cells follow the bases' higher hold margins rather than the tree: the base's tree with release 1.2's margins gave 917 hold cells, but the flow's own hold then ended at +8.5 ps, short of the +15 ps goal; the spare flops account for about 280 cells, and about 235 are not attributed.

The fix for a next base's tree stage: take the spare flops off the root net before the tree, as the SRAM clock pins are, and hang each island's pair afterwards on the nearest ungated leaf of its clock, through a BUFx2 beside that leaf's buffer where the island is far from it; and keep the SRAM feeds off the first trunk levels (a limit on the registers behind a candidate net and on feeds per net).
A trial hanging the pairs straight on the nearest leaf, without the BUFx2, pushed the registers' skew to 72 ps at the tree stage, and the variant with the BUFx2 stopped in the scan ordering and was not debugged, so the fix is not proved; the trial without spare flops bounds what it can gain.
The bases are not rebuilt for it.

Bench and mutants
-----------------

The copy's bench passed all 12 runs at 1.25 ns and at 1.111 ns (``make code-bench``), with the workload's figures equal to release 1.1's: 326 cycles a pixel, 1,673 and 1,622 cycles of latency over the bound's base and 1,352 cycles of pause wait, and all runs together took about 9 s.
Each new case was seen to fail once: on release 1.1's RTL (bit 23 ignored: ``depth word 04310000, expected 04310fff``), on copies of the RTL with C read from bit 22, with FETCH dropping bit 23 (``read ff7fffff, expected ffffffff``), with bit 23 sticking once set (``05780fff, expected 05780000`` after the reset), and with the code applied to unflagged pixels (``depth word 007a0fff breaks the word format``), and on models that ignore C or read it from bit 22.
Sign-off's mutant draw on the copy caught 29 of 30 and 19 of 20 (coverage 708 of 708 lines and 341 of 341 branches); its two survivors are release 1.1's (``mac_array.valid_stage``, ``sequencer.tap_column``).
Of its mutants one lies in the changed mux (``depth[5]`` stuck at 0 at its output), which a quotient depth shows as well, and none in C's own logic.
Three more seeds (1, 2 and 3) drew head mutants in the peak, the entries, the count, the confidence quotient and ``depth_valid``, all caught, and again none in ``param_words[567]``, ``pixel_code_select`` or the code side of the mux; their survivors lie in logic of earlier releases and are listed below.

Not run or open
---------------

- The change needs V5 to M7 at 800 MHz and V5 and M6 at 900 MHz, against the aim of M1 to M5 and V1 to V4 (trial 1).
- The own equivalence proof of both changed netlists ended undecided (above), and stands as a miss in ``signoff/pending``.
- The head's copy of C cannot be told at the ports from a read of ``param_words[567]`` at the result: a copy of the RTL that reads it directly passed every run, since the swap waits until the head's last result has left. A mutant on that capture would survive or be proved equivalent. Release 1.1's threshold capture is in the same case.
- No mutant of four draws landed in C's own logic. The survivors of seeds 1 to 3, not answered: ``ring_node.packet_done`` stuck at 1 in ``register_write``, ``layer1_rows.read_gate``'s enable stuck at 1, ``requant.stage1_valid`` stuck at 1 in a clock gate's enable (seeds 1 and 2), and ``drain_count == 0`` stuck at 1 in ``model_store.frame_idle`` (seed 3), which touches the swap's timing and should be looked at first.
- The spares are taken greedily, group by group, and no other choice of islands was tried.
- The fix for the bases' clock trees is described, not proved, and the bases were not rebuilt for it.
- The mechanism of the 900 MHz base's ``layer1_rows`` subtree drift and about 235 of its hold cells are not explained.

Clean rebuild
-------------

``make signoff`` from an empty ``build/`` in a fresh clone of 518fd44 took 174 minutes.
It rebuilt release 1.0 (SIGNOFF PASS, 28 passed), the release 1.1 ECO (29), both bases (29 each) and both changed bases (29 each), every record equal, and ``lock`` was not applicable in the clone, which lies outside the project's home.
The DEFs and netlists of release 1.0, release 1.1, both bases and both changed bases equal those of the working build from which this record's figures come.
The own checks of releases 1.0 and 1.1 and of both bases passed.
Of the changed bases' own checks, all passed but two: the equivalence proof ended undecided again on both (exit 2 after 2,917 s and 2,888 s), and the Vt check stopped on the missing synthesis netlist, since it ran beside the proof that starts that synthesis.
The Vt check, run again in the clone once the netlist stood, passed on both (no SLVT cell, 95.2% and 81.0% RVT), and 5061736 makes the synthesis its prerequisite.
``make views-800-metal`` and ``views-900-metal`` then built the changed bases' views in the clone, each abstract equal to release 1.0's in size and all 158 pins, with the spare list marking the 22 used spares and the mask list (7.7 and 3.6 minutes, the first with release 1.0's views).
CI (``.ci/run`` with an empty ``HOME`` in a fresh clone of 518fd44) passed in 11.6 minutes, with the copy's bench at both periods.
