Repair on the routed wires of 705e8dd
=====================================

The detailed route of 705e8dd (the record "Reset and crossing fixes") was handed off without the repair on its routed wires, because that repair's router stopped with DRT-1231 and the repaired database was lost. This record covers the runs that mend the stop, on the same detailed route (build/route/14_detail_route.odb and its extraction), with flow/route_repair.tcl of 2e7d42b and the routing scripts named below. Every run used 14 threads.

Repair stage, second run (2e7d42b)
----------------------------------

Two changes went into the stage before it ran again. A scan-mode hold step follows the function-mode one: with scan_en freed, the function-mode constraints time the paths from scan_en to the scan enables and the shift paths with the scan-mode minimum delays and hold uncertainty, and the detailed route had read -70.8 ps there at FF. The wires of every net on an added, resized or moved cell are cleared after legalization, and the legalized database is written as build/route/14_route_repair_placed.odb, so that the router runs in a session of its own.

The stage ran through in 5,744 s and repeated the first run's repair exactly, since the stages repeat at a fixed thread count:

::

    ROUTED, BEFORE REPAIR
    worst slack max -369.36
    worst slack min -32.21
    [INFO RSZ-0038] Inserted 374 buffers in 458 nets.
    [INFO RSZ-0094] Found 2141 endpoints with setup violations.
        final |       0 |    3502 |        0 |      0 |     0 |    +0.1% | -303.722 |  -152112.5 |  -145337.6 |   1407 | u_decoder.g_window\[3\].u_gate.u_icg_clone_3/ENA
    [INFO RSZ-0051] Resized 3502 instances: 696 up, 0 up match, 0 down, 2806 VT
    [INFO RSZ-0046] Found 911 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4501 hold buffers.
    worst slack min -70.09
    [INFO RSZ-0046] Found 158 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 9 hold buffers.
    max displacement            9.2 u
    Repair on routed wires: 4884 instances added, 3039 resized, 3235 moved
    Wires cleared: 0 of 19208 nets on changed cells

The scan-mode step found 158 endpoints short by up to 70.1 ps and repaired them to its 10 ps margin with 9 buffers, on the branches of the scan_en tree that feed the scan enables early. The repair's figures are on the estimate that it keeps: the extraction for the nets that it leaves alone, and no wire for the nets that it makes (the resizer warns ``EST-0027 no estimated parasitics. Using wire load models`` after each step, and the kit has no wire-load model). New buffers therefore read faster here than once routed, which leaves the hold margin and the slew margin to cover their wires.

None of the 19,208 nets on changed cells had wires left at the clearing: the database reaches the router with global routes only, and the router lays every net again. The first run's router had done the same (73,988 violations after its first iteration), so the repair on the routed wires is a full detailed route of the repaired placement.

Router stops
------------

The router of the first run and a second run of the whole route in one session (flow/route_repair_route.tcl before 558121b) both stopped in the third iteration on the same pin:

::

    [INFO DRT-0199]   Number of violations = 74235.
    [INFO DRT-0199]   Number of violations = 11728.
    [ERROR DRT-1231] Pin g_lane\[3\].u_lane.compare_field\[9\]$_DFF_P_/SE does not have access point

