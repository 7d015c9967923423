Release 1.0
===========

:Commits: 1968cd5 (rebuild that wrote ``runs/signoff.csv``), 4580151 (rebuild and views with the closure's records) and 60ad012, release 1.0 (rebuild and views)
:Command: ``make gds own-checks`` then ``signoff run signoff/songlark_hdn.toml --record`` at 1968cd5; ``make signoff`` then ``make views`` at 4580151 and at 60ad012; each from an empty ``build/``, 8 threads
:Stage reached: kit view, synthesis, floorplan, placement, clock tree, routing, final database, extraction, ECO round, GDS, the project's own checks, the full sign-off run, the hand-off views
:Decided: release 1.0

Why
---
The hold rework of run record "Hold repair at its cause" changed the clock tree, the scan order and every repair stage, so every figure of the block moved and ``runs/signoff.csv`` had to be written again.
The first rebuild wrote it, and the release rebuild is judged against it.

Figures
-------
From the stage reports and the sign-off report of the rebuild at 1968cd5 (SS unless marked):

=========================================  ===================
Synthesis                                  26,505 cells, 6,071 registers (26,465 by sign-off's count)
Clock tree                                 593 hold cells; SRAM clocks 50 ps ahead at FF; 542 of 6,055 scan links between leaves (3,772 before the reorder)
Routing                                    641 hold cells
ECO round                                  1,394 hold cells (0 SRAM, 286 scan, 471 input paths, 637 other), 8 ports buffered, 0 router markers, 0 antenna violations
Final netlist                              31,895 cells (40,086 at 773baec), 87.4% RVT, 0 SLVT
Utilization of the L                       52.0% at the first floorplan, 52.6% after the ECO round (fill and decap aside)
Clock skew check                           ``core_clk`` mean 400.1 ps, skew 32.6 ps, worst port register 11.6 ps from the mean; FF: 229.3 ps, 23.4 ps, 10.6 ps
Sign-off                                   setup +32.7 ps, hold +10.1 ps (FF), power 91.2 mW, IR drop 0.84% on VDD and 0.86% on VSS
=========================================  ===================

Own checks (``make own-checks``): floorplan 6 of 6 passed; clock skew passed at SS and FF; scan shift through all 16 chains passed; no SLVT cell in any netlist or the GDS; the four-state reset check passed on the RTL and the final netlist; the final netlist was proved equal to the RTL; every bad input was caught (0 missed).

Sign-off: SIGNOFF PASS, 28 checks passed; frozen, antenna, rebuilt, levels and faults not applicable, and ``record`` wrote 17 figures to ``runs/signoff.csv`` instead of comparing them.
Check lines: ``signoff_release_excerpt.txt``.
The worst paths of this layout, timed on sign-off's extraction, are in ``worst_paths/``.

``make views`` on this layout built every view and passed its own checks: the abstract's pins (156 signal pins on their edges, 67 stream pins in the readout order, 16 M9 straps each for ``VDD`` and ``VSS``, no obstruction in the notch), the read-back of both modes' SDC without the sign-off helpers (500 and 496 constraints), and the Vt check of the views' netlists and GDS.

Release rebuild
---------------

The flow's inputs are the same at 1968cd5, 4580151 and 60ad012, and the two later rebuilds gave the same final netlist and the same sign-off figures as the first.
Each ``make signoff`` ended in SIGNOFF PASS with 29 checks passed, the ``record`` check now comparing the 19 figures with ``runs/signoff.csv`` (setup +32.7 ps, hold +10.1 ps, power 91.2 mW, cell area 4,933.3 um2, all equal).
The whole run took 21 minutes at 60ad012, of which the sign-off run took about 16, and ``make views`` 80 s.

At 60ad012 the own checks also ran the mutant proofs (``make eq-mutants``)::

   original: sby exit 0 after 7 s, expected pass: ok
   valid_stage: sby exit 0 after 8 s, expected pass: ok
   clear_stuck: sby exit 2 after 3 s, expected fail: ok
   last_stage: sby exit 2 after 2 s, expected fail: ok
   tap_column: sby exit 0 after 9 s, expected pass: ok
   tap_column_bit: sby exit 2 after 3 s, expected fail: ok

Check lines of the sign-off run at 60ad012: ``signoff_release_excerpt.txt``.

``MANIFEST.txt`` of ``make views`` at 60ad012:

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
   * - ``songlark_hdn.gds``
     - 140,768,364
   * - ``songlark_hdn.v``
     - 4,106,076
   * - ``songlark_hdn_pg.v``
     - 5,062,992
   * - ``songlark_hdn.lef``
     - 27,473
   * - ``songlark_hdn_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - 406,902, 408,742, 406,003
   * - ``songlark_hdn_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - 94,850,376 each
   * - ``songlark_hdn_func.sdc``, ``_shift.sdc``
     - 89,076, 88,583
   * - ``songlark_hdn_scan.rst``, ``.json``
     - 2,662, 4,687

The netlists, the LEF, the Liberty files, the SDC and the scan description have the same checksums as at 4580151.
The GDS and the SPEF differ only in their checksums, at equal sizes, since each carries the time it was written (the SPEF's ``*DATE`` line).
The GDS was not compared beyond its size and checksum.

Not checked
-----------
The SRAMs have no layout and typical timing only, so their paths are estimates.
The equivalence job is not run on a bad netlist here (``runs/clean_rebuild.rst`` has that weakness).
