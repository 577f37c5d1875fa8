ECO 2 nets in the tokenizer loop
================================

The ECO 2 edit read two kept nets of each lane in the tokenizer, the field end (the push-end adder's output) and the top group's end (the record "ECO 2 netlist edit at synthesis"). Both feed the push compare that decides a merge in the replay chain, inside the one-cycle tokenizer and automaton loops. The first run of the base with these nets, 48a41d9 on the new outline (``make cts``, 8 threads for placement, 14 for the stages after it), came out far behind 7676eb0, so we placed the same RTL without the two keep attributes to separate their effect from the outline's.

Placement, SS with OCV, ideal clocks, func mode (build/flow/9_timing_func.rpt). Both runs are on the new outline and both have the ECO 1 nets:

====================================== =========================== ========================
Figure                                 ECO 2 nets kept (cc35731)   ECO 2 nets not kept
====================================== =========================== ========================
cells, synthesized                     149,089                     148,284
core_clk WNS / TNS                     -175.0 / -75,158 ps         -160.1 / -57,099 ps
tokenizer loop                         -79.9 ps                    -53.5 ps
automaton loop                         -73.0 ps                    -33.4 ps
fabric_clk WNS                         -40.4 ps                    -20.9 ps
====================================== =========================== ========================

The run without the nets matches 7676eb0 on the old outline (-160.5 ps, TNS -55,242 ps, loops -49.9 and -42.0 ps), so the larger outline costs nothing at placement. With the nets kept, the tree reached -528.8 ps (TNS -205,074 ps), and setup repair ended at -135.2 ps, against -54.7 ps for 7676eb0, with the tokenizer's lane_next the worst endpoint for most of its passes:

::

        final |      24 |    3742 |      219 |     27 |    47 |    +0.1% | -135.219 |   -31249.4 |   -53185.5 |    897 | u_tables.g_window\[4\].u_gate.u_i

Setup at placement varies by some tens of picoseconds between netlists, but the loss is on both loops and in the TNS, and it carried through the repair. The two keep attributes are taken out of the base. The ECO 2 edit must now build the field end and the top group end from registers beside its compare, which makes it larger than the 167 cells it had, and it has not been rewritten yet. The ECO 1 nets lie in the predicate and configuration units, off the loops, and stay.
