ECO 2 netlist edit at synthesis
===============================

ECO 2 must be made on the routed base after ECO 1, whose netlist comes from flat synthesis, so every combinational net of the tokenizer is renamed there. We kept two nets of each lane in the base RTL (0c6d57b), moved the guard off the descent path into one flop (bc1020f), and wrote the edit as odb calls (eco/eco2/netlist.tcl). No routed database of ECO 1 exists yet, so the edit was run on the synthesized netlist of the base with its hooks, and proved against a synthesis of the same base RTL with only ECO 2's RTL patch applied.

Synthesis
---------

``make synth`` at 4 threads, 10 to 11 minutes each.

============================== ======= ======== ==================================
RTL                            Cells   um2      Note
============================== ======= ======== ==================================
base, 7676eb0                  148,218 26,214.5
base with the hooks, 0c6d57b   148,485 26,245.5 every one of the 200 hook nets present by name
hooks and ECO 2's RTL patch    148,507 26,278.0 the reference for the proof
============================== ======= ======== ==================================

The edit
--------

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
-----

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
------------

- ECO 1 has no netlist edit yet, so ECO 2 was proved on the base without it. The edit reads no net that ECO 1 changes.
- No routed database of the base or of ECO 1 exists, so the edit has not met scan flops, the clock tree, repair buffers or placement. Legalization, routing and scan stitching of the new flop are later stages.
- The frozen clock_tree check of projector_eco2 will see the flop's new sink, which may need an exception named as the check prints it.
