Base on the new outline through global routing
==============================================

This run took the base without the ECO 2 nets (0e6538f) through synthesis, placement, the clock tree, setup and hold repair, scan-mode hold repair and global routing on the outline that the record "First route of the descent prediction" derived: a die of 319.194 x 213.03 um at the specification's die limit. It ran ``make route`` on 14 threads. Its purpose was to see whether the current base meets the gate that we set for detailed routing (setup within 5% of the period after the tree, hold repair converged) on the outline where it must be signed off.

Clock tree
----------

The tree is as on the old outline: 168 clock gates, 313 clones, 2,834 BUFx12 buffers. Skew is lower than on the old outline, but setup after the tree is 194 ps worse:

=================================== =============================== ===============================
Figure at SS, core_clk              7676eb0, old outline            0e6538f, new outline
=================================== =============================== ===============================
register insertion min / mean / max 431.7 / 457.3 / 519.2 ps        430.8 / 460.3 / 495.1 ps
register skew                       87.5 ps                         64.3 ps
fabric_clk register skew            65.0 ps                         41.9 ps
worst setup slack after the tree    -294.5 ps                       -488.4 ps
setup TNS after the tree            -130,949 ps                     -253,632 ps
=================================== =============================== ===============================

The worst endpoints are again the clock-gate enables of the chain tables and of the tokenizer's kept copy. The worst path, read with its cells' locations, shows where the time goes:

::

    Startpoint: g_lane[3].u_lane.compare_field[6]        (104.4, 25.1)  clock 458.2
    descent prediction compare, 9 cells                   to (133.3, 71.5)  1069.1
    place38087, place38065                                (127.2, 107.7)    1181.7
    _137066_ AO21, the chain tables' load                 (202.1, 129.1)    1261.9
    _137069_ INV, drives u_tables.g_window[0].u_gate.enable (200.1, 129.6)  1386.1
    7 buffers across the die                              (19.2, 172.8) ... (54.2, 82.6)
    u_tables.g_window[27].u_gate.u_icg_clone_1/ENA        (54.2, 82.6)      1869.2
    clone clock 1500.7, setup 53.7, uncertainty 35, slack -449.6

The chain tables' load, which is every window gate's enable, is formed at x = 202 um, in the east half, and then travels back west through seven buffers to gate clones between x = 19 and x = 147 um. It is formed there because the same net feeds the hold multiplexers of the tables' status registers (window_first, window_last, window_bytes, window_error, window_stamp), which sit near their readers in the east. Those 16 loads pull the driver away from the 128 gate enables. The tokenizer's take decision has the same structure with the kept copy's status registers (kept_window, kept_last, kept_bytes, kept_stamp).

Repair
------

Setup repair (flow/repair.tcl) ran 1,908 passes and its final phase, and hold repair followed. The stage took 2,768 s:

::

        final |      17 |    3897 |      170 |     25 |    45 |    +0.1% | -116.853 |   -20178.4 |   -39954.4 |    804 | u_tokenizer.lane_next\[3\]\[19\]$_SDFF_PN0_/D
    [INFO RSZ-0051] Resized 3897 instances: 423 up, 0 up match, 0 down, 3474 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 3877 endpoints with hold violations.
        final |       0 |    6104 |            0 |    +1.5% |  10.000 |   0.000 | u_tables.window_data[510]$_DFF_P_/D
    worst slack max -116.89
    worst slack min 8.38
    Design area 30616 um^2 47% utilization.

Scan-mode hold repair added 38 buffers and ended at +10.0 ps. The 30,619 um2 of cells and macros fill 46.6% of the core of 65,717 um2, before global routing adds its own buffers.

``make setup-groups`` on the scan-hold database, propagated clocks and placement parasitics:

::

      -116.9     9 core_clk   u_tokenizer.lane_value_offset[][] -> u_tokenizer.lane_next[][]
      -115.5    82 core_clk   g_lane[].u_lane.u_way0.u_ram/rd_out[] -> u_tokenizer.lane_next[][]
      -109.0     8 core_clk   u_tokenizer.lane_value_offset[][] -> g_lane[].u_lane.lookup_end[]
      -102.7    80 core_clk   g_lane[].u_lane.u_way0.u_ram/rd_out[] -> g_lane[].u_lane.lookup_end[]
       -97.0    94 core_clk   g_lane[].u_lane.u_way0.u_ram/rd_out[] -> g_lane[].u_lane.compare_field[]
       -90.5     1 core_clk   g_lane[].u_lane.compare_state[] -> clone_1_u_input.g_entry[].u_spare_gate.u_icg_clone_1
       -68.4    20 core_clk   g_lane[].u_lane.compare_state[] -> u_tables.g_window[].u_gate.u_icg_clone_1

