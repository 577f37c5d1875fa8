ECO 2 netlist edit at synthesis
===============================

The ECO 2 edit adds the length guard to the synthesized and later the routed netlist, where flat synthesis has renamed every combinational net of the tokenizer. The first edit compared two nets of each lane that the base RTL kept for it, the field end and the top group end (the section "First edit on kept nets" below). Those keep attributes fixed the structure of the push compare in the tokenizer and automaton loops, which lost 26 to 40 ps at placement, so 0e6538f took them out of the base (the record "ECO 2 nets in the tokenizer loop"). The edit (eco/eco2/netlist.tcl) now forms both values from registers beside its compare. The patched RTL is unchanged and still reads the two values as internal wires.

Edit from registers
-------------------

The guard of the patched RTL sets overrun_seen when the last issued lane is nested and its field end lies beyond the end of its top group. The edit reads these register outputs and no other net:

============================= =========================================================
Register                      Use in the edit
============================= =========================================================
u_tokenizer.lane_valid[j]     last issued lane
g_lane[j].u_lane.lookup_valid its loads move behind the lane stop
u_tokenizer.lane_next[j]      bits 4:0 of the field end, bits 24:5 added to kept_window
u_tokenizer.kept_window       window number of the kept window
u_tokenizer.lane_count[j]     bit 0 for the nested flag, bits 16:1 pick the top group
u_tokenizer.group_end         end of each group of the nesting stack
u_tokenizer.stage4_end        hold of overrun_seen
u_tokenizer.stage4_malformed  its loads move behind the malformed mark
u_core_reset.u_second         reset of overrun_seen (core_reset_n)
u_fabric_reset_core.u_second  reset of overrun_seen (fabric_in_core_n)
============================= =========================================================

The flops give only QN, so each value is selected in whichever polarity its source has, and the last lane flags are formed both ways.

- The top group end is formed inverted. Each count bit is first selected from the last lane (two cells a bit, inverted). Each of the 25 bits is then the AND over the 16 groups of the inverted count bit OR the group_end QN, seven cells a bit.
- Synthesis maps the nesting stack as a memory of two words of eight groups, so group g, bit b is the flop group_end[g / 8][25 (g mod 8) + b]. The proof below confirms this mapping. A synthesis that names the stack otherwise makes the script stop on a missing register, or, if the names still exist, fails the proof.
- In the netlist with its registers cut, the lane_valid flags need not form a prefix, and the patched RTL then ORs the field ends of every last lane. One sum taken from a selected lane_next would differ there, so it cannot be proved. Lanes 0 and 1 are never both last, and neither are lanes 2 and 3, so each pair of lanes has one adder, whose operand is the lane_next bits 24:5 of whichever lane of the pair is last. Each adder is a ripple of full adders whose polarity alternates from bit to bit. Bits 13:7 and 19:14 are formed for a carry in of 0 and of 1 and selected by the carry below them.
- The compare is the carry out of the field end plus the inverted top group end, in blocks of five bits with both carries in, as in the first edit. The flop, its next state, the four lane stops and the malformed mark are also as in the first edit.

We ran the script on the synthesized base (0e6538f) after ECO 1's edit, in OpenROAD with one thread. It takes under a second:

::

    ECO 1: 38 instances added, 0 removed, 22 reconnected on 22 pins
    ECO 2: 503 instances added, 0 removed, 16 pins reconnected

The 16 reconnected pins lie on 14 instances. They are the loads of the four lanes' lookup_valid flops (synthesis merged those of lanes 0 to 2 with the tokenizer's lane_valid) and of stage4_malformed. The flop is a DFFHQNx1 on the clock net of stage4_malformed, and the 502 gates are LVT, 77.4 um2 with the flop. The requirements estimated about 80 gates and one flop, for a compare on nets that the base no longer keeps. Most of the difference is the selection of the top group from 400 group_end bits and the two 20-bit adders:

======================================================= =====
Part                                                    Cells
======================================================= =====
top group end                                           175
selected group count                                    32
last lane flags and nested flag                         16
lane pair flags and adder operands                      44
adders, with one buffer or inverter per kept_window bit 132
field end of the last lane                              45
compare                                                 49
flop, next state, lane stops, malformed mark            10
total                                                   503
======================================================= =====

Trials
------

We timed each version at synthesis, as below. The first versions had one adder per lane:

================================================= ===== ========================
Version                                           Cells overrun_seen slack, ps
================================================= ===== ========================
four adders, ripple over 20 bits                  486   41.5
four adders, bits 19:10 for both carries          587   247.7
four adders, bits 13:7 and 19:14 for both carries 631   344.6
two adders, one for each lane pair (kept)         503   295.7
================================================= ===== ========================

The third version was also proved equivalent (&cec, 87 s). Sharing an adder between the two lanes of a pair saves 128 cells and puts the operand select in front of the adder, which costs 49 ps. A split of the compare's last block into three and two bits gained 1.7 ps and was not kept.

Timing at synthesis
-------------------

OpenSTA with the func mode constraints, the SS Liberty files of both Vt flavours as for sign-off, ideal clocks and no wires. The base column is the synthesized base with ECO 1's edit.

