First placement of the full design
==================================

The flow took commit 0ffac19 (binary tokenizer chains) through flat synthesis, floorplan, power grid, taps, pins, scan swap, timing-driven global placement and scan stitching, then timed the placed design at SS with the function-mode and scan-mode SDC, ideal clocks, 5% OCV and 10% on the macros. The placed database is build/flow/8_scan_stitch.odb.

Figures
-------

============================ ========================== =============
Figure                       Value                      Target
============================ ========================== =============
core_clk WNS, TNS            -636.9 ps, -1,485.7 ns     -59 ps
fabric_clk WNS, TNS          -73.0 ps, -3.5 ns          -50 ps
failing core_clk endpoints   7,132 of 21,805
tokenizer loop slack         -484.2 ps
automaton loop slack         -231.8 ps
scan mode                    +3,859 ps
crossings and resets         +241.6 ps worst bound
design area, utilization     29,592 um2, 44%            46% routed
global placement overflow    0.10% of tiles
scan chains                  7 x 1,469 core, 2,454 fabric
============================ ========================== =============

The floorplan and scan check passed every item (scripts/check_floorplan.tcl on the same database).

The two loops miss
------------------

The worst path runs from a lane's C3 field register through the tag compare of a way (XNOR, then OR4, OR4, OR5: 420 ps from the clock), the first descending lane and the replay decision, into the C2 to C3 registers of the next lanes. The replay decision alone drives about 400 select inputs, and the placer built a buffer tree of BUFx24 and three BUFx5 levels for it, 330 ps:

::

    33   31.1   24.2   40.0 1106.2 v place42288/Y (BUFx24_ASAP7_75t_L)
    33   27.4   64.7   74.7 1180.9 v place42286/Y (BUFx5_ASAP7_75t_L)
    62   43.5   96.0  101.7 1282.6 v place42285/Y (BUFx5_ASAP7_75t_L)
    52   34.5   73.2  112.0 1394.6 v place42283/Y (BUFx5_ASAP7_75t_L)
    ...
                            1742.4   data arrival time
                            -636.9   slack (VIOLATED)

The same decision reaches the counters of the configuration unit (-355.6 ps), the decoder's hold enable (-315.6 ps) and the input stage's buffer (-202.6 ps), because a replay holds the decoder and the input.

The automaton loop also crosses the die. Lanes 0 and 1 have their SRAMs on the north edge and lanes 2 and 3 on the south edge, as the floorplan plan puts them, and the loop runs from any lane's table output through the tokenizer to every lane's table address, about 170 um from a south SRAM to a north one.

The tokenizer loop runs from the carried offset through four binary 32-to-1 selects of the next start, about 250 ps each at SS, and misses by 484 ps. One-hot chain positions measured 706 ps against 1,133 ps for the four steps on the unit alone, but that form kept ABC busy for over an hour on the flat design (trial synthesis record).

RTL changes that will close them
--------------------------------

- Decide the replay once per lane from duplicated priority logic, and register the replay candidates' fields, state and offsets one cycle ahead, so that the decision drives a one-level AND-OR select with a few loads per driver instead of a 400-load tree.
- Take the replay out of the paths to the counters, the decoder and the input stage: count passes from a registered pulse, and let the decoder and input stage hold on a registered stall with one spare entry.
- Carry chain positions one-hot again, written so that each chain step is its own small module that ABC maps alone (hierarchical synthesis of the tokenizer), which keeps the 400 ps and the synthesis time.
- Place all four lanes' SRAM pairs on one edge near the tokenizer, or cut the loop's reach so that a lane's descent only replays into lanes on its own edge, since the north-south crossing is in the loop.
- fabric_clk misses by 73 ps on the framer's reorder-buffer slot flags (u_framer.slot_last), which need one level less of select logic.