The gate enables were repaired to -68 to -90 ps, but the automaton loop, from the table SRAMs' outputs into lane_next, lookup_end and compare_field, ends at -117 ps, against -50.1 ps on the old outline. Its worst path runs from lane 0's way 0 at the north edge to lane_next of lane 3, and its cells lie far apart:

::

     752.7 g_lane[0].u_lane.u_way0.u_ram/rd_out[27]      north edge
     990.0 tag compare, 6 cells                             (133.1, 176.8) to (136.0, 181.7)
    1049.5 _184411_ NAND2                                   (181.1, 176.0)
    1106.4 _184413_ AO21                                    (182.8, 130.4)
    1207.3 _184455_ AND2                                    (183.9,  74.8)
    1291.7 _192505_ AOI22                                   (143.6,  98.3)
    1410.4 place35080                                       ( 89.9,  89.9)
    1574.3 _193599_ OR4, the start select                   (100.0,  91.0)
    1655.2 u_tokenizer.lane_next[3][13]/D                   (206.2,  90.2)

The path crosses the middle of the die three times, from x = 183 to x = 90 and back to x = 206 um. The tokenizer holds about half of the design's cells and the placer spreads it over the middle band, so the loop's registers and selects do not sit together.

Timing-driven placement with a higher net weight
------------------------------------------------

Global placement with ``-timing_driven_net_weight_max 5`` gave a result identical to the committed placement, to the last digit of its HPWL and slack (-156.06 ps, TNS -52,188 ps, the same setup groups). The placer made its two timing-driven reweights at the same overflows, and the larger weight changed nothing, so that setting is not a lever here.

Global routing
--------------

Global routing (flow/global_route.tcl, with half of M2 and 40% of M3 held back) cleared its overflow after 31 extra iterations and 67 minutes, then stopped in the incremental routing that follows the slew and load repair:

::

    M2             1030030        605246           58.76%             0 /  0 /  0
    M3             1586137        889609           56.09%             0 /  0 /  0
    M4             1611425        888128           55.11%             0 /  0 /  0
    [INFO GRT-0303] Global routing runtime = 01:07:16
    worst slack max -599.09
    worst slack min -141.01
    [INFO RSZ-0038] Inserted 1500 buffers in 761 nets.
    [ERROR GRT-0183] Net clknet_0_u_tables.g_window\[20\].offset_clk_clone_2: heap underflow during 3D maze routing.

- The failing net is the clock net of a chain-table gate clone, which carries the tree's double-spacing rule. The stage now takes the non-default rules off every net before routing (the record "Status registers behind their own gates" has the run that tried it).
- Setup on global-route parasitics read 482 ps worse than after repair, and hold 149 ps worse. The stage did not reach its database, so the paths behind these figures were not read here. The stage now prints the worst setup and hold path after the first route, and the record "Status registers behind their own gates" reads them for the next RTL.

The overflow sat in the middle of the die on the old outline as well. A diagnostic run of the global router on the repaired database of 7676eb0, with congestion allowed and a report every ten extra iterations, showed horizontal overflow only, in the band south of the keep-out between x = 100 and 160 um and y = 20 and 100 um, where the window bus and the lanes' byte selects run east over lanes 2 and 3:

=============== ================= ===============================
Extra iteration Overflowing gcells Total overflow (horizontal)
=============== ================= ===============================
10              328               377 (and 5 vertical)
20              104               110
=============== ================= ===============================

The global router's other engine (``global_route -use_cugr``) routed the repaired database of this run in one minute but left 81,650 nets with overflow (67,569 in all), so it is no substitute here.

Decision
--------

Setup after repair is 116.9 ps short on core_clk, twice the 58.8 ps that the gate for detailed routing allows, so detailed routing would not have been started on this database even if global routing had ended. The two causes that the paths show are in the design and its placement, not in the repair:

- The clock-gate enables share their last gates with the hold multiplexers of status registers that sit far away. Giving those registers a clock gate of their own leaves the enable nets with gate enables alone (the record "Status registers behind their own gates").
- The automaton loop's cells are spread over the middle band. This needs the loop's registers and selects placed together, which neither the placer's timing weights nor the repair gave.
