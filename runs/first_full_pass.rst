First full pass to GDS
======================

The RTL of commit f87d02c went through every stage to GDS: flat synthesis, floorplan and power grid, placement with scan stitched into 8 chains, clock trees, hold repair in both modes, global and detailed routing, extraction and stream-out, and then the full sign-off run. Setup was known to miss from the placement (-526.8 ps), so the pass was run to find every other class of miss, not to close timing.

Stages
------

============- lock, design, bench, coverage, mutants: PASS on the frozen RTL (the function run), bench_windows_per_kcycle 1000.
- gatesim: PASS, 24 of 24 items (the bench on the synthesized and final netlists).
- size: PASS, 148,108 synthesized cells and 130,668 logic cells against 150,000.
- structure: PASS. crossings: PASS, 9 of 9 items (both resets, both Gray pointers, the clear flag).
- equiv: PASS, 6 of 6 items (final netlist against the synthesized one).
- placement, grid, macros, power: PASS.
- corners, parasitics: PASS.
- ir: FAIL, ``drop/VDD: 8.0087 % (at most 3), 56.1 mV at g_bank[3].u_bank.u_regfile`` and ``drop/VSS: 10.766 % (at most 3), 75.4 mV at g_bank[2].u_bank.u_regfile``.
- slack: FAIL, ``setup/func/SS: -0.68032 ns ... 1693 of 27184 endpoints miss``, and hold misses of 2 to 13 ps on scan inputs at SS, TT and FF.
- electrical: FAIL, ``slew/func/SS: 113 pins over; worst _167178_/A 0.3561 ns (at most 0.32)``.
- lvs: FAIL, ``shorts: 4560 shorts: VDD to VSS to _000085_ to _000224_ ...``.
- Not finished when these results were taken, and so not judged in this pass: clocks, sdc, constrained and exceptions (the timing group), routing and antenna (the layout group), drc, and rtl. The early run on the placed database passed sdc, constrained and exceptions. Not run at all: frozen, rebuilt, levels, goals, faults and record.

Every miss is listed in signoff/pending. The classes are: setup (RTL structure and clock skew), small hold misses on scan inputs, slew on long routed nets, static drop at the staging banks, and the router's unfinished work (shorts, and the rule violations that the routing and DRC checks count).

What follows
------------

- The tokenizer: chain positions one-hot in small kept modules, replay candidates registered a cycle ahead, and a decision that selects registered values instead of driving a 32-to-1 select (the placement record's list).
- The clock tree: split the five large clock gates by region, or balance their subtrees by hand, to bring the 192 ps spread on core_clk down.
- Routing: all router iterations, which at this size need about 46 GB and two hours on 14 threads, or fewer cells.
- The drop at the north-east banks: denser macro straps and more vias to M5 there, checked against the bump positions that the chip confirms.

