Songlark-HDN integration notes
==============================

Songlark-HDN is delivered as a hard block, built by ``make views`` from the layout that sign-off passed.
Release 1.1 is the release 1.0 layout with the low-confidence flag added by a functional ECO, and section *Release 1.1* below says what that changes for the chip.
The ports and their behaviour are in *Songlark-HDN interface*.
Figures below come from the clean rebuild of release 1.1 (commit f43a45f, run "Release 1.1 ECO" in ``runs/``), and are equal to those of release 1.0 where both are given; section *Release 1.2: the 900 MHz grade* gives what differs for the 900 MHz grade (commit 735c263, run "Release 1.2, 900 MHz grade").

Placement in the chip
---------------------

The block is an L: a box of 346.032 x 276.48 um less its upper-right notch of 115.344 x 110.70 um, which starts at (230.688, 165.78) from the block's origin.
The notch is kept for the sensor readout block, and this block puts no cell, wire, via or strap there.
The abstract has no obstruction in the notch, so the readout block can stand in it and abut the histogram pins.

.. list-table:: Pin edges
   :header-rows: 1

   * - Pins
     - Edge
     - Order
   * - ``hist_ready``, ``hist_valid``, ``hist_sof``, ``hist_data[63:0]``
     - Inner vertical edge of the notch, M4
     - From the inner corner upward: ``hist_ready``, ``hist_valid``, ``hist_sof``, then ``hist_data[0]`` to ``[63]``, in the readout block's order
   * - ``core_clk``, ``core_rst_n``, ``depth_*``
     - Bottom edge
     - As in the LEF
   * - ``ring_*`` (``ring_clk`` and ``ring_rst_n`` included), ``scan_*``
     - Left edge, below the layer 1 macros
     - As in the LEF
   * - ``VDD``, ``VSS``
     - 16 M9 straps each, across the L
     - As in the LEF

Signals route on M1 to M7 inside the block, and M8 and M9 carry only its grid.
The chip's grid joins the block on M9, over the straps that the LEF names as ``VDD`` and ``VSS`` pins.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Function mode
     - Shift mode
     - Insertion delay, mean over the registers
   * - ``core_clk``
     - 800 MHz
     - 100 MHz
     - 402 ps at SS, 231 ps at FF
   * - ``ring_clk``
     - 100 MHz
     - 100 MHz
     - 330 ps at SS, 194 ps at FF

The two clocks are asynchronous to each other, and the block synchronizes every signal between them.
The block budgets 38 ps of setup and 8 ps of hold uncertainty for ``core_clk`` inside.
The timing models carry the insertion delay in their arcs, so the chip's tree needs no latency figure of its own when it times against them.
Each SRAM clock pin is clocked 50 ps ahead of its registers at FF, inside the block, and this is invisible at the ports.

Resets
------

Each reset is asynchronous at its port, must last at least four cycles of its own clock with the clock running, and acts two to three cycles later through a two-flop synchronizer.
Either reset can be applied alone.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it does alone
     - Ports that refuse transfers, and until when
   * - ``core_rst_n``
     - Drops the open frame, results not yet taken and the loaded model, and marks every shadow word, W and H as not written. The ring keeps running.
     - ``hist_ready`` and ``depth_valid`` are low from the second ``core_clk`` edge after ``core_rst_n`` falls. ``hist_ready`` stays low until all 182 shadow words have been written again over the ring and a COMMIT has been swapped in. Ring requests during the reset are answered as refused.
   * - ``ring_rst_n``
     - Resets the ring node's registers (``ERROR``, ``RESULT``). The core finishes its frame with the model it holds and keeps its shadow words.
     - ``ring_out_valid`` is low from the second ``ring_clk`` edge after ``ring_rst_n`` falls until the reset has ended. The node parses the first packet that starts after it has seen ``ring_in_valid`` low out of reset, and forwards bytes from the cycle it leaves reset.

