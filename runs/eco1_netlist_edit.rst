ECO 1 netlist edit on the synthesized base
==========================================

ECO 1 has to go into the routed database as a gate edit, but flat synthesis keeps only register names, so the base had no net where the edit could attach. We kept the nets that the edit needs in the base RTL, wrote the edit as eco/eco1/netlist.tcl, applied it to the synthesized base netlist in OpenROAD and compared the result with the synthesized patched RTL. All synthesis runs are ``make synth`` with one thread, 10 to 11 minutes each.

Kept nets that mapping bypasses
-------------------------------

The first hooks (3aac233) kept each slot's slot_ok and absent condition, the PRED_CONTROL select and write strobe, and bits 19:16 of the register read value. Every net came through by name, but for six slots the AND over the slots no longer read slot_ok:

::

    NOR3x1_ASAP7_75t_L _165482_ ( .A(_103291_), .B(_103293_), .C(_103311_), .Y(\u_predicate.slot_ok[0] ) );

This is the only connection of slot_ok[0] in the netlist, and slots 6, 8, 10, 13 and 15 look the same. Yosys hands a kept net to ABC as an output, and ABC is free to build the logic behind it a second time for its other loads. An edit that moves the loads of a kept net can therefore miss part of the logic, and the comparison below would have failed.

The edit now reads kept nets (whose function mapping must keep) but moves only loads of flop outputs and flop D pins, which no mapping can bypass (0671cd8). slot_ok and the read value bits lost their keep, and register_read gained one.

- The commit decision reads each slot's enable. The edit gives it a second enable, low for an absent slot under its group's bit, so the AND over the slots passes that slot as if it were disabled. This equals the patched RTL's OR of the slot result with the group's bit and the absent condition. The loads of the enable flop's QN that reach the row pointer move to the new net, and those that reach the register read or the flop's own reload stay. Six slots share an inverter between the two sides, and the split is made behind it. Slots 3 and 6 also have a direct commit-side load, so they get both polarities.
- The four new flops load from the command data flops' QN under the kept write strobe and reset with the configuration unit's reset.
- The register read ORs each new flop into the D pin of response_data bits 19:16, under register_read, the PRED_CONTROL select and the reset.

Size
----

================================= ========= ====== ========== =========================
Netlist                           Cells     Flops  um2        Commit
================================= ========= ====== ========== =========================
base before the hooks             148,218   17,718 26,214.48  1c542fe (RTL of 7676eb0)
base, first hooks                 148,890   17,718 26,284.23  3aac233
base, hooks                       146,840   17,718 26,111.72  0671cd8
patched RTL                       148,458   17,722 26,239.06  0671cd8 with eco/eco1
base with the edit                146,879   17,722            0671cd8 and netlist.tcl
================================= ========= ====== ========== =========================

The first row reproduces the committed figure exactly. The hooks add no logic, so their 1,378 fewer cells and 103 um2 less come from ABC mapping around the kept nets. The edit adds 39 instances and removes none:

================= ===== =====================================================
Cell              Count Use
================= ===== =====================================================
DFFHQNx1 (SDFHx1) 4     absent-field bits, master of the slot enable flops
INVx1             4     true output of each new flop
NAND2x1           4     load select from the write strobe and command data
OA211x2           4     next state with reload and reset
AO21x1            12    inverted commit-side enable of a slot
AOI21x1           6     true commit-side enable, behind a shared inverter
AND3x1            1     read strobe
AO21x1            4     read data into response_data bits 19:16
================= ===== =====================================================

It reconnects 22 pins on 21 existing instances: 18 loads of the slot enables on 17 gates, and the D pins of the four response_data flops. The script takes 5 to 6 s on the synthesized netlist, and the whole OpenROAD run 15 s. On a copy of that netlist with every flop swapped for its scan twin, as flow/scan_swap.tcl does, the new flops became SDFHx1 with SE on scan_en and SI on their own QN.

Equivalence
-----------

The edited netlist (written by OpenROAD after the script) was compared with the synthesized patched RTL register by register. Yosys read both netlists with the cells' Liberty functions of the LVT and SLVT libraries. Each flop behind an ICG was given the ICG's clock and its enable (ENA or SE) as a load enable, the reset synchronizer stages a synchronous model of their set and clear, and the SRAM and register file instances became inputs and outputs of the design. Every flop was then cut into an input (its state) and outputs (its next state and its clock), and ABC's cec (yosys-abc, FRAIG and SAT) compared the two combinational designs by name. The 17,722 registers matched by name, apart from four unnamed fabric_clk flops that both netlists hold and that were paired in netlist order. Both sides had the same 19,051 inputs and 37,480 outputs.

::

    cec -T 7200 -C 1000000 -v gold.blif gate.blif
    Networks are equivalent.  Time =   310.48 sec

So every register's next state and clock, every SRAM and register file input, and every output port of the edited base are the same functions of the registers, the macro outputs and the input ports as in the patched RTL. The edit was then broken on purpose, with slot 5's enable gate on group 2's bit instead of group 1's, and the same comparison failed:

::

    Networks are NOT EQUIVALENT.  Time =   218.82 sec
    Verification failed for at least 3 outputs:  u_config.committed_seen$_SDFF_PN0_.IQN.d

Yosys's own equiv_make, equiv_simple -seq and equiv_induct were tried first on the same models. equiv_simple proved about 300 of its 19,754 points in four minutes, which puts a full run at about five hours, so it was stopped and gave no result.

What was not run
----------------

- No routed or placed database. The script places each new cell on an existing one only when that cell is placed, and this path has not run.
- The sign-off equivalence and frozen checks of projector_eco1, which need the routed database of the ECO.
- Timing of the edit. The new enable gates put each slot's absent condition on the commit decision's path. It comes from registers through a column select, a shorter path than the compare beside it, but no timing has been run.
