Release 1.1 ECO
===============

:Commits: 02390d0 (trials 1 and 2 of the ECO stage), f43a45f (trial 3 as committed, and the clean rebuild of release 1.1)
:Command: ``make eco-src eco-layout eco-gds eco-own-checks`` on the release 1.0 database that ``make signoff`` rebuilt, then ``signoff run signoff/songlark_hdn_eco.toml`` (``--record`` for trial 3); at f43a45f ``make signoff``, ``make views`` and ``make views-1.0`` from an empty ``build/``; 8 threads for sign-off and 4 for the stage
:Stage reached: patched copy, its synthesis, the ECO stage to GDS, the own checks of both layouts, the full sign-off run of both configurations, the hand-off views of both releases
:Decided: release 1.1

What the ECO adds
-----------------

The patched RTL adds 19 registers and changes the input logic of the 36 depth bits of the head's output buffer and the driver of ``depth_data[26]`` (specification, section *Release 1.1*).
``flow/eco_cones.py`` compares the two synthesized netlists and copies the cones of those 56 endpoints from the new one: 185 cells (78 INVx1, 30 OR2x2, 16 OA331x1, 13 AO32x1, 12 OAI22x1, 10 OA332x1 and 26 others) and 185 new nets, with the release 1.0 registers, the ``depth_ready`` port buffer's net and the flops of the new netlist as their leaves.
The rest of the new netlist is left alone, since synthesis restructured 3,976 of its endpoints without changing their function, and the equivalence checks show that nothing else changed.
The 79 release 1.0 cells that then drove nothing, the old entry logic with one repair buffer (``rebuffer4877``), are removed.

.. list-table::
   :header-rows: 1

   * - Registers
     - Placed at (um)
     - Clock leaf, distance to its buffer
     - Scan chains
   * - ``model_store.param_words[575:568]``
     - x 128.3 to 130.4, y 156.9 to 163.9
     - ``clknet_leaf_0__09600_`` (``param_gate``), 9.9 to 11.3 um
     - 9, 10 (two), 11, 12, 13, 14, 15
   * - ``argmax_head.pixel_threshold[7:0]``
     - x 116.4 to 122.8, y 114.5 to 124.2
     - ``clknet_leaf_3__09596_`` and ``clknet_leaf_4__09596_`` (``capture_gate``), 8.4 to 16.2 um
     - 4, 5 (two), 6 (two), 7, 8 (two)
   * - ``argmax_head.entry[2:0][26]``
     - x 211.9 to 222.8, y 7.8 to 9.2
     - ``clknet_leaf_1__09594_`` and ``clknet_leaf_3__09594_`` (``buffer_gate``), 2.2 to 5.7 um
     - 1, 2, 9

