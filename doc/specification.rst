Projector specification
=======================

The projector is one of four field projectors of the storage offload chip. It takes records from the decompressor of its storage pipeline, walks each record's tagged fields against a configured path automaton, tests the extracted values against predicates, and sends the selected fields of the records that pass to the on-die network as column chunks. It is built flat in ASAP7 at 850 MHz with 16 SRAM macros. What is seen at the ports is in the interface document. This document gives the design that produces it.

Throughput and latency
----------------------

The core handles one 32-byte window per core cycle (27.2 GB/s at 850 MHz) as long as no window holds more than LANES field starts. Fields of 8 bytes or more always satisfy this, since a 32-byte window then holds at most four starts. A window with more starts takes one more tokenizer pass for each further LANES starts, and each descent into a selected nested message takes one more cycle. A descent costs its cycle only when it happens. This holds while the table has at most eight descend entries, which the tokenizer's prediction knows exactly (C2 tokenize). Once a ninth has been written, and until the next core reset, a window whose last pass issues a length-delimited field is followed by one idle cycle, which also adds one cycle to the latency below.

The latency from a beat's acceptance to the staging write of a value from it is

    latency = 6 + S + P + D + W core cycles,

where S is the number of register stages added in closure (0 or 1, and 1 in this design: the chain tables of C1B), P the extra passes and D the descents ahead of the field in that window, and W the idle cycles between the beat and the next beat of its record. A window waits in the decode stage until that next beat has arrived, because its last fields may run into it. The last window of a record does not wait, so W is 0 for it and for every window of a record whose beats come back to back. A one-window record alone in the pipeline thus reaches its staging write 7 cycles after acceptance, a value behind five starts in its window 8 cycles, and a value behind one descent 8 cycles. A beat that waits in the skid buffer, behind earlier windows, a configuration packet or a hold, adds its wait. The limit is 10 cycles without contention. Extra passes and descents are stalls of the tokenizer like such a wait, and a value of a record alone, its beats back to back, stays within the limit with up to three of them ahead of it.

The output runs at 1.0 GHz with 32 bytes per flit (32 GB/s). Every extracted field gives one 8-byte value, so with fields of 8 bytes or more the values never exceed the input bytes. A batch of 32 rows adds a head and a tail flit. For 32 one-window records with four extracted fields, the batch is 32 body flits and 2 more, 34 flits against 37.6 ns of input (Framer gives the rates).

Sizes and margins
-----------------

Outline
  The outline is a 3:2 rectangle with its long side east-west: a core of 314.874 x 208.71 um (5,831 sites by 773 rows) inside a die of 319.194 x 213.03 um (67,998 um2, an aspect of 1.498). It was derived again for the RTL with the C1B chain tables and the descent prediction, from the run of 7676eb0 after its clock tree, setup and hold repair and scan hold repair (the run record "First route of the descent prediction"), where cells, taps and buffers took 22,836 um2 and the macros 7,865 um2. At 46% that needs a die of 69,000 um2, above the 68,000 um2 that the specification allows, so the outline is the largest 3:2 die within that limit whose row count is 8n + 5, which keeps the north macros on the M4 track grid and flush with the core edge. The same design fills 46.7% of its core. The one-point tolerance thus leaves about 150 um2 for the buffers of global routing and for any later RTL change, and an RTL change that adds area must give back as much elsewhere. The earlier outline, fixed at RTL freeze from the first full pass, was a core of 305.532 x 202.23 um in a die of 309.852 x 206.55 um.

Macro channels
  Each pair of table SRAMs (16.72 x 42.0 um) and each pair of staging banks (8.36 x 33.6 um) faces its pins across an 18 um channel. A channel that wide keeps whole rows of standard cells with taps between the macros, and holds the lane's lookup logic close to the SRAM pins.

Tokenizer loop
  The carried offset selects each lane's start from the chain tables, one 32-to-1 select, and the start selects that field's hash parts and next start, a second. The pops against the stack top and the hash XOR follow, into the next pass's registers and the table address. The budget is 1,176 ps less 35 ps of uncertainty, the register's clock-to-output and setup, about 1,050 ps of logic and wire. ECO 2 adds no gate to this loop. Its compare forms the field end and the top group end from the loop's registers and ends in a flop of its own, so the loop registers only gain one load each (ECO 2 nets below).

