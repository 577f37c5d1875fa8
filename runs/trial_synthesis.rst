Trial synthesis
===============

We synthesized the full RTL with the flow's settings (ASAP7 LVT and SLVT at SS, ABC mapping for 1176 ps) and kept the hierarchy once, so that every unit could be counted. The run used the RTL of the afternoon of the first integration, with the tokenizer of commit 468cfea's line (binary chains), at LANES = 4 and LANES = 5.

Cells per unit
--------------

============================ ============ ============ ===========
Unit                         LANES = 4    LANES = 5    Plan
============================ ============ ============ ===========
window_tokenizer             76,968       102,411      4,000
output_framer                20,191       20,163       5,000
predicate_unit               15,365       19,226       8,000
window_decoder (32 decoders) 14,721       14,721       15,000
config_unit                  6,523        6,546        2,000
input_stage                  3,048        3,048        1,000
lane, each                   2,517        2,517        3,500
column_writer                2,339        2,592        4,000
whole design                 174,894      206,986      53,000
area with macros             27,497 um2   32,142 um2
============================ ============ ============ ===========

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