Each new cell was placed at the mean of the cells that it connects to (a new register also at the mean of its clock gate's registers), then legalized with every release 1.0 cell locked: the median cell landed 0.5 um from its aim.
The chains went from four of 393 flops and eleven of 392 to eight of 394 and seven of 393.
Seventeen new flops joined a link within 91 um of extra wire, fourteen of them within 30 um, but ``entry[2][26]`` and ``entry[0][26]`` took 195 and 335 um, since the chains that were still short by then run far from the output buffer.
Repair then added 28 buffers for slew and load and 28 hold cells on the new logic and its scan links, and no hold cell was needed on paths from inputs.
The stage routed the 427 nets whose pins changed again, and the router moved 843 nets in all, with no marker left.
The whole stage takes about 40 s.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Stage setup / hold (ps)
     - Sign-off setup / hold at FF (ps)
     - Outcome
   * - 1
     - First stage
     - -32.1 / +5.8
     - not run
     - Repair met setup by 2.1 ps on estimates and missed it by 32.1 ps once extracted, on ``depth_ready`` to ``entry[1][11]``, through the port buffer (104 ps with its new loads) and the new select logic
   * - 2
     - Setup margin of 40 ps for the new logic, new registers drawn to their clock gate's registers, scan links taken cheapest first over all flops
     - +13.7 / +5.9
     - +23.8 / -6.3
     - Hold missed on the new scan link ``pixel_threshold[0]`` to ``group_peak[3][2]`` at FF in both modes; 74 nets had no parasitics and power stopped, because the new flops were named without the escaped brackets of the database's flattened names; ``frozen`` failed on the 79 removed cells, not yet listed
   * - 3
     - Names escaped, hold margin of 25 ps for the new logic, the 79 cells listed under ``except``, the patched testbench in the copy
     - +11.6 / +5.3
     - +21.4 / +7.4
     - SIGNOFF PASS, and ``--record`` wrote the 17 figures of ``songlark_hdn_eco`` to ``runs/signoff.csv``

Sign-off still sees less hold on the new scan links than the stage does (7.4 ps against the 25 ps aimed at, on ``pixel_threshold[4]`` to ``mac_array.lanes[1].groups[2].macs[0].mac.sum[4]``), since the stage times its touched nets on estimates and the router's extraction and not on the open extractor that sign-off runs.

Before and after
----------------

Release 1.0 figures are from run "Release 1.0", release 1.1 figures from the clean rebuild at f43a45f below, whose ECO layout equals that of trial 3.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Cells of the final netlist
     - 31,895
     - 32,076
   * - Registers (core, ring)
     - 5,884, 187
     - 5,903, 187
   * - Cell area, sign-off
     - 4,933.3 um2
     - 4,952.7 um2
   * - Utilization of the L (fill and decap aside)
     - 52.63%
     - 52.65%
   * - Setup slack at SS, sign-off
     - +32.7 ps
     - +21.4 ps (``depth_ready`` to ``argmax_head.entry[1][3]``)
   * - Hold slack at FF, sign-off
     - +10.1 ps
     - +7.4 ps (new scan link, above)
   * - Power at the workload
     - 91.2 mW
     - 91.2 mW (91.17)
   * - Static IR drop, VDD and VSS
     - 5.86 mV (0.84%), 6.02 mV (0.86%)
     - 5.86 mV (0.84%), 6.02 mV (0.86%), both at ``model_store.bank_a.ram``
   * - Hold cells (scan, input paths, other)
     - 1,394 (286, 471, 637)
     - 1,422 (314, 471, 637)
   * - ``core_clk`` at SS: mean, skew, worst port register
     - 400.1 ps, 32.6 ps, 11.6 ps
     - 402.0 ps, 32.4 ps, 11.7 ps (252 port registers)
   * - ``core_clk`` at FF: mean, skew, worst port register
     - 229.3 ps, 23.4 ps, 10.6 ps
     - 230.1 ps, 23.6 ps, 10.6 ps
   * - Frozen figures: cells added, removed, resized, moved, nets rerouted
     - -
     - 260, 79, 0, 0, 843
   * - Mean cycles between depth words, latency excess, pause latency excess
     - 326, 1,673, 1,622
     - 326, 1,673, 1,622

Bounds of the frozen figures
----------------------------

The goals of ``signoff/songlark_hdn_eco.toml`` hold the frozen check's figures:

* ``cells_moved`` and ``cells_resized`` at 0, because the stage locks every release 1.0 cell and holds it from repair.
* ``cells_removed`` at 79, the cells of the old entry logic that drive nothing once the cones are replaced. The two netlists and the changed endpoints fix that number.
* ``cells_added`` at 300. The patch itself brings 204 cells (185 in the cones and the 19 registers), which the netlists fix, and repair added 56 here, so the bound leaves room for repair to grow by about 40 cells, two thirds, before a run stops to be looked at.
* ``nets_rerouted`` at 1,000. The stage reroutes the 427 nets whose pins changed, and the router took 843 in all with the neighbours that it moves. The bound is that count with about a fifth to spare.

Checks
------

Sign-off of ``songlark_hdn_eco``: SIGNOFF PASS, 29 checks passed (``frozen`` with ports, pins, pin order, outline and placement unchanged and the 79 listed removals, ``equiv`` against the new netlist, ``rtl`` against the patched RTL, ``goals`` 9 of 9); antenna, rebuilt, levels, faults and, on the recording run, record not applicable.
Check lines: ``signoff_eco_excerpt.txt``.

Own checks on the ECO layout (``make eco-own-checks``): the ECO netlist proved equal to the patched RTL in full (``tools/logs/eq_eco_final.txt``); clock skew passed at SS and FF; scan shift passed through all 16 chains, traced in the netlist as stitched by the stage (``7_stitched.v``); no SLVT cell in the new synthesis, the ECO netlist or its GDS, 87.5% RVT; the four-state reset check passed on the patched RTL and on the ECO netlist; the hold census gave the counts above.

Testbench of the copy (``eco/bench.patch``, ``eco/model.patch``): 12 runs, 100% of 707 lines and 341 branches, mutants 29 of 30 and 19 of 20 control with the same two survivors as release 1.0 (``mac_array.valid_stage`` and ``sequencer.tap_column``, settled by ``make eq-mutants`` on the unchanged RTL files).
Neither sign-off's draw nor draws with other seeds put a mutant in the new logic (lines 110, 207 to 209 and 242 of the patched head): ``signoff run signoff/songlark_hdn_eco.toml --only mutants --seed N`` for N = 11 to 16 passed both bars each time and drew nothing there, the nearest being ``depth_valid`` and the push and pop conditions of release 1.0, all caught.
So 30 mutants of the head's new logic were built by hand on a scratch copy (the flag stuck at 0 and 1, ``<=`` for ``<``, the depth zeroing lost or forced, each bit of ``pixel_threshold`` stuck at 0 and 1, bit 26 of each entry stuck, T kept from the first pixel, T taken one pixel late).
All twelve runs of the patched testbench ran on each, and at least one run failed on 29.
The one left reads T from the parameter registers at the result instead of with the logits, which no input can show, because the copy writes word 179 about 150 cycles after the last pixel's result.
The scratch copy with its mutant selector was a one-off and is not kept in the repository, so this figure cannot be rebuilt by make.

Release rebuild
---------------

A clean ``make signoff`` at f43a45f from an empty ``build/`` took 46 minutes.
It rebuilt release 1.0 with the same final netlist as the release (``6_eco.v``, sha256 ``aa2cf1d7``), and the ECO stage gave the same ECO netlist as trial 3 (sha256 ``497f29f5``).
Both sign-off runs ended in SIGNOFF PASS: ``songlark_hdn`` with 29 checks passed and ``songlark_hdn_eco`` with 30, each ``record`` check comparing 19 figures with ``runs/signoff.csv``, all equal (frozen, antenna, rebuilt, levels and faults not applicable for release 1.0, and antenna, rebuilt, levels and faults for release 1.1).
Every own check passed on both layouts: for release 1.0 the floorplan check, clock skew, scan shift, Vt, four-state reset on RTL and netlist, equivalence, the mutant proofs and the bad inputs (0 missed), and for release 1.1 those listed above.
Check lines: ``signoff_eco_excerpt.txt``.

``make views`` then built the views of release 1.1 in 101 s, and ``make views-1.0`` those of release 1.0 in 80 s, each with its own checks (the abstract's pins, the read-back of the SDC, the Vt check).
The abstract is the same file in both releases (sha256 ``77ab4696``).
The timing models of release 1.1 give ``depth_data[26]`` an arc from ``core_clk``, which release 1.0's constant output has not.
The scan description gives 6,090 flops: the nine chains that took one new flop changed their inversion, and the five that took two kept it.

.. list-table:: ``MANIFEST.txt`` of ``make views`` at f43a45f
   :header-rows: 1

   * - File
     - Bytes
   * - ``songlark_hdn.gds``
     - 141,366,116
   * - ``songlark_hdn.v``
     - 4,129,666
   * - ``songlark_hdn_pg.v``
     - 5,092,009
   * - ``songlark_hdn.lef``
     - 27,473
   * - ``songlark_hdn_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - 408,283, 410,768, 407,703
   * - ``songlark_hdn_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - 95,848,241 each
   * - ``songlark_hdn_func.sdc``, ``_shift.sdc``
     - 87,214, 86,735
   * - ``songlark_hdn_scan.rst``, ``.json``
     - 2,665, 4,684

``.ci/run`` with an empty ``HOME`` passed in a fresh clone of f43a45f in 6.6 minutes, with the design, bench, coverage and mutant checks of both configurations.

After the release, 50a557c tidied the ECO stage and the cone script without changing what they do (shared procs for legalizing and for a net's driver, one walk of a clock gate's tree, dead code out of the cone script).
Rerun on the same release 1.0 database, they gave the same patch, the same ECO netlist and the same DEF, and ``make eco-own-checks`` and the floorplan check passed; the sign-off run was not repeated at that commit.

Not checked and open
--------------------

* Two new flops take long scan links (195 and 335 um), which the balance of the chains forced. They route and time, but cost wire that a better assignment of flops to chains could save.
* Sign-off's hold on the new scan links stays 18 ps under the stage's aim, for the reason above.
* No mutant of sign-off's draw lies in the new logic; the hand mutants above stand in, and were run outside sign-off.
* The SRAMs have no layout and typical timing only, so their paths are estimates, as in release 1.0.
* ``flow/functional_eco.tcl`` repeats parts of the release 1.0 ECO round (``flow/eco.tcl``): the ``connections`` proc, the buffer test, and the tail of detailed route, antenna repair, fill, writing and extraction. They are not shared because the release 1.0 scripts stay unedited. The own-check targets of release 1.1 in the Makefile and ``tools/tools.mk`` likewise repeat release 1.0's with other paths.
