First route of the descent prediction
=====================================

This is the first run of the current RTL past the clock tree: 7676eb0 (the descent prediction, with the C1B chain tables) on the flow of 89e2b0b, whose setup repair is bounded at 600 iterations. It started from the placement and tree of the record "Descent prediction" and ran ``make route`` on 14 threads. Its purpose was to judge the order of work's gate for detailed routing, and to derive the outline again from the routed design's area.

Repair after the tree
---------------------

The repair stage (flow/repair.tcl) ran 5,712 s. Setup repair made no progress between passes 390 and 1,400, where it ended on its own under the bound, but its final phase took the worst slack from -64.0 to -54.7 ps. Hold repair then found 4,512 endpoints and inserted 2,164 buffers, 2.0% of area, and legalization cost 1.3 ps:

::

        final |      53 |    2480 |      149 |     15 |    48 |    +0.1% |  -54.699 |    -9105.2 |   -10492.6 |    600 | u_tables.g_window\[18\].u_gate.u_icg_clone_2/ENA
    [INFO RSZ-0051] Resized 2480 instances: 301 up, 0 up match, 0 down, 2179 VT
    [INFO RSZ-0046] Found 4512 endpoints with hold violations.
        final |       0 |    2164 |            0 |    +2.0% |  10.000 |   0.000 | u_tokenizer.g_kept[29].decode[45]$_DFF_P_/D
    worst slack max -55.97
    worst slack min 9.06
    tns max -10701.43

The scan-mode hold repair (flow/scan_hold.tcl, 159 s) added 22 buffers and ended at +10.0 ps.

Both clocks are now within 5% of the period (58.8 ps for core_clk, 50 ps for fabric_clk) after the tree, with propagated clocks, placement parasitics, SS, OCV and uncertainty, and hold repair converged. That is the gate that the order of work sets for detailed routing. ``make setup-groups`` on the repaired database (547 failing endpoints on core_clk, 58 on fabric_clk):

::

       -56.0    14 core_clk   g_lane[].u_lane.compare_field[] -> u_tables.g_window[].u_gate.u_icg_clone_2
       -50.1    62 core_clk   g_lane[].u_lane.u_way0.u_ram/rd_out[] -> u_tokenizer.lane_next[][]
       -50.0    32 core_clk   g_lane[].u_lane.compare_field[] -> u_tables.g_window[].u_gate.u_icg_clone_3
       -48.8    19 core_clk   u_tokenizer.lane_count[][] -> g_lane[].u_lane.u_way1.u_ram/addr_in[]
       -48.5     1 core_clk   u_tokenizer.carry[] -> u_tokenizer.stage3_malformed
       -45.8   101 core_clk   g_lane[].u_lane.u_way0.u_ram/rd_out[] -> u_tokenizer.group_end[][]
       -43.0     4 fabric_clk u_framer.send_index[] -> u_framer.slot_issued[]

The clock-gate enables are no longer alone at the top. The automaton loop (table output into lane_next and group_end) follows within 6 ps, so the tokenizer loop keeps no slack for ECO 2, whose guard was therefore moved off the loops (the record "ECO 2 netlist edit at synthesis").

Hold buffers
------------

The 2,164 hold buffers sit on register-to-register copies between gated stages, where a gate's registers can be clocked up to 87.5 ps apart from the next stage's. By the register that each buffer chain ends on: the skid buffer's spare entries (634 buffers), the kept copy's decode results (601) and bytes (274), and the chain tables' window decode (562). About 600 um2 of area goes to them, which matters at the die limit below.

Outline
-------

With every buffer of the tree and the repairs in, the design took 22,836 um2 of cells and taps and 7,865 um2 of macros, 49.7% of the old core of 61,788 um2 (scripts/check_targets.tcl on the scan-hold database). SLVT was 10.3% of cells. At 46% a 3:2 die would be 69,000 um2, above the specification's limit of 68,000 um2. The outline is now the largest 3:2 die within the limit whose row count keeps the north macros on the track grid at the core edge (8n + 5 rows), 319.194 x 213.03 um (a core of 5,831 sites by 773 rows, 67,998 um2), where this design fills 46.7%. A first choice of 772 rows put the north staging banks 2.04 um off the core edge, which the floorplan check caught on the landing check. Global routing adds its own slew and hold buffers, and the framer's early reads (the record "Framer early reads, trial") would add about 1,000 um2, so the area has almost no room left.

Global routing
--------------

Global routing (flow/global_route.tcl) did not converge on this database. Pin access took a minute, and the router then spent 50 extra iterations on overflow without clearing it, gave up the non-default rule of the core_clk root net and started another 50:

::

    M2         Horizontal    2004643        956025          52.31%
    M3         Vertical      2603169       1481407          43.09%
    M4         Horizontal    2002183       1503583          24.90%
    [INFO GRT-0101] Running extra iterations to remove overflow.
    [INFO GRT-0102] Start extra iteration 50/50
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_core_clk_regs
    [INFO GRT-0102] Start extra iteration 10/50

The second round was still running when this record was written, over two and a half hours into the stage, and the router prints its overflow figures only at the end, so the size and place of the overflow are not known. The layer adjustments (half of M2, 40% of M3 held back) were judged on a placement at 0.56 without clock trees or hold buffers (the record "Placement density, routing resources and grid rule breaks"), where they routed without overflow. This database has the trees, 2,164 hold buffers and a core filled to 49.7%. Detailed routing was not reached.

What follows
------------

- The next run routes the current base on the new outline, 6% more core, with the global router's congestion report written at every stage, and judges the adjustments on its map before detailed routing.
- The hold buffers on the gated stage copies, about 600 um2, are the largest item that the repairs add, and with the outline at the die limit they decide whether the routed design stays within one point of 46%.
