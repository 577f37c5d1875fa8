Reset and crossing fixes
========================

Four faults lay where one reset or clock domain meets the other, in the input stage, the configuration unit's handshake and the framer (RTL of 649d22f). Each was reproduced on the top-level bench before the change, and the fixes went into the RTL at 705e8dd. Since the RTL changed, the base is laid out again from synthesis.

Causes and fixes
----------------

- The skid buffer cleared both entries on a fabric reset, so configuration beats that the port had accepted, of a packet whose TLAST it had taken, were lost. It now keeps them, moving a kept spare entry to the head.
- s_axis_tready was gated by the fabric reset synchronizer's QN, which sets asynchronously, so the port fell between core_clk edges while the decompressor, which the fabric reset leaves running, decides on the port 470 ps before the edge. The core side now takes the fabric reset through a two-flop core_clk synchronizer (u_fabric_up_sync) after the reset synchronizer. It drives the input stage's flush and the pipeline reset.
- The same asynchronous assertion reached the configuration unit's take through config_valid, and the framer sampled the asynchronously asserting core reset in one flop that drove its flush. The framer now takes the core reset through a two-flop fabric_clk synchronizer (u_framer.u_core_down_sync), and the input stage's own accept leaves out the core reset, which still gates the port at once.
- The read pointer's Gray code changed by a whole batch at a batch tail. A copy of the read pointer now steps one row per fabric cycle and crosses. A reset or the framer's flush clears it at once.

Bench before and after
----------------------

The bench's driver now models the decompressor, deciding on s_axis_tready as the port held it 470 ps before the edge, and a stimulus line can time a reset within a cycle. Two assertions in the RTL hold take and the framer's flush steady from the falling edge to the next rising edge, and a third holds the read pointer's Gray code to one bit per cycle. On the RTL of 649d22f with the three assertions added:

=================================================== =========================================================================== =========
Test                                                RTL of 649d22f                                                              705e8dd
=================================================== =========================================================================== =========
case=config +reset=fabric, SLOT_CONSTANT read-back  ``BENCH FAIL row 17 (response packet, batch row 0) data: expected``         pass
                                                    ``0xe0ed9827a6c38ad2, got 0x0000000000000000`` (slot 6 at the first reset
                                                    time, slot 7 at the two later ones, each run alone)
case=reset_fabric, record's last beat, L = 67 to    ``BENCH FAIL row 6 (response packet, batch row 0): expected a data row``    pass
404 ps before the edge
case=reset_fabric, packet's first beat              ``presence: expected 0x0c, got 0x00``                                       pass
take between core_clk edges (case=config)           ``Assertion failed ... take changed between core_clk edges``                pass
flush between fabric_clk edges (case=reset_core)    passes: the old flush came from one flop, whose metastability a zero-delay  pass
                                                    simulation does not show
read pointer Gray code, one bit a cycle             ``Assertion failed ... read pointer Gray code changed by more than one``    pass
                                                    ``bit`` in almost every run
=================================================== =========================================================================== =========

The new rule that no beat is taken from the third core_clk edge after fabric_rst_n falls failed on an RTL copy whose s_axis_tready ignored the synchronized flush (``BENCH FAIL beat accepted at the core_clk edge 3 after fabric_rst_n fell``). A first sign-off function run found one new surviving mutant, u_input.keep_move stuck at 0, and a ninth timed reset in case=reset_fabric (a one-beat command behind a record whose windows take four passes each) now catches it. The sign-off function checks then passed: mutants 28 of 30 and 20 of 20 in control logic, coverage 99.85% of lines and 99.38% of branches. All twelve bench runs pass, the sustained run at 1000.0 windows per kilocycle. The sparse one-bank and four-bank workloads read 874.1 and 723.9 (875.1 and 723.8 before). The four-state check passes (727 core_clk and 856 fabric_clk edges).

Synthesis and placement
-----------------------

``make route`` from an empty build folder at 705e8dd's RTL (the flow of a97c63c, unchanged):

