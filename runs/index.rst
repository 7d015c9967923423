Runs
====

Each run that decided something has a record beside this file.
Figures are from the run's own reports, at SS unless marked.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - Trial clock tree (trial_tree.rst)
     - 42be910
     - clock tree, global route
     - -265 (reset input)
     - -
     - -135
     - -
     - 5
     - -
   * - First routed layout (route_first.rst)
     - 402c3c0
     - final; no GDS
     - +88
     - 0
     - +10
     - 142 edges, free tracks
     - 10
     - 44,022
   * - Routing congested (route_congested.rst)
     - aa0317a, read band off
     - final; extraction refused
     - -131 at global route
     - -278 at global route
     - +3
     - 3,658 edges
     - 126
     - -
   * - Read band (route_read_band.rst)
     - aa0317a / 54cc766
     - final, GDS, full sign-off
     - +35 (sign-off +47)
     - 0
     - +3 (sign-off +2.6)
     - 216 edges, free tracks
     - 0
     - 44,193
   * - ECO round (route_read_band.rst)
     - 54cc766, ECO script as committed in 773baec
     - ECO, GDS, SIGNOFF PASS
     - +34 (sign-off +46)
     - 0
     - +13 (sign-off +12)
     - -
     - 0
     - -
   * - Clean rebuild (clean_rebuild.rst)
     - 773baec
     - ECO, GDS, SIGNOFF PASS
     - +34 (sign-off +46)
     - 0
     - +13 (sign-off +12)
     - 216 edges, free tracks
     - 0
     - 44,301 with taps and macros
   * - Hold repair trials (hold_repair.rst)
     - trials on the flow of 773baec to 1968cd5
     - ECO, sign-off slack, electrical and clocks
     - +28 to +69 (sign-off +33 to +58)
     - 0
     - +2.7 to +10.2 (sign-off -9.5 to +10.1)
     - -
     - 0
     - -
   * - Release 1.0 (release_1_0.rst)
     - 1968cd5, 4580151, 60ad012
     - ECO, GDS, SIGNOFF PASS, views
     - +27 (sign-off +33)
     - 0
     - +6 (sign-off +10)
     - -
     - 0
     - 43,632 with taps and macros
   * - Release 1.1 ECO (release_1_1_eco.rst)
     - 02390d0 (trials 1 and 2), f43a45f (trial 3 and the clean rebuild)
     - functional ECO on the release 1.0 database, GDS, SIGNOFF PASS of both configurations, views
     - -32 to +14 in the stage (sign-off +21 to +24)
     - 0
     - +5 to +6 in the stage (sign-off -6.3 to +7.4)
     - -
     - 0
     - 43,650 with taps and macros
   * - Release 1.2, 900 MHz grade (release_1_2_grade.rst)
     - 7ace329 (trial A), ae8545d (trial B), 889ae5c (trial C), 735c263 (the clean rebuild)
     - new layout at 1,111 ps to GDS, SIGNOFF PASS of the grade (trials B and C), views
     - +30.8 to +59.5 at the end of the ECO round (sign-off +38.2 to +64.9)
     - 0
     - +9.7 to +10.6 (sign-off +10.0 to +10.1)
     - 59 to 69 edges, free tracks
     - 0
     - 43,600 with taps and macros (trial C, design area of the final stage)
   * - Release 1.3, tape-out bases (release_1_3_bases.rst)
     - 9e7d0fa, 3745ed4 (trials 1 to 6b), d5087bd (trial 7, kept)
     - new layouts of both grades with spare islands to GDS, SIGNOFF PASS of both bases (trial 7), views
     - 800: +31.5, 900: +41.9 at the end of the ECO round (sign-off +51.4 and +37.1)
     - 0
     - 800: +19.6, 900: +19.2 (sign-off +19.7 and +20.0)
     - 800: 59, 900: 109 edges, free tracks
     - 0
     - 800: 5,140, 900: 5,222 (sign-off cell area)
   * - Release 1.4, metal-only ECO (release_1_4_metal.rst)
     - 568d27c, b74cb0a, a94ee2c, 518fd44 (release, clean rebuild)
     - the invalid-depth code wired from spare cells on both released bases to GDS, SIGNOFF PASS of both changes
     - 800: +50.9, 900: +36.5 (sign-off; bases +51.4 and +37.1)
     - 0
     - 800: +19.8, 900: +20.0 (sign-off)
     - no global route of the design: 47 nets routed alone, 0 markers
     - 0
     - 800: 5,140, 900: 5,222 (sign-off cell area, unchanged)
   * - Release 1.5, base revision with gated macro clocks (release_1_5_lp.rst)
     - 6ed3136 (copy), ab9d72d, 8e7e11d, efb9683, 7d2212d (trials 7, 10 and 11), b9c549b, 10647bd, cb8e7ba (trials 12 to 14), 00f1514 (one load-slew procedure, same layouts)
     - both base revisions to GDS, full sign-off at cb8e7ba: SIGNOFF PASS, 29 checks each; clean make signoff of all eight configurations at 00f1514: SIGNOFF PASS, records equal, layouts equal; views of both
     - 800: +53.1, 900: +48.4 (sign-off)
     - 0
     - 800: +18.3, 900: +19.2 (sign-off)
     - not recorded
     - 0
     - 800: 5,238, 900: 5,275 (sign-off cell area)
   * - Release 1.6, port fixes of the base revisions (release_1_6_fixes.rst)
     - 98f3082, e566ad3 (patches), 01264e2, 75e0285, f926c00 (flow, trials 1 to 6)
     - both base revisions laid out again from the mended copy to GDS in six trials, full sign-off at f926c00: SIGNOFF PASS, 29 checks each
     - 800: +53.3, 900: +56.4 (sign-off)
     - 0
     - 800: +19.1, 900: +16.5 (sign-off)
     - not recorded
     - 0
     - 800: 5,166, 900: 5,243 (sign-off cell area)
   * - Release 1.7, clock tree of the base revisions (release_1_7_tree.rst)
     - df82d2c (tree stage, trial 2)
     - the tree stage traced step by step, both base revisions laid out again from their placements in two trials, full sign-off at df82d2c: SIGNOFF PASS, 29 checks each
     - 800: +53.6, 900: +44.5 (sign-off)
     - 0
     - 800: +17.9, 900: +20.0 (sign-off)
     - not recorded
     - 0
     - 800: 5,156, 900: 5,237 (sign-off cell area)
   * - Release 1.8, spare flop clocks of the base revisions (release_1_8_spares.rst)
     - ab683eb (tree stage, trial 2)
     - the spare islands traced to their feeds, six trials of the tree stage to the extracted clock skew check, full sign-off at ab683eb: SIGNOFF PASS, 29 checks each
     - 800: +51.5, 900: +48.5 (sign-off)
     - 0
     - 800: +19.6, 900: +19.9 (sign-off)
     - not recorded
     - 0
     - 800: 5,162, 900: 5,246 (sign-off cell area)
   * - Stream error counter test (tests_stream_counters.rst)
     - 6aea13f (rebuild), 7482c27 (sign-off of release 1.0 and 800 MHz)
     - every stage to GDS from an empty build, full sign-off: SIGNOFF PASS, 30 checks (release 1.0) and 31 each; the rebuild's runs at 6aea13f failed lock on the edited testbench
     - 800: +51.5, 900: +48.5 (sign-off)
     - 0
     - 800: +19.6, 900: +19.9 (sign-off)
     - not recorded
     - 0
     - 800: 5,162, 900: 5,246 (sign-off cell area)
