Detailed routing of the status-gate RTL
=======================================

The globally routed database of the status-gate RTL (the record "Status registers behind their own gates", RTL of 649d22f, global routing stage of cff3228, setup -262.0 ps and hold -19.0 ps on global-route parasitics) was routed in detail with the router free to run until it stopped on its own (flow/detail_route.tcl, ``DETAIL_ROUTE_ITERATIONS`` at its default of 64, 14 threads), then written out, extracted and timed by the flow's final stages (``make route`` at e337ced's parent, 21d29ea). Setup after the tree was still 93.7 ps short, outside the 5% of the period that we require before detailed routing. The route was started all the same, because the routing, DRC and LVS classes can only be judged on a detailed route, and because the ECO stages need a routed database to start from. The timing classes are taken up on the routed database by the repair stage below.

Router
------

The first attempt was killed by the kernel's out-of-memory handler halfway through the router's second iteration, when a trial run on the same machine took the remaining memory (``Out of memory: Killed process 30298 (openroad.bin)``). The second attempt, alone on the machine, routed the design to zero violations:

::

    [INFO DRT-0195] Start 0th optimization iteration.
    [INFO DRT-0199]   Number of violations = 85371.
    [INFO DRT-0267] cpu time = 03:32:32, elapsed time = 00:17:02, memory = 44615.25 (MB), peak = 47683.45 (MB)
    [INFO DRT-0199]   Number of violations = 20822.
    [INFO DRT-0199]   Number of violations = 18834.
    [INFO DRT-0199]   Number of violations = 1017.
    [INFO DRT-0199]   Number of violations = 180.
    [INFO DRT-0199]   Number of violations = 16.
    [INFO DRT-0195] Start 6th guides tiles iteration.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0195] Start 8th stubborn tiles iteration.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 13:50:13, elapsed time = 01:08:31, memory = 39530.23 (MB), peak = 47769.20 (MB)
    [INFO ANT-0002] Found 0 net violations.
    14_detail_route 4261 s

The stage took 71 minutes, against 75 and 98 minutes for each of the first two iterations of the second full pass, which stopped there with 20,024 violations. The first iteration left about as many violations as then (85,371 against 86,052), but the third iteration took them from 18,834 to 1,017, where the second full pass had not got below 20,024. What changed since is the outline at the die limit (319.194 x 213.03 um instead of 309.852 x 206.55 um), the global router's layer adjustments that hold back half of M2 and 40% of M3 for pin access, and one V1 cut per row pitch on the follow-pin rails. The peak of 47.8 GB is the machine's memory, and the swap held about 8 GB during the second and third iterations.

The routed design has 2,318,022 um of wire (M2 317,828, M3 537,824, M4 534,815, M5 446,696, M6 304,714, M7 176,144 um, nothing on M1, M8 or M9) and 2,561,314 vias.

Sign-off's layout checks
------------------------

``signoff run --only routing,antenna,drc,lvs`` (signoff 1.6d, 3 jobs) on this database and its GDS, from a copy of signoff/projector.toml whose ``[files]`` named them:

::

    N/A   antenna      the kit has no antenna rules
    PASS  lvs          7 of 7 items passed, 277 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x64, fakeregfile_128x64
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  routing      5 of 5 items passed, 1363 s
    PASS  drc          3 of 3 items passed, 2281 s
            note: the deck ran on 141 of the die's 704 windows; --seed draws others
            note: 82894 markers lie in 18 rules that stock blocks break too, and are not judged

The routing check found 0 opens among 174,682 signal nets, 0 shorts, 0 rule violations and no net above M7. The DRC deck found no marker outside the rules that stock blocks break too, on the 141 windows that it ran. LVS found 0 shorts and 0 opens among 174,684 nets and every port's label on its pin. These are the first routing, DRC and LVS passes of the design; the second full pass had 20,024 router violations, 928 DRC markers and 1,231 shorts.

Timing on the extracted routes
------------------------------

The final stage's extraction (flow/final.tcl) and flow/final_timing.tcl, at SS and FF with OCV and propagated clocks:

