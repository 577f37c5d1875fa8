Closure note
============

This note states where timing, power and layout closure of the projector stood on the last routed databases: the base (the repaired route of the status-gate RTL, 649d22f, repair stage of e337ced) and the ECO revision (ECO 2 on ECO 1, each applied to the routed database before it by its scripted layout stage), of which ECO 1 was routed and ECO 2 was not. The RTL has since changed at 705e8dd, where each reset reaches the other clock domain through a two-flop synchronizer and the read pointer crosses from a copy that steps one row a cycle (run record "Reset and crossing fixes"). Its layout is not yet routed, so no database described here is the hand-off's, and those databases are lost. The design is not signed off. Each figure names the run that made it; the run records are in runs/.

Verdicts
--------

The last whole sign-off run on the base (``make signoff-base SIGNOFF_FLAGS=--record``, signoff 1.6d, on the repaired route) gave these results before the machine that ran it was shut down. The run had written its figures to runs/signoff.csv, which is committed as its record. Its routing, ir, levels, goals and faults checks and its verdict line were not read, and its report folder was lost with the machine.

=============== ========== ====================================================================================
Check           Result     Note
=============== ========== ====================================================================================
lock, size,     PASS
design,
structure
bench, gatesim, PASS       the bench's runs on the RTL and on the routed netlist
coverage
mutants         PASS       7 of the 50 drawn mutants survived; with the tests added since, 2 survive (record "Tests for the surviving mutants")
equiv, rtl,     PASS
crossings
placement,      PASS
grid, power
drc, lvs        PASS
parasitics,     PASS
corners, sdc,
constrained,
exceptions,
macros
slack           OPEN       setup at SS and TT, hold at FF (below)
electrical      OPEN       112 pins over the slew limit at SS
clocks          OPEN       14 of 16 items, clock slew at TT
rebuilt,        N/A
frozen,
antenna
routing, ir,    not read   still running when the machine was shut down
levels, goals,
faults
=============== ========== ====================================================================================

Critical paths
--------------

The worst paths of the base at each clock, mode and corner, from the sign-off command's timing reports of its whole run on the base (build/signoff/projector/timing/MODE/CORNER/setup.rpt and hold.rpt, five paths a path group) and from ``make critical-paths`` (scripts/critical_paths.tcl, ten endpoints a clock, one corner a session).

The worst path of each clock, mode and corner on the base:

==========  ====  ======  =====  ==============  =================================================================================================
Clock       Mode  Corner  Check  Slack           Worst path
==========  ====  ======  =====  ==============  =================================================================================================
core_clk    func  SS      setup  -326.0 ps       g_lane[0].u_lane.compare_field[7] to u_tokenizer.lane_next[0][11], 1,247 of 37,113 endpoints miss
core_clk    func  TT      setup  -26.9 ps        g_lane[1].u_lane.compare_field[8] to u_tokenizer.lane_next[0][11], 2 endpoints miss
core_clk    func  FF      setup  +127.3 ps
fabric_clk  func  SS      setup  -3.4 ps         framer read-pointer compare, 6 endpoints miss
core_clk    func  SS      hold   +16.6 ps
core_clk    func  FF      hold   -5.8 ps         u_decoder.window_decode[3] to u_tables.window_decode[3], 3 endpoints miss
fabric_clk  func  SS, FF  hold   +28.7, +6.5 ps
both        scan  SS      setup  +2,300.3 ps
core_clk    scan  FF      hold   -5.8 ps         as in function mode, 7 endpoints miss
==========  ====  ======  =====  ==============  =================================================================================================

Setup at SS and TT and hold at FF of core_clk in function mode, and hold at FF in scan mode, are the sign-off command's figures. The rest come from flow/final_timing.tcl on the same database. The lists of the worst ten endpoints per clock, mode and corner were not made: ``make critical-paths`` had not been run on the repaired route when the machine that held it was replaced, and the database has to be rebuilt before it can run.

Causes, and what was done
~~~~~~~~~~~~~~~~~~~~~~~~~