After any time with ``scan_en`` high, both resets must be applied before functional use.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay, function mode
     - Output delay, function mode
     - Shift mode
     - Driver and load
   * - ``hist_*``
     - 500 ps
     - 500 ps
     - 4.5 ns each way
     - BUFx2_ASAP7_75t_R, 5 fF
   * - ``depth_*``
     - 625 ps
     - 625 ps
     - 4.5 ns each way
     - BUFx2_ASAP7_75t_R, 5 fF
   * - ``ring_*``
     - 4.5 ns
     - 4.5 ns
     - 4.5 ns each way
     - BUFx2_ASAP7_75t_R, 10 fF
   * - ``scan_*``, other inputs
     - 500 ps
     - 500 ps
     - 4.5 ns each way
     - BUFx2_ASAP7_75t_R, 10 fF

Delays count from the mean clock arrival at the block's registers.
A register on a port path may stand 30 ps from that mean at each corner. In the delivered base revisions of release 1.8 the farthest stands 14.9 ps from it at SS and 8.7 ps at FF (800 MHz) and 13.9 and 7.3 ps (900 MHz), by ``checks/clock_skew.tcl`` on the open extractor's parasitics.
Paths from inputs keep at least 35 ps of hold slack in the flow's own timing, because sign-off, which refers each input delay to a register of its own choosing at each corner, saw up to 32 ps less on such paths.

Crossings the top must constrain
--------------------------------

The timing models cannot carry exceptions with ``-through`` or ``-to`` points, so they hold no bound on the block's crossings and its reset inputs.
A chip that times the block flat, from its netlist and SPEF, must add these lines, with ``hdn`` set to the block's instance path (times in ps):

.. code-block:: tcl

   set hdn u_songlark_hdn
   set_max_delay 1250 -ignore_clock_latency -through [get_pins $hdn/core_rst_n] -to [get_pins $hdn/core_reset.first_stage*/D]
   set_false_path -hold -through [get_pins $hdn/core_rst_n] -to [get_pins $hdn/core_reset.first_stage*/D]
   set_max_delay 1250 -ignore_clock_latency -through [get_pins $hdn/ring_rst_n] -to [get_pins $hdn/ring_reset.first_stage*/D]
   set_false_path -hold -through [get_pins $hdn/ring_rst_n] -to [get_pins $hdn/ring_reset.first_stage*/D]
   set_max_delay 1250 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_pins $hdn/model_store.request_sync.first_stage*/D]
   set_false_path -hold -from [get_clocks ring_clk] -to [get_pins $hdn/model_store.request_sync.first_stage*/D]
   set_max_delay 1250 -ignore_clock_latency \
     -from [get_cells "$hdn/ring_node.req_kind* $hdn/ring_node.req_addr* $hdn/ring_node.req_data*"] \
     -to [get_cells "$hdn/model_store.request_kind* $hdn/model_store.request_address* $hdn/model_store.request_data*"]
   set_false_path -hold \
     -from [get_cells "$hdn/ring_node.req_kind* $hdn/ring_node.req_addr* $hdn/ring_node.req_data*"] \
     -to [get_cells "$hdn/model_store.request_kind* $hdn/model_store.request_address* $hdn/model_store.request_data*"]
   set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins $hdn/ring_node.core_levels.first_stage*/D]
   set_false_path -hold -from [get_clocks core_clk] -to [get_pins $hdn/ring_node.core_levels.first_stage*/D]
   set_max_delay 1250 -ignore_clock_latency -from [get_cells "$hdn/model_store.ack_status* $hdn/model_store.ack_data*"] -to [get_clocks ring_clk]
   set_false_path -hold -from [get_cells "$hdn/model_store.ack_status* $hdn/model_store.ack_data*"] -to [get_clocks ring_clk]

A chip that times against the Liberty models instead sees the reset inputs with a setup and hold check, which these lines would waive, and sees no path across the crossings.

