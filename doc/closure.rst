Closure note
============

This note states where timing, power and layout closure of the projector stands on the hand-off database, the detailed route of the current RTL (705e8dd, flow of a97c63c, ``make route ROUTE_REPAIR=0``). The repair on the routed wires, which ``make route`` runs after detailed routing, is not in this database: its router stopped on pins without an access point (DRT-1231), and the mended routing of the repaired database had not finished when the session that ran it ended (the record "Repair on the routed wires of 705e8dd"). The ECO layouts on record were made on the repaired route of the RTL before the reset and crossing fixes (649d22f), whose databases are lost, and have not been made on this base. The design is not signed off. Each figure names the run that made it; the run records are in runs/, and this database's is "Reset and crossing fixes".

Verdicts
--------

The sign-off run of the base was made in two parts with signoff 1.6d and ``--record``: the function checks (``signoff run signoff/projector.toml --only lock,design,size,bench,coverage,mutants``) while the layout was being finished, and every other check on the final database and GDS (``--only`` the rest, ``-j 5``). The second part ended with ``SIGNOFF FAIL projector (not signed off): 19 passed; failed: ir; open: slack, clocks, electrical, goals``, where design, size, coverage and mutants are listed as not run because they ran in the first part.

=============== ========== ====================================================================================
Check           Result     Note
=============== ========== ====================================================================================
lock, design,   PASS
size
bench, gatesim, PASS       the bench's runs on the RTL and on the routed netlist
coverage
mutants         PASS       2 survivors, both listed before (record "Tests for the surviving mutants")
equiv, rtl,     PASS
structure,
crossings
placement,      PASS
grid, macros,
power
drc, lvs        PASS
parasitics,     PASS
corners, sdc,
constrained,
exceptions
slack           OPEN       setup at SS and TT, hold at TT and FF, hold in scan mode (below)
electrical      OPEN       197 pins over the slew limit at SS
clocks          OPEN       clock slew at TT on 73 pins, port-register skew on 5 input-stage registers
ir              FAIL       VDD 3.82% against 3%, not listed before this run; now in signoff/pending
routing         PASS       no open, short or rule violation
goals           OPEN       the two sparse-column goals, 874.1 and 723.9 against 1000
rebuilt,        N/A
frozen,
antenna,
levels,
faults, record
=============== ========== ====================================================================================

Critical paths
--------------

The worst path of each clock, mode and corner, from the sign-off command's slack check (build/signoff/base_layout/timing/MODE/CORNER/setup.rpt and hold.rpt) and, where it does not report a clock on its own, from flow/final_timing.tcl on the same database:

==========  ====  ======  =====  ==============  =================================================================================================
Clock       Mode  Corner  Check  Slack           Worst path
==========  ====  ======  =====  ==============  =================================================================================================
core_clk    func  SS      setup  -369.4 ps       g_lane[3].u_lane.lookup_wire[1] to g_lane[3].u_lane.lookup_end[21], 2,144 of 37,123 endpoints miss
core_clk    func  TT      setup  -78.2 ps        the same path, 125 endpoints miss
core_clk    func  FF      setup  +87.7 ps
fabric_clk  func  SS      setup  -46.7 ps        in the framer, 78 endpoints miss (own report)
core_clk    func  SS      hold   +16.2 ps        u_tables.window_hop_position[187] at the worst
core_clk    func  TT      hold   -13.1 ps        u_tokenizer.g_kept[25].decode[40] to u_tokenizer.carry[24], 20 endpoints miss
core_clk    func  FF      hold   -32.2 ps        u_tokenizer.g_kept[11].decode[34] to u_tokenizer.carry[18], 158 endpoints miss
fabric_clk  func  SS, FF  hold   +29.4, +6.9 ps
both        scan  SS      setup  +2,495.9 ps
core_clk    scan  SS      hold   -56.7 ps        scan_en port to u_input.beat_data[25]/SE, 103 endpoints miss
core_clk    scan  FF      hold   -70.5 ps        the same path, 310 endpoints miss
==========  ====  ======  =====  ==============  =================================================================================================

Causes
~~~~~~