- **Automaton loop, core_clk at SS** (compare_field, compare_state and way 0's rd_out of each lane into the tokenizer's lane_next, lane_value_offset and lookup_end, and into the clock-gate enables of the decoder, tables and input stage). The worst path is 1,368.5 ps of logic and wire in a 1,176 ps period, 25 cells deep, and it is launched 113.8 ps after its capture because core_clk's register leaves spread by 145 ps. Sizing and Vt swaps on the routed wires (flow/route_repair.tcl) took the worst slack from -421.9 to -326.0 ps and halved the total negative slack; the rest needs the loop made shallower in the RTL or the tree's spread reduced, neither of which a repair of the routed database reaches (run record "Detailed routing of the status-gate RTL").
- **Next step on the automaton loop.** The worst path starts at the lane's compare_field, the registered copy of the issued field number that the early descend flag (may_descend) compares in full, 29 bits and the 8-bit state against each of the eight descend-entry copies, before the first descending lane selects the replay chain and lane_next. The flag is conservative by design (it already holds for every length-delimited field once the copies overflow), so a compare on fewer field bits would only add stall cycles for fields that share those bits with a descend entry, and would take the widest equality out of the loop. This has not been tried.
- **Window handshake and replay decision into the clock-gate enables**: the same loop's fan-out. The status-gate RTL took the status registers behind their own gates; the replay decision still reaches every stage's gate in the cycle it is made.
- **fabric_clk at SS**, -3.4 ps on 6 endpoints in the framer: the framer's read-pointer compare, not repaired further because the repair stage kept to sizing and Vt swaps.
- **Hold at FF**, -5.8 ps on 3 endpoints in function mode and 7 in scan mode, from the decoder's window_decode into the chain tables' copy: the capturing clock-gate clone's subtree arrives later than the launching one. Hold repair on the routed wires added 453 buffers with a 5 ps margin at SS, which left these three at FF.

Vt mix by unit
--------------

Cells of the base's routed database by threshold voltage, from the log of ``make floorplan-image DB=build/route/final.odb`` (flow/floorplan_outline.tcl, which gives every cell the unit of its instance path, or for a cell that synthesis numbered, the unit of the nearest register or macro in its cone). Fill and tap cells are left out of the total; the SLVT share that the specification bounds at 28% is 12.6%.

============ ======= ======= ====== =======
Unit         Cells   LVT     SLVT   SLVT %
============ ======= ======= ====== =======
lane 0         9,122   6,740  2,382   26.1
lane 1         7,084   5,481  1,603   22.6
lane 2         8,513   6,502  2,011   23.6
lane 3         9,506   6,875  2,631   27.7
tokenizer     25,031  21,635  3,396   13.6
decoder       22,776  20,624  2,152    9.4
tables        16,514  14,763  1,751   10.6
framer        16,474  14,648  1,826   11.1
predicate      6,754   6,441    313    4.6
config         5,813   5,404    409    7.0
bank           3,480   3,392     88    2.5
input          1,280   1,257     23    1.8
writer           186     169     17    9.1
synchronizer      88      86      2    2.3
buffers       36,986  33,634  3,352    9.1
clock tree     4,297   4,284     13    0.3
total        173,904 151,935 21,969   12.6
============ ======= ======= ====== =======

The lanes carry the automaton loop and take the most SLVT. The repair on the routed wires was free to use SLVT on every critical path; it stopped at 12.6% because sizing and Vt swaps ran out of slack to win on the 25-cell loop, not for want of SLVT room.

Hold and slew margins
---------------------

Hold, from the sign-off command's slack check of the whole run on the base: +16.6 ps at SS in both modes, and -5.8 ps at FF on 3 endpoints in function mode and 7 in scan mode, from the decoder's window_decode[3] into the chain tables' copy. The repair stage on the routed wires repaired hold with a 5 ps margin at SS, which leaves nothing in hand at FF; fabric_clk holds +28.7 ps at SS and +6.5 ps at FF (flow/final_timing.tcl on the same database).

Slew, from the electrical check of the same run: 112 pins over the 0.32 ns limit at SS, 75 at TT and 72 at FF, in both modes, worst _197462_/A at 0.655 ns. 63 of them are the scan enables of clock-gate clones on the scan_en tree, whose routed wires are longer than the global route that the repair used; the rest are logic inputs on long routed wires. Capacitance has 4.9 fF of margin at the worst pin (_234663_/Y, 18.1 of 23.0 fF). Clock slew at TT is over 60 ps on 1,027 of 17,718 clock pins (worst 292.9 ps), on registers hung directly on gated clock nets far from their gate (sign-off run of the repaired route, clocks check).

Timing and IR report lines
--------------------------

The sign-off command's own lines from the whole run on the base (``signoff run signoff/projector.toml -j 3 --record``, signoff 1.6d):

::

    OPEN  slack        38 of 42 items passed, 4688 s
            fail setup/func/SS: -0.32597 ns (at least 0), g_lane[0].u_lane.compare_field[7]$_DFF_P_/QN to u_tokenizer.lane_next[0][11]$_SDFF_PN0_/D; 1247 of 37113 endpoints miss, by 136.9 ns in all
            fail setup/func/TT: -0.026947 ns (at least 0), g_lane[1].u_lane.compare_field[8]$_DFF_P_/QN to u_tokenizer.lane_next[0][11]$_SDFF_PN0_/D; 2 of 37113 endpoints miss, by 0.03412 ns in all
            fail hold/func/FF: -0.005794 ns (at least 0), u_decoder.window_decode[3]$_DFF_P_/QN to u_tables.window_decode[3]$_DFF_P_/D; 3 of 37113 endpoints miss, by 0.01144 ns in all
            fail hold/scan/FF: -0.005794 ns (at least 0), u_decoder.window_decode[3]$_DFF_P_/QN to u_tables.window_decode[3]$_DFF_P_/D; 7 of 55280 endpoints miss, by 0.01901 ns in all
            note: paths that touch fakeram_256x64, fakeregfile_128x64 are estimates: the timing views are typical only
    OPEN  electrical   7 of 13 items passed, 4673 s
            fail slew/func/SS: 112 pins over; worst _197462_/A 0.6548 ns (at most 0.32), u_tables.g_window[7].u_gate.u_icg_clone_1/SE 0.5342 ns (at most 0.32)
    PASS  power        4 of 4 items passed, 3424 s
            note: the power of fakeregfile_128x64, fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates

