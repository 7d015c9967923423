Clean rebuild: every result from an empty build folder
=======================================================

:Commit: 773baec
:Command: ``make signoff`` (8 threads) with ``build/`` empty, 2026-12-22
:Stage reached: kit view, synthesis, floorplan, placement, clock tree,
  routing, final database, ECO round, GDS, the project's own checks, the
  full sign-off run
:Decided: RTL freeze, since the make flow alone rebuilds the signed-off
  layout

Why
---
The layout of run "Read band" and its ECO round was rebuilt stage by stage after the last edits of the flow scripts, and the ECO round ran by hand before it became a make stage.
A clean rebuild shows whether ``make`` alone reproduces the signed-off block.

Figures
-------
From the stage reports (SS unless marked):

=========================================  ===================
Synthesis                                  26,505 cells, 6,071 registers
Placement                                  the same figures as run "Read band"
Clock tree, after repair                   WNS +15 ps, hold +6 ps
Global route, after repair                 WNS +31 ps, hold +9 ps
Final, extracted by the flow               WNS +35 ps, hold +3 ps, TNS 0
ECO round                                  8 ports buffered, 1,394 hold buffers; WNS +34 ps, hold +13 ps; 0 router markers, 0 antenna violations
Final netlist                              40,086 cells, 87.9% RVT, 0 SLVT
Utilization of the L                       52.0% at the first floorplan, 53.4% after the ECO round (fill and decap aside)
=========================================  ===================

These equal the figures of run "Read band" and its ECO round to the picosecond and the cell.

Own checks (``make own-checks``, as part of ``make signoff``): floorplan 6 of 6 passed; clock skew passed at SS (worst port register 16.9 ps from the mean of 405.1 ps, overall skew 88.4 ps) and at FF (11.1 ps, mean 231.6 ps); scan shift through all 16 chains passed; no SLVT cell in any netlist or the GDS; the four-state reset check passed on the RTL and on the final netlist; every bad input was caught.

Sign-off: SIGNOFF PASS, 29 checks passed, frozen, antenna, rebuilt, levels and faults not applicable.
Setup slack +46 ps, hold slack +12 ps, power 91.7 mW at the workload.
The ``record`` check found every main figure within 2% of ``runs/signoff.csv``.
Check lines: ``signoff_clean_excerpt.txt``.

Diagnosis and next step
-----------------------
Nothing failed.
The make flow is the only way the block is built from here; RTL freeze is declared at this commit.

Equivalence of the final netlist
--------------------------------
After this run, the project's own equivalence job proved the final netlist (``build/layout/6_eco.v``) equal to the RTL in 11 s, with ``scan_en`` held at 0 and ``scan_out`` left out (``make eq-final``, now part of ``make own-checks``).
The verdicts of this job and of the bad copies below are in ``tools/logs/``.

The same job was then given two bad copies of that netlist, each in a run of its own:

.. list-table::
   :header-rows: 1

   * - Bad copy
     - Outcome
   * - The first ``AND2x2`` turned into ``OR2x2``
     - still searching after 30 minutes, stopped by hand, so no verdict
   * - The inverter that drives ``depth_data[1]`` turned into a buffer
     - exit 2 after 38 minutes, undecided: the search for a relation between the registers used up its budget at 2,291 s

Only exit code 0 passes, so the job failed on the second bad copy, but it failed by running out of budget, not by showing a difference.
A wrong netlist therefore costs up to an hour before the job fails, and its diagnosis named cells that drive ``depth_valid``, not the changed inverter.
