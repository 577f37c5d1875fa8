Descent prediction
==================

After the tree, the landed design missed setup by 473.6 ps on the clock-gate enables of C0 to C1B and of the kept copy (the record "Window slots for the replay handshake, trial"). Those enables waited for the replay decision, which leaves the table compare late in the cycle, and a gate sees its clock a subtree's depth ahead of its registers. The slot trial took the decision out of the enables but cost 8.3% of cell area. Here the enables stop on an early prediction of a descent instead, which costs no storage, and every form of it was judged at placement before one went through the tree.

All runs are ``make place`` or ``make cts`` at 8 threads on an empty build folder, each in its own worktree. On this machine synthesis took 10 to 12 minutes and global placement 8 to 9, against 28 and 23 in the earlier records.

Forms of the prediction
-----------------------

- Bucket map (500743f). One flop for each way and index of the table, set while that bucket holds a valid descend entry, read with the lanes' registered indexes in C3. Yosys built the eight 256-to-1 reads as chains nine gates deep, so the prediction reached s_axis_tready's flop 129.7 ps late at placement, and the map added 8,475 cells (816 um2).
- The table entries read in C3 (ff90fd5). The same information, taken from each way's valid and action bits before the tag compare. No storage, but the design review of the bucket map showed that such a prediction holds the stages ahead for every string whose field shares a bucket with a descend entry, and the hash functions make whole families of fields do so (field f and f ^ (a | a << 16) read the same buckets in both ways). One-window records with one such string ran at 500 windows per 1000 cycles, and a record alone could exceed the latency limit (design review P1 and P2).
- Kept-copy selects on the prediction (24c9a4d). Every offset chose between the kept copy and the new window with the replay decision, about 2,000 loads at the end of a four-level buffer tree on the automaton loop. They now take the prediction, which every replay raises. This took placement from -241.6 to -168.4 ps.
- Descend tags (5d127b1). Eight copies of the table's descend entries, each following its bucket through every table write, compared with each lane's registered state and field. The prediction is then exact while the table holds at most eight descend entries. The compare read lookup_field behind its fan-out buffers and ran 110 ps later than the table-entry form.
- Tag compare from its own registers (7676eb0). The lane keeps copies of its state and field for the compare alone.

The bench passed 16 of 16 runs on each form (``signoff run --only lock,design,bench``). The tokenizer's new assertion that every replay was predicted fails when way 0's prediction is left out (case=nested), and the bench's new bucket, overflow and tag-walk workloads tell the exact rule from the bucket rule (bucket workload 500.0 against 1000.0).

Results at placement
--------------------

Ideal clocks, placement parasitics, SS with OCV, func mode (flow/timing_report.tcl).

============ ========= ======= ============ ========== =============== =============== ============
Form         Cells     um2     WNS core     TNS core   Tokenizer loop  Automaton loop  Worst group
============ ========= ======= ============ ========== =============== =============== ============
landed       144,479   25,754  -177.6       -90,961    -63.4           -128.8          enables
bucket map   152,954   26,570  -249.2       -127,967   -95.9           -123.4          lanes to tokenizer
table entry  144,391   25,692  -241.6       -133,011   -42.1           -113.1          tokenizer to table address
+ selects    144,520   25,704  -168.4       -53,798    -96.2           -60.4           tokenizer carry
tags         148,573   26,229  -235.4       -123,512   -86.9           -61.9           lanes to lane value offset
tags, copies 148,218   26,214  -160.5       -55,242    -49.9           -42.0           lanes to group_end
============ ========= ======= ============ ========== =============== =============== ============

The landed row is the earlier rebuild of 6da7843's RTL with its placement from the landing check. The last form places at 47.0% utilization (the tags form at 47.1%), and the floorplan and scan check passes.

.. image:: ../doc/images/placed_descent_prediction.png
   :width: 600

Placement of 7676eb0: macros blue, flops green, other cells grey, keep-out red.

After the tree
--------------

``make cts`` on 7676eb0 (flow of 2154195):

::

    clock        corner sinks      count      min     mean      max     skew
    core_clk     slow   macro         16    458.0    473.8    515.8     57.8
    core_clk     slow   register   15244    431.7    457.3    519.2     87.5
    fabric_clk   slow   register    2474    242.7    259.7    307.6     65.0
    worst slack max -294.53
    worst slack min -60.66
    tns max -130948.73