The ir check of this run was not read before the machine was shut down. The last static IR drop read by the sign-off command is that of the second full pass, 2.26% on VDD and 2.37% on VSS against 3% per rail, on the earlier outline (309.852 x 206.55 um) with the same grid and feed points. The grid and feed points have not changed since, but the outline and the cells have, so that figure is not the hand-off's, and the IR drop of the base is open until the ir check runs on the rebuilt database.

ECO instances against the allowance
-----------------------------------

The allowance is 1.5% of the base's 147,725 synthesized cells, 2,215 instances moved. Each ECO's layout stage locks every existing instance while it legalizes its new cells, so no existing instance moves. Counts from ``make eco-report`` (scripts/eco_report.tcl, which compares each database with the one it started from and leaves fill and taps out):

=============================== ========= ========= ========= ========= ===================================
Database                        Added     Removed   Resized   Moved     Allowance used
=============================== ========= ========= ========= ========= ===================================
ECO 1 on the base               37        0         0         0         0.000% of 1.5%
ECO 2 on ECO 1                  503       0         0         not read  not routed, so not reported
=============================== ========= ========= ========= ========= ===================================

ECO 1's 37 instances are its four configuration flops and the slot-enable gates of the commit decision, legalized 1.1 um at most from where the edit put them. The routing of both ECOs is not confined to the nets they touch: on ECO 1 the router also rerouted 16 neighbouring nets while it cleared the violations between new and old wires (scripts/route_diff.py, run record "ECO layouts on the routed base").

Figures that rest on the SRAMs' typical-only views
--------------------------------------------------

The table SRAMs (fakeram_256x64) and staging register files (fakeregfile_128x64) have a typical view only, which serves the slow, typical and fast corners alike under twice the cells' derate (10% late and early, in both modes' SDC). Every figure of a path that starts or ends at a macro pin is therefore an estimate at SS and FF: the setup of the table SRAM's read data into the lanes (the automaton loop's start points at rd_out), the hold of the configuration unit's table write data into lane 0's way 0 SRAM, the framer's reads of the staging banks, and the timing models in the hand-off views for any arc through a macro. The macro's clock pin loads and its internal power are typical figures as well, so the power figure and the clock tree's balance at the macro pins are estimates in the same way.

What stays open
---------------

The design is not signed off. Open at the base:

- The layout of the current RTL (705e8dd), which has not reached a routed database, and a whole sign-off run of it. Every item below is a figure of 649d22f's layout.

- Setup at SS on core_clk, -326.0 ps in the automaton loop. The loop is 25 cells deep on the routed wires and is launched late by the register tree's 145 ps spread. Sizing and Vt swaps on the routed wires have been taken as far as they reach, so closing it needs the loop made shallower in the RTL and the register tree balanced more tightly.
- Setup at TT (-26.9 ps) and on fabric_clk at SS (-3.4 ps), and hold at FF (-5.8 ps on 3 and 7 endpoints).
- Slew at SS on 112 pins, most of them scan enables of clock-gate clones whose routed wires are longer than the repair assumed. A slew repair on the extracted routes is the next step.
- Clock slew at TT on 1,027 clock pins, on leaf nets below gated clocks whose registers lie far from their buffer. The tree stage now splits such leaves (record "Clock tree leaves split by span"), which took the pins over 60 ps at SS on the placement estimate from 788 to 247; the routed figure is not measured yet.
- Utilization of the routed design, 47.6% against 46% within one point.
- Two sparse-column throughput goals (874.1 and 723.9 windows per 1000 cycles against 1000 on 705e8dd).
- 2 surviving mutants, neither of which changes anything at the ports (record "Tests for the surviving mutants"), with no proof run for either.
- The routing, ir, levels, goals and faults results of the whole run, which were not read.

Open at the ECOs:

- ECO 1's routing rerouted 16 nets that the ECO did not touch (scripts/route_diff.py). The ECO stage now routes the touched nets with every other net held (flow/eco_hold_route.tcl); on a trial of ECO 1 on the rebuilt base's detailed route it moved 3 untouched neighbours, which the router could not route around.
- ECO 2 has not been routed. Its fifth layout run was lost with the machine.
- Neither ECO level has been signed off for layout and timing, and the hand-off views (``make views``) have not been built for either revision.
