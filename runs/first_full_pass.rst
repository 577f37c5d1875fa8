First full pass to GDS
======================

The RTL of commit f87d02c went through every stage to GDS: flat synthesis, floorplan and power grid, placement with scan stitched into 8 chains, clock trees, hold repair in both modes, global and detailed routing, extraction and stream-out, and then the full sign-off run. Setup was known to miss from the placement (-526.8 ps), so the pass was run to find every other class of miss, not to close timing.

Stages
------

======================= ============ ==================================================================================
Stage                   Time         Result
======================= ============ ==================================================================================
synthesis               631 s        148,124 cells, 24,800 um2 with macros
floorplan to placement  about 15 min die 309.852 x 206.55 um, 27,206 um2 placed (44%), floorplan and scan check passed
clock trees             220 s        core_clk registers 410 / 513 / 599 ps at SS (min, mean, max), skew 189 ps; fabric_clk 232 / 247 / 263 ps
hold repair, func       949 s        110 hold buffers, 524 tie cells, worst hold -49.9 ps left (RSZ-0064); setup not repaired
hold repair, scan       257 s        472 hold buffers, scan-mode hold +10.0 ps
global route            1,498 s      no overflow (31% of resources), 1.91 m of wire; setup -651.8 ps, hold +9.7 ps on route estimates
detailed route          2,138 s      first iteration only, 14 threads, peak 42.5 GB; 79,109 violations left
final and GDS           180 s        169,526 cells, 46.14% utilization, SLVT 7.05%, GDS streamed
======================= ============ ==================================================================================

The clock tree's spread on core_clk comes from the new clock gates: the window, kept-copy and skid-buffer registers (about 7,000 flops) hang under five gates, and the builder balanced those subtrees against the free branches only coarsely. The spread costs setup and hold alike, and most hold buffers sit on paths from free to gated branches.

Setup repair after the tree was tried on half of the failing endpoints and on the worst 2%. In 30 minutes it moved the worst slack from -490.5 to -471.9 ps, the worst endpoint then being a clock gate's enable, and a bound on its iterations aborted it (commitEco in the resizer). The pass therefore left setup unrepaired, and flow/repair.tcl repairs it only when REPAIR_SETUP is set.

Detailed routing first ran with up to 10 iterations on 8 threads. Its first iteration took 48 minutes and ended with 79,109 violations at 41.3 GB (peak), the second held 42 GB, and at that pace the run would have taken over three hours, so it was stopped. A rerun on 14 threads with two iterations (``-droute_end_iter 1``) finished both in 71 minutes at a peak of 46.7 GB, but the session failed at its last command, because the script file changed while the session was reading it, and the routed database was not written. The pass then routed again with the first iteration alone (``-droute_end_iter 0``, 36 minutes). Its 79,109 violations are the first iteration's; a second iteration had brought the same database to 30,406 at 90%.

::

    [INFO DRT-0199]   Number of violations = 79109.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    EOL                  0      0   6726      0   1160      0    496      0     38      0      4      0      2
    Metal Spacing      247      0   2434      0   2903      0    823      0    165      0     57      0      3
    Short                0      1   8574    270   1616     32    890     35    131     14    114     10      4
    eolKeepOut           0      0  31974      0   3885      0   2200      0    150      0      9      0      6
    [INFO DRT-0267] cpu time = 06:20:57, elapsed time = 00:29:25, memory = 39193.71 (MB), peak = 42527.70 (MB)

Routed timing
-------------

flow/final_timing.tcl on the extracted database (one set of extraction rules, read at both corners), with the mode's SDC and the tree propagated:

::

    func  slow  setup  core_clk     WNS   -680.3 ps  TNS  -484652.5 ps  failing 1486
    func  slow  setup  fabric_clk   WNS    -96.6 ps  TNS    -8343.1 ps  failing 207
    func  slow  setup  path delay   WNS    276.7 ps  TNS        0.0 ps  failing 0
    func  slow  hold   core_clk     WNS    -14.2 ps  TNS      -14.2 ps  failing 1
    func  fast  setup  core_clk     WNS     -9.7 ps  TNS      -15.3 ps  failing 2
    func  fast  hold   core_clk     WNS     -5.8 ps  TNS      -14.7 ps  failing 11
    scan  slow  setup  core_clk     WNS   2993.4 ps  TNS        0.0 ps  failing 0
    scan  slow  setup  fabric_clk   WNS   2704.1 ps  TNS        0.0 ps  failing 0

    core_clk     slow   register   10493    406.2    505.7    598.3    192.1
    fabric_clk   slow   register    2474    224.7    242.1    258.8     34.1

Setup at SS is 150 ps worse than at placement (-526.8 ps), mostly from the clock skew and unrepaired wire. Hold misses are few and small, left where the hold repair reported RSZ-0064 and on paths that the router lengthened.

The project's own checks on the routed database: scripts/check_targets.tcl passed every item (utilization 46.14%, SLVT 7.05%, keep-out clear of cells and of M1 to M3 signal wires, no signal on M8 or M9). The four-state reset check passed on the frozen RTL. The scan shift simulation was not run in this pass: its chain list was rewritten by a later placement of the fixed outline before it could run on the routed netlist. The floorplan check found every chain complete and balanced on the placed database.

Sign-off
--------

- lock, design, bench, coverage, mutants: PASS on the frozen RTL (the function run), bench_windows_per_kcycle 1000.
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
