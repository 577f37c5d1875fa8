Framer early reads, trial
=========================

Two sustained sparse-column workloads of case=clustered stayed below the input rate at the top level, with every bank well inside its read bandwidth. The limit was the framer's read scheduling.

- Four columns that each sit in bank 0 put the first 16 values of every batch on that bank. They filled the 16-value reorder buffer, which then held no reads for the other banks, and the output waited for bank 0 (875.1 windows per 1000 cycles).
- Banks 0 to 3 read for every row. Descriptor reads yielded to every value read, and the ring of four joined rows in order, so the next batch was gathered only once the current body had been read (723.8).

Change
------

Commit 44197ea (branch framer-rate, not merged) keeps the 16-slot reorder buffer and adds three things to the framer:

- The descriptor ring holds eight rows, one entry for each bank.
- Descriptors of the four rows at the head of the ring take their banks ahead of value reads. Other descriptors still take idle banks only.
- The leading values of the next batch are read in packet order, one a cycle, into 16 entries of their own, on banks that no descriptor or value read wants. The scan starts when the gather closes and goes on after the hand-over until the listing comes within four values. The listing takes those values as arrived, and the first four body flits of the packet read them from the entries.

Bench
-----

``signoff run signoff/projector.toml --only lock,design,bench`` passed 16 of 16 runs, and ``--only mutants,coverage`` passed both (no survivor in the framer). The flit stream is checked row by row against the reference model in every run, so the packet order, contents, credits, timeout and resets are unchanged.

=========================================== ======== ========
Figure (windows per 1000 core cycles)       7676eb0  44197ea
=========================================== ======== ========
sustained                                   1000     1000
clustered                                   800.7    800.7
sparse, columns 3 to 6 taking turns         1000     1000
sparse, four columns on bank 0              875.1    1000
sparse, banks 0 to 3 for every row          723.8    1000
collision                                   888.8    888.8
bucket                                      1000     1000
overflow                                    500.0    500.0
=========================================== ======== ========

The same bench at a core period of 1.0 ns (``+period_ns=1.0``) shows the margin. The one-bank workload then gives 914.3, a batch every 35 fabric cycles, and the four-bank workload 1000, against 37.6 fabric cycles per batch at 850 MHz. Two smaller forms were run the same way and not kept, because each leaves the one-bank workload at 864.9, a batch every 37 fabric cycles:

- 8 early entries instead of 16;
- the ring of four rows, with all four ahead of value reads.

Synthesis and placement
-----------------------

``make place THREADS=4`` on an empty build folder: synthesis 670 s, global placement 487 s. Timing is func mode at SS with OCV, ideal clocks and placement parasitics (flow/timing_report.tcl).

==================================== =================== ===================
Figure                               7676eb0             44197ea
==================================== =================== ===================
Cells, synthesized                   148,218             155,866
Flops, synthesized                   17,718              19,045
Area, synthesized                    26,214 um2          27,216 um2
output_framer cells (make unit-stat) 20,472              27,198
output_framer flops                  2,454               3,789
output_framer area                   2,544 um2           3,409 um2
Utilization, placed                  47.0%               49.1%
fabric_clk WNS / TNS                 -26.5 / -265.7 ps   -26.3 / -90.6 ps
fabric_clk failing endpoints                             8 of 7,953
core_clk WNS / TNS                   -160.5 / -55,242 ps -147.3 / -70,617 ps
==================================== =================== ===================

The worst fabric_clk path now ends at the early scan's address register:

::

    u_framer > u_framer                         -26.3 ps  u_framer.early_address[5]$_SDFFE_PP0P_/D

It runs from the gather's presence bits through the OR of each column, the search for the next column, the select of that column's 32 presence bits, the lowest-bit carry chain and the row encode, to the add of the batch base. Registering the row and adding the base in the read path, which has 62 ps of slack to the staging banks, would take the add off it. The core_clk figures differ by placement alone, since the core RTL is unchanged.

The framer's own figures come from ``make unit-stat``, which keeps the hierarchy, so its units cannot share logic. The 1,327 new flops of the flat netlist are the 16 early entries of 64 bits, the four extra ring entries of 52 bits and the scan state. The placed design grows by 2.1 points of utilization, past the 46% within one point that is judged on the routed design, so the outline must be derived again from the next routed run or the area won back elsewhere. No clock tree, routing or sign-off run has seen this RTL.

Not taken
---------

The outline was then derived again at the specification's die limit of 68,000 um2 (the record "First route of the descent prediction"), where the design without this change already fills 46.8% of the core. The early reads add 865 um2 to the framer and about 1,000 um2 to the flat netlist, two points of utilization, so the routed design would leave the 46% within one point that the specification requires. The change stays on its branch, and both sparse-column goals stay open in signoff/pending with this cost as the reason. The smaller forms above are not enough for the one-bank workload. A form that keeps the early values in the staging banks' spare read cycles instead of in flops, or area won back elsewhere (the 2,164 hold buffers of the repair stage take about 600 um2), would be needed first.
