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

What is open
------------

- The second pass to its end, from build/route/14_route_repair_pass1.odb: about 90 minutes to the count above and an unknown number of iterations after it. The router's report of the violations left (14_route_repair_drc.rpt) is written only at the end, so what the last 141 are was not read.
- The repaired route's final database, its timing and a whole sign-off run. The repair's own estimate ended at -303.7 ps of setup with 1,407 endpoints short, more than the 1,247 that the sign-off run found on the repaired route of 649d22f, so setup may stay behind that route in endpoints even if its worst slack is better.
- The ECO layouts on this base and their sign-off runs.
