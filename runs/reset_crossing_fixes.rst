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
                              29.0   slack (MET) The hold repair then ended short of its margin, with 7 buffers (RSZ-0064), and the stage ended after 9,356 s (4,459 s on the earlier RTL). Detailed routing was started and stopped at once, because it needs about 82 minutes and the whole memory of the machine, and could not end within the session. The repair on the routed wires, GDS and the sign-off run of this RTL were not reached.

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

What is open
------------

- The layout of 705e8dd from detailed routing on (build/route/13_global_route.odb is saved), and its whole sign-off run, which replaces every layout figure of 649d22f in the README and signoff/pending.
- Setup is 34 ps worse than on the earlier RTL after the repair at the tree and 157 ps worse at the end of global routing, with the same flow. The cause was not analysed beyond the worst endpoints named above; the lanes' placement away from their SRAMs is common to both RTLs. Detailed routing is to start only with timing nearly met, so the next step is at placement, not in routing.
- The ECO layouts on the new base, with the corrected ECO 2 edit.