Automaton loop
  The table SRAM's clock-to-output is 218 ps and its setup 50 ps, 240 and 55 ps with the 10% derate of its typical-only view. With 35 ps of uncertainty, 846 ps remain for the tag compare of both ways, the first descending lane, the next-state select, the hash XOR, the replay address select and the wire between the lanes' channels and the tokenizer.

Output bandwidth
  32 bytes a fabric cycle, 32 GB/s, against 27.2 GB/s of input at one window a core cycle.

IR budget
  3% of 0.7 V is 21 mV per rail. Sign-off adds 2.0 mW to each table SRAM and 1.2 mW to each register file on top of what their Liberty views give on the sustained workload, which comes to 4.4 and 6.4 mW. The cells' power is taken from the same workload's activity on the final netlist. The grid has M1 and M2 rails, M5 and M6 straps every 5.4 um, M8 and M9 straps of 1.6 um every 10 um, and M5 straps every 1.35 um across each macro. It is fed from a VDD and a VSS bump array of 50 um pitch on the M9 straps, as the integration notes describe. The second full pass read 15.8 mV (2.26%) on VDD and 16.6 mV (2.37%) on VSS, which leaves about 5 mV per rail (the run record "Second full pass to GDS"). The stacks from the M5 to the M8 straps have since been cut to eight rows of cuts, so that their M6 pads meet the deck's 640 nm width limit, and an estimate puts that at about 2 mV more on VDD (the run record "Placement density, routing resources and grid rule breaks").


Size
----

The plan sized the block at about 50,000 cells. Trial synthesis gave about three times that with the function as specified, and the size comes from the structure, the selects over every byte offset and every candidate chain, not from mapping. The planned size is therefore about 150,000 cells, with a ceiling of 300,000. LANES stays 4, because three lanes cannot take the four starts of a window of 8-byte fields, and every further lane adds a chain at every offset.

The flat netlist of commit 7676eb0 has 148,218 cells, 17,718 of them flops, and 26,214 um2 of cells and macros. Counted by unit in a synthesis that keeps the hierarchy (make unit-stat), where units cannot share logic:

=================================== ======= ====== ========
Unit                                Cells   Flops  um2
=================================== ======= ====== ========
window_tokenizer                    53,378  4,924  6,658
window_decoder with offset decoders 32,370  3,397  3,779
output_framer                       20,472  2,454  2,544
chain_tables                        17,634  3,710  2,318
lane, all four                      14,108    880  1,615
predicate_unit                       7,910     87    954
config_unit                          6,419  1,570    861
column_writer                        2,334     25    303
input_stage                          2,043    562    277
descend_tags                         1,685    377    224
synchronizers and wrappers             124     42     21
total                               158,477 18,028 19,555
=================================== ======= ====== ========

Pipeline
--------

=============== ===================== ==============================================================
Stage           Unit                  Work
=============== ===================== ==============================================================
C0 input        input_stage           Two-entry skid buffer, packing check, configuration steering
C1 decode       window_decoder        32 offset decoders over the window and the next beat
C1B tables      chain_tables          Decoded window registered with every offset's chain of starts
C2 tokenize     window_tokenizer      Boundary chain, nesting stack, hash indexes, table reads issued
C3 lookup       lane, descend_tags    Table read, tag compare in both ways, action, value bytes selected, descent prediction
C4 extract      lane                  Varint decode, fixed alignment, zigzag and sign extension
C5 stage        predicate_unit,       Predicate compares, lane-to-bank crossbar, staging writes,
                column_writer         descriptor, commit decision and next row pointer
=============== ===================== ==============================================================

C0 input
~~~~~~~~

The skid buffer holds two beats, so s_axis_tready is a flop output that is high when an entry is free and no hold applies. Holds are the table clear walk, staging room (112 or more rows in use), and the framer not having reported its pointer clear after a core reset. s_axis_tready is also gated by the core reset synchronizer's output, so no beat is accepted in the cycle in which core_rst_n falls. A fabric reset reaches C0 through its two-flop synchronizer, like the rest of the core side (Clocks and resets). C0 then refuses beats, drops the record beats that it holds and the rest of a cut packet, and keeps the beats of a configuration packet whose TLAST it has taken, which go to the configuration unit after the flush.