================================================ ================== ==================
Figure                                           649d22f            705e8dd
================================================ ================== ==================
synthesized cells, area                          147,725, 26,177    148,427, 26,268
synchronizer stages kept out of scan             34                 38
worst slack, TNS at placement (ideal clocks)     -159.3, -68,087    -263.0, -114,338
tokenizer loop at placement                      not read           -117.3
automaton loop at placement                      not read           -90.2
================================================ ================== ==================

::

    1_synth 662 s
    7_global_place 487 s
    core_clk     WNS   -263.0 ps  TNS  -114338.1 ps  failing endpoints 1263 of 31797
        u_tokenizer > u_lane                       -263.0 ps  g_lane[3].u_lane.u_way1.u_ram/addr_in[0]
        u_tokenizer > u_tokenizer                  -254.0 ps  u_tokenizer.group_count[1]$_SDFFE_PN0P_/D
    fabric_clk   WNS      5.3 ps  TNS        0.0 ps  failing endpoints 0 of 5283

The fixes add 702 cells, mostly the stepping pointer and the skid buffer's keep logic. The check-only flops of the assertions are removed by synthesis. The placement's worst paths are the same two loops as before, about 100 ps worse with ideal clocks: the netlist changed in a few hundred cells and global placement moved the tokenizer's and lanes' logic with it. The flow itself did not change.

Clock tree and repair
---------------------

The tree stage (flow/cts.tcl, with the leaf split of bbf955f) and the repair stage on the same flow as the earlier RTL's rebuild (the record "Clock tree leaves split by span", 649d22f):

====================================== ================== ==================
Figure, SS                             649d22f            705e8dd
====================================== ================== ==================
core_clk register skew at the tree     61.7 ps (trial)    86.5 ps (438.0 to 524.5)
clock pins over 60 ps at the tree      247                49, worst 91.7 ps
setup WNS after the tree               -462.1 ps          -451.5 ps
setup WNS / TNS after repair           -85.2 / -23,163    -119.4 / -40,293
hold after repair                      +8.0 ps            +9.8 ps
hold buffers (repair, scan hold)       7,323              6,190, 26
cells and macros over the core         30,936 um2, 47%    30,821 um2, 47%
====================================== ================== ==================

::

    10_clock_tree 428 s
    11_repair 4626 s
    12_scan_hold 209 s
        final |      19 |    4260 |      158 |     15 |    68 |    +0.1% | -118.501 |   -25808.4 |   -39877.4 |   1219 | u_tokenizer.g_kept\[14\].u_gate.u_icg_clone_1/ENA
    [INFO RSZ-0032] Inserted 6190 hold buffers.
    worst slack max -119.36
    worst slack min 9.81

.. image:: ../doc/images/reset_fixes_repaired.png

The picture shows the scan-hold database after the repair (``make floorplan-image DB=build/route/12_scan_hold.odb``). The logic of lanes 2 and 3 lies in the middle band and north of it, between the keep-out and the bank logic, away from their table SRAMs on the south edge, while lane 0's lies in the middle band below its SRAMs on the north edge. The routed floorplan of 649d22f (the README's picture until now) shows the lanes in the same places, so this arrangement is not what differs between the two RTLs.

The repair ran beside a CI check of the same commit for its first 45 minutes, which took it from 2,024 s to 4,626 s. The figures do not depend on the load, since the stages repeat at a fixed thread count. The setup repair ends 34 ps short of the earlier RTL's, on the kept-window clock-gate enables and the lanes' table addresses, where the placement of the changed netlist already started 100 ps worse.

ECO gate edits on the new base netlist
--------------------------------------

Both ECO levels were copied with eco/copy.py from the committed tree, each patched RTL was synthesized (``make synth`` in the copy, 659 s and 633 s), and each gate edit was applied in OpenROAD to the synthesized base of 705e8dd, then compared with its level's synthesized patched RTL as the records "ECO 1 netlist edit on the synthesized base" and "ECO 2 netlist edit at synthesis" describe (flops, clock gates and macros cut into ports, the cells' Liberty functions, yosys-abc ``cec`` by name). The scripts of this trial lie outside the repository.

