Rebuild of the 705e8dd base from an empty build folder
======================================================

The build folder was empty, so the databases of the records "Reset and crossing fixes" and "Repair on the routed wires of 705e8dd" were gone, and the base was built again from the committed files with ``make build/route/14_route_repair.odb`` (RTL of 705e8dd, flow of c325e32). The stages run at a fixed thread count, so a rebuild must give the same databases and figures as the runs on record. This record compares them, stage by stage, as far as the run got.

Stage figures against the record
--------------------------------

======================================= ======================== ========================
Figure                                  On record                Rebuild
======================================= ======================== ========================
synthesized cells                       148,427                  148,427
scan chains                             8                        8 (7 of 2,174 or 2,175
                                                                 core_clk flops, 2,461 fabric_clk)
setup WNS after the tree                -451.5 ps                -451.47 ps
setup WNS / TNS after repair            -119.4 / -40,293 ps      -119.36 / -40,293.28 ps
hold after repair, hold buffers         +9.8 ps, 6,190           +9.81 ps, 6,190
scan-mode hold buffers                  26                       26
global route overflow, usage            0, 41.58%                0, 41.58%
global route wire                       2,615,075 um             2,615,075 um
setup / hold at global route, first     -519.71 / -94.61 ps      -519.71 / -94.61 ps
slew repair at global route             910 buffers in 512 nets  910 buffers in 512 nets
hold endpoints at global route          2,086                    2,086
hold buffers at global route, last      7 (RSZ-0064)             7 (RSZ-0064)
setup / hold / TNS at global route      -375.58 / -17.31 ps,     -375.58 / -17.31 ps,
                                        -375,636.59 ps           -375,636.59 ps
cells and macros over the core          31,263 um2, 48%          31,263 um2, 48%
detailed route: iterations, violations  13, 0                    13, 0
detailed route: wire, vias              2,214,483 um, 2,509,679  2,214,483 um, 2,509,679
router peak memory                      47.8 GB                  47.8 GB
======================================= ======================== ========================

Every figure repeats exactly. The ECO copies were synthesized beside the base (``make eco-copy`` and ``make synth`` in each copy) and repeat too: 148,930 cells for ECO 1 and 148,414 for ECO 2.

::

    1_synth 788 s
    7_global_place 603 s
    10_clock_tree 495 s
    11_repair 4185 s
    12_scan_hold 198 s
    13_global_route 11637 s
    14_detail_route 7468 s

Synthesis and placement ran beside a CI check and the ECO copies' synthesis, and global routing beside a second CI check for its last 30 minutes, so their times are longer than on record (9,356 s for global routing). Detailed routing (5,870 s on record) ran its first half beside that check and swapped up to 10 GB.

Hold repair at global routing
-----------------------------

The hold repair of the global routing stage spends most of its time on one endpoint. It reaches -64.5 ps at u_tokenizer.g_kept[15].decode[4] by its 30th iteration and stays there, with the total falling slowly, until about its 2,080th, 75 minutes later. Only then does the worst hold slack move on, to -17.5 ps by the 2,140th iteration, and it ended with 7 hold buffers at -17.31 ps (RSZ-0064), as on record:

::

           30 |       0 |     107 |            0 |    +0.0% | -64.532 | -9482.507 | u_tokenizer.g_kept[15].decode[4]$_DFF_P_/D
         2080 |       0 |      75 |            0 |    +0.7% | -64.532 | -2450.391 | u_tokenizer.g_kept[15].decode[4]$_DFF_P_/D
         2090 |       0 |      99 |            0 |    +0.7% | -50.046 | -2305.327 | u_tokenizer.g_kept[15].decode[13]$_DFF_P_/D
         2140 |       0 |     272 |            0 |    +0.7% | -17.509 | -1122.752 | u_tokenizer.g_kept[15].decode[10]$_DFF_P_/D
         2260 |       0 |      16 |            0 |    +0.8% | -17.509 |   -637.117 | u_tokenizer.g_kept[15].decode[10]$_DFF_P_/D

The record "Reset and crossing fixes" reads the first endpoint's miss as an artefact of the global-route estimate of one clock wire, and the detailed route read hold at FF of -32.2 ps. A limit on this repair's iterations would save most of those 75 minutes, but it changes the database from global routing on, and every later stage with it, so it waits for the next change of the layout.

Second pass of the routing after the repair
-------------------------------------------

Each DRT-1231 stop of the repair's routing had to be found in a failed run and listed by hand in flow/route_repair_finish.tcl before the pass could start again, at about 35 minutes a run to the router's third iteration. From 36ada3e the make rule of the second pass reads the pin from the router's error line, adds it to build/route/14_route_repair_stops.txt and runs the pass again from the first pass's wires, with that pin's net cleared as well, up to four runs, and a pin that stops a run twice ends the stage with an error. The rule was run with a stub in place of the router: stopped twice and then passed, it made three runs and listed both pins; stopped twice on the same pin, it failed. The real router has not yet run under it.

Repair on the routed wires
--------------------------

The rebuild went on from its detailed route with the repair stage and both routing passes (flow of c8c47cc), alone on the machine except for one CI check during the repair stage. Each repeated the record again:

::

    14_route_extract 193 s
    Repair on routed wires: 4884 instances added, 3039 resized, 3235 moved
    14_route_repair 6480 s
    [INFO DRT-0199]   Number of violations = 74235.
    [INFO DRT-0199]   Number of violations = 11728.
    14_route_repair_route 2470 s

The second pass gave the recorded counts through its 13th iteration (141 violations) and went on to 134 and 113, where it was stopped (record "Repair on the routed wires of 705e8dd"). The second pass's retry rule was not reached, since no pin stopped the router.

Second rebuild, after the machine was replaced
----------------------------------------------

The build folder was lost again with the machine, and the base was built once more from an empty folder with ``make build/route/14_route_repair.odb`` at 42f9df5 (RTL of 705e8dd). The stages up to detailed routing have not changed since the first rebuild, and each repeated its figures:

::

    1_synth 986 s            (148,427 cells; the ECO copies 148,930 and 148,414)
    7_global_place 631 s
    10_clock_tree 476 s      worst slack max -451.47
    11_repair 4625 s         worst slack max -119.36, tns max -40293.28, worst slack min 9.81, 6190 hold buffers
    12_scan_hold 193 s       26 hold buffers
    13_global_route 9234 s   2615075 um, 41.58%, 0 overflow; 910 buffers in 512 nets; 7 hold buffers (RSZ-0064);
                             worst slack max -375.58, min -17.31, tns max -375636.59
    14_detail_route          82165, 19543 and 17982 violations after iterations 0 to 2 (25.9, 28.5 and 22.8 min),
                             47.8 GB peak; stopped in iteration 3 by the end of the session

Synthesis and the clock-tree repair ran beside the ECO copies' synthesis, their function checks and a CI check. The hold repair of the global routing stage stalled at -64.5 ps on u_tokenizer.g_kept[15].decode[4] from its 30th to about its 2,080th iteration again, about 50 minutes of this run. The detailed route did not end within the session, so the build folder holds every stage up to build/route/13_global_route.odb, and the repair stage and the held-net route of 42f9df5 have not run.

What is open
------------

- A routed repaired database, then the final database and the whole sign-off run (record "Repair on the routed wires of 705e8dd").
- The ECO layouts on the repaired base.