A configuration packet's beats stay at the head of the skid buffer until every earlier record has had its commit decision (the pipeline is empty), and then go to the configuration unit one by one. Record beats behind the packet wait until its last command has finished. An 8-bit free-running cycle stamp is attached to each record beat for the LATENCY_MAX register.

C1 decode
~~~~~~~~~

The decoder holds window k and decodes it when beat k+1 of the same record is at the head of the input stage, or at once when k is the record's last beat. The 64 bytes of the two beats feed 32 offset decoders, one for each byte offset o of window k. Bytes beyond the record's end are absent. Each decoder finds:

- the tag varint (1 to 5 bytes), its field number and wire type;
- for wire type 2, the length prefix (1 to 5 bytes) and the length;
- for wire type 0, the value length (1 to 10 bytes);
- the value offset, o plus the tag and any length prefix;
- the next start, the value offset plus the value length (8, 4 or the length for the other wire types), as a 25-bit offset from the window start;
- the field parts of both hashes, fold(f) and fold1(f);
- ok, which is false when a varint is unterminated within its limit or the available bytes, the wire type is illegal, the field number is 0 or the length is 2^24 or more.

A header and value take at most 20 bytes, so every field that starts in window k has its header and value within the 64 bytes. Each offset also gets two flags against the window's byte count, whether its next start lies inside both the window and the record, and whether it equals the record's end, so the tokenizer chain reads a flag instead of comparing. The decoder outputs are registered with the two beats' bytes and the window's first, last, byte count, packing error and stamp. The wide registers of C0 to C2 (beat and window bytes, decode results, the kept copy) have no reset and load through clock gates (Clocks and resets). Each gate serves one offset's registers, or 64 bits of a beat, so that it is placed among them and its clock arrives close to theirs.

These stages stall together when the tokenizer does not take a window. A descent found in C3 must stall them in the same cycle, but the replay decision comes late in the cycle, after the table read and the tag compare, and too late for the clock-gate enables. They stall instead on the lanes' early prediction of a descent (C2 tokenize), which is raised in every cycle that replays. Each stage forms its ready and its clock-gate enables for both values of the prediction, which selects between them last.

C1B tables
~~~~~~~~~~

C1B registers the decoded window with a table for every offset o: the position of the h-th start after o for h = 1 to LANES, whether the chain from o gets that far (every start before it decodes and has its next start inside the window and the record), and whether the field at the h-th start decodes. A table of h starts is built from two of about h/2, so at LANES = 4 no entry is more than two selects deep. Every field takes at least two bytes, so each select spans only the offsets that the chain can reach, as a one-hot AND-OR whose select lines the bits of an entry share. The tokenizer then finds every lane's start with one select from the carried offset, or from a descending lane's value offset, instead of walking the chain a start at a time. The tables travel with the window into the kept copy. C1B adds one cycle of latency and holds one window.

C2 tokenize
~~~~~~~~~~~

The tokenizer carries, from pass to pass: the start offset of the next field relative to the next window (a 25-bit count that covers a skip across many windows), the record's window base, the current state, the nesting stack (16 entries of end position, parent state and a flag that the entry ends on the same byte as the one below), the depth, and a stopped flag for a malformed record.

In one pass it forms up to LANES field starts. Lane 0 starts at the carried offset. Each further lane starts at the previous lane's next start while that lies inside the window. Before each start, every stack level whose end equals the start position is popped, the state returning to the level's parent state. The same-end flag pops every level ending there at once. Each lane's state is thus its own, after the pops ahead of it. Each lane issues its read of both ways at s ^ fold(f) and {s[3:0], s[7:4]} ^ fold1(f). A fifth start in the window means another pass on the same window, and the tokenizer does not take the next window.

The tokenizer loop is one select of the chain tables by the carried offset, a select of each start's decode results, the pops against the stack top, and the hash XOR. It closes in one cycle. The flag that further starts remain in the kept window chooses, for every offset, between the kept copy and the new window, several thousand selects in all. It is registered once for each offset, and each copy drives only that offset's selects. While a descent is predicted, every offset reads the kept copy, because a replay needs it and no new window is taken then, so the late replay decision drives none of these selects.

