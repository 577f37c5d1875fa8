Size and paths after the first placement
========================================

The first placement (commit 0ffac19) held 168,680 synthesized cells, and detailed routing of an earlier placement ran out of memory. Its timing record named the late replay decision, which fanned out to the load selects of about 3,300 decode and window flops, and to several counters, as the cause of most failing endpoints. These RTL changes followed, each with the bench (12 runs) and the four-state check passing after it.

- The wide data registers of C0 to C2 (skid buffer entries, held beat, window bytes and decode results, the kept copy) lost their synchronous reset and their per-bit load select, and now load through clock gates. A valid flag qualifies each of them. The late enables then drive a few clock gates instead of thousands of selects.
- The decoder forms two flags per offset in C1 (next start inside the window and record, next start at the record end), which the tokenizer read twice over through 25-bit compares.
- The predicate unit selects, per slot, the value of the last lane that carries the slot's column, and compares it once, where it compared all four lanes with every slot. Yosys proved the new unit equivalent to the old one (equiv_induct, 97 points proved), and it maps to 7,805 cells alone against 15,992.
- The lane subtracts the value length in C3 from the registered next start, instead of in C2 after the replay select.
- The row pointer selects a precomputed increment by the commit decision, and the event counters count registered events.

Figures
-------

The middle column is the RTL with the first two changes alone. Flat synthesis with the project's settings, then placement and timing at SS with ideal clocks, 5% OCV and 10% on the macros (flow/timing_report.tcl).

============================== ====================== ====================== ======================
Figure                         0ffac19 (first)        first two changes      f87d02c (all changes)
============================== ====================== ====================== ======================
synthesized cells, flat        168,680                152,378                148,124
cell area with macros          26,921 um2             25,300 um2             24,800 um2
core_clk WNS                   -636.9 ps              -568.2 ps              -526.8 ps
core_clk TNS                   -1,485.7 ns            -347.9 ns              -342.6 ns
core_clk failing endpoints     7,132                  1,530                  1,328
fabric_clk WNS                 -73.0 ps               -108.1 ps              -60.9 ps
tokenizer loop                 -484.2 ps              -450.8 ps              -420.9 ps
automaton loop                 -231.8 ps              -194.6 ps              -140.6 ps
placed area, utilization       29,592 um2, 44%        not recorded           27,206 um2, 44%
============================== ====================== ====================== ======================

Cells by unit, from a synthesis that keeps the hierarchy (make unit-stat, same RTL as the last column), against the trial synthesis of 0ffac19:

=============== ================ ================
Unit            0ffac19          f87d02c
=============== ================ ================
tokenizer       80,111           71,498
decoder         39,179           32,490
framer          20,149           20,273
lanes (4)       11,412           11,792
predicates      15,524           7,698
configuration   6,555            6,544
column writer   2,370            2,580
input stage     3,048            2,031
total           178,472          155,030
=============== ================ ================

The worst paths now run from a lane's tag compare through the replay decision into the C2 to C3 registers of the next pass (lane_next, lookup_end, lookup_value_offset), and around the tokenizer loop. Both are set by the tokenizer's structure (binary 32-to-1 chain selects, and one replay chain per lane selected after the table compare), which these changes leave as it was.

What did not help
-----------------

ABC's area script (ABC_AREA = 1) gave 178,392 cells on the RTL of 0ffac19, no fewer than the speed script, so the size comes from the RTL and not from mapping.
