Integration notes
=================

The projector is a flat hard block with its record input on the west edge, its flit output on the east edge and its test ports on the south edge. It sits between the decompressor of its storage pipeline and a router of the on-die network. These notes state what the chip must provide around it.

Neighbours and resets
---------------------

- fabric_rst_n is the network's reset for this port. It must reset the router's input port that faces the projector at the same time, so that the projector's credit counter (NOC_CREDITS after reset) and the router's free buffers restart together. A router that kept its flits across the reset would return credits for them, and the counter would then exceed the buffer.
- NOC_CREDITS must equal the depth of that router input buffer, in flits. It is 8 in the delivered netlist.
- core_rst_n must also reset the decompressor's output stage, and the decompressor must restart at a record boundary. s_axis_tready falls in the cycle the reset arrives, because it is gated by a synchronizer that asserts asynchronously, so a decompressor left running could disagree with the block on whether its last beat was taken.
- fabric_rst_n need not reset the decompressor. The core side takes it through a core_clk synchronizer, so at a fabric reset s_axis_tready changes only on core_clk edges, and a decompressor that keeps running agrees with the block on every beat. The edges at which each side acts on the other domain's reset are given in the interface document (Projector interface, Resets).
- Each reset pulse must last at least 8 cycles of each clock.

Ports and budgets
-----------------

=================================== ======= =============== ============================================
Ports                               Edge    Budget          Driver and load assumed
=================================== ======= =============== ============================================
s_axis_* in, s_axis_tready out      west    470 ps each     BUFx4_ASAP7_75t_L, 4 fF
noc_credit in, noc_flit_* out       east    450 ps each     BUFx4_ASAP7_75t_L, 8 fF
core_rst_n, fabric_rst_n            west,   asynchronous    BUFx4_ASAP7_75t_L
                                    east
scan_en, scan_in, scan_out          south   40% of period   BUFx4_ASAP7_75t_L, 4 fF
=================================== ======= =============== ============================================

Port budgets count from the mean clock arrival at the block's registers, so the first and last register of each port path are placed at the pins. In scan mode both clocks run at 100 MHz and the test ports get 4 ns.

Clocks
------

core_clk enters on the west edge and fabric_clk on the east edge. They are asynchronous. Each is buffered inside the block by its own tree, and the chip's tree should deliver them with the insertion delay reported in the sign-off record, so that the port budgets above hold at the chip level.

Power
-----

The block's grid runs to M9, with M8 and M9 straps carrying power only. For the static IR check we take the chip's bumps over the block as one VDD and one VSS array, each on a 50 um pitch with 16 um pads, and feed the grid at those points on the M9 straps. The VSS bumps are taken at multiples of 50 um from the die's lower left corner and the VDD bumps 25 um further in x and y, and every M9 strap of a pad's net under the pad is fed along the pad's width (scripts/power_sources.py writes these points for the die). The chip must confirm the bump positions, since the drop depends on them. The drop limit of 3% of 0.7 V per rail is the block's whole share. The chip's own grid above the bumps is outside this budget.

ECO revisions
-------------

Two functional changes are planned as ECOs on the routed base, each kept as a set of patches in eco/ and built by make from a copy of the base. Neither changes a port, a pin or a clock, so the budgets and views above hold for them too.

- ECO 1 adds the absent-field rule. Bits 19:16 of PRED_CONTROL, which read as zero in the base, become one bit for each group of four predicate slots. With its group's bit set, an enabled equal, at-least or at-most slot whose column is absent from a record counts as passing. The bits reset to 0 on core_rst_n, so software that never writes them sees the base behaviour.
- ECO 2, on top of ECO 1, adds the length guard. A field whose end lies beyond the end of the message that encloses it ends its record as malformed, like a packing error. Parsing stops at the end of the tokenizer pass that took the field, so up to three fields after it in the same window can still give values, but no later field is looked up in a wrong nesting level. The record commits, its batch's tail flit carries the error bit, and the next record starts with a clean stack. Software that parses the output must already handle the error bit, since the base sets it for other malformed records.

Hand-off views
--------------

``make views`` builds the views of the base in build/views/base and those of the ECO revision (ECO 2 on ECO 1) in build/views/eco2. They are built from the routed databases and are not kept in the repository. Each folder holds:

=============================== ==================================================================================
File                            Contents
=============================== ==================================================================================
projector.lef                   abstract with pins, obstructions on every routed layer and the supply pins
projector.v                     final netlist, without fill, tap and other physical-only cells
projector.spef                  parasitics extracted from the routed wires with the kit's one set of extraction
                                rules, so it serves every corner
projector_slow.lib,             timing models at SS, TT and FF, each written in a session of its own with only its
projector_typical.lib,          corner loaded, from the function-mode SDC without its set_driving_cell, so that the
projector_fast.lib              chip's own clock tree drives the clock ports
projector_func.sdc,             the block's constraints by mode
projector_scan.sdc
=============================== ==================================================================================

The timing models carry the SRAMs' and register files' typical-only views at every corner (see the closure note), so the models' figures for paths through a macro are estimates at SS and FF.