A descent is found in C3, one cycle after its lane was issued. The pass then running in C2 (the next window or a further pass) is dropped, and in that same cycle the tokenizer replays the descending lane's window from the lane's value offset, which is the nested message's first byte. For this it keeps the decode results and bytes of the window last issued beside those of the next. It restores the depth and state that the descending lane saw, pushes (end, parent state, same-end flag), and takes the entry's next state, from the table output, into the hashes of the new lanes. Lanes after the descending one in the same window are killed in C3. Because the pops of a pass only move the depth pointer down and a push happens only in a replay, restoring the lane's depth restores the stack exactly.

The stages ahead take a new window only in a cycle in which no lane in C3 can descend. The table's descend entries are copied into eight tags of state and field, each with the bucket (way and index) that it came from. A table write to a tag's bucket updates the tag when the new entry is valid with the descend action and frees it otherwise, a new descend entry takes the first free tag, and when no tag is free an overflow flag is set until the next core reset. The tags reset with the core, and the clear walk frees them again. In C3 each lane compares its registered state and field with the tags, in parallel with the table read, and raises an early flag when it carries a length-delimited field and a tag matches, or when the overflow flag is set. The OR of the lanes' flags stops C0 to C1B. Every descent reads a valid descend entry for its lane's state and field, so every replay is predicted (an assertion in the tokenizer checks this). A prediction without a descent happens only after an overflow, or for a descend entry placed at a bucket that its own hashes do not reach. It leaves C2 idle for that cycle when no further pass of the kept window is due, and no pass is counted for it.

The automaton loop runs from the table output, through the tag compare of both ways and the first descending lane, to the next state in the hash and the table address. It closes in one cycle because the field parts of the hash come from C1 and the chains from each lane's value offset are formed in C2 beside the table read, with each chain's field number, wire type, value offset and next start already selected, so that the table output only picks one chain.

Passes are counted as follows, and PASSES adds them up. A pass takes up to LANES starts of one window. When lane i of a pass descends, the next pass is the replay, from the nested message's first byte. Otherwise, when the window holds more starts, the next pass begins at the first start not taken. A replay pass is counted even when the nested message starts in a later window and the pass issues no lane. A window with no start, or of a stopped record, takes one pass. Whether a start beyond the record's last byte, right after a full pass, takes a pass of its own is free. A descent at depth 16 takes its replay pass, which stops the record.

The record ends at its last window once every start has been taken. Its position must then equal the record length and the stack must be empty, or the record is malformed. A start with a failed decode, a descent at depth 16, a packing error, or a start beyond the record's last byte stops the record as malformed. The stopped record issues no more lanes but still ends at its last window.

A window sideband carries, with each pass, valid, record end, malformed and the stamp through C3, C4 and C5. A pass that is dropped by a descent loses its record end, which its replay carries instead.

C3 and C4 lanes
~~~~~~~~~~~~~~~

Each lane holds two table_sram ways. In C3 it compares both ways' entries with its state and field, takes the action, and selects the 10 bytes at its value offset from the window pair. In C4 it decodes the value. A lane presents one value, its column and valid to C5.

C5 stage
~~~~~~~~

The predicate unit keeps, for the record in progress, the last value's pass result for every slot and presence for every column. Each slot compares one value, the one of the last lane in lane order that carries the slot's column in that cycle. Which lane that is follows from the columns alone, so it is decoded from the C4 values and registered beside them, and the commit decision starts from the values and those selects. Slot columns change only while the pipeline is empty, so the selects never mix two configurations. The record's pass is formed in the cycle of its last values, so it includes them. The column writer sends each lane's value to bank (c + r) mod 8 at address r, where r is the record's row, after lanes with a later field win a shared column. On the record's end it writes the descriptor into bank (7 + r) mod 8 and decides commit or discard. A commit advances the row pointer at the end of the same cycle.

Staging and crossing
--------------------

