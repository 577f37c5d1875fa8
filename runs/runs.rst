Runs
====

Each row is one run of the flow that decided something. Slack is in ps at SS with OCV; hold, overflow and DRC are given once the design is routed.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS core / fabric
     - TNS core / fabric
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - trial synthesis
     - afternoon integration, LANES 4 and 5
     - synthesis, hierarchical
     -
     -
     -
     -
     -
     - 27,497 um2 (LANES 4), 32,142 um2 (LANES 5)
     - trial_synthesis.rst
   * - one-hot tokenizer
     - e8b911e
     - synthesis stopped after 70 min in ABC
     -
     -
     -
     -
     -
     -
     - trial_synthesis.rst
   * - first full placement
     - 0ffac19
     - global placement, scan stitched
     - -636.9 / -73.0
     - -1,485,716 / -3,499
     - not timed
     - 0.10% of tiles in placement
     - not routed
     - 29,592 um2, 44%
     - placement_full_design.rst
   * - route attempt, earlier placement
     - afternoon integration
     - global route; detailed route stopped at 35 GB
     - -883 / -303 (global route estimate)
     -
     - -36.9 ps after repair
     - none
     - not routed
     -
     - route_attempt_early_placement.rst
   * - router memory probes
     - quarter of the route attempt's database
     - first router iteration, stopped early
     -
     -
     -
     -
     -
     -
     - detail_route_memory.rst
   * - placement after size changes
     - f87d02c
     - global placement, scan stitched
     - -526.8 / -60.9
     - -342,574 / -3,117
     - not timed
     - 0.19 in placement
     - not routed
     - 27,206 um2, 44%
     - rtl_size_and_paths.rst
   * - first full pass
     - f87d02c
     - GDS, sign-off run
     - -680.3 / -96.6 (extracted)
     - -484,653 / -8,343
     - -14.2 ps at SS, -5.8 ps at FF
     - none in global route
     - 79,109 router violations
     - 28,510 um2, 46.14%
     - first_full_pass.rst
   * - power grid estimate
     - f87d02c
     - grid rebuilt on the first pass's database after the tree, static drop only
     -
     -
     -
     -
     -
     -
     - power_grid_drop.rst
   * - second full pass
     - f87d02c
     - GDS, whole sign-off run (SIGNOFF FAIL, 21 checks passed)
     - -721.2 / -99.4 (extracted)
     - -484,076 / -8,210
     - met; +10.1 ps at SS, +0.9 ps at FF
     - none in global route
     - 20,024 router violations
     - 28,512 um2, 46.15%
     - second_full_pass.rst
   * - setup paths of the second pass
     - f87d02c
     - failing endpoints of the routed database grouped by register
     - -721.2 / -99.4 (extracted)
     -
     -
     -
     -
     -
     - setup_paths_second_pass.rst
   * - chain tables, first revision
     - branch off f87d02c
     - global placement, scan stitched
     - -314.8 / -5.0
     - -164,045 / -30
     - not timed
     - 0.20 in placement, 1.03% of tiles
     - not routed
     - 37,964 um2, 61%
     - tokenizer_tables_trial.rst
   * - chain tables, second revision
     - branch off f87d02c, taken into the design
     - global placement, scan stitched
     - -203.4 / -7.7
     - -105,964 / -21
     - not timed
     - not routed
     - not routed
     - 28,348 um2, 46%
     - tokenizer_tables_trial.rst
   * - chain tables through the clock tree
     - e7d1e54
     - clock trees; hold repair stopped after 10,980 buffers
     - -418.0 / -26.0 (tree propagated, placement parasitics)
     - -138,757 / -368
     - -52.0 ps left on scan inputs
     - not routed
     - not routed
     - +2.8% in hold repair
     - chain_tables_tree.rst
   * - setup repair after the tree, trial
     - e7d1e54
     - clock trees, setup repair stopped after 140 passes
     - -150.4 / not repaired (tree propagated, placement parasitics)
     - -114,426 / not repaired
     - not repaired
     - not routed
     - not routed
     - +0.0% (124 cells sized, 9 buffers)
     - handshake_retime.rst
   * - handshake and kept-window flag re-timed
     - fa63ab4
     - clock trees
     - -283.0 / +28.3 at placement; -492.1 after the tree
     - -173,746 / 0 at placement; -297,515 after the tree
     - not repaired
     - not routed
     - not routed
     - 28,257 um2, 46% placed
     - handshake_retime.rst
   * - ECO 1 and ECO 2 on the RTL
     - patches at dc64031 on fa63ab4
     - sign-off function checks from each patched copy, no synthesis
     -
     -
     -
     -
     -
     -
     - eco_function.rst
   * - spread placement, gate clones, scan order
     - 6da7843
     - clock trees; hold repair stopped at +1.3%
     - -258.7 / -34.0 at placement; -638.9 after the tree
     - -140,167 / -327.5 at placement; -390,732 after the tree
     - -49.4 ps left on a chain link between subtrees
     - not recorded
     - not routed
     - 28,507 um2, 46% placed
     - integration_tree_c1b.rst
   * - placement density
     - e7d1e54
     - global placement, scan stitched, at densities 0.60, 0.56 and 0.52; 0.56 taken
     - -246.8 / +14.0 (0.56); -233.1 / +0.3 (0.60)
     - -90,395 / 0 (0.56); -82,199 / 0 (0.60)
     - not timed
     - none in a global route study
     - not routed
     - 28,435 um2, 46%
     - placement_density_routing.rst
   * - global routing resources
     - e7d1e54
     - global route alone on the placed databases, four layer adjustments
     -
     -
     -
     - none at any setting; M2 demand -30% with 0.5 on M2 and 0.4 on M3
     - not routed
     -
     - placement_density_routing.rst
   * - power grid alone
     - e7d1e54
     - grid streamed alone and checked by the platform deck; static drop estimate on the second pass's database
     -
     -
     -
     -
     - M6.W.2 2,102 to 0 on the grid alone; drop estimate 2.30% VDD, 2.54% VSS
     -
     - placement_density_routing.rst
   * - clock gate clones, scan order by clone
     - e7d1e54
     - clock trees and hold repair in both modes, converged
     - -357.4 / -25.0 (tree propagated, placement parasitics)
     - -147,121 / -356
     - +10.0 ps at FF, +20.1 ps at SS
     - not routed
     - not routed
     - +1.3% in hold repair (5,371 buffers)
     - clock_scan_order.rst
   * - landing check, placement part
     - 6da7843 (flow of 54ad216)
     - global placement at 0.56, scan stitched by clone; signoff --early and check-floorplan passed on a clean clone
     - -177.6 / -67.0 (loops: tokenizer -63.4, automaton -128.8)
     - -90,961 / -2,802
     - not timed
     - not routed
     - not routed
     - 28,486 um2, 46% placed
     - integration_tree_c1b.rst
   * - landed design rebuilt through the tree and setup repair
     - bd81487 (RTL of 6da7843)
     - clock tree, then setup repair with SLVT, from an empty build folder
     - -473.6 after the tree, -161.1 after repair (best -137.6), worst on C0 to C2 clock-gate enables
     - -278,825 after the tree, -106,655 after repair
     - not repaired in this run
     - not routed
     - not routed
     - 3,070 cells moved to SLVT, 75 buffers
     - window_slots_trial.rst
   * - two window slots in the tokenizer, trial
     - bd81487 with the trial's RTL (not merged)
     - synthesis and global placement (6 threads), clock tree (8 threads)
     - -265.6 / -15.5 at placement (loops: tokenizer -162.1, automaton -158.6); -288.2 after the tree
     - -210,011 / -25.6
     - not timed
     - not routed
     - not routed
     - 27,897 um2 synthesized, 31,333 um2 placed, 51%; check-floorplan fails on utilization
     - window_slots_trial.rst
   * - descent prediction, bucket map
     - 500743f
     - synthesis and global placement (8 threads)
     - -249.2 / -7.3 at placement (loops: tokenizer -95.9, automaton -123.4)
     - -127,967 / -8.6
     - not timed
     - not routed
     - not routed
     - 152,954 cells, 26,570 um2 synthesized
     - descent_prediction.rst
   * - descent prediction from the table entries
     - ff90fd5
     - synthesis, global placement, clock tree (8 threads)
     - -241.6 at placement (loops -42.1, -113.1); -317.2 after the tree
     - -133,011 at placement; -180,717 after the tree
     - not timed
     - not routed
     - not routed
     - 144,391 cells, 25,692 um2 synthesized
     - descent_prediction.rst
   * - kept-copy selects on the prediction
     - 24c9a4d
     - synthesis and global placement (8 threads)
     - -168.4 / +4.7 at placement (loops -96.2, -60.4)
     - -53,798 / 0
     - not timed
     - not routed
     - not routed
     - 144,520 cells, 25,704 um2 synthesized
     - descent_prediction.rst
   * - descend tags
     - 5d127b1
     - synthesis, global placement, clock tree (8 threads)
     - -235.4 / +7.4 at placement (loops -86.9, -61.9); -467.1 after the tree
     - -123,512 at placement; -216,184 after the tree
     - not timed
     - not routed
     - not routed
     - 148,573 cells, 26,229 um2 synthesized, 47.1% placed
     - descent_prediction.rst
   * - descend tags, compare from own registers
     - 7676eb0
     - synthesis, global placement, clock tree, setup repair (8 threads)
     - -160.5 / -26.5 at placement (loops -49.9, -42.0); -294.5 after the tree; -64.0 best in setup repair (stalled, stopped at pass 660)
     - -55,242 / -265.7 at placement; -130,949 after the tree; -34,757 in setup repair
     - -60.7 after the tree, before hold repair; hold repair not reached
     - not routed
     - not routed
     - 148,218 cells, 26,214 um2 synthesized, 47.0% placed
     - descent_prediction.rst
   * - fewer gate clones, trial
     - 7676eb0 with clone_span 120 um (not committed)
     - clock tree and setup repair (8 threads), from the placement of 7676eb0
     - -298.3 after the tree; -129.1 best in setup repair (stalled from pass 230, stopped at 390)
     - -117,228 after the tree; -67,264 in setup repair
     - -63.4 after the tree, before hold repair
     - not routed
     - not routed
     - 167 gate clones instead of 317
     - descent_prediction.rst
   * - ECO 1 kept nets and netlist edit
     - 0671cd8, and eco/eco1 for the patched RTL
     - synthesis (1 thread), ECO 1 edit of the synthesized netlist, equivalence with the patched RTL
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 146,840 cells, 26,112 um2 synthesized; 39 cells added by the edit
     - eco1_netlist_edit.rst
   * - ECO 2 hooks and netlist edit
     - 0c6d57b, edit of 01b323b
     - synthesis (4 threads), the edit on the synthesized netlist, equivalence
     - 151.3 at synthesis without wires (base 176.6); guard flop +448.7
     -
     -
     -
     -
     - 148,485 cells, 26,245.5 um2 synthesized with the hooks; the edit adds 167 cells
     - eco2_netlist_edit.rst
   * - ECO 2 netlist edit from registers
     - 0e6538f with ECO 1's edit, reference 0e6538f with both RTL patches
     - synthesis (3 threads), both edits on the synthesized netlist, equivalence (&cec and iprove)
     - 150.1 at synthesis without wires (base with ECO 1's edit 150.1); guard flop +295.7
     -
     -
     -
     -
     - 148,825 cells after both edits; ECO 2 adds 503 instances, 77.4 um2
     - eco2_netlist_edit.rst
   * - clock-gate arrival trials
     - 7676eb0 with three variants of flow/cts.tcl (not committed)
     - clock tree (14 threads), from the placement of 7676eb0
     - -364.9, -364.1 and -296.0 after the tree, against -294.5
     - -136,555, -133,407 and -131,180 after the tree
     - not timed
     - not routed
     - not routed
     - as 7676eb0
     - gate_clock_trials.rst
   * - framer early reads, trial
     - 44197ea (branch framer-rate, not merged)
     - synthesis and global placement (4 threads)
     - -147.3 / -26.3 at placement (loops -75.4, -58.6)
     - -70,617 / -90.6
     - not timed
     - not routed
     - not routed
     - 155,866 cells, 27,216 um2 synthesized, 49.1% placed
     - framer_early_reads.rst
   * - first route of the descent prediction
     - 7676eb0, flow of 89e2b0b
     - setup and hold repair after the tree, scan hold repair, global routing (14 threads); global routing had not converged at landing
     - -55.97 / -43.0 after setup and hold repair
     - -10,701 core and fabric after repair
     - +9.06 func, +10.0 scan, after repair
     - overflow through 50 extra iterations of global routing
     - not routed
     - 22,836 um2 cells, 7,865 um2 macros, 49.7% of the old core
     - first_route_descent.rst
   * - ECO layout stage, trial on a placed base
     - 48a41d9 placement, ECO edits of eco/eco1 and eco/eco2
     - netlist edits, scan stitching and legalization of the new cells (4 threads)
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 37 and 167 instances added, none moved
     - eco_layout_trial.rst
   * - base with the ECO nets, new outline
     - 48a41d9
     - synthesis, global placement, clock tree, setup and hold repair (8 and 14 threads)
     - -175.0 / -40.4 at placement (loops -79.9, -73.0, on cc35731); -528.8 after the tree; -135.2 after setup repair
     - -75,158 at placement; -205,074 after the tree; -53,186 after setup repair
     - not timed
     - not routed
     - not routed
     - 149,089 cells synthesized, 44.5% placed
     - eco2_nets_loop.rst
   * - base without the ECO 2 nets, new outline
     - cc35731 without the two keep attributes of window_tokenizer.sv
     - synthesis and global placement (8 threads)
     - -160.1 / -20.9 at placement (loops -53.5, -33.4)
     - -57,099 / -87.5 at placement
     - not timed
     - not routed
     - not routed
     - 148,284 cells synthesized
     - eco2_nets_loop.rst
   * - base on the new outline
     - 0e6538f
     - synthesis, placement, clock tree, setup and hold repair, scan hold repair (14 threads), global routing stopped by GRT-0183 in its incremental pass
     - -156.1 at placement; -488.4 after the tree; -116.9 / -0.9 after repair; -599.1 on global-route parasitics before repair there
     - -52,188 at placement; -253,632 after the tree; -40,047 after repair
     - +8.4 after repair, +10.0 scan; -141.0 on global-route parasitics
     - 0 after 31 extra iterations (67 minutes)
     - not routed
     - 30,619 um2 cells and macros, 46.6% of the core, 6,104 hold buffers
     - base_new_outline.rst
   * - timing-driven placement, net weight 5
     - 0e6538f
     - global placement (4 threads)
     - -156.1, identical to the committed placement
     - -52,188
     -
     -
     -
     -
     - base_new_outline.rst
   * - status registers behind their own gates, tables and tokenizer
     - 51ba20a with chain_tables.sv and window_tokenizer.sv changed
     - synthesis, placement, clock tree
     - -148.0 at placement; -451.3 after the tree
     - -67,878 at placement; -199,717 after the tree
     -
     -
     -
     - 147,726 cells, 26,201 um2 synthesized
     - status_gates.rst
   * - status registers behind their own gates, all four stages
     - 51ba20a with the decoder changed too
     - synthesis, placement, clock tree, setup and hold repair, scan hold repair
     - -159.3 at placement; -467.6 after the tree; -93.7 / -10.0 after repair
     - -68,087 at placement; -168,402 after the tree; -28,714 after repair
     - +9.5 after repair, +10.0 scan
     - not routed
     - not routed
     - 147,725 cells, 26,177 um2 synthesized; 30,783 um2 cells and macros after repair, 46.8%; 6,958 hold buffers
     - status_gates.rst
   * - global routing with the clock rules off, status-gate RTL
     - 649d22f RTL, flow/global_route.tcl with non-default rules taken off and the ECO buffers freed for slew repair
     - global routing, slew repair, hold repair on global-route parasitics (14 threads)
     - -283.0 after the first route; -262.0 at the end of the stage
     - -140,644 after the first route; -125,926 at the end
     - -85.7 after the first route; -19.0 after hold repair (RSZ-0064)
     - 0 after 13 minutes of global routing
     - not routed; 101 pins over the slew limit
     - 31,206 um2 cells and macros, 47.5% of the core
     - status_gates.rst
   * - detailed routing of the status-gate RTL
     - 649d22f RTL, global routing of cff3228, run at 21d29ea
     - detailed routing (14 threads, no iteration cap), extraction, timing; sign-off's routing, DRC and LVS checks
     - -421.9 / -16.1 routed
     - -248,058 / -124.3
     - -7.8 at SS, -27.4 at FF (95 endpoints)
     - 0
     - 0 router violations after 9 iterations (71 min); routing, DRC and LVS pass; 247 pins over the slew limit
     - 23,099 um2 cells, 47.5%; SLVT 10.7%
     - detail_route_status_gates.rst
   * - repair on the routed wires
     - the same, flow/route_repair.tcl of e337ced
     - extraction, global route, slew, setup (sizing and Vt) and hold repair, detailed routing again (82 min)
     - -326.0 / -3.4
     - -136,915 / -9.7
     - +16.6 at SS, -5.8 at FF (3 endpoints)
     - 0
     - 0 router violations after 6 iterations; 118 pins over the slew limit
     - 23,168 um2 cells, 47.6%; SLVT 12.6%; 551 instances added, 3,741 resized
     - detail_route_status_gates.rst
   * - whole sign-off of the repaired route
     - 649d22f RTL, repaired route of e337ced
     - ``make signoff-base SIGNOFF_FLAGS=--record`` (3 check jobs); routing, ir, levels, goals, faults and the verdict not read before the machine was shut down
     - -326.0 / -3.4
     - -136,900 (136.9 ns in all, sign-off)
     - +16.6 at SS, -5.8 at FF (3 func, 7 scan)
     - 0
     - 0; DRC and LVS pass; 112 pins over the slew limit
     - 23,168 um2 cells, 47.6%; record written to signoff.csv
     - runs.rst (this row) and the closure note
   * - ECO 1 layout on the repaired route
     - ECO 1 patches on 649d22f
     - edit, legalization of new cells only, incremental global and detailed routing (14 threads), final, GDS; function, equivalence and frozen checks at projector_eco1
     - -326.0 / -3.4
     - -136,931 / -9.7
     - +16.6 at SS, -5.8 at FF
     - 0
     - 0 router violations after 6 iterations; 16 untouched nets rerouted
     - 173,941 cells, 47.6%; 37 added, 0 moved
     - eco_layout_routed.rst
   * - ECO 2 layout on ECO 1, five runs
     - ECO 2 patches on ECO 1
     - edit and routing: variable clash, out of memory, DRT-1231 in iteration 2 (twice), fifth run lost with the machine
     - not reached
     - not reached
     - not reached
     -
     - 7,967 and 978 after iterations 0 and 1 of the third run
     - 503 instances added
     - eco_layout_routed.rst
   * - tests for the surviving mutants
     - 649d22f
     - sign-off function checks (lock, design, bench, coverage, mutants), no synthesis
     -
     -
     -
     -
     -
     -
     - mutant_survivors.rst
   * - clock tree leaves split by span, trials
     - 649d22f
     - clock tree from the scan-stitched placement, three trials of flow/cts.tcl (4 threads each)
     - -467.6 as it was; -462.1 with the clustering and the split
     - -168,402; -160,415
     - -60.1; -66.0 after the tree
     -
     -
     - 564 leaf buffers added; register clock pins over 60 ps at SS 788 to 247
     - clock_leaf_split.rst
   * - base with the split clock-tree leaves, to detailed routing
     - 649d22f RTL, flow of b787704 to 4339322
     - clock tree, repair, scan hold repair, global routing, detailed routing (14 threads); repair on the routed wires not run
     - -85.2 after repair; -218.5 at global routing; -330.2 routed
     - -23,163; -130,455; -222,119
     - +8.0 after repair; -14.5 at global routing; -25.5 routed
     - 0
     - 0 router violations after 9 iterations (83 min, 47.8 GB)
     - 31,330 um2, 48% at global routing
     - clock_leaf_split.rst
   * - ECO 1 with held nets, trial on that detailed route
     - ECO 1 patches, flow of e39ec43
     - edit, held-net routing (scratch block twice), fill, route_diff.py
     - not timed
     - not timed
     - not timed
     -
     - 0 router violations; 3 untouched nets rerouted (16 with the stock route); 10.3 GB peak
     - 37 instances added, 0 moved
     - eco_layout_routed.rst
   * - reset and crossing fixes, rebuild of the base
     - 705e8dd RTL, flow of a97c63c
     - synthesis, placement, clock tree, repair, scan hold repair, global routing (9,356 s); detailed routing stopped at its start; bench and function checks of the fixes
     - -263.0 at placement (ideal clocks); -119.4 after repair; -375.6 at global routing
     - -114,338; -40,293; -375,637
     - +9.8 after repair; -17.3 at global routing
     - 0 after 34 extra iterations
     -
     - 148,427 cells synthesized; 31,263 um2, 48% at global routing
     - reset_crossing_fixes.rst
   * - reset and crossing fixes, routed base
     - 705e8dd RTL, flow of a97c63c; final stage with ROUTE_REPAIR=0
     - detailed routing (14 threads, 13 iterations, 5,870 s, 47.8 GB); repair on the routed wires stopped in its router (DRT-1231); final, timing reports, GDS and sign-off run on the detailed route
     - -369.4 / -46.7 routed (-303.7 / not read after the repair's sizing, not kept)
     - -398,156 / -993
     - -32.2 at FF (func), -70.8 at FF (scan)
     - 0
     - 0 router violations; routing, DRC and LVS checks pass
     - 173,117 cells, 31,021 um2, 47.6%
     - reset_crossing_fixes.rst
   * - repair on the routed wires of 705e8dd, mended
     - 705e8dd RTL, flow of 0962a33 (repair stage of 2e7d42b)
     - repair stage (5,744 s: 374 slew, 4,501 hold and 9 scan-mode hold buffers, 3,502 cells resized); route in two passes: the first pass to iteration 1, the second past the third-iteration DRT-1231 stops, ended by the end of the session at 141 violations
     - -303.7 on the repair's estimate (1,407 endpoints short); not routed to the end
     - -145,338 on the repair's estimate
     - +10.0 on the repair's estimate, function and scan mode
     -
     - 141 router violations when ended
     -
     - route_repair_705e8dd.rst
   * - rebuild of the 705e8dd base from an empty build folder
     - 705e8dd RTL, flow of c325e32
     - synthesis, placement, clock tree, repair, scan hold repair, global routing (11,637 s), detailed routing (7,468 s, 13 iterations, 0 violations, 2,214,483 um); ECO copies synthesized
     - -451.47 after the tree; -119.36 after repair; -375.58 at global routing, each as on record
     - -40,293 after repair; -375,637 at global routing
     - +9.81 after repair; -17.31 at global routing, as on record
     - 0
     -
     - 148,427 cells synthesized (148,930 and 148,414 in the ECO copies); 31,263 um2, 48% at global routing
     - rebuild_705e8dd.rst
   * - repair on the routed wires of the rebuilt 705e8dd base, second pass to its tail
     - 705e8dd RTL, flow of c8c47cc
     - repair stage (6,480 s) and first pass (2,470 s) as on record; second pass with a report after every iteration, stalled from its 11th iteration with every violation in one 2 x 12 um spot at x 148 to 150 um, y 127 to 137 um, and stopped in its 16th
     - -303.7 on the repair's estimate, as on record; not routed to the end
     -
     -
     -
     - 113 router violations when stopped
     -
     - route_repair_705e8dd.rst
   * - repair on the routed wires, one-session route
     - 705e8dd RTL, flow of 535e7a6
     - detailed route of the repaired placement from empty wires with six access points a pin: 73,860 and 12,130 violations, then DRT-1231 on g_lane[3].u_lane.compare_field[9]/SE in the third iteration; reverted by 1228d81
     -
     -
     -
     -
     - stopped by DRT-1231
     -
     - route_repair_705e8dd.rst
   * - ECO function checks on the RTL of 705e8dd
     - patches at 42f9df5 on 705e8dd
     - sign-off function checks from each patched copy (design, bench, coverage, mutants pass at both levels)
     -
     -
     -
     -
     -
     -
     - eco_function.rst
   * - second rebuild of the 705e8dd base from an empty build folder
     - 705e8dd RTL, flow of 42f9df5
     - synthesis, placement, clock tree, repair (4,625 s), scan hold repair, global routing (9,234 s); detailed routing stopped in its third iteration (82,165, 19,543, 17,982 violations) by the end of the session
     - -451.47 after the tree; -119.36 after repair; -375.58 at global routing, each as on record
     - -40,293 after repair; -375,637 at global routing
     - +9.81 after repair; -17.31 at global routing, as on record
     - 0
     -
     - 148,427 cells synthesized; 31,263 um2, 48% at global routing
     - rebuild_705e8dd.rst