Power
-----

``VDD`` and ``VSS`` are the M9 straps of the block's grid, 16 each.
The block's worst static drop at the workload's power, with each 256x256 SRAM counted at 3 mW, each 256x128 at 2 mW and each 256x32 at 1 mW while active, fed at the M9 pins:

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop
     - Share of the supply
     - Where
   * - ``VDD``
     - 5.86 mV
     - 0.84%
     - ``model_store.bank_a.ram``, at (116.3, 255.6)
   * - ``VSS``
     - 6.02 mV
     - 0.86%
     - ``model_store.bank_a.ram``, at (116.3, 255.3)

The limit of 3% per rail covers the block and the chip's grid together, since their drops add, so 2.14% of the supply (15.0 mV of 700) is left for the chip's grid up to the block's M9 pins.
The block's power at the workload is 91.2 mW, of which the SRAMs draw 82.9 mW.

Scan
----

The block has 16 scan chains: ``scan_in[0]`` to ``scan_out[0]`` holds the ring-domain flops, and the other 15 hold the core's flops.
In the base revisions of releases 1.6 to 1.8 the ring chain holds 189 flops, the ring island's two spare flops among them, and each core chain 403 or 404, the 144 core spare flops among them; release 1.0 has 187, and 392 or 393.
``songlark_hdn_scan.rst`` and ``songlark_hdn_scan.json`` in the views give each chain's ports, clock, length and inversion, written by ``checks/scan_chains.py`` from the final netlist.
In shift mode ``scan_en`` is high and both clocks run at 100 MHz.
Every scan flop then takes its scan input, every clock gate is open because its test enable is ``scan_en``, and the SRAMs stay idle because their wrappers hold ``ce_in`` and ``we_in`` low.
The shift SDC leaves ``scan_en`` free, so its paths into every scan enable, clock gate test enable and SRAM enable mask are timed against the 4.5 ns budget, and the functional paths are timed at 10 ns in that mode too.

.. list-table:: ``scan_en`` against each clock edge at the ports, release 1.8 (``make lpGRADE-scan-enable-timing``, ab683eb)
   :header-rows: 1

   * - Base revision, corner
     - Setup before the ``core_clk`` edge
     - Hold after the ``core_clk`` edge
     - Setup before the ``ring_clk`` edge
     - Hold after the ``ring_clk`` edge
   * - 800 MHz, SS
     - 2,324.6 ps
     - 296.7 ps
     - 1,178.3 ps
     - 15.7 ps
   * - 800 MHz, FF
     - 1,112.1 ps
     - 173.2 ps
     - 581.7 ps
     - 19.7 ps
   * - 900 MHz, SS
     - 1,494.9 ps
     - 321.8 ps
     - 941.7 ps
     - -26.5 ps
   * - 900 MHz, FF
     - 743.4 ps
     - 184.0 ps
     - 488.7 ps
     - -2.6 ps

A tester that changes ``scan_en`` within the 4.5 ns budget after the mean clock arrival at the registers meets every one of these at both corners, with at least 2,743 ps of setup and 62 ps of hold slack at SS.
The setup time is largest into the SRAM clock gates' test enables, and the hold time into the scan enables of the spare flops and of registers whose clocks arrive late.
The kit's scan flop has only an inverted output, so a chain marked as inverted returns the complement of the bits shifted in.
``scan_en`` must be low in functional operation.

SRAM timing
-----------

The kit gives the SRAMs one typical Liberty view and no layout.
The block's constraints derate the SRAM arcs by 10% in place of slow and fast views, and the SS and FF timing models carry the typical SRAM arcs with that derate.
A chip with real memories must replace the macros and time the block again.

Kit set-up
----------