======================================== =========== ===================
Endpoint or path                         base, slack with the ECO 2 edit
======================================== =========== ===================
overrun_seen (new flop)                              295.7
worst path through the top group end                 478.9
worst path through a lane stop                       491.9
worst path through the malformed mark                1,024.4
u_tokenizer.group_end                    218.7       218.6
u_tokenizer.lane_next                    233.3       233.3
u_tokenizer.carry                        205.1       205.1
u_tokenizer.group_count                  280.2       280.2
table SRAM address                       198.2       198.2
C1B window gate enables                  430.7       430.7
worst of the design                      150.1       150.1
======================================== =========== ===================

The worst path to overrun_seen starts at lane_valid of lane 1, which forms lane 0's inverted last flag with its 25 loads, and runs through the operand select, the adder of lanes 0 and 1, both carry selects and the compare's block of bits 19:15:

::

     25   18.1   60.5   60.0  155.4 ^ u_tokenizer.guard.not_last_0.field/Y (OR2x4_ASAP7_75t_L)
      1    1.1   47.2   34.1  443.2 v u_tokenizer.guard.sum_0.adder_6/CON (FAx1_ASAP7_75t_L)
      1    1.1   14.7   33.2  520.6 v u_tokenizer.guard.sum_0.from_7.carry_out/Y (AO22x2_ASAP7_75t_L)
      1    0.5   18.3   35.4  838.1 v u_tokenizer.guard.next_state/Y (OA211x2_ASAP7_75t_L)
                              295.7   slack (MET)

The worst lane stop path ends at lane 3's table SRAM address and starts at stage4_end. The loop endpoints move by less than 0.1 ps, because the new logic only loads the loop registers and no new gate lies on a loop path. Every register that the edit reads for its values gains exactly one load:

============== ===== ============ ===========
Registers      Flops Loads before Loads after
============== ===== ============ ===========
kept_window    20    46           66
lane_next      100   321          421
lane_count     68    243          311
group_end      400   1,120        1,520
============== ===== ============ ===========

Each lane_valid or lookup_valid flop that the guard reads drives up to five new cells, and its former loads move behind the lane stop, as in the first edit. Without wires a pin load costs almost nothing, so the effect on the loops must be judged after placement, where the edit's cells have to reach 600 registers spread over the tokenizer.

Proof
-----

The reference is our synthesis of HEAD (RTL identical to 0e6538f) with the patches of ECO 1 and then ECO 2 applied, ``make synth`` in its own copy at 3 threads (566 s): 148,913 cells, 17,723 flops and 26,281.0 um2, against 148,284 cells and 26,253.7 um2 for the base. The edited netlist is the synthesized base after ECO 1's edit and this one, 148,825 cells, as OpenROAD wrote it. Flops were named alike as for the first edit (the synthesis suffix dropped, the four unnamed flops numbered in order), and four flops of the kept window that the two syntheses merged under different names were paired by their clock and data nets. Every flop, clock gate and macro was cut into ports, and yosys built a miter of 584,797 AND nodes with 19,220 inputs. &cec proved it in 86 s:

::

    Network after reduction is empty.
    Performed 35762 SAT calls: P = 29639  D = 5203  F = 920
    Networks are UNDECIDED after the new CEC engine.  Time =    85.80 sec
    Calling the old CEC engine.
    Networks are equivalent.  Time =    85.81 sec

The new engine reduced the miter to nothing but left 920 of its internal calls undecided, and the older engine then closed the empty remainder. iprove on the same miter found its output unsatisfiable:

::

    Final = 0. Miter = 5670. Total = 5698. Mux = 0. (Exor = 0.) SatVars = 4110.
    UNSATISFIABLE  Time =   246.57 sec

So every register's next state and clock, every clock gate enable, every macro input and every output port of the netlist with both edits is the same function of the registers, the macro outputs and the input ports as in the reference. The same flow disproved two wrong edits, one with the flop's hold term dropped (the next state reads overrun twice) and one with the carry selects of both upper adder blocks swapped:

::

    hold term dropped:
    Disproved at least one output of the miter (zero-based number 6409).
    Networks are NOT EQUIVALENT.  Time =     0.09 sec

    carry selects swapped:
    Disproved at least one output of the miter (zero-based number 6409).
    Networks are NOT EQUIVALENT.  Time =     0.83 sec

What is open
------------

- No placement or routing of the edit. The cells are placed on their anchor registers only when those are placed, and the 503 instances are within the allowance of 1.5% of the synthesized cells (2,224).
- The slack of overrun_seen at synthesis is 90 ps above the worst tokenizer loop endpoint, against 252 ps for the first edit, and the new logic gathers registers from the whole tokenizer, so its path after placement is not known.
- Legalization, scan stitching of the new flop and the frozen clock_tree check of projector_eco2 are later stages, as for the first edit.
- The edited netlist was proved, not simulated. The bench runs on the patched RTL only.

First edit on kept nets
-----------------------

