Trial synthesis
===============

We synthesized the full RTL of commit 0ffac19 with the flow's settings (ASAP7 LVT and SLVT at SS, ABC mapping for 1176 ps) and kept the hierarchy, so that every unit could be counted, at LANES = 4 and, in a build folder of its own, LANES = 5 (make unit-stat LANES=N).

Cells and flops per unit
------------------------

================================ ========== ========== ========= ========= ================
Unit                             Cells, 4   Cells, 5   Flops, 4  Flops, 5  Plan, cells/flops
================================ ========== ========== ========= ========= ================
window_tokenizer                 80,111     103,323    3,996     4,053     4,000 / 800
window_decoder, 32 decoders      39,179     38,861     3,333     3,333     15,000 / 5,300
output_framer                    20,149     20,280     2,454     2,454     5,000 / 1,000
predicate_unit                   15,524     19,646     23        23        8,000 / 1,100
lanes, all                       11,412     14,265     880       1,100     14,000 / 1,800
config_unit                      6,555      6,578      1,565     1,565     2,000 / 300
input_stage                      3,048      3,048      562       562       1,000 / 600
column_writer                    2,370      2,648      25        25        4,000 / 500
whole design                     178,472    208,773    12,880    13,157    53,000 / 11,400
================================ ========== ========== ========= ========= ================

LANES = 4 is the nearer to the planned size and is kept. Three lanes cannot carry four 8-byte fields per window, so no smaller choice meets the throughput.

The design is more than three times the plan's cell count. Most of the excess is in the tokenizer, whose cell count follows roughly 21,250 + 1,840 L + 3,125 L^2: the square term is the replay chains, one for each pair of descending lane and replayed lane, that let a descent cost one cycle. The framer's 16-value reorder buffer and its multiplexers take about 6,200 cells, and comparing all four lanes against every predicate slot in parallel takes 12,654 cells where a value-first compare would take 8,710 at the cost of about 400 ps in the commit path.

Flat synthesis
--------------

The flat netlist that the flow places is counted from the flow's own run (build/flow, synthesis of commit 0ffac19 in build/cur_synth):

=============================== ==========
Figure                          Value
=============================== ==========
Cells                           168,680
of which buffers                21,217
of which SLVT                   31,006 (18%)
Flops                           12,780
Area, macros included           26,921 um2
Time                            18 minutes on 4 threads
=============================== ==========

The sign-off size bar allows 150,000 logic cells (buffers and ties aside) against the locked planned size of 100,000, and the netlist holds about 147,000, so there is little room.

A tokenizer written with one-hot chain positions (commit e8b911e) was about 400 ps faster in the tokenizer loop on the unit's own estimate, but ABC ran for more than 70 minutes on the flat design without finishing, against 18 to 21 minutes for binary positions. We stopped that run and went back to binary positions (commit 0ffac19).