========================== ================ ============== ==============
Figure                     landed (6da7843) table entry    tags, copies
========================== ================ ============== ==============
After the tree, worst      -473.6           -317.2         -294.5
After the tree, TNS        -278,825         -180,717       -130,949
========================== ================ ============== ==============

The worst endpoints are still clock-gate enables, now of the chain-table and decoder window gates (make setup-groups on the tree database):

::

      -294.5    32 core_clk   g_lane[].u_lane.compare_state[] -> u_tables.g_window[].u_gate.u_icg_clone_3
      -284.1    27 core_clk   g_lane[].u_lane.compare_state[] -> u_decoder.g_window[].u_gate.u_icg_clone_2
      -202.0   400 core_clk   g_lane[].u_lane.u_way0.u_ram/rd_out[] -> u_tokenizer.group_end[][]
      -154.0    61 core_clk   g_lane[].u_lane.u_way0.u_ram/rd_out[] -> u_tokenizer.lane_next[][]

The path to u_tables.g_window[1]'s fourth gate shows where the time goes. The compare registers launch at 294 ps. Their fan-out buffers take 180 ps, and synthesis mapped the 37-bit compare and the OR over eight tags into nine levels (about 360 ps) where five would do. The handshake logic adds 280 ps, and the enable then fans out through four buffer levels to about 130 gate clones across the chain-table area (420 ps). The gate's clock arrives 115 ps ahead of the compare registers' clock.

Of the tags form's tree (5d127b1), the worst endpoint was a head-gate clone of the input stage that the clone step placed at x 289 um, beside the configuration unit, whose registers read the head entry. Its enable net carries 88 fF to that clone with 809 ps of slew, and neither the tree stage's nor a later repair_design fixed it (-455.9 ps, then -328.7 ps after a trial repair_design on that database).

Setup repair
------------

The repair stage (flow/repair.tcl, sizing, SLVT swaps and buffering on the propagated tree) took the worst slack of 7676eb0 from -294.5 to -64.0 ps by its pass 390, for 298 resized cells, 85 buffers and 19 pin swaps, and then made no progress through pass 660 (40 minutes), so it was stopped before its hold repair:

::

       Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -294.534 |   -99698.1 |  -130948.7 |   1516 | u_tables.g_window\[8\].u_gate.u_icg_clone_3/ENA
         390* |       9 |     301 |       76 |      5 |    20 |    +0.0% |  -64.665 |   -14100.0 |   -34756.7 |   1516 | u_tables.g_window\[18\].u_gate.u_icg_clone_
         660* |      19 |     298 |       85 |      5 |    19 |    +0.0% |  -65.698 |   -14234.4 |   -35153.5 |   1516 | u_decoder.g_window\[13\].u_gate.u_icg_clone_2/ENA

The landed design's repair stalled at -137.6 ps on the same kind of endpoint. The limit of the specification's order of work, setup within 5% of the period (58.8 ps) after the tree before detailed routing, is thus missed by about 5 ps, on the C1 and C1B gate enables alone.

Fewer gate clones, trial
------------------------

The failing enables fan out through four buffer levels to about 130 gate clones, so a trial doubled the span at which the tree splits a gate's registers into groups (clone_span 120 um instead of 60 in flow/clock_groups.tcl, not committed), on the same placement of 7676eb0. The tree added 167 clones instead of 317. After the tree the worst slack stayed at -298.3 ps (TNS -117,228 against -130,949 ps, register skew 70.2 against 87.5 ps), with the decoder window gates better (-220.4 against -284.1 ps) and the chain-table window gates unchanged. Setup repair then stalled at -129.1 ps from its pass 230 on, twice the miss of the committed setting, on the decoder window gates. The setting stays at 60 um. A rerun of the repair without -skip_last_gasp, on the committed tree, followed the committed run's passes exactly and was stopped at pass 470, before the main loop ended, so the last-gasp phase was not reached.

What is open
------------

- The enables remain the worst class after the tree. The next steps are a compare mapped for delay (a balanced equality tree written out, or ABC with a delay target for that unit), fewer gate clones on the enables of C1 and C1B, and a buffered enable for gate clones that land far from their driver.
- The tokenizer loop (group_end and group_parent from the table output) and lane_next follow at -202 and -154 ps after the tree.
- No run was routed, so the outline is not derived again, and hold after the tree, scan hold and the routed classes are not measured here.