============================================ ========= ====== ==================================================
Netlist                                      Cells     Flops  Result
============================================ ========= ====== ==================================================
base, 705e8dd                                148,427   17,729
ECO 1 patched RTL, synthesized               148,930   17,733
base with the ECO 1 edit                     148,465   17,733 38 added, 21 pins reconnected; equivalent (265.6 s)
ECO 2 patched RTL on ECO 1, synthesized      148,414   17,734
ECO 1 and ECO 2 edits                        148,968   17,734 503 added; not equivalent (17.4 s)
the same with the guard's reset corrected    148,969   17,734 504 added; equivalent (296.3 s)
============================================ ========= ====== ==================================================

::

    Networks are NOT EQUIVALENT.  Time =    17.40 sec
    Verification failed for at least 1 outputs:  u_tokenizer.overrun_seen$flop.D

The ECO 2 edit reset its guard flop from the fabric reset synchronizer's output, which the pipeline no longer uses: the tokenizer now resets on the core reset and u_fabric_up_sync.q. eco/eco2/netlist.tcl now takes u_fabric_up_sync.q through one inverter, and that edit was proved equivalent. Each comparison was seen to fail once on an edit broken on purpose (ECO 1 with slot 5's enable gate on group 2's bit, 138.1 s; ECO 2 with the guard's hold term dropped, 32.3 s). Register names that synthesis of the patched RTL spelled differently (57 registers, among them lane_count and the read pointer's top bit, read_pointer_crossing[7] against read_pointer_gray[7]) were paired by name and net before the comparison.

The ECO 2 script's last section, which removes the wires of the nets it diverts, stopped on the synthesized netlist because it reads a scan pin that only the scan-swapped database has. It runs on the routed database, which this trial did not use, and placement, scan stitching, routing and timing of both edits were not run on the new base.

Global routing
--------------

The global routing stage (flow/global_route.tcl) cleared its overflow after 34 extra iterations, about 75 minutes (31 on the earlier RTL), with 3.2% less wire than the earlier RTL's route (2,615,075 um against 2,701,997):

::

    Total          9122017       3793281           41.58%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 2615075 um
    worst slack max -519.71
    worst slack min -94.61
    tns max -417216.69
    [INFO RSZ-0038] Inserted 910 buffers in 512 nets.
    [INFO RSZ-0046] Found 2086 endpoints with hold violations.

The slew and load repair added 910 buffers (1,000 on the earlier RTL). The hold repair that follows found 2,086 endpoints (1,893 before) and, after 1,050 iterations, still read -64.5 ps on u_tokenizer.g_kept[15].decode[4], and it stayed there through 2,050 iterations. The path, read on the placement estimate of the scan-hold database (a session of its own), comes from the chain tables' u_tables.window_decode[1268] and meets hold there by 29.0 ps with 947 ps of setup slack. Its capture clock arrives 97 ps after the launch (555.5 against 458.4 ps at SS), through the kept window's gate, whose second-level buffer drives 25.9 fF at 75.6 ps of slew, so the global-route estimate of that clock wire decides the hold miss:

::

    402.5 ^ u_tables.g_window[15].u_gate.u_icg_clone_3/GCLK (ICGx1_ASAP7_75t_L)
    458.4 ^ u_tables.window_decode[1268]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    587.0 v u_tokenizer.g_kept[15].decode[4]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
    422.8 ^ u_tokenizer.g_kept[15].u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)
    534.5 ^ clkbuf_2_2_0_u_tokenizer.g_kept[15].offset_clk/Y (BUFx12_ASAP7_75t_L)
    555.5 ^ u_tokenizer.g_kept[15].decode[4]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                              29.0   slack (MET)