The flop is an SDFHx1_ASAP7_75t_L at (136.566, 56.160) um in both the detailed route and the repaired database, with the same neighbours, so the repair neither resized nor moved it, and the earlier record's reading of it as a resized flop was wrong. Its scan-enable pin has a 1.02 um bar on M2. In the iterations after the first, a router worker takes a pin into a net from the net's wire ends and vias that lie on the pin inside the worker's window, and it stops with DRT-1231 when none of the pin's access points lies in that window (read in the router's worker code, FlexDRWorker::initNets_searchRepair and initNet_term). A wire end of the scan-enable net on the bar, with the bar's access points in the next worker, gives that stop.

The route was then split in two passes (558121b). The first pass (flow/route_repair_route.tcl) runs iterations 0 and 1 and writes its wires (2,087 s, 74,235 and 11,728 violations, peak 47.8 GB). The second pass (flow/route_repair_finish.tcl) reads them, clears the wires of the net on each pin that has stopped a run, as the sign-off command's closing notes advise for DRT-1231, and routes to the end. Its first run restarted the router's iteration count on the first pass's wires (11,735 and 11,720 violations after iterations 0 and 1) and stopped in its third iteration on another scan flop's M2 bar:

::

    [ERROR DRT-1231] Pin u_tokenizer.group_end\[1\]\[61\]$_DFFE_PP_/SI does not have access point

Three stops on scan flop pin bars, each in a third iteration, show that the error is not one pin's: the repaired placement gives the router's third-iteration windows a good chance of cutting such a bar away from its access points. The second pass now clears both pins' nets and asks for at least 6 access points on each pin (``-min_access_points 6``, 0962a33), so that more of each bar's length carries one.

Second pass with six access points a pin (0962a33)
--------------------------------------------------

The second pass ran again from the first pass's wires, with both pins' nets cleared and ``-min_access_points 6``. It passed the third iteration, where each earlier run had stopped, and no pin stopped it in the iterations that followed. The violations after each iteration, counted from this session's iteration 0:

::

    11738 11719 11721 2463 1089 736 509 434 383 231 158 148 141

Its later iterations ran beside a CI check of the same commit and took 5 to 6 minutes each. The count fell by a few violations an iteration from the tenth on, and at 141 violations, 91 minutes into the run (the first pass had taken 35 minutes before it), the run was left to be ended by the end of the session, so that the session's work could land. No routed repaired database was written, and no timing, final database or sign-off run of the repair exists. The hand-off database stays the detailed route without the repair (the record "Reset and crossing fixes").

Second pass run to its tail (c8c47cc)
-------------------------------------

The base was rebuilt from an empty build folder (record "Rebuild of the 705e8dd base from an empty build folder"), and the repair stage and both passes ran again on it, alone on the machine: the repair stage in 6,480 s with the same 4,884 added, 3,039 resized and 3,235 moved instances, the first pass in 2,470 s with the same 74,235 and 11,728 violations, and the second pass with the same counts as before through its 13th iteration. The second pass now wrote the router's violation report after every iteration (``-drc_report_iter_step 1``), so the tail could be read while it ran:

::

    11738 11719 11721 2463 1089 736 509 434 383 231 158 148 141 134 113

Already after the first pass, 2,013 of the 11,728 violations lay in the 20 um tile at x 140 to 160 um and y 120 to 140 um, just north-east of the keep-out. From the ninth iteration on, all but one or two of them did, and after the 15th every one of the 113 lay between x 148.0 and 150.0 um and y 127 and 138 um: shorts, end-of-line keep-outs and spacing on M2 to M4 among the pins of a cluster of OA22x2, AND4x1 and OA33x2 cells (the window byte selects, about 270 cells in 6 x 18 um), under one of the M5 straps whose stacked vias reach the M2 rails there. The shorts include VDD on M3 at x 148.41 um.

::

    Short    net:net42743 net:net44737    (148.8550, 135.7200) - (148.8650, 135.7380) on Layer M2
    Short    net:VDD net:net44706         (148.4070, 136.3330) - (148.4100, 136.3670) on Layer M3
    Lef58EolKeepOut net:net42826 net:net44967  (149.1350, 135.3420) - (149.1610, 135.3600) on Layer M2

With every violation in one spot, one router worker did all the work of an iteration and the others were idle: from the 11th iteration on, an iteration's CPU time equalled its elapsed time, and it took 2.9, 4.4, 4.9, 7.2, 6.2 and 12.3 minutes, with the count falling by 7 to 21 an iteration. At that pace the router's remaining iterations would not end in a working session. The run was stopped in its 16th iteration, at 113 violations.

The same cells stand at the same places in the base's placement (265 cells in that strip in both the global route and the repaired database), and the base's detailed route, whose schedule ran once from empty wires, cleared them within 13 iterations. In the window from x 144 to 152 um and y 120 to 140 um, which holds 557 cells in the base, the repair swapped the Vt of 7 cells (same pin shapes) and added 8 buffers beside the strip: 3 slew buffers (load_slew63718, 63790, 63794) and 5 wire buffers (wire63700, 63701, 63753, 63789, 63883, the last two at x 147.8 and 149.0 um). Nets of these buffers (net63720 among them) are among the most frequent in the first pass's violations, so the added buffers are a likely cause of the spot, together with the restart. The second pass instead restarts the router's schedule on the first pass's wires, whose first three iterations rip up and lay every net again without bringing the count below 11,719.

One-session route of the repaired placement (535e7a6)
-----------------------------------------------------

The two passes were therefore replaced by one detailed route of the repaired placement from empty wires, in one session (flow/route_repair_route.tcl), keeping the six access points a pin that took the second pass past the DRT-1231 stops, and the report after every iteration. It stopped two minutes into its third iteration, on the same pin as the first runs:

::

    [INFO DRT-0199]   Number of violations = 73860.
    [INFO DRT-0267] cpu time = 03:38:06, elapsed time = 00:17:52, memory = 44701.32 (MB), peak = 47819.77 (MB)
    [INFO DRT-0199]   Number of violations = 12130.
    [INFO DRT-0267] cpu time = 04:01:17, elapsed time = 00:20:53, memory = 42706.74 (MB), peak = 47819.77 (MB)
    [ERROR DRT-1231] Pin g_lane\[3\].u_lane.compare_field\[9\]$_DFF_P_/SE does not have access point

More access points a pin therefore do not prevent the stop; what carried the second pass past it was clearing the net. In the first pass's wires the scan-enable net (net51801, 55 pins) ends in an M2 wire at x 136.800 um, on the west end of the pin's M2 bar (x 136.777 to 137.795 um at y 56.205 um), so a third-iteration window whose edge falls on the bar holds that wire end without the pin's access points. 1228d81 restored the two passes (the flow of c8c47cc), so that ``make route`` stays able to end, if slowly.

Routing only the nets that the repair touched
---------------------------------------------

The build folder was lost with the machine, so no database above could be read again. What makes the repair's routing a whole route was instead read on the gcd example of OpenROAD-flow-scripts (asap7), routed by the flow's own stages in a scratch folder outside the project, with the same commands as flow/route_repair.tcl:

- The incremental global route after a repair (``global_route -end_incremental``) drops the wires of the nets that the repair marked, and only those. With 39 hold buffers added, 192 of 431 routed nets lost their wires and the other 239 kept theirs, so the reading above that the repaired database reached the router with no wires at all was wrong.
- The detailed router rips up and lays again every net in its first iteration, whatever wires the database holds. With the wires of 11 nets cleared, 422 of the 432 nets whose wires were left came out of ``detailed_route`` with different wires.

So a detailed route of the repaired placement is always a whole route, however few nets the repair changed, and it can stall wherever the new cells crowd the old ones. The repair's nets are now routed as the ECO routes its touched nets (flow/eco_hold_route.tcl): in a scratch block read from DEF, where every other signal net is held as a fixed special net, the router lays only the touched nets, whose wires are then copied back and checked for opens. The held-net stages take the names of their files from ``HOLD_NAME``, so one script serves the ECOs and the repair. The repair stage now

- counts a cell whose Vt alone was swapped as unchanged, because the kit's three Vt flavours of a cell have the same pins and obstructions (the three cell LEFs differ only in the implant layer), so its nets keep their wires. In the runs above 2,806 of the 3,039 resized cells were such swaps.
- copies back from the detailed route the wires of every net that is not touched but lost its wires in the incremental global route, since the global router drops them for Vt swaps as well.
- lists as touched every net with a pin on an added, moved or resized cell, with a changed pin count, or with no wires left, and writes them to build/route/14_route_repair_changed.txt.
- leaves the fill to the finishing stage (flow/eco_finish.tcl), as the ECO does.

A violation against a held net outlasts every later router iteration, so the repair's scratch run stops after 24 iterations instead of the ECO's 64. The held nets named in its remaining violations then join the touched nets and the scratch run starts again, up to four runs. The scratch block's global route may now overflow (``-allow_congestion``) and writes its congestion report, so that the detailed router reports what it cannot clear instead of the global router stopping the stage.

The stages were run through on the gcd example, with a 40 ps hold margin and a 150 ps setup margin that resized 6 cells: 21 buffers added, 49 cells moved and 130 nets touched. The first scratch run ended with one violation against a held clock net, which joined the touched nets, and the second with none. The open check found no open among the 131 touched nets, and each of the 331 held nets kept exactly the wires of the detailed route (compared opcode by opcode):

::

    Repair on routed wires: 21 instances added, 5 resized (0 by Vt alone), 49 moved
    Nets routed again: 130, wires copied back: 11, wires cleared: 0
    Router violations: 1
    ... neighbouring nets added to the touched nets: clknet_2_2__leaf_clk
    Router violations: 0
    Touched nets open: 0 of 131
    untouched same 331 diff 0; touched 131 of which unchanged 3

The example carries one Vt flavour only, so the rule for Vt swaps was not exercised there, and the copy back was exercised on 11 nets whose wires the test cleared by hand. Nothing of this has run on the projector yet. flow/route_repair_route.tcl and flow/route_repair_finish.tcl, the two passes of the whole route, are no longer used by make, and run as they stand at a4e5686.

What is open
------------

- A routed repaired database, from the repair stage and the held-net route above, on the projector. How many nets the repair touches once Vt swaps keep their wires, and whether the held route ends without violations against held nets within four scratch runs, are not known until it runs.
- The repaired route's final database, its timing and a whole sign-off run. The repair's own estimate ended at -303.7 ps of setup with 1,407 endpoints short, more than the 1,247 that the sign-off run found on the repaired route of 649d22f, so setup may stay behind that route in endpoints even if its worst slack is better.
- The ECO layouts on this base and their sign-off runs.