ECO 2 must be made on the routed base after ECO 1, whose netlist comes from flat synthesis, so every combinational net of the tokenizer is renamed there. We kept two nets of each lane in the base RTL (0c6d57b), moved the guard off the descent path into one flop (bc1020f), and wrote the edit as odb calls (eco/eco2/netlist.tcl). No routed database of ECO 1 exists yet, so the edit was run on the synthesized netlist of the base with its hooks, and proved against a synthesis of the same base RTL with only ECO 2's RTL patch applied.

Synthesis
~~~~~~~~~

``make synth`` at 4 threads, 10 to 11 minutes each.

============================== ======= ======== ==================================
RTL                            Cells   um2      Note
============================== ======= ======== ==================================
base, 7676eb0                  148,218 26,214.5
base with the hooks, 0c6d57b   148,485 26,245.5 every one of the 200 hook nets present by name
hooks and ECO 2's RTL patch    148,507 26,278.0 the reference for the proof
============================== ======= ======== ==================================

The edit
~~~~~~~~

Sourced on the hooked netlist in OpenROAD (Liberty as in flow/corners.tcl, link_design projector):

::

    ECO 2: 167 instances added, 0 removed, 14 pins reconnected

The flop is a DFFHQNx1_ASAP7_75t_L on the clock net of stage4_malformed. The 166 gates are LVT: 102 select the last issued lane's ends, 49 form the compare in five-bit carry-select blocks, and the rest are the lane selects, the flop's next state, four lane stops and the malformed mark. The 14 reconnected pins are the readers of the four lanes' lookup valid flops (synthesis merged three of them with the tokenizer's lane_valid) and of stage4_malformed. A first compare, a ripple of 25 majority gates, reached the flop 96 ps late at synthesis and was replaced.

Timing was read at synthesis only (OpenSTA, func mode, SS with the SDC's derates, ideal clocks, no wires):

====================================== ============= =================
Endpoint                               base, slack   with hooks and edit
====================================== ============= =================
overrun_seen (new flop)                              448.7
worst path through a kept top_end                    300.5
worst path through a kept field_end                  260.9
u_tokenizer.group_end                  260.3         266.4
u_tokenizer.lane_next                  264.5         224.3
u_tokenizer.carry                      230.1         196.2
table SRAM address                     228.8         199.8
C1B window gate enables                436.4         378.4
worst of the design                    176.6         151.3
====================================== ============= =================

The window gate enables lie far from the hooks and still moved by 58 ps, which is the spread of two ABC runs, and every path through the kept nets has more slack than the worst loop endpoint. The effect of the hooks on the loops is therefore below what synthesis can show, and it has to be judged after placement.

Proof
~~~~~

Each netlist had its flops named alike (the synthesis suffix dropped, and the four flops that synthesis left unnamed numbered in order). Four flops of the kept window that synthesis merged under the other name of the pair were paired by their clock and data nets. Yosys read the cells' functions from the kit's Liberty files, and every flop, clock gate and macro was cut into ports named by its instance, so that each register's data and clock, each gate's enable and each macro input is compared, from matching register outputs and macro outputs. ABC then checked the resulting miter of 577,338 AND nodes with 19,216 inputs. Its iprove found the miter's output unsatisfiable in 3 min 57 s, so every compared point is equal for every input and register state:

::

    Final = 0. Miter = 114214. Total = 117078. Mux = 0. (Exor = 0.) SatVars = 73281.
    UNSATISFIABLE  Time =   236.48 sec

&cec reached the same result in 16 min 30 s. Its new engine reduced the miter to nothing but counted 1,161 internal calls as undecided, and the older engine then closed it:

::

    Networks are UNDECIDED after the new CEC engine.  Time =   977.71 sec
    Calling the old CEC engine.
    Networks are equivalent.  Time =   977.72 sec

The same flow proved the hooked base equivalent to the base in 76 s (&cec), so the hooks change no register's function.

The same miter with a wrong edit, in which the flop's next state drops its own hold, was disproved in 0.09 s:

::

    Disproved at least one output of the miter (zero-based number 6173).
    Networks are NOT EQUIVALENT.  Time =     0.09 sec

Yosys's own route (equiv_make, equiv_simple, equiv_induct, equiv_status -assert) was run beside it. With only equiv_struct to join the two mappings, equiv_simple stopped for more than 6 minutes on a single point among lane 0's registers. After an ABC pass over the equivalence module (abc -g AND) and equiv_struct, 35,325 of 87,364 points remained, and equiv_simple proved them one by one in name order. It had proved 25,151, with none failed, when it stopped for more than 4 minutes on a point of the chain tables (u_tables), and it was stopped after 53 minutes, before equiv_induct and the final equiv_status. That route did not finish, so it proves nothing here.

What is open
~~~~~~~~~~~~

- ECO 1 has no netlist edit yet, so ECO 2 was proved on the base without it. The edit reads no net that ECO 1 changes.
- No routed database of the base or of ECO 1 exists, so the edit has not met scan flops, the clock tree, repair buffers or placement. Legalization, routing and scan stitching of the new flop are later stages.
- The frozen clock_tree check of projector_eco2 will see the flop's new sink, which may need an exception named as the check prints it.