The hold repair then ended short of its margin, with 7 buffers (RSZ-0064), and the stage ended after 9,356 s (4,459 s on the earlier RTL). Detailed routing was started and stopped at once, because it needs about 82 minutes and the whole memory of the machine, and could not end within the session. The repair on the routed wires, GDS and the sign-off run of this RTL were not reached.

::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 7 hold buffers.
    worst slack max -375.58
    worst slack min -17.31
    tns max -375636.59
    Design area 31263 um^2 48% utilization.
    13_global_route 9356 s

====================================== ================== ==================
Figure at the end of the stage, SS     649d22f            705e8dd
====================================== ================== ==================
overflow                               0                  0
worst setup slack, core_clk            -218.5 ps          -375.6 ps
setup TNS                              -130,455 ps        -375,637 ps
hold                                   -14.5 ps           -17.3 ps
slew repair buffers                    1,000 in 520 nets  910 in 512 nets
hold repair, endpoints found           1,893              2,086
cells and macros over the core         31,330 um2, 48%    31,263 um2, 48%
====================================== ================== ==================

The stage's slew report still lists pins over its 320 ps limit on the global-route estimate, up to 18.6 ps over at u_tables.window_data[396]. Setup at the end of global routing is 157 ps worse than on the earlier RTL, three times the difference after the repair at the tree, so the new placement costs more on routed estimates as well.

Detailed routing
----------------

``make route`` resumed from build/route/13_global_route.odb, whose setup of -375.6 ps on the global-route estimate is not "timing nearly met". It was routed anyway, because the reset and crossing fixes need a routed database and a sign-off run, and the earlier RTL had shown that its routed wires read better than its global route (-421.9 ps routed against -218.5 ps at global routing on 649d22f, so no fixed offset carries over). The detailed router (flow/detail_route.tcl, 14 threads) needed 13 iterations and 5,870 s, and peaked at 47.8 GB with up to 5 GB in swap:

::

    [INFO DRT-0199]   Number of violations = 82165.
    [INFO DRT-0199]   Number of violations = 19543.
    [INFO DRT-0199]   Number of violations = 17982.
    [INFO DRT-0199]   Number of violations = 1052.
    [INFO DRT-0199]   Number of violations = 191.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 18:16:26, elapsed time = 01:35:00, memory = 39036.68 (MB), peak = 47836.29 (MB)
    [INFO ANT-0002] Found 0 net violations.

The wire came to 2,214,483 um with 2,509,679 vias, 15% less than the global route's 2,615,075 um. On the extraction of the routed wires, setup at SS reads -369.4 ps, 6 ps better than the global-route estimate and 52 ps better than the routed 649d22f before its repair (-421.9 ps). The 157 ps by which global routing had read this RTL worse than the earlier one is therefore an artefact of the estimate, not of the placement.

Repair on the routed wires, stopped by the router
-------------------------------------------------

The repair stage (flow/route_repair.tcl, as in the record "Detailed routing of the status-gate RTL", with the slew and hold margins of 4339322) ran for 9,600 s and then stopped in its own detailed routing:

::

    ROUTED, BEFORE REPAIR
    worst slack max -369.36
    worst slack min -32.21
    [INFO RSZ-0038] Inserted 374 buffers in 458 nets.
    [INFO RSZ-0094] Found 2141 endpoints with setup violations.
        final |       0 |    3502 |        0 |      0 |     0 |    +0.1% | -303.722 |  -152112.5 |  -145337.6 |   1407 | u_decoder.g_window\[3\].u_gate.u_icg_clone_3/ENA
    [INFO RSZ-0032] Inserted 4501 hold buffers.
    [INFO DRT-0199]   Number of violations = 73988.
    [INFO DRT-0199]   Number of violations = 12070.
    [ERROR DRT-1231] Pin g_lane\[3\].u_lane.compare_field\[9\]$_DFF_P_/SE does not have access point
    Error: route_repair.tcl, 85 DRT-1231

