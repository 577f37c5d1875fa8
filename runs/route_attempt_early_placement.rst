Routing attempt on an earlier placement
=======================================

The clock tree, repair and routing stages (flow/route.mk) were developed on a copy of the placement of the afternoon's RTL, not the one in the README. Timing is at SS and FF with estimated wires, not extracted ones.

================================= ===================================================
Stage                             Result
================================= ===================================================
Clock trees                       188 s; core_clk registers 392 / 416 / 458 ps (min, mean, max at SS), fabric_clk 220 / 239 / 268 ps
Setup repair                      stopped after 723 s at -630 ps, 8,417 failing endpoints, not converging
Hold repair                       3,867 buffers, -36.9 to +8.6 ps; scan mode -86.6 to +10.0 ps with 14 buffers
Global route                      1,918 s, 6.4 GB, no overflow; setup -883 ps core, -303 ps fabric
Detailed route                    stopped at 35 GB of memory in its first pass
================================= ===================================================

Detailed routing grew by about 14 GB for every 10% of the die, with 6 threads, with 2, and without fill, so the 186,000-instance design does not route on this machine as it stands. Setup is set by the RTL (the paths of the placement record), not by repair. Each macro clock pin now gets its own buffer, which brought the SRAMs from 78 ps late with 218 ps of spread to within 33 ps (core) and 43 ps (fabric) of the registers.

The reset ports' 1000 ps bound in the function-mode SDC also counts the clock arrival behind the 40% input delay, which leaves about 90 ps of wire once the tree is built, and misses by 165 ps. It needs a bound that leaves out the budget outside the block.