::

    cells 173353, cell area 23099 um2, macro area 7865 um2, utilization 47.5%
    SLVT 18515 cells, 10.7% of cells
    func  slow  setup  core_clk     WNS   -421.9 ps  TNS  -248057.8 ps  failing 1634
    func  slow  setup  fabric_clk   WNS    -16.1 ps  TNS     -124.3 ps  failing 19
    func  slow  hold   core_clk     WNS     -7.8 ps  TNS      -10.8 ps  failing 2
    func  fast  setup  core_clk     WNS    120.7 ps  TNS        0.0 ps  failing 0
    func  fast  hold   core_clk     WNS    -27.4 ps  TNS     -466.2 ps  failing 95
    func  fast  hold   fabric_clk   WNS      3.7 ps  TNS        0.0 ps  failing 0
    scan  slow  setup  core_clk     WNS   2301.9 ps  TNS        0.0 ps  failing 0
    scan  fast  hold   core_clk     WNS    -27.4 ps  TNS     -482.4 ps  failing 102

The routed wires read 160 ps worse than the global route's estimate (-262.0 ps). The worst path is the automaton loop again, from the tokenizer's kept decode into lane 1's lookup_end, and on the routed wires it shows two causes that the estimate did not:

- Weak drivers on long routed wires: the launching flop (SDFHx1) drives 29.6 fF with a 381 ps slew and 204.6 ps of delay, and a NOR3x1 drives 26.4 fF with 281 ps. 247 pins break the slew limit at SS in the flow's report, up to 713 ps.
- The launching flop hangs on a gated subtree whose clock arrives at 585.4 ps, the capturing flop on the register tree at 462.2 ps (1,638.2 - 1,176), so the path loses 123 ps to skew. core_clk reaches its registers at 501.8 to 646.9 ps at SS (skew 145.1 ps), fabric_clk at 259.7 to 290.5 ps (30.8 ps).

The hold misses at FF are between the chain tables' window registers and the kept copy of the tokenizer (u_tables.window_hop_position into u_tokenizer.g_kept[].hop_position), where the capturing gate clone's subtree is 78 ps later than the launching one, and from the configuration unit's table write data into lane 0's way 0 SRAM (-22.3 ps).

Repair on the routed wires
--------------------------

The timing classes were then taken up on the routed database by a scripted stage, flow/route_repair.tcl (commit e337ced), instead of routing again from scratch. flow/route_extract.tcl extracts the routed database in a session of its own (105 s), and the repair stage reads the database and that extraction, repairs slew and load with buffers, setup by sizing and Vt swaps alone, and hold with buffers, legalizes, and routes again. The resizer takes the wires of each net that it changes from a global route, and on a database read back from disk it has none: on a small routed test design, ``repair_timing`` stopped with RSZ-0074 (``Failed to build tree from global routes``) when only the incremental global route was started, and crashed in the global router's net callbacks when none was. The stage therefore routes the design globally once more before the repairs. Buffering, gate cloning, pin swaps and buffer removal are left out of the setup repair, because each of them rebuilds a net's wires from the global route.

::

    [INFO RSZ-0034] Found 163 slew violations.
    [INFO RSZ-0038] Inserted 98 buffers in 163 nets.
    [INFO RSZ-0094] Found 1653 endpoints with setup violations.
        final |       0 |    4193 |        0 |      0 |     0 |    +0.1% | -322.129 |  -158069.8 |  -133054.7 |   1307 |
    [INFO RSZ-0051] Resized 4193 instances: 645 up, 0 up match, 0 down, 3548 VT
    [INFO RSZ-0046] Found 398 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 453 hold buffers.
    Repair on routed wires: 551 instances added, 3741 resized, 1089 moved
    14_route_repair 4901 s

The detailed router then worked over most of the die again rather than only the changed nets: its first iteration left 52,891 violations, against 85,371 from scratch, and it took six iterations and 54 minutes to reach 0 (52,891, 6,100, 3,848, 413, 72, 0; peak 47.6 GB). The fresh global route gives every net new guides, and the router follows them. On the same small test design, the ECO stage's way of routing (incremental global routing of the edited nets only, no full global route) left 432 of 441 nets exactly as they were, so the repair stage is to keep the guides of the nets that it does not change.