Rows are 128 deep, with a 7-bit index and a wrap bit. The write pointer counts committed rows and crosses to fabric_clk in Gray code through a two-flop synchronizer. The framer's read pointer counts the rows that it has sent. A copy of it steps one row per fabric cycle toward it and crosses back the same way. Each crossing pointer changes by at most one per cycle of its own clock, so the synchronized value is always a real pointer value, at most a few cycles old. The copy steps faster than the core can commit rows, at most one a core cycle, so in steady flow the core's room check lags the rows sent by up to one batch. The lag only holds input early, and no rate is lost. A row's banks are written at least one core cycle before the commit that exposes it, so the framer never reads a row in flight.

A reset clears a pointer at once rather than in steps. At a core reset, the cleared write pointer reaches the framer no earlier than the framer acts on the reset, and the core side's synchronizer of the read pointer is itself in reset when the framer clears its pointer. At a fabric reset, the core side may see the cleared read pointer for up to two core cycles before its own flush. In those cycles it decides input hold only for beats that the flush drops or for configuration beats, and these need no staging room before the flush ends.

The descriptor is:

====== ============ ================================================
Bits   Field        Meaning
====== ============ ================================================
6:0    presence     Columns extracted and enabled
13:7   mask         COLUMN_ENABLE for the record
14     malformed    Record ended as malformed
15     response     Row holds a configuration response
21:16  destination  ROUTE destination
27:22  source       ROUTE source
43:28  address      Response address
51:44  opcode       Response opcode
63:52  reserved     0
====== ============ ================================================

A response row holds its read data in column 0.

Framer
~~~~~~

The framer reads descriptors up to four rows ahead of the batch being gathered, out of order, on banks that no value read needs in that cycle, and the gatherer takes up to two rows a cycle into the open batch. When a batch closes it sends the head flit and then the body flits. It lists the present values in flit order, up to four rows of one column a cycle, and reads ahead up to 16 values, issuing each cycle the oldest waiting read of each bank. Values of one column that share a bank are thus read in parallel with values of the next columns. Read data goes into a reorder buffer of 16 values, and a body flit leaves when its four values have arrived and a credit is free. Once the tail has been sent, the read pointer moves past the batch. A batch times out 64 cycles after its last row joined with no further row waiting.

Batches of 32 one-window records of four extracted columns that wait back to back leave every 34 fabric cycles, head to head. With columns 0 to 2 in every record and columns 3 to 6 taking turns, they leave every 36, because those columns of a batch sit on only two banks each. A batch that finds the framer idle starts listing its values only when it is handed over, so its head flit is followed by two idle cycles, and it takes 36 fabric cycles in the first workload and 39 in the second. No rate is lost, because the output is then waiting for input, and both workloads keep one window a core cycle.

Clocks and resets
-----------------

core_clk drives every core flop, the 8 table SRAMs and the staging banks' write clocks. fabric_clk drives the framer and the staging banks' read clocks. The two clocks are asynchronous. They meet only at the staging banks and at the synchronizers of the two pointers, the framer's clear flag and the resets.

Each reset port goes through a reset synchronizer in its own domain, which asserts at once and releases on the second edge, and the logic behind it resets synchronously. In the other domain the reset is used only through a two-flop synchronizer of that domain's clock, after the reset synchronizer there, because the logic there that the reset does not clear, and the decompressor, must see the block's decisions change only on clock edges. The interface document gives the edges at which each side acts (Projector interface, Resets). In the core domain the configuration unit resets on core_rst_n only, and the pipeline resets on core_rst_n and is flushed by the synchronized fabric_rst_n. The framer resets on fabric_rst_n and sees core_rst_n through its two-flop synchronizer. A register without reset holds data that is read only under a valid flag that the same reset clears.

Once it acts on a core reset, the framer holds its read pointer at 0 and ends a packet in progress with an error tail, waiting for the credit it needs. It raises its clear flag once no packet is in progress and the reset has been released in its domain. The core side holds s_axis_tready low until the synchronized flag is high. Without this wait, a framer stalled by the router would keep an old read pointer, and rows committed after the reset would be overwritten and sent twice.

Test
----

Every flop except the reset and pointer synchronizers is a scan flop. Chains 0 to 6 hold the core_clk flops and chain 7 the fabric_clk flops. Clock gates take scan_en as their test enable.