``flow/setup_kit.sh`` builds the run-time view of the ASAP7 platform in ``build/kit``.
It runs as ``make kit`` and before synthesis, and ``FLOW_HOME`` and ``KIT_DIR`` can move the platform and the view.
The view holds the technology LEF, the RVT and LVT cell LEF, GDS and Liberty at SS, TT and FF, the SRAM LEF and Liberty, the RC set-up, the extraction rules and the KLayout technology for the GDS merge, all listed in ``build/kit/platform.tcl``.
Every SLVT and SRAM-flavour cell view that the flow would read is left out, the SLVT layers are cut from the technology LEF, and their layer properties from the KLayout file.
The view is rebuilt only when an input changes, the script included.
The script exits with an error when an input is missing or when any file of the view names an SLVT or SRAM-flavour cell or layer, also when the view is up to date.

Hand-off views
--------------

``make views`` writes them into ``build/views`` after ``make signoff``, and fails unless sign-off's report names the same DEF and GDS.
``MANIFEST.txt`` there lists each file with its size and checksum.

.. list-table::
   :header-rows: 1

   * - File
     - What it is
   * - ``songlark_hdn.gds``
     - The merged GDS, kit cells included, with no SLVT cell
   * - ``songlark_hdn.v``
     - The final netlist, as the equivalence job proved it, without fill, decap and taps
   * - ``songlark_hdn_pg.v``
     - The same netlist with ``VDD`` and ``VSS`` on every cell and macro, for LVS at the top
   * - ``songlark_hdn.lef``
     - The abstract: pins as drawn, obstructions clipped to the L, the M9 ``VDD`` and ``VSS`` pins; ``checks/lef_pins.py`` checks pin edges, the readout order and the free notch
   * - ``songlark_hdn_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - Timing models, each written in a session with only its own corner loaded, from an SDC without driving cells, so that the fast model keeps the fast clock to output
   * - ``songlark_hdn_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - Sign-off's extraction at each corner; the kit's extraction rules have one RC corner, so the three are equal
   * - ``songlark_hdn_func.sdc``, ``_shift.sdc``
     - Each mode's constraints with the sign-off helpers resolved, read back in a plain timer to the same statements
   * - ``songlark_hdn_scan.rst``, ``.json``
     - The scan chains, as above
   * - ``songlark_hdn_spares.csv``
     - The spare cells of a tape-out base, one row each, written by ``flow/spare_list.py`` from the final DEF and netlist; only in the views of the bases and their changes (section *Metal-only ECO on a tape-out base*)
   * - ``songlark_hdn_masks.txt``
     - The layers in which a changed base's GDS differs from its base's, written by ``flow/mask_diff.py``; only in the views of a changed base

Release 1.1
-----------

Release 1.1 keeps the ports, the pins and their order, the outline, the power grid and the placement of every release 1.0 cell, so the abstract (``songlark_hdn.lef``) of release 1.0 still fits, and its power pins and drop are unchanged.
The chip sees these changes:

.. list-table::
   :header-rows: 1

   * - Item
     - Change
   * - ``depth_data[26]``
     - A register output (``argmax_head.entry[0][26]``) in place of a constant 0, with the 625 ps output budget of the depth port; the timing models carry its clock-to-output arc
   * - Model image
     - Bits 31:24 of word 179 are a confidence threshold, and a release 1.0 image with non-zero bits there flags pixels (*Songlark-HDN interface*, section *Release 1.0*)
   * - Scan
     - 19 more flops, in the core chains, which now hold 393 or 394 flops, and a new inversion count on the chains that took them; the scan description of the views gives each chain
   * - Netlist, GDS, SPEF, timing models
     - New views from the ECO layout: 260 cells added and 79 removed, setup +21.4 ps and hold +7.4 ps at sign-off against +32.7 and +10.1 ps in release 1.0
   * - Power and drop
     - 91.2 mW at the workload and 5.86 mV (VDD) and 6.02 mV (VSS) of static drop, as in release 1.0

The views of release 1.0 stay buildable with ``make views-1.0`` after ``make signoff``.