The sizing and Vt swaps took setup from -369.4 to -303.7 ps on 3,502 cells, and the hold repair needed 4,501 buffers with its 10 ps margin, ten times the 453 of the earlier RTL's repair at 5 ps. The router then found no access point on the scan-enable pin of a flop of the automaton loop in its third iteration, after 45 minutes of routing, and the repaired database was not written. The flop was taken here for one that the setup repair had resized; the next runs (section "Repair on the routed wires, mended") showed that the repair neither resizes nor moves it. The closing notes of the sign-off command report the same error on ECO routes, cured by destroying the wires of the nets around the pin and routing again.

The final stage therefore ran on the detailed route without the repair (``make -j 3 route ROUTE_REPAIR=0``, a switch added to flow/route.mk for this), so the hand-off database is the detailed route of 705e8dd as the router left it.

Final database
--------------

flow/final.tcl and flow/final_timing.tcl on build/route/final.odb:

::

    cells 173117, cell area 23156 um2, macro area 7865 um2, utilization 47.6%
    SLVT 19463 cells, 11.2% of cells
    global route congestion markers 0, router violations 0
    func  slow  setup  core_clk     WNS   -369.4 ps  TNS  -398156.4 ps  failing 2066
    func  slow  setup  fabric_clk   WNS    -46.7 ps  TNS     -992.6 ps  failing 78
    func  slow  hold   core_clk     WNS     16.2 ps  TNS        0.0 ps  failing 0
    func  fast  setup  core_clk     WNS     87.7 ps  TNS        0.0 ps  failing 0
    func  fast  hold   core_clk     WNS    -32.2 ps  TNS    -1680.1 ps  failing 158
    func  fast  hold   fabric_clk   WNS      6.9 ps  TNS        0.0 ps  failing 0
    scan  slow  hold   core_clk     WNS    -56.3 ps  TNS    -1744.5 ps  failing 102
    scan  fast  hold   core_clk     WNS    -70.8 ps  TNS    -7363.6 ps  failing 310
    core_clk     slow   register   15246    566.9    603.4    747.0    180.1
    fabric_clk   slow   register    2483    264.5    281.4    306.7     42.2
    Clock pins with more than 45 ps of slew: 536, more than 60 ps: 117, worst 127.4 ps at u_tokenizer.g_kept[15].decode[6]$_DFF_P_/CLK

====================================== ======================= =======================
Figure, routed                         649d22f, repaired       705e8dd, not repaired
====================================== ======================= =======================
setup core_clk at SS                   -326.0 ps, 1,241        -369.4 ps, 2,066
setup fabric_clk at SS                 -3.4 ps, 6              -46.7 ps, 78
hold at FF, func / scan                -5.8 / -5.8 ps          -32.2 / -70.8 ps
core_clk register leaves at SS         501.1 to 646.7 ps       566.9 to 747.0 ps
clock pins over 60 ps of slew at TT    1,027                   73
SLVT share                             12.6%                   11.2%
utilization                            47.6%                   47.6%
router violations                      0                       0
====================================== ======================= =======================

Both columns are routed, but only the left one went through the repair on the routed wires, which took 96 ps off setup and repaired hold on the earlier RTL. Before that repair the earlier RTL read -421.9 ps of setup and -27.4 ps of hold at FF, so the new RTL is not worse on equal terms.

Sign-off run
------------

