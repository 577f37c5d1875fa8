Status registers behind their own gates
=======================================

After the tree on the new outline, the worst setup paths ended at the clock-gate enables of the chain tables, of the tokenizer's kept copy and of the decoder's window stage (the record "Base on the new outline through global routing"). In each of the three stages the gate enable is the same signal as the load condition of a few status registers (first, last, byte count, error, stamp), which hold through a multiplexer. Synthesis forms the two as one net. The 16 multiplexers of the chain tables sit near their readers in the east half, so the placer put the enable's last gates at x = 202 um, and the enable then travelled back west to 128 gate clones through seven buffers, 483 ps at SS.

Change
------

The status registers of those stages now load through a clock gate of their own, with the stage's load condition (or the reset) as its enable:

=================== ====================================================== ===================
Unit                Registers                                              Gate enable
=================== ====================================================== ===================
chain tables        window_first, window_last, window_bytes, window_error, load | ~rst_n
                    window_stamp
tokenizer           kept_window, kept_last, kept_bytes, kept_stamp          window_taken | ~rst_n
decoder, held beat  held_bytes, held_last, held_error, held_stamp,          take_beat | ~rst_n
                    held_first
decoder, window     window_first, window_last, window_bytes, window_error, decode_fire | ~rst_n
                    window_stamp
=================== ====================================================== ===================

The registers keep their synchronous reset, which the gate lets through by its enable. Each enable net now drives clock-gate enables and the valid flags' next state only. Function and latency are unchanged. The bench cases sustained, config, malformed, random, latency, nested, commit_discard, clustered and both reset cases passed on the changed RTL (Verilator, ``make sim``).

Results
-------

Each column is one run of ``make place`` and the clock tree stage (flow/cts.tcl) at the flow's fixed thread counts, from a clean build folder. Slack is in ps at SS with OCV, propagated clocks and placement parasitics after the tree.

================================================ =============== ======================= =======================
Figure                                           0e6538f         tables and tokenizer    all four stages
================================================ =============== ======================= =======================
synthesized cells, area                          148,284, 26,254 147,726, 26,201          147,725, 26,177
worst slack, TNS at placement (ideal clocks)     -156.1, -52,188 -148.0, -67,878          -159.3, -68,087
worst slack after the tree                       -488.4          -451.3                   -467.6 (one input-stage clone)
TNS after the tree                               -253,632        -199,717                 -168,402
worst chain-table gate enable after the tree     -471.1          -267.5                   -196.4
worst kept-copy gate enable after the tree       -488.3          -200.5                   -134.5
worst decoder window gate enable after the tree  -426.2          -451.3                   -347.9
automaton loop (table output into lane_next)     -197.9          -217.1                   -182.6
================================================ =============== ======================= =======================

The stages whose status registers were moved gained 140 to 350 ps at their gate enables. Removing the multiplexers also saved about 80 um2 of synthesized area. The worst endpoint after the tree is now one clone of an input-stage head gate, which the gate cloning at placement put far from its registers, and the decoder's window gates follow.

Repair
------

The repair stage (flow/repair.tcl, 2,221 s) and the scan-mode hold repair (157 s) on the changed RTL, against the same stages on 0e6538f:

====================================== ================== ==================
Figure after repair, SS                0e6538f            status gates
====================================== ================== ==================
worst setup slack, core_clk            -116.9 ps          -93.7 ps
setup TNS                              -40,047 ps         -28,714 ps
failing endpoints, core_clk            804                659
worst setup slack, fabric_clk          -0.9 ps            -10.0 ps
hold after repair                      +8.4 ps            +9.5 ps
hold buffers                           6,104 (+1.5%)      6,958 (+1.7%)
cells and macros over the core         30,619 um2, 46.6%  30,783 um2, 46.8%
====================================== ================== ==================

::

        final |      24 |    5279 |      153 |     15 |   110 |    +0.1% |  -93.477 |   -15569.4 |   -28408.4 |    651 | u_tokenizer.carry\[10\]$_SDFFE_PN0P_/D
    [INFO RSZ-0051] Resized 5279 instances: 421 up, 0 up match, 0 down, 4858 VT
    [INFO RSZ-0046] Found 4147 endpoints with hold violations.
        final |       0 |    6958 |            0 |    +1.7% |  10.000 |   0.000 | u_decoder.held_data[81]$_DFF_P_/D

