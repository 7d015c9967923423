Songlark-HDN integration notes
==============================

Songlark-HDN is delivered as a hard block with its GDS, final netlist, LEF abstract, Liberty timing model, SPEF and SDC, all built by ``make`` from this repository.
The ports and their behaviour are in *Songlark-HDN interface*.

Placement in the chip
---------------------

The block is an L.
Its upper-right notch, 115.344 x 110.70 um, is left for the sensor readout block, and this block puts no cell, wire, via or strap there.
The histogram pins stand on the notch's inner vertical edge, from the inner corner upward, in the readout block's order (``hist_ready``, ``hist_valid``, ``hist_sof``, then ``hist_data[0]`` to ``[63]``), so that the readout block can abut them.
The depth pins, ``core_clk`` and ``core_rst_n`` are on the bottom edge, and the ring and scan pins on the left edge.
All signal pins are on M4 or M5.
The block routes signals on M1 to M7, and its M9 straps are the ``VDD`` and ``VSS`` pins, so the chip's grid joins it on M9.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Requirement
   * - ``core_clk``
     - 800 MHz, from the bottom edge; 38 ps setup and 8 ps hold uncertainty are budgeted inside
   * - ``ring_clk``
     - 100 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``, ``ring_rst_n``
     - Active low, asynchronous at the port, at least four cycles of their clock, with the clock running

Both resets pass through two-flop synchronizers inside the block.
After scan shift both resets must be applied.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay
     - Output delay
     - Driver and load
   * - ``hist_*``
     - 500 ps
     - 500 ps
     - BUFx2_ASAP7_75t_R, 5 fF
   * - ``depth_*``
     - 625 ps
     - 625 ps
     - BUFx2_ASAP7_75t_R, 5 fF
   * - ``ring_*``
     - 4.5 ns
     - 4.5 ns
     - BUFx2_ASAP7_75t_R, 10 fF
   * - other ports
     - 500 ps
     - 500 ps
     - BUFx2_ASAP7_75t_R, 10 fF

Delays count from the mean clock arrival at the block's registers.
In scan shift every port has 4.5 ns each way against its 10 ns clock.

Register ring
-------------

The block is one node of the chip's daisy-chained register ring, with node id ``RING_NODE_ID`` (8'h31 unless the chip sets the parameter).
It forwards every byte two ring cycles later.

Scan
----

The block has 16 scan chains: ``scan_in[0]`` to ``scan_out[0]`` holds the ring-domain registers, the other 15 the core's, balanced within one flop.
The kit's scan flop has only an inverted output, so each chain inverts between stages.
``scan_en`` must be low in functional operation.

Power
-----

Static IR drop inside the block is held to 3% of the supply per rail, with each 256x256 SRAM counted at 3 mW, each 256x128 at 2 mW and each 256x32 at 1 mW while active.
The chip's own grid drop adds to this, so the chip-level budget must leave room for the block's share.

Hand-off views
--------------

``make views`` writes them into ``build/views`` from the layout after the ECO round.

.. list-table::
   :header-rows: 1

   * - File
     - What it is
   * - ``songlark_hdn.gds``
     - The merged GDS, kit cells and SRAM views included, no SLVT cell
   * - ``songlark_hdn.lef``
     - The abstract: pins as drawn, each occupied layer one obstruction over the L; the notch carries no obstruction, so that the readout block can stand in it
   * - ``songlark_hdn_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - Timing views of the routed block, one corner each, each written in a session of its own, so that the fast view keeps the fast corner's clock-to-output
   * - ``songlark_hdn.sdc``
     - The functional constraints as the timing views read them, with the helper procedures resolved; ``func.sdc`` and ``shift.sdc`` are the sources, which call the sign-off command's SDC helpers
   * - ``6_eco.v``, ``6_eco.spef``
     - The final netlist (without fill, decap and taps) and its parasitics

The timing views are written without a driving cell on the inputs, since one on the clock port would count into every arc.
The tool that writes them leaves out path exceptions that name ``-through`` or ``-to`` points, so the views carry no bound on the clock crossings and may be tighter than the block's own constraints; the chip must treat the crossings as the block's own constraints do.
The SRAMs have typical timing views only, so their arcs in the slow and fast views come from the typical view with the 10% derate of the block's constraints.
