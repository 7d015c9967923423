Release 1.0
===========

:Commits: 1968cd5 (rebuild that wrote ``runs/signoff.csv``) and the release commit named in the README (rebuild and views)
:Command: ``make gds own-checks`` then ``signoff run signoff/songlark_hdn.toml --record`` at 1968cd5; ``make signoff`` then ``make views`` at the release commit; each from an empty ``build/``, 8 threads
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
The release rebuild's check lines and the views' manifest are added here once it has run.

Not checked
-----------
The SRAMs have no layout and typical timing only, so their paths are estimates.
The equivalence job is not run on a bad netlist here (``runs/clean_rebuild.rst`` has that weakness).