- **Automaton loop, core_clk at SS.** The worst path runs from lane 3's registered table word (lookup_wire) through the tag compare and the next lookup address into lookup_end: 1,409 ps of logic and wire in a 1,176 ps period, 22 cells, eight of them placement buffers on long wires (four BUFx6f and BUFx2 in a row at one point). Lane 3's logic lies in the middle band, north of its SRAMs on the south edge (doc/images/floorplan.png), so the loop crosses that distance twice. The path is launched 127 ps after its capture (662.3 against 534.9 ps) on the register tree, whose leaves spread by 180 ps at SS (566.9 to 747.0 ps). On the earlier RTL the same loop, from lane 0, was the worst path, and sizing and Vt swaps on the routed wires took 96 ps off it; on this RTL they took 66 ps off (-369.4 to -303.7 ps) before the repair's router stopped. What is left needs the loop made shallower in the RTL, each lane's logic held next to its SRAMs, and the register tree balanced more tightly.
- **fabric_clk at SS**, -46.7 ps on 78 endpoints in the framer, and **hold at TT and FF** in the tokenizer's kept-window decode into its carry: both were repaired on the earlier RTL's routed wires, and the repair on this database was lost with its router run (4,501 hold buffers had taken hold to +10 ps on its estimate).
- **Hold in scan mode**, from the scan_en port into the input stage's scan enables, -70.5 ps at FF on 310 endpoints. The scan hold repair at the tree (flow/scan_hold.tcl) repairs these paths on the placement estimate, and the routed wires took them short again; the repair on the routed wires now has a scan-mode hold step, which took them to +10 ps on its own estimate with 9 buffers, but its routing did not finish.

Vt mix by unit
--------------

Cells of the hand-off database by threshold voltage, from the log of ``make floorplan-image DB=build/route/final.odb`` (flow/floorplan_outline.tcl, which gives every cell the unit of its instance path, or for a cell that synthesis numbered, the unit of the nearest register or macro in its cone). Fill and tap cells are left out; the SLVT share that the specification bounds at 28% is 11.2%.

============ ======= ======= ====== =======
Unit         Cells   LVT     SLVT   SLVT %
============ ======= ======= ====== =======
lane 0        10,082   8,271  1,811   18.0
lane 1         8,099   6,604  1,495   18.5
lane 2         9,408   7,387  2,021   21.5
lane 3        10,435   7,795  2,640   25.3
tokenizer     21,310  18,389  2,921   13.7
decoder       25,276  22,401  2,875   11.4
tables        14,195  12,855  1,340    9.4
framer        16,635  14,671  1,964   11.8
predicate      6,862   6,500    362    5.3
config         5,862   5,486    376    6.4
bank           3,435   3,383     52    1.5
input          1,294   1,273     21    1.6
writer           190     177     13    6.8
synchronizer      93      92      1    1.1
buffers       35,447  33,886  1,561    4.4
clock tree     4,494   4,484     10    0.2
total        173,117 153,654 19,463   11.2
============ ======= ======= ====== =======

The lanes carry the automaton loop and take the most SLVT, all of it from the repair at the tree; the Vt swaps of the repair on the routed wires are not in this database.

Hold and slew margins
---------------------

Hold is met at SS in function mode (+16.2 ps) and misses at TT and FF and in scan mode, as the table above gives. Slew, from the electrical check of the same run: 197 pins over the 0.32 ns limit at SS, 125 at TT and 124 at FF, in both modes, worst _200118_/A at 0.889 ns. The repair on the routed wires found 472 slew violations on the extraction and added 374 buffers in 458 nets, in a database whose routing has not finished.

Clocks, from the clocks check: 73 of 17,729 clock pins see more than 60 ps of slew at TT (worst 118.8 ps, in the kept-window subtrees below their gates), against 1,027 on the repaired route of 649d22f before the tree stage split wide leaves. Five of the 551 port registers arrive more than 58.8 ps from core_clk's mean, the input stage's packet_configuration at the worst, 72.1 ps late at SS. core_clk's register leaves arrive from 566.9 to 747.0 ps at SS (mean 603.4 ps), fabric_clk's from 264.5 to 306.7 ps (scripts/clock_report.tcl in flow/final_timing.tcl).

