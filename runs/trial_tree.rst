Trial clock tree: SRAMs on the tree builder's macro tree
=========================================================

:Commit: 42be910 (flow), netlist of 312846a
:Stage reached: clock tree and global route; stopped there
:Database: ``build/lead/trial`` (not kept)

What was run
------------
The first clock tree on the placed trial layout, with the tree builder left
to its defaults, then hold and setup repair at SS and FF, and a global route.

What the reports said
---------------------
From the tree step's log::

    [INFO RSZ-0046] Found 2464 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -158.322 | -87454.820 | layer2_rows.rd_data\[236\]$_DFF_P_/D
        final |      14 |    7564 |            0 |    +1.5% | -135.272 | -19129.733 | stream_in.low_bins\[63\]$_DFF_P_/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Hold repair stopped at its buffer limit (7,564 buffers) with 135 ps of hold
still missing, and 5,487 more hold buffers went in at global route.

Diagnosis
---------
The tree builder put the 17 SRAM clock pins on a macro tree of their own,
which arrived well ahead of the registers that read the SRAMs' outputs. Every
``rd_out`` path then had a hold miss equal to that lead, on top of the
SRAMs' own 50 ps hold on their inputs.

Fix
---
The clock tree stage takes the SRAM clock pins off their net before the tree
is built, and hangs each one afterwards on a register tree net through its
own buffer, chosen so that the SRAM's clock arrives at the mean of the
registers that write and read it (commit 402c3c0). The next run needed 3,079
hold buffers in the tree step and met hold there (run record "First routed layout").
