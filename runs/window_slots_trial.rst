Window slots for the replay handshake, trial
============================================

The replay decision comes from the table compare late in the cycle, and in the current RTL it still steers the ready and the clock-gate enables of C0 to C2. We rebuilt the landed design from an empty build folder to see where it stands after the clock tree and setup repair, and then tried the change that takes the decision out of every enable.

Landed design after the tree and setup repair
----------------------------------------------

Commit bd81487 (RTL of 6da7843), ``make cts`` at 8 threads on an empty build folder. Synthesis took 28 minutes, global placement 23 and the clock tree 14. The tree is better balanced than in the earlier runs:

::

    clock        corner sinks      count      min     mean      max     skew
    core_clk     slow   macro         16    517.3    545.7    571.0     53.7
    core_clk     slow   register   14867    484.6    517.4    560.4     75.9
    fabric_clk   slow   macro          8    263.8    271.8    279.4     15.6
    fabric_clk   slow   register    2474    227.6    245.1    262.7     35.1

Setup after the tree and the repair that follows it (flow/repair.tcl, SLVT allowed):

::

    worst slack max -473.65
    tns max -278825.19
        0* | ... | -473.647 | ... | -278825.2 | 2055 | clone_1_u_input.g_entry\[0\].u_spare_gate.u_icg_clone_1/ENA
    final  | ... | -161.144 | ... | -106655.5 | 1910 | u_input.g_entry\[0\].u_head_gate.u_icg_clone_1/ENA
    [INFO RSZ-0051] Resized 3192 instances: 122 up, 0 up match, 0 down, 3070 VT

The best point of the repair was -137.6 ps, and from there it made no progress for several hundred passes. Through the whole repair the worst endpoints were the enables of the clock gates of the input stage, the decoder windows, the chain tables and the kept copy, with the lane_next registers and the tokenizer carry behind them. Gate clones and SLVT do not close a path whose enable waits for the table compare. The stages need a ready that comes from registers.

The change
----------

A ready from registers means that C1B can hand over a window in a cycle where the tokenizer turns out, late, not to take it. That window must then be stored, while the kept copy still holds the window of the last pass for the replay. So C2 needs three windows: the C1B output register, the kept window and one more. The trial gives the tokenizer two slots in place of the kept copy:

- The C1B window register is copied into the free slot whenever that slot is empty, and the window register's ready is just "no slot buffered", a flop.
- A pass takes the fresh window from the buffered slot, or straight from the window register when no slot is buffered.
- Only two flags change on the late decision: which slot is kept, and whether the other slot holds a window not yet taken. Each offset has its own copies of both flags, so no single net drives the selects.
- C0 to C1B go back to a plain ready and one clock gate per register group.

Function is unchanged. The bench passed 16 of 16 runs (``signoff run --only lock,design,bench``) with the same figures as before: 1000 windows per 1000 cycles sustained, 800.7 clustered, and 1000, 875.1 and 723.8 for the three sparse-column workloads.

Results
-------

========================== ================== ==================
Figure                     bd81487            two window slots
========================== ================== ==================
Synthesized cells          144,479            158,291
Flops                      17,341             21,096
Synthesized area           25,754 um2         27,897 um2
Placed area, utilization   28,486 um2, 46%    31,333 um2, 51%
Placement WNS, core_clk    -177.6 ps          -265.6 ps
Placement TNS, core_clk    -90,961 ps         -210,011 ps
Placement WNS, fabric_clk  -67.0 ps           -15.5 ps
Tokenizer loop             -63.4 ps           -162.1 ps
Automaton loop             -128.8 ps          -158.6 ps
After the tree, worst      -473.6 ps          -288.2 ps
After the tree, TNS        -278,825 ps        -255,418 ps
core_clk register skew, SS 75.9 ps            76.3 ps
========================== ================== ==================

The placement figures of bd81487 are those of its clean-clone landing check (the run record "Spread placement, gate clones and scan order on the re-timed RTL"), at 8 threads, and the trial was placed at 6, in the same outline. Placement times with ideal clocks, so the handshake enables, which miss only once the tree clocks their gates early, do not show there in either column.

The slots cost 2,144 um2 of synthesized area (8.3%) and 2,847 um2 placed, most of it the 3,755 new flops and the two selects in front of every slot bit. The placed design fills 51% of the core, and check-floorplan fails on utilization. At 46% in a 3:2 outline it needs a die of about 69,400 um2 before the tree and repair add to it, against the goal of at most 68,000 um2. The trial was also taken through the clock tree (make build/route/10_clock_tree.odb, 8 threads), where the worst slack is 185 ps better than the landed design's although its placement figures are worse, since no enable waits for the replay decision any more. Its endpoints after the tree were not grouped, and setup repair was not run on it. Both loops also lost slack in the larger placement: the tokenizer carry now crosses a wider west third, and the lanes' group_end push moves with it. The change was therefore not merged.

What follows
------------

- Three windows are the least that a ready from registers allows while a replay still costs one cycle, so the slots can only be merged once their area is found elsewhere in the tokenizer or the decoders. We have not found that saving yet. The trial's RTL is not in the repository.
- The automaton loop and the tokenizer carry remain after the handshake, as the repair's later endpoints show.

.. image:: ../doc/images/placed_window_slots.png
   :width: 600
   :alt: Placement of the trial with two window slots, flops in green

The placement of the trial (flow/placed_image.py): flops in green, other cells in grey, macros in blue, and the keep-out in red. The slot flops fill the west third between the decoders and the tokenizer.
