Stacked macros apart, port registers balanced: routing congested
=================================================================

:Commit: the commit that adds this record, run with ``PLACE_READ_REGION=0``
  (the read band was added after this run)
:Stage reached: detailed route, which ended with markers; the final stage
  stopped in extraction on the shorts
:Database: ``build/layout`` (``make gds``), not kept

What changed against "First routed layout"
------------------------------------------
The stack gap between stacked macros, the M2 notch obstruction off the edge,
the port-register step in the clock tree stage, and slew and capacitance
margins in repair.

Figures
-------
=========================================  ===================
Placement                                  WNS +49 ps
Clock tree                                 WNS +36 ps, hold +8 ps, 3,855 hold buffers
Port registers after the tree step         all 50 groups within 11 ps of the mean at SS and FF (placement estimate)
SRAM clock pins after the tree step        all 17 within 15 ps of their registers
Global route, first pass                   2,683 gcell edges over the adjusted capacity (361 before)
Global route, after repair                 3,658 edges over by 6,016 tracks; WNS -131 ps, TNS -278 ns
Detailed route                             129 violations at the end, 144 markers after mending
Final                                      126 markers, 67 of them shorts; extraction refused (RCX-0577)
=========================================  ===================

The markers, by place (``reports/5_drc.rpt``)::

    (225-250, 0-25) M6 35    (200-225, 0-25) M6 28    (200-225, 0-25) M2 26
    (200-225, 0-25) M3 17    (200-225, 0-25) M5 11    (200-225, 0-25) M4 6

The congestion report put 1,300 of its 1,444 entries in the same corner:
the bottom of the middle layer 2 channel.

Diagnosis
---------
The nets there are the layer 2 read mux (AO221 cells taking two banks'
``rd_out`` each) and the read register ``layer2_rows.rd_data``. The SRAMs'
``rd_out`` pins lie in the lower part of each pin edge, and the placer put
220 of the group's registers in the lower 30 um of the middle channel (129 in
the first routed layout). The ``rd_out`` wires of the two outer channels then
cross the macros horizontally beside their pins, where only M6 is free over a
macro, and M6 there carries straps as well. The other changes of this run
do not touch that corner; the first layout had the same hot spot at a tenth
of the size (138 entries).

Tried at global route, from the same floorplan (``build/lead``, 4 threads)
-------------------------------------------------------------------------
================================  ==========================  ===========  ==========
Placement                         Edges over after repair      WNS (ps)     Hold (ps)
================================  ==========================  ===========  ==========
as in this run                    3,658                        -131         +3
routability-driven placement      3,658 (identical result)     -131         +3
read register in a band above     216                          +31          +9
the layer 2 row
================================  ==========================  ===========  ==========

The placer's routability mode changed nothing here. With the 256 registers
of ``layer2_rows.rd_data`` held in a 16.2 um band above the layer 2 row, the
read mux follows them out of the channels, and the ``rd_out`` wires rise in
the channels and cross above the macros on every layer.

Fix, for the next run
---------------------
The placement stage puts ``layer2_rows.rd_data*`` in an inclusive region: a
band 16.2 um tall, 2 um above the layer 2 row, across the row's width.