Release 1.2: the 900 MHz grade
------------------------------

Release 1.2 adds a second grade of the release 1.1 function, hardened afresh for 900 MHz (1,111 ps at SS).
Its views come from ``make views-900`` into ``build/views_900``, with the same file names as above.
Its abstract equals release 1.0's in size, pins and pin order (``checks/lef_pins.py --same-as`` on the views), and neither grade draws anything in the notch, so the chip top takes either grade in the same place; only the abstract's obstructions over the core differ, since the cells stand elsewhere.
The chip sees these differences:

.. list-table::
   :header-rows: 1

   * - Item
     - 900 MHz grade, against release 1.1
   * - ``core_clk``
     - Up to 900 MHz in functional mode (the ring clock and scan shift stay at 100 MHz); insertion delay 394 ps at SS and 221 ps at FF, against 402 and 230 ps
   * - Port budgets
     - Unchanged in picoseconds: 500 ps on ``hist_``, 625 ps on ``depth_``, 4.5 ns on ``ring_``; inside the block the worst paths take 258 ps (``hist_`` in), 322 ps (``hist_ready``, from the register's clock pin), 184 ps (``depth_ready``) and 282 ps (depth outputs, from the clock pin) at SS with the derate, with at least 57 ps of slack each
   * - Crossings and reset inputs
     - Bounded by ``set_max_delay`` of one core period, 1.111 ns, in both modes; the lines that the top must add (section *Crossings the top must constrain*) take 1111 in place of 1250 for this grade
   * - Timing models
     - ``songlark_hdn_SS.lib``, ``_TT.lib`` and ``_FF.lib`` of the grade's layout, each written with its own corner alone, from the grade's constraints
   * - Power and drop
     - 96.6 mW at the workload (91.2 mW at 800 MHz), of which 87.4 mW are the SRAMs' stated powers; static drop 6.31 mV (0.90%) on VDD and 6.48 mV (0.93%) on VSS, both at ``model_store.bank_a.ram``, which leaves 2.07% of the supply for the chip's grid
   * - Frame rate
     - 71.9 frames/s at 240 x 160 (12,518,400 cycles a frame at 326 cycles per pixel), against 63.9 at 800 MHz; 50 frames/s uses 70% of it
   * - Scan
     - 16 chains as in release 1.1 (ring 187 flops, core 393 or 394), in a new order by place; the grade's scan description gives each chain
   * - Netlist, GDS, SPEF
     - A new layout: 31,423 cells, taps and fill aside, setup +50.8 ps and hold +10.1 ps at sign-off

Metal-only ECO on a tape-out base
---------------------------------

Release 1.3 hands over a tape-out base of each grade, ``songlark_hdn_800`` and ``songlark_hdn_900``, from ``make views-800`` and ``make views-900`` into ``build/views_800`` and ``build/views_900``.
Each is a fresh layout of the release 1.1 function with spare islands, in release 1.0's outline and pins, and its views have the file names above.
The specification's section *Release 1.3: tape-out bases* describes the islands.
A later fix can be made on a base by changing only connections and signal wires, as follows.

Spare cells
~~~~~~~~~~~

The fix takes its cells from the island nearest to the logic that it changes, and from the next islands if that one runs short.
``songlark_hdn_spares.csv`` lists every spare cell of the base:

.. list-table::
   :header-rows: 1

   * - Column
     - Content
   * - ``instance``
     - Instance name, ``spare_rRcC_KIND_N``
   * - ``master``
     - Kit cell
   * - ``vt``
     - RVT or LVT
   * - ``island``
     - Grid square of the island, ``rRcC``
   * - ``x_um``, ``y_um``
     - Cell origin as in the DEF
   * - ``clock_net``, ``clock_buffer``
     - For a flop, the clock leaf net on its clock pin and the cell that drives it
   * - ``clock_root``
     - For a flop, the clock port behind that leaf, ``core_clk`` or ``ring_clk``
   * - ``chain``, ``chain_position``
     - For a flop, its scan chain (the index of ``scan_in``) and its place on it, 1 being the first flop after ``scan_in``
   * - ``used``, ``function``
     - Only in a changed base's list: whether its edit list uses the cell, and what the cell does there (the heading of its group, and the register that a flop holds)

Wiring a change
~~~~~~~~~~~~~~~

Every input of a spare gate is on its island's tie net, ``spare_rRcC_tie``, and every output is open.
A spare is put to use by cutting the inputs that it needs from the tie net and connecting them to the logic, then connecting its output to its loads.
Inputs that the function leaves unused stay on the tie net, and the island's TIEHI gives a constant 1.
A gate with a spare input on the tie can stand for a smaller one: an AO21 with B tied low, or an OA21 with A2 tied low, is a two-input AND.
A new net that runs more than about 50 um needs a driver stronger than a spare flop's QN or an X1 gate: release 1.4 puts each island's LVT BUFx4f on such nets, since a flop's QN over 160 um reached 0.66 ns of slew at SS against the 0.32 ns limit.
An existing net that gains a long branch loads its driver, which a metal-only change cannot resize, so new logic goes beside the base net that it taps.

The change is written as an edit list, one file for each base, of the connections to make:

.. code-block:: text

   # code select, bit 23 of word 179: loaded with the word, held otherwise
   map                spare_r5c4_flop_0 model_store.param_words[567]
   spare_r5c4_aoi22_0 A1   net2508
   spare_r5c4_aoi22_0 Y    code_select_next
   spare_r5c4_flop_0  D    code_select_next

Each row ``INSTANCE PIN NET`` takes the pin off its net (a spare's tie, or a base cell's old input net) and connects it to NET, which is a net of the base or a new net.
A row ``map SPARE REGISTER`` names the RTL register that a spare flop holds, for the equivalence proofs.
A line that starts with ``#`` heads a group and says what its spares do, and the spare list of the views repeats it.
The edit list of release 1.4 is in ``eco/``, and ``flow/metal_edits.py`` shows how its points were found in each base's netlist.

Only the changed nets are rerouted, and every other net keeps its wiring exactly, the clock nets included.
The router moves neighbouring wires in an ordinary incremental route, so ``flow/metal_route.tcl`` holds every other net as special wires in a scratch session from the DEF, routes the changed nets alone on M2 to M5, and ``flow/metal_splice.py`` copies their wiring back into the edited DEF.
A net that a pin leaves is routed again as a whole, so its old wiring on M6 or M7 in the base, if any, is lost and those layers change.
Release 1.4 chose, where the netlist held several nets of the same value, the one that the base wires on M5 and below, but the OR2 inputs that it rewired left nets with M6 and M7 wiring on both bases, so its masks run up to M7 (run record "Release 1.4, metal-only ECO").

A spare flop keeps its place in the scan chain.
Its SI and SE connections and the chain load on QN stay, only D moves from the tie net to the new logic, and the new functional loads are added to QN.
Its clock pin stays on its island's own clock repeaters. In the base revisions of release 1.8 every spare flop's clock stands within 33 ps of the ``core_clk`` registers' mean at SS and 23 ps at FF (the ring island's within 7 ps of the ``ring_clk`` registers' mean), by ``checks/clock_skew.tcl`` on the open extractor's parasitics, so a spare flop taken into the logic times as a register of the tree.
The chains thus keep their members and order, and the scan description of the views stays valid.
The flop has only the inverted output and no reset.
The flops of every island are on ``core_clk`` and the core chains, except those of the ring island, whose flops are on a ``ring_clk`` leaf and in the ring chain (``clock_root`` in the list).
A fix in the ring domain that needs a register takes it from the ring island.

What must not change
~~~~~~~~~~~~~~~~~~~~

No cell may be added, removed, moved, resized or swapped, and this includes a swap of Vt.
The fill stays as it is, and so do the ports, the pins and their order, and the outline.
The change therefore cannot add a hold cell or resize a driver, and it must fit within the margins that each base keeps at sign-off, at least +30 ps of setup at SS and +15 ps of hold at FF in every mode.

Sign-off of the change
~~~~~~~~~~~~~~~~~~~~~~

The changed layout is signed off with a copy of the base's configuration whose ``[frozen]`` section starts from the base's signed-off DEF and keeps the base layers, the clock tree, the ports, pins, pin order and outline, and the metal and via layers that the change leaves as they were:

.. code-block:: toml

   [frozen]
   start = "build/g800/layout/6_eco.def"
   keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
   layers = ["V7", "M8", "V8", "M9", "V9", "Pad"]
   reason = "metal-only ECO on the 800 MHz base"

Goals bound ``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized`` at 0, and ``nets_rerouted`` at the count of nets that the edit list touches.
For the 900 MHz base the start is ``build/g900/layout/6_eco.def``.
The start must be the DEF of the base as released.
Release 1.4's configurations are ``signoff/songlark_hdn_800_metal.toml`` and ``signoff/songlark_hdn_900_metal.toml``.
A comparison of the base's GDS with the changed one by layer (``flow/mask_diff.py``) gives the masks that the change needs, and the views of a changed base carry it as ``songlark_hdn_masks.txt``.

Release 1.5: base revisions with gated macro clocks
---------------------------------------------------

Release 1.5 hands over a base revision of each grade, ``songlark_hdn_800_lp`` and ``songlark_hdn_900_lp``, from ``make views-800-lp`` and ``make views-900-lp`` into ``build/views_800_lp`` and ``build/views_900_lp``.
Each is a fresh layout of the release 1.4 function in release 1.0's outline, notch, pins and pin order, with the 73 spare islands of release 1.3, so its abstract equals release 1.0's and the chip takes it in place of a release 1.3 or 1.4 base.
Its views have the file names above, with the spare list.

Inside the block every SRAM macro's clock now runs only in a cycle that reads or writes that macro, through a clock gate beside the macro's clock pin.
Nothing changes at the ports: the same clocks, resets, budgets and crossings, and the same throughput and latency as release 1.4.
Release 1.6 lays out both base revisions again with the port fixes of section *Resets*, release 1.7 again from the clock tree stage on with a better balanced tree, and release 1.8 again from that stage with the spare flops' clocks brought to the registers' mean, all under the same names, views and abstract.
In shift mode every macro gate is open, as every register gate is, and the macros stay idle because their enables are held low, so scan shift and its timing are unchanged.
The chip's tree needs nothing new, since the gates hang on the block's own tree and the timing models carry the insertion as before.

The macros' clock pins were most of the block's power, because the kit's macro models charge their clock pin energy on every edge whether the macro is enabled or not.

.. list-table:: Power at the locked workload, TT (sign-off ``power``; release 1.5 at cb8e7ba, release 1.6 at f926c00, release 1.7 at df82d2c, release 1.8 at ab683eb)
   :header-rows: 1

   * - Base
     - Release 1.3
     - Release 1.5
     - Release 1.6
     - Release 1.7
     - Release 1.8
   * - 800 MHz
     - 91.5 mW, of which macro clock pins 36.6 mW
     - 59.1 mW, of which macro clock pins 4.0 mW
     - 58.9 mW
     - 58.9 mW
     - 59.2 mW
   * - 900 MHz
     - 97.3 mW, of which macro clock pins 41.1 mW
     - 60.5 mW, of which macro clock pins 4.4 mW
     - 60.5 mW
     - 60.6 mW
     - 61.0 mW

The 44 mW of stated macro power that the limits add to every instance stays in the figures of every release.

Open items
----------

The items that remain open are listed in the README, section Open items.
