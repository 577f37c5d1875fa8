ECO layout stage on a placed base
=================================

No routed database of the base with the ECO nets exists yet, so the ECO layout stage (flow/eco_route.tcl) was tried as far as a placed database allows: the netlist edits, the scan stitching of the new flops and the legalization of the new cells. Global and detailed routing need a routed start and were left out. The start was the placement of 48a41d9 on the new outline (build/flow/8_scan_stitch.odb of ``make cts``), and the trial ran the stage's sections up to legalization from a copy of the script, in OpenROAD on 4 threads.

ECO nets lost at placement
--------------------------

The first attempt, on the placement of 89e2b0b, stopped at once: ``ECO 1: no net u_config.pred_control_write``. Synthesis drives 17 of the 219 ECO nets through a buffer of its own (the kept name sits on the buffer's output), and the flow's remove_buffers ahead of global placement merged those nets into their drivers' nets. The names were present after the scan swap and gone after global placement:

::

    6_scan_swap     u_config.pred_control_write 10 pins   hook nets 219
    7_global_place  (no such net)                         hook nets 202

flow/global_place.tcl now marks those 17 buffers don't-touch before the removal, which also keeps them out of later repairs, and every ECO net survives (``Buffers kept for the ECO nets: 17``).

Edits and scan
--------------

==================================== ======================== ========================
Figure                               ECO 1                    ECO 2, on ECO 1
==================================== ======================== ========================
instances added by the edit          37 (4 flops)             167 (1 flop)
start instances moved by legalizing  0                        0
largest move of a new cell           1.7 um                   1.9 um
new flops in chains                  4, behind slot_enable[0, 4, 8, 12]   1, behind stage4_malformed
==================================== ======================== ========================

ECO 1 adds a slot-enable gate for each slot and polarity that the commit side reads, so its size follows the netlist that it is applied to: 39 instances on the synthesized netlist and 37 on this one. Every other instance was locked while the new cells were legalized, so the moved count of the allowance is zero. The scan shift simulation (``make scan-test`` with the ECO 2 database and its chain listing) passed through the patched chains:

::

    chain 6: 2180 flops, 354 of 354 output bits matched, not inverted
    SCAN PASS  8 chains shifted 2533 cycles, every flop probed 16 times

Not run
-------

Global and detailed routing of the touched nets, fill, timing of the edited netlist with a clock tree, and the sign-off at the ECO levels. The worst setup slack that the trial printed (-12,977 ps) comes from timing a database without clock trees with propagated clocks and means nothing. The equivalence of the edits is shown only at synthesis (the records "ECO 1 netlist edit on the synthesized base" and "ECO 2 netlist edit at synthesis").

The base has since dropped the two kept nets of each lane that the ECO 2 edit reads (the record "ECO 2 nets in the tokenizer loop"), so that edit no longer applies to the current base and is to be rewritten.