Static IR drop, from the ir check with the bump feed points of signoff/projector.power.toml: 3.82% on VDD (26.7 mV at the register-tree buffer clkbuf_5_25__f_core_clk_regs, 167.7 x 95.9 um) and 2.87% on VSS, at 158 mW. VDD misses the 3% limit. The worst points lie between x 100 and 180 um and y 80 and 100 um, midway between two rows of VDD feed points, where the 20 um tiles average 18 to 19 mV of drop and their cells draw 1.8 to 2.3 mW each against a median tile's 0.35 mW, more than half of it in the register tree's buffers, the kept-window gates and their subtree buffers (power and positions as the ir check's input lists them); the rails of the clock buffers at the worst point add the last 7 mV. Spreading those clock buffers or joining the rails there with more V1 cuts needs a new layout. The power and drop figures rest on the SRAMs' typical-only views and on the power.macro_mw figures of the specification, so they are estimates.

Report lines
------------

The sign-off command's own lines for the checks that did not pass (pending reasons left out):

::

    OPEN  electrical   7 of 13 items passed, 2861 s
            fail slew/func/SS: 197 pins over; worst _200118_/A 0.8891 ns (at most 0.32), _140708_/A1 0.735 ns (at most 0.32)
            fail slew/func/TT: 125 pins over; worst _200118_/A 0.8099 ns (at most 0.32), _140708_/A1 0.7156 ns (at most 0.32)
            fail slew/func/FF: 124 pins over; worst _200118_/A 0.7692 ns (at most 0.32), _140708_/A1 0.7084 ns (at most 0.32)
            fail slew/scan/SS: 197 pins over; worst _200118_/A 0.8891 ns (at most 0.32), _140708_/A1 0.735 ns (at most 0.32)
            fail slew/scan/TT: 125 pins over; worst _200118_/A 0.8099 ns (at most 0.32), _140708_/A1 0.7156 ns (at most 0.32)
            fail slew/scan/FF: 124 pins over; worst _200118_/A 0.7692 ns (at most 0.32), _140708_/A1 0.7084 ns (at most 0.32)
    OPEN  slack        35 of 42 items passed, 2878 s
            fail setup/func/SS: -0.36936 ns (at least 0), g_lane[3].u_lane.lookup_wire[1]$_DFF_P_/QN to g_lane[3].u_lane.lookup_end[21]$_DFF_P_/D; 2144 of 37123 endpoints miss, by 399.1 ns in all
            fail setup/func/TT: -0.07819 ns (at least 0), g_lane[3].u_lane.lookup_wire[1]$_DFF_P_/QN to g_lane[3].u_lane.lookup_end[21]$_DFF_P_/D; 125 of 37123 endpoints miss, by 3.335 ns in all
            fail hold/func/TT: -0.013094 ns (at least 0), u_tokenizer.g_kept[25].decode[40]$_DFF_P_/QN to u_tokenizer.carry[24]$_SDFFE_PN0P_/D; 20 of 37123 endpoints miss, by 0.1059 ns in all
            fail hold/func/FF: -0.032209 ns (at least 0), u_tokenizer.g_kept[11].decode[34]$_DFF_P_/QN to u_tokenizer.carry[18]$_SDFFE_PN0P_/D; 158 of 37123 endpoints miss, by 1.68 ns in all
            fail hold/scan/SS: -0.056722 ns (at least 0), scan_en to u_input.beat_data[25]$_DFF_P_/SE; 103 of 55289 endpoints miss, by 1.786 ns in all
            fail hold/scan/TT: -0.062826 ns (at least 0), scan_en to u_input.beat_data[25]$_DFF_P_/SE; 161 of 55289 endpoints miss, by 3.867 ns in all
            fail hold/scan/FF: -0.070521 ns (at least 0), scan_en to u_input.beat_data[25]$_DFF_P_/SE; 310 of 55289 endpoints miss, by 7.327 ns in all
    OPEN  clocks       11 of 16 items passed, 5137 s
            fail port_skew/func/SS/core_clk: 0.072119 ns (at most 0.0588), u_input.packet_configuration$_SDFFE_PN0P_/CLK at 0.6395, mean 0.5674; 5 of 551 port registers over
            fail slew/func/TT: 118.76 ps (at most 60), u_tokenizer.g_kept[15].decode[6]$_DFF_P_/CLK; 73 of 17729 pins over
            fail port_skew/func/TT/core_clk: 0.068322 ns (at most 0.0588), u_input.packet_configuration$_SDFFE_PN0P_/CLK at 0.5058, mean 0.4375; 5 of 551 port registers over
            fail port_skew/func/FF/core_clk: 0.065415 ns (at most 0.0588), u_input.packet_configuration$_SDFFE_PN0P_/CLK at 0.4294, mean 0.364; 5 of 551 port registers over
            fail slew/scan/TT: 118.76 ps (at most 60), u_tokenizer.g_kept[15].decode[6]$_DFF_P_/CLK; 73 of 17729 pins over
    FAIL  ir           1 of 2 items passed, 5210 s
            fail drop/VDD: 3.8177 % (at most 3), 26.7 mV at clkbuf_5_25__f_core_clk_regs (167.724, 95.85)
    OPEN  goals        4 of 6 items passed, 0 s
            fail bench_sparse_one_bank_windows_per_kcycle: 874.1 (at least 1000)
            fail bench_sparse_four_banks_windows_per_kcycle: 723.9 (at least 1000)
    SIGNOFF FAIL projector (not signed off): 19 passed; failed: ir; open: slack, clocks, electrical, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record; not run: design, coverage, mutants, size

ECO instances against the allowance
-----------------------------------

The allowance is 1.5% of the base's synthesized cells. Each ECO's layout stage locks every existing instance while it legalizes its new cells, so no existing instance moves. The only counts on record are those of the ECO layouts on the repaired route of 649d22f (``make eco-report``, scripts/eco_report.tcl, which compares each database with the one it started from and leaves fill and taps out):

=============================== ========= ========= ========= ========= ===================================
Database                        Added     Removed   Resized   Moved     Allowance used
=============================== ========= ========= ========= ========= ===================================
ECO 1 on the base of 649d22f    37        0         0         0         0.000% of 1.5%
ECO 2 on ECO 1                  503       0         0         not read  not routed, so not reported
=============================== ========= ========= ========= ========= ===================================

Both netlist edits are proved equivalent to their patched RTL on the synthesized base of 705e8dd, where ECO 2's edit has 504 instances, since its guard flop now resets from the synchronized fabric reset through one inverter (record "Reset and crossing fixes"). On the earlier base, ECO 1's routing also rerouted 16 neighbouring nets while it cleared the violations between new and old wires (scripts/route_diff.py, run record "ECO layouts on the routed base").

Figures that rest on the SRAMs' typical-only views
--------------------------------------------------

The table SRAMs (fakeram_256x64) and staging register files (fakeregfile_128x64) have a typical view only, which serves the slow, typical and fast corners alike under twice the cells' derate (10% late and early, in both modes' SDC). Every figure of a path that starts or ends at a macro pin is therefore an estimate at SS and FF: the setup of the table SRAM's read data into the lanes (the automaton loop's start points at rd_out), the hold of the configuration unit's table write data into lane 0's way 0 SRAM, the framer's reads of the staging banks, and the timing models in the hand-off views for any arc through a macro. The macro's clock pin loads and its internal power are typical figures as well, so the power figure and the clock tree's balance at the macro pins are estimates in the same way.