The run was made in two parts with ``--record``, both signoff 1.6d: the function checks while the layout was being finished (``--only lock,design,size,bench,coverage,mutants``, out build/signoff/base_function, -j 3), and every other check on the final database and GDS (``--only`` the rest, out build/signoff/base_layout, -j 5). The function part passed every check: bench 16 of 16 items, coverage, mutants (survivors 8 and 9, the two already listed) and a size of 148,411 synthesized cells. The layout part's lines, with the pending reasons left out:

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  structure    6 of 6 items passed, 98 s
    PASS  bench        16 of 16 items passed, 101 s
    PASS  equiv        6 of 6 items passed, 210 s
    PASS  lvs          7 of 7 items passed, 572 s
    PASS  gatesim      24 of 24 items passed, 704 s
    PASS  grid         7 of 7 items passed, 930 s
    PASS  drc          3 of 3 items passed, 1578 s
    PASS  rtl          6 of 6 items passed, 1965 s
    PASS  placement    4 of 4 items passed, 2467 s
    OPEN  electrical   7 of 13 items passed, 2861 s
            fail slew/func/SS: 197 pins over; worst _200118_/A 0.8891 ns (at most 0.32), _140708_/A1 0.735 ns (at most 0.32)
            fail slew/func/TT: 125 pins over; worst _200118_/A 0.8099 ns (at most 0.32), _140708_/A1 0.7156 ns (at most 0.32)
            fail slew/func/FF: 124 pins over; worst _200118_/A 0.7692 ns (at most 0.32), _140708_/A1 0.7084 ns (at most 0.32)
            fail slew/scan/SS: 197 pins over; worst _200118_/A 0.8891 ns (at most 0.32), _140708_/A1 0.735 ns (at most 0.32)
            fail slew/scan/TT: 125 pins over; worst _200118_/A 0.8099 ns (at most 0.32), _140708_/A1 0.7156 ns (at most 0.32)
            fail slew/scan/FF: 124 pins over; worst _200118_/A 0.7692 ns (at most 0.32), _140708_/A1 0.7084 ns (at most 0.32)
    PASS  parasitics   3 of 3 items passed, 2875 s
    PASS  corners      11 of 11 items passed, 2878 s
    OPEN  slack        35 of 42 items passed, 2878 s
            fail setup/func/SS: -0.36936 ns (at least 0), g_lane[3].u_lane.lookup_wire[1]$_DFF_P_/QN to g_lane[3].u_lane.lookup_end[21]$_DFF_P_/D; 2144 of 37123 endpoints miss, by 399.1 ns in all
            fail setup/func/TT: -0.07819 ns (at least 0), g_lane[3].u_lane.lookup_wire[1]$_DFF_P_/QN to g_lane[3].u_lane.lookup_end[21]$_DFF_P_/D; 125 of 37123 endpoints miss, by 3.335 ns in all
            fail hold/func/TT: -0.013094 ns (at least 0), u_tokenizer.g_kept[25].decode[40]$_DFF_P_/QN to u_tokenizer.carry[24]$_SDFFE_PN0P_/D; 20 of 37123 endpoints miss, by 0.1059 ns in all
            fail hold/func/FF: -0.032209 ns (at least 0), u_tokenizer.g_kept[11].decode[34]$_DFF_P_/QN to u_tokenizer.carry[18]$_SDFFE_PN0P_/D; 158 of 37123 endpoints miss, by 1.68 ns in all
            fail hold/scan/SS: -0.056722 ns (at least 0), scan_en to u_input.beat_data[25]$_DFF_P_/SE; 103 of 55289 endpoints miss, by 1.786 ns in all
            fail hold/scan/TT: -0.062826 ns (at least 0), scan_en to u_input.beat_data[25]$_DFF_P_/SE; 161 of 55289 endpoints miss, by 3.867 ns in all
            fail hold/scan/FF: -0.070521 ns (at least 0), scan_en to u_input.beat_data[25]$_DFF_P_/SE; 310 of 55289 endpoints miss, by 7.327 ns in all
    PASS  power        4 of 4 items passed, 4011 s
    PASS  crossings    9 of 9 items passed, 4065 s
    PASS  exceptions   3 of 3 items passed, 5137 s
    PASS  constrained  19 of 19 items passed, 5137 s
    OPEN  clocks       11 of 16 items passed, 5137 s
            fail port_skew/func/SS/core_clk: 0.072119 ns (at most 0.0588), u_input.packet_configuration$_SDFFE_PN0P_/CLK at 0.6395, mean 0.5674; 5 of 551 port registers over
            fail slew/func/TT: 118.76 ps (at most 60), u_tokenizer.g_kept[15].decode[6]$_DFF_P_/CLK; 73 of 17729 pins over
            fail port_skew/func/TT/core_clk: 0.068322 ns (at most 0.0588), u_input.packet_configuration$_SDFFE_PN0P_/CLK at 0.5058, mean 0.4375; 5 of 551 port registers over
            fail port_skew/func/FF/core_clk: 0.065415 ns (at most 0.0588), u_input.packet_configuration$_SDFFE_PN0P_/CLK at 0.4294, mean 0.364; 5 of 551 port registers over
            fail slew/scan/TT: 118.76 ps (at most 60), u_tokenizer.g_kept[15].decode[6]$_DFF_P_/CLK; 73 of 17729 pins over
    PASS  sdc          21 of 21 items passed, 5138 s
    FAIL  ir           1 of 2 items passed, 5210 s
            fail drop/VDD: 3.8177 % (at most 3), 26.7 mV at clkbuf_5_25__f_core_clk_regs (167.724, 95.85)
    PASS  macros       11 of 11 items passed, 5284 s
    PASS  routing      5 of 5 items passed, 5634 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    OPEN  goals        4 of 6 items passed, 0 s
            fail bench_sparse_one_bank_windows_per_kcycle: 874.1 (at least 1000)
            fail bench_sparse_four_banks_windows_per_kcycle: 723.9 (at least 1000)
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL projector (not signed off): 19 passed; failed: ir; open: slack, clocks, electrical, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record; not run: design, coverage, mutants, size