ECO 1 nets
----------

ECO 1 is applied to the routed database as a gate edit, so the base RTL keeps the nets that the edit reads. Flat synthesis keeps register names only, so the first four nets of the table carry a keep attribute and the others are reached through their registers. A kept net is still an output of mapping, but its loads may be rebuilt from the registers behind it, and ABC did so for the pass of six of the 16 slots (the run record "ECO 1 netlist edit on the synthesized base"). The edit therefore reads kept nets but moves only loads of flop outputs and flop D pins.

============================= ================================================================
Net or register               Use in the edit
============================= ================================================================
u_predicate.slot_absent[s]    the slot's column is absent, read by its new enable gate
u_config.pred_control_write   write strobe of PRED_CONTROL, loads the four new flops
u_config.pred_control_select  address decode of PRED_CONTROL, part of the read strobe
u_config.register_read        register read in progress, part of the read strobe
u_config.slot_enable[s]       QN loads toward the commit decision move to the slot's new enable
u_config.command_data[19:16]  QN gives the write data of the new flops
u_config.response_data[19:16] D takes the new flops under the read strobe
u_core_reset.u_second         QN is the configuration unit's reset
============================= ================================================================

ECO 2 nets
----------

ECO 2 has no kept nets in the base. Keeping each lane's field end and top group end as named nets (u_tokenizer.g_replay[j].field_end and top_end) let the netlist edit compare them directly, but it fixed the structure of the push compare in the tokenizer loop, and the loops lost 26 to 40 ps at placement (the run record "ECO 2 nets in the tokenizer loop"). The edit therefore builds the field end and the top group end from registers (lane_valid, lane_next, kept_window, lane_count and group_end) beside its compare. It adds 503 instances, against the requirements' estimate of about 80 gates and one flop, because the top group must be selected from the 400 group_end bits and the field end needs two 20-bit adders (the run record "ECO 2 netlist edit at synthesis").

RTL freeze
----------

The RTL is frozen at commit f87d02c, after the first full pass to GDS (the run record "First full pass to GDS"), with the outline above. From here on, an RTL change needs a reason from a report, a review or a failing test, and its commit names that reason.

Changes since the freeze:

- The C1B chain tables, one-hot selects in the tokenizer and a byte-tree compare in the predicate unit, for the setup misses of the second full pass (the run records "Setup paths of the second full pass" and "Tokenizer chain tables, trial at placement"). The placed area grew from 27,207 to 28,348 um2, so the next routed run checks the outline against the 46% target and derives it again if needed.
- Clock gates for each offset's registers in C0 to C2, ready and enables formed for both values of the replay decision, a copy of the kept-window flag for each offset, and the predicate slot selects registered from C4, for the setup misses after the clock tree of the chain-table RTL (the run record "Chain tables through the clock tree"). Function and latency are unchanged.
- A refused descent on 16 groups keeps the group count one-hot, for a probe record that tripped the one-hot assertion (now in case=malformed). The record was already stopped as malformed, so only the assertion saw it.
- The stages ahead of C2 stop on an early prediction of a descent instead of the replay decision, and the kept-copy selects follow the prediction too, for the clock-gate enables that missed by 473.6 ps after the tree and the automaton loop at placement (the run record "Descent prediction"). The prediction compares each lane's state and field with copies of up to eight descend entries (descend_tags). Function and latency are unchanged while the table holds at most eight descend entries, and the synthesized area grew by 2%.
- Kept nets for the ECO 1 gate edit in the predicate and configuration units (ECO 1 nets above), because flat synthesis had renamed or absorbed every net that the edit must read. No logic is added. The flat netlist has 146,840 cells and 26,112 um2 against 148,218 cells and 26,214 um2 before, a difference that comes from mapping around the kept nets.
- The status registers of the decoder's two stages, the chain tables and the tokenizer's kept copy (first, last, byte count, error and stamp) load through a clock gate of their own instead of a hold multiplexer, for the gate enables that missed by up to 488 ps after the tree on the new outline (the run records "Base on the new outline through global routing" and "Status registers behind their own gates"). Their multiplexers shared the enables' last gates and pulled them away from the window gates. Function and latency are unchanged.