``make setup-groups`` on the scan-hold database:

::

       -93.7    10 core_clk   u_tables.window_first -> u_tokenizer.carry[]
       -87.1   114 core_clk   g_lane[].u_lane.u_way0.u_ram/rd_out[] -> g_lane[].u_lane.compare_field[]
       -83.8    95 core_clk   g_lane[].u_lane.u_way0.u_ram/rd_out[] -> u_tokenizer.lane_next[][]
       -81.4    17 core_clk   u_tokenizer.lane_value_offset[][] -> g_lane[].u_lane.u_way1.u_ram/addr_in[]
       -77.5     1 core_clk   g_lane[].u_lane.compare_state[] -> clone_1_u_input.g_entry[].u_head_gate.u_icg_clone_1
       -10.0     2 fabric_clk u_framer.send_index[] -> u_framer.list_remaining[]

The gate enables are no longer the worst class. What is left on core_clk is the two loops: the tokenizer loop from the chain tables' window_first into the carry, and the automaton loop from the table SRAMs into compare_field, lane_next and the table addresses.

Global routing
--------------

The scan-hold database of this RTL went through the global routing stage, although setup misses the gate for detailed routing, to try the two fixes that the stage needed. The first try, with the non-default rules of the 999 clock nets that carried them taken off ahead of routing, cleared its overflow in 13 minutes (31 extra iterations and 67 minutes on 0e6538f with the rules), then stopped in the slew repair:

::

    Non-default rules taken off: 999 nets
    [INFO GRT-0303] Global routing runtime = 00:13:35
    worst slack max -282.99
    worst slack min -85.71
    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin '_143547_/A' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net _084946_

The dont-touch cell is one of the buffers kept for the ECO 1 nets. The stage now frees them during the slew repair, which only adds buffers ahead of them or resizes them, and marks them again after it. The second try ran the whole stage (4,362 s):

::

    [INFO RSZ-0038] Inserted 1010 buffers in 537 nets.
    [INFO RSZ-0046] Found 2272 endpoints with hold violations.
        final |       0 |       0 |            0 |    +0.8% | -19.027 | -35.606 | u_tokenizer.g_kept[1].hop_position[13]$_DFF_P_/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    worst slack max -261.96
    worst slack min -19.03
    tns max -125926.60
    Design area 31206 um^2 47% utilization.

- Setup reads 168 ps worse on global-route parasitics than after repair. The worst path, from lane_value_offset into lane_next, has the same cells as after repair, but a NAND2x1 and a NOR2x1 that drive long wires take 164 and 103 ps, and the clock reaches the launching register 556 ps after the port, against about 460 ps on placement estimates.
- The worst hold path before the hold repair, from u_decoder.window_data[32] to u_tables.window_data[32] at FF, is captured 60.7 ps after its gate's output, with a clock slew of 181.6 ps. That register hangs directly on the gated net of u_tables.g_window[4].u_gate.u_icg without a buffer, over a long wire. The gated nets whose sinks lie far from their gate cause both the hold misses and the clock slew that sign-off's clocks check saw in the second full pass.
- 101 pins break the 320 ps slew limit at the end of the stage, up to 599 ps, because the hold buffers and their legalization came after the slew repair.
- The design fills 47.5% of the core after global routing, half a point inside the 46% target's upper bound.

What is open
------------

- Setup after repair is 93.7 ps short on core_clk, against the 58.8 ps that the gate for detailed routing allows. The loops are the cause now, and this change does not address them.
- The hold buffers grew by 854, to 1.7% of area. They sit on the copies between gated stages, as in the record "First route of the descent prediction".
- After global routing, hold misses by 19.0 ps after repair, and 101 pins break the slew limit. The gated clock nets with distant sinks need a buffer tree of their own or clones close to those sinks, and the slew repair must follow the hold repair.
- Detailed routing has not been run on the current RTL.