The routing check passed last, after 5,634 s, with no open, short or rule violation, as the router's own count of 0 said. The run wrote its figures to runs/signoff.csv, renewing the layout figures of the repaired route of 649d22f; the function part renewed the bench and size figures. The verdict is SIGNOFF FAIL, since the ir check failed on a miss that no pending row named, and design, size, coverage and mutants are listed as not run only because they ran in the first part.

Every check passed except five. Slack, electrical and clocks are open under their pending rows, with the figures of the detailed route without the repair, and goals under the two sparse-column rows. The ir check failed on VDD at 3.82% (26.7 mV at a clock buffer of the register tree at 167.7 x 95.9 um) against 3%, with VSS at 2.87% and 158 mW in all; no pending row named it, because no ir figure of this outline had been read before. Its cause was not analysed then; it is now listed, with the analysis in its pending row. The clocks check shows what the split leaves did: 73 clock pins over 60 ps of slew at TT, against 1,027 on the repaired route of 649d22f, while five port registers of the input stage (packet_configuration at the worst) arrive up to 72.1 ps from core_clk's mean at SS against 58.8 ps.

Our own checks on the same database: the scan shift simulation passed (8 chains, 2,540 cycles, every flop probed 16 times), the four-state check passed (727 core_clk and 856 fabric_clk edges), and the target check passed the SLVT share (11.24%), the keep-out and the routing layers, and failed utilization at 47.57% against 46% within one point.

A slip is also on record. ``make check-targets DB=build/route/final.odb`` and ``make scan-test`` were first started without ``ROUTE_REPAIR=0``, so make took the failed repair stage as out of date and started it again twice, beside the sign-off run, until both were stopped 45 and 10 minutes in. They wrote no database, but they overwrote the repair stage's log, so the lines quoted above from that log are the only ones kept.

What is open
------------

- The repair on the routed wires, whose router stopped with DRT-1231 on a scan flop's scan-enable pin. Its mending runs are in the record "Repair on the routed wires of 705e8dd".
- The static drop on VDD, 3.82% against 3%. Its cause is analysed in signoff/pending (clock cells crowded midway between two rows of feed points).
- Setup at SS (-369.4 ps, the automaton loop through lane 3, launched 127 ps late on a register tree that spreads by 180 ps), fabric_clk setup, hold at TT and FF and in scan mode, and slew on 197 pins, all on the detailed route without the repair.
- The ECO layouts and their sign-off runs on this base.
