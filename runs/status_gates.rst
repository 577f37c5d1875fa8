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

The stages whose status registers were moved gained 140 to 350 ps at their gate enables. Removing the multiplexers also saved about 50 um2 of synthesized area. The worst endpoint after the tree is now one clone of an input-stage head gate, which the gate cloning at placement put far from its registers, and the decoder's window gates follow.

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

What is open
------------

- Setup after repair is 93.7 ps short on core_clk, against the 58.8 ps that the gate for detailed routing allows. The loops are the cause now, and this change does not address them.
- The hold buffers grew by 854, to 1.7% of area. They sit on the copies between gated stages, as in the record "First route of the descent prediction".