What stays open
---------------

The design is not signed off. Open at the base:

- The repair on the routed wires. A detailed route of the repaired placement is a whole route, because the router lays every net again in its first iteration, and both ways of running it failed (DRT-1231 in one session, a stall in one spot of select logic in two passes). The repair's nets are now routed with every other net held, as an ECO's are, which has not yet run on the projector. Setup, hold and slew come from that database once it is routed.
- Setup at SS on core_clk, -369.4 ps in the automaton loop, and at TT, -78.2 ps. Closing it needs the loop made shallower in the RTL, each lane's logic kept beside its SRAMs, and the register tree's 180 ps spread reduced.
- Setup on fabric_clk at SS (-46.7 ps), hold at TT and FF, and hold in scan mode from the scan_en port.
- Slew at SS on 197 pins.
- Clock slew at TT on 73 pins and port-register skew on 5 input-stage registers.
- Static IR drop on VDD, 3.82% against 3%, where clock cells crowd midway between two rows of feed points (signoff/pending).
- Utilization of the routed design, 47.57% against 46% within one point.
- Two sparse-column throughput goals (874.1 and 723.9 windows per 1000 cycles against 1000).
- 2 surviving mutants, neither of which changes anything at the ports (record "Tests for the surviving mutants"), with no proof run for either.

Open at the ECOs:

- Neither ECO has been laid out on the current base. ECO 1's routing on the earlier base rerouted 16 nets that the ECO did not touch; the ECO stage now routes the touched nets with every other net held (flow/eco_hold_route.tcl), which on a trial moved 3 untouched neighbours.
- ECO 2 has never been routed.
- Neither ECO level has been signed off for layout and timing, and the hand-off views (``make views``) have not been built for either revision.