Timing after the repair, on a fresh extraction (flow/final.tcl and flow/final_timing.tcl):

::

    cells 173904, cell area 23168 um2, macro area 7865 um2, utilization 47.6%
    SLVT 21969 cells, 12.6% of cells
    global route congestion markers 0, router violations 0
    func  slow  setup  core_clk     WNS   -326.0 ps  TNS  -136915.2 ps  failing 1241
    func  slow  setup  fabric_clk   WNS     -3.4 ps  TNS       -9.7 ps  failing 6
    func  slow  hold   core_clk     WNS     16.6 ps  TNS        0.0 ps  failing 0
    func  fast  setup  core_clk     WNS    127.3 ps  TNS        0.0 ps  failing 0
    func  fast  hold   core_clk     WNS     -5.8 ps  TNS      -11.4 ps  failing 3
    func  fast  hold   fabric_clk   WNS      6.5 ps  TNS        0.0 ps  failing 0
    scan  fast  hold   core_clk     WNS     -5.8 ps  TNS      -22.1 ps  failing 8

================================ ==================== ====================
Figure                           routed               after the repair
================================ ==================== ====================
setup core_clk at SS             -421.9 ps, 1,634     -326.0 ps, 1,241
setup core_clk TNS               -248,058 ps          -136,915 ps
setup fabric_clk at SS           -16.1 ps, 19         -3.4 ps, 6
hold at SS / FF, func            -7.8 / -27.4 ps      +16.6 / -5.8 ps
slew pins over 0.32 ns at SS     247                  118
SLVT share                       10.7%                12.6%
utilization                      47.5%                47.6%
router violations                0                    0
================================ ==================== ====================

Of the 118 pins still over the slew limit, 63 are the scan enables of clock-gate clones (the scan_en tree, routed longer than the global route that the repair used) and 33 are inputs of logic cells. The worst setup path is now the automaton loop from lane 0's compare_field into the tokenizer's lane_next, 1,368.5 ps of logic and wire in a 1,176 ps period, 25 cells deep with a 24-load BUFx16f (96.5 ps) and a 151.4 ps NAND2 behind it, and launched 113.8 ps after its capture on the register tree (564.7 ps against 450.9 ps), where the tree's leaves spread by 145 ps. Sizing and Vt swaps took 96 ps off the worst path and half of the total; the rest needs the loop made shallower or the tree's spread reduced, which a repair of the routed database does not reach.

Decision
--------

- Routing, DRC and LVS pass for the first time (above, and the run of the repaired database in the section below). The repair stage keeps them: its own router run ended at 0 violations.
- Setup stays the open class, by 326 ps on core_clk in the automaton loop. The next changes are in the clock tree (the 145 ps spread of the register tree at SS) and in the loop's logic depth, and the repair stage is to keep untouched nets' guides, so that it reroutes only what it changes.

Sign-off run of the repaired route
----------------------------------

``signoff run signoff/projector.toml --only routing,drc,lvs,timing --out build/signoff/routed -j 3`` (signoff 1.6d) on the repaired database and its GDS, at e337ced:

::

    FAIL  lvs          7 of 8 items passed, 297 s
            fail pending/*: nothing fails under the pending row projector:lvs: remove the row
    FAIL  drc          3 of 4 items passed, 1817 s
            fail pending/*: nothing fails under the pending row projector:drc: remove the row
            note: the deck ran on 141 of the die's 704 windows; --seed draws others
            note: 83933 markers lie in 18 rules that stock blocks break too, and are not judged
    OPEN  electrical   7 of 13 items passed, 2031 s
            fail slew/func/SS: 112 pins over; worst _197462_/A 0.6548 ns (at most 0.32), u_tables.g_window[7].u_gate.u_icg_clone_1/SE 0.5342 ns (at most 0.32)
            fail slew/func/TT: 75 pins over; worst _197462_/A 0.6071 ns (at most 0.32), ...
            fail slew/func/FF: 72 pins over; worst _197462_/A 0.5822 ns (at most 0.32), ...
            (the same in scan mode)
    PASS  parasitics   3 of 3 items passed, 2038 s
    OPEN  slack        38 of 42 items passed, 2040 s
            fail setup/func/SS: -0.32597 ns (at least 0), g_lane[0].u_lane.compare_field[7]$_DFF_P_/QN to u_tokenizer.lane_next[0][11]$_SDFF_PN0_/D; 1247 of 37113 endpoints miss, by 136.9 ns in all
            fail setup/func/TT: -0.026947 ns (at least 0), g_lane[1].u_lane.compare_field[8]$_DFF_P_/QN to u_tokenizer.lane_next[0][11]$_SDFF_PN0_/D; 2 of 37113 endpoints miss, by 0.03412 ns in all
            fail hold/func/FF: -0.005794 ns (at least 0), u_decoder.window_decode[3]$_DFF_P_/QN to u_tables.window_decode[3]$_DFF_P_/D; 3 of 37113 endpoints miss, by 0.01144 ns in all
            fail hold/scan/FF: -0.005794 ns (at least 0), u_decoder.window_decode[3]$_DFF_P_/QN to u_tables.window_decode[3]$_DFF_P_/D; 7 of 55280 endpoints miss, by 0.01901 ns in all
            note: paths that touch fakeram_256x64, fakeregfile_128x64 are estimates: the timing views are typical only
    PASS  corners      11 of 11 items passed, 2041 s
    PASS  exceptions   3 of 3 items passed, 3902 s
    PASS  constrained  19 of 19 items passed, 3902 s
    OPEN  clocks       14 of 16 items passed, 3903 s
            fail slew/func/TT: 292.9 ps (at most 60), u_decoder.window_data[53]$_SDFF_PP0_/CLK; 1027 of 17718 pins over
            fail slew/scan/TT: 292.9 ps (at most 60), u_decoder.window_data[53]$_SDFF_PP0_/CLK; 1027 of 17718 pins over
    PASS  sdc          21 of 21 items passed, 3903 s

The clocks check now passes the port registers' arrival (the skid buffer's head[9] was 94.5 ps early in the second full pass), but 1,027 clock pins see more than 60 ps of clock slew at TT. They are registers hung directly on the gated clock nets, and their gates and clones drive routed wires to them that the tree builder left unbuffered: the cause that the global route showed at 181.6 ps (the record "Status registers behind their own gates"), now at 292.9 ps on the routed wires. LVS and DRC found nothing on the repaired database: each failed only on its pending row from the second full pass, and both rows are now removed from signoff/pending. The slack and electrical rows carry the new figures. Our own target check on the same database (``make check-targets``):

::

    FAIL  utilization 47.59% (cells 23410 um2, macros 7865 um2, core 65717 um2), target 46% within one point
    PASS  SLVT share 12.63% (21969 of 173904 cells), limit 28%
    PASS  no instance in the keep-out and its halo, 18 x 18 um at (127.68, 117.17) (0 found: )
    PASS  signal nets routed: 175148
    PASS  no signal wire or via on M1 to M3 over the 14 x 14 um keep-out (0 nets: )
    PASS  no signal net on M8 or M9 (0 nets: )

The routed core is 47.6% full, 0.6 points over the specification's 46% within one point: the cells grew from 22,918 um2 after the repair at the tree (46.8%) by the slew buffers of global routing, the hold buffers at global routing and the 551 instances of the repair on the routed wires. The functional, logic, power, IR and goal checks were not part of this run. The routing check ended last:

::

    FAIL  routing      5 of 6 items passed, 4504 s
            fail pending/*: nothing fails under the pending row projector:routing: remove the row
    SIGNOFF FAIL projector (not signed off): 5 passed; failed: routing, drc, lvs; open: slack, clocks, electrical; not run: lock, design, bench, ...

It found 0 opens among 175,233 signal nets, 0 shorts, 0 rule violations and no net above M7, and failed only on the pending row, which is removed with those of LVS and DRC.
