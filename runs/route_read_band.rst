Read band: routed clean, first GDS
==================================

:Commit: 54cc766 (the layout was made at aa0317a; the later commit only
  rewrote how the read band is drawn, and the placed DEF is the same)
:Stage reached: final database, GDS, the project's own checks and the full
  sign-off run
:Database: ``build/layout`` (``make gds``, 8 threads)

Figures
-------
From the stage reports (SS unless marked):

=========================================  ===================
Placement, after sizing                    WNS +59 ps; hold (FF) -5 ps before the tree
Clock tree, after repair                   WNS +15 ps, hold +6 ps; 43,954 um2
Port registers after the tree step         50 groups, all within 11 ps of the mean (placement estimate)
Global route, after repair                 WNS +31 ps, hold +9 ps; 216 gcell edges over the adjusted capacity, all with free tracks
Hold buffers, tree and global route        7,978
Detailed route                             0 violations
Final, extracted by the flow               WNS +35 ps, hold +3 ps, TNS 0; no slew, capacitance or fanout violation
Router markers, antenna violations         0, 0
Cells in the final netlist                 38,684 (87.4% RVT, 0 SLVT), physical-only cells aside
Design area                                44,193 um2 (46% of the L)
=========================================  ===================

Own checks on this layout (``make own-checks``)::

    slow corner, extracted wires, limit 30 ps at port registers
    core_clk        5884      405.0      381.1      469.5      88.4       249      -16.9  layer2_rows.rd_data[198]$_DFF_P_/CLK
    ring_clk         187      326.9      315.5      332.1      16.6       113       -7.7  ring_node.delay_data[2]$_DFF_P_/CLK
    clock skew: PASS
    fast corner, extracted wires, limit 30 ps at port registers
    core_clk        5884      231.6      215.6      257.1      41.5       249      -11.1  argmax_head.count[1]$_DFF_P_/CLK
    ring_clk         187      190.6      186.5      199.3      12.8       113       +8.7  ring_reset.first_stage$_DFF_P_/CLK
    clock skew: PASS
    scan shift: PASS            (16 chains at 100 MHz on the final netlist, 0 wrong bits)
    PASS no SLVT cell, RVT share met   (synthesized, placed and final netlists, and the GDS)
    RESET XCHECK PASS           (RTL, and the final netlist with +netlist)
    bad inputs: 0 missed        (each own check fails on its bad copy)

The columns of the skew lines are: clock, registers, mean, first, last,
skew, registers at ports, worst gap at a port register and that register
(times in ps, insertion delay from the clock port).

Sign-off of this layout
-----------------------
``signoff run signoff/songlark_hdn.toml --record`` on the final DEF: 27
checks passed, ``electrical`` failed::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 4 ports meet logic with no buffer or pad between: core_rst_n, depth_ready, hist_valid, ring_rst_n

Setup slack +47 ps and hold slack +2.6 ps in sign-off's own timing.

ECO round (``flow/eco.tcl``, on the routed database)
----------------------------------------------------
Diagnosis: repair buffered most input ports, but four of them still reached
logic directly. The ECO stage puts a BUFx2 beside the pin of every
non-clock input whose net reaches anything but a single buffer (eight ports:
the four above, ``hist_sof``, ``scan_en``, ``scan_in[12]`` and
``scan_in[15]``), then repairs setup and hold on the flow's extraction
(1,394 hold buffers, 189 cells resized), places only new and resized cells,
and routes the touched nets again: 0 router markers, 0 antenna violations.
Flow timing after the round: WNS +34 ps, hold +13 ps, TNS 0. The final
netlist has 40,086 cells (87.9% RVT, 0 SLVT).

The full sign-off on the ECO layout: **SIGNOFF PASS**, 28 checks passed,
setup slack +46 ps, hold slack +12 ps, power 91.7 mW at the workload
(``runs/signoff_excerpt.txt``). The own checks on the ECO layout all passed
with the figures above (skew at port registers -16.9 ps at SS, -11.1 ps at FF).
