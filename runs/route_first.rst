First routed layout
===================

:Commit: 402c3c0
:Stage reached: final database; the GDS stage was not reached, because the
  final stage stops on router markers
:Database: ``build/layout`` of that commit (``make gds``)

Figures
-------
From the stage reports (SS unless marked):

=========================================  ===================
Placement, after sizing                    WNS +49 ps, hold (FF) -5 ps
Clock tree, after repair                   WNS +37 ps, hold +8 ps, 3,079 hold buffers
Global route, after repair                 WNS +43 ps, hold +9 ps; 142 gcell edges over the adjusted capacity, all with free tracks
Final, extracted                           WNS +88 ps, hold +10 ps, TNS 0
Design area                                44,022 um2 (46% of the L, cells only)
Router markers                             10
Antenna violations                         0
Max slew                                   10 pins over the 320 ps limit, worst 374 ps at ``_49518_/C``
=========================================  ===================

The clock skew check (``checks/clock_skew.tcl``) on the same netlist routed
one hour earlier (``build/route2``, same flow but a hold margin of 10 ps)::

    slow corner, extracted wires, limit 30 ps at port registers
    core_clk        5884      422.8      395.7      480.2      84.5       249      +57.5  stream_in.low_bins[16]$_DFF_P_/CLK
    clock skew: FAIL
    fast corner, extracted wires, limit 30 ps at port registers
    core_clk        5884      233.0      219.3      256.7      37.5       249      +21.2  stream_in.beat_dropped$_SDFF_PP0_/CLK
    clock skew: PASS

The router markers (``reports/5_drc.rpt``)::

    Lef58EolKeepOut  net:VSS  (230.670, 165.780) - (230.688, 165.780) on M2   (twice)
    Lef58EolKeepOut  net:VSS  (230.670, 276.480) - (230.688, 276.480) on M2   (twice)
    Metal Spacing    layer1_rows.banks[1], [2], [4], [5] at y = 108.48 and 192.48 on M4
    Metal Spacing    model_store.bank_b and VDD/VSS at y = 234.48 on M4

Diagnosis
---------
- The M2 rails end at the notch's inner edge, where the L outline's own
  obstruction starts flush; at the two corners of the notch the rail's
  end-of-line keep-out reaches into it.
- The kit's SRAM abstract has an M4 supply strap 48 nm from its top edge and
  another, with ``rd_out[0]``, within 48 to 96 nm of its bottom edge. Flush
  stacks (layer 1 columns, the model pair) put these 48 nm from the next
  macro's strap or obstruction, under the wide-metal spacing of M4.
- The port registers that were late all belong to one clock gate,
  ``stream_in.low_gate``: its 64 registers arrived 55 to 58 ps after the
  mean at SS, uniformly, because the tree builder hung the gate deep in the
  tree. Five ungated port registers at the bottom edge were 53 to 56 ps
  late as well, and ``argmax_head.buffer_gate`` 26 ps.
- Repair on global routes left extracted slews up to 54 ps over the limit.

Fixes, for the next run
-----------------------
- M2, like the pin layer, gets the notch obstruction two pitches off the edge.
- Stacked macros stand one macro grid step (2.16 um) apart. That is under
  twice the 2 um halo, so no row stands between them and the rule of the
  floorplan (no row beside a macro shorter than 14 um) still holds; the
  floorplan check accepts exactly that gap.
- After the tree, each clock gate whose port registers lie more than 10 ps
  off the mean, and each such ungated port register, is fed again from the
  nearby tree net that brings them nearest the mean at both corners.
- Repair on the tree and on global routes keeps a slew margin of 20 ps and a
  capacitance margin of 10%.
