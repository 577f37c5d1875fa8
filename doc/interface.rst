Projector interface
===================

The projector receives records and configuration packets on a 256-bit AXI4-Stream port in the core clock domain and sends column chunks and configuration responses as flits to a router of the on-die network in the fabric clock domain. This document gives everything that can be seen at the ports: signals, record and packet formats, flit formats, registers, and the outcome wherever two requests meet on one address or resource.

Parameters
----------

=========== ======= ==================================================================
Parameter   Value   Meaning
=========== ======= ==================================================================
LANES       4       Token lanes, so field starts handled per tokenizer pass
NOC_CREDITS 8       Flit buffers of the downstream router's input port
=========== ======= ==================================================================

Ports
-----

============== ===== ===== ========== ===== =====================================================
Port           Dir   Width Clock      Edge  Function
============== ===== ===== ========== ===== =====================================================
core_clk       in    1                west  Core clock, 850 MHz
core_rst_n     in    1     async      west  Core reset, active low
s_axis_tvalid  in    1     core_clk   west  Beat valid
s_axis_tready  out   1     core_clk   west  Beat accepted when high with tvalid
s_axis_tdata   in    256   core_clk   west  Record bytes, byte b on bits 8b+7 to 8b
s_axis_tkeep   in    32    core_clk   west  Byte b valid
s_axis_tlast   in    1     core_clk   west  Last beat of a record or configuration packet
s_axis_tuser   in    1     core_clk   west  High on every beat of a configuration packet
fabric_clk     in    1                east  Fabric clock, 1.0 GHz
fabric_rst_n   in    1     async      east  Fabric reset, active low
noc_flit_valid out   1     fabric_clk east  Flit valid
noc_flit_kind  out   2     fabric_clk east  Head 00, body 01, tail 11
noc_flit_data  out   256   fabric_clk east  Flit payload
noc_credit     in    1     fabric_clk east  One flit buffer returned per cycle high
scan_en        in    1                south Scan shift enable, 0 in functional mode
scan_in        in    8                south Scan chain inputs, chains 0 to 6 core_clk, 7 fabric_clk
scan_out       out   8                south Scan chain outputs
============== ===== ===== ========== ===== =====================================================

Record stream
-------------

A beat transfers on a rising edge of core_clk where s_axis_tvalid and s_axis_tready are both high. s_axis_tready comes from a flop and does not depend on s_axis_tvalid. Byte 0 of a beat is the first in stream order.

Records are packed. Every beat of a record except the last keeps all 32 bytes, and the last keeps a contiguous run of 1 to 32 bytes from byte 0. A record of up to 16,777,215 bytes is accepted. A record that breaks the packing rule is malformed. TUSER is sampled on the first beat of a packet and applies to the whole packet up to TLAST.

Record format
~~~~~~~~~~~~~

A record is one message in the tagged binary format. A message is a sequence of fields, each a tag varint followed by a value.

- A varint holds 7 bits per byte, least significant group first, and bit 7 set on every byte but the last. A tag has at most 5 bytes, a length prefix at most 5, a value at most 10. Bits above bit 63 of a value are dropped.
- The tag is (field number << 3) | wire type. The field number runs from 1 to 536,870,911. Bits above bit 31 of a five-byte tag are ignored, so a larger field number is taken as its low 29 bits.
- Wire types: 0 varint, 1 fixed64 (8 bytes, little-endian), 2 length-delimited (a length varint, then that many bytes), 5 fixed32 (4 bytes, little-endian).
- A length-delimited field holds a nested message when the automaton descends into it. Nesting goes at most 16 levels below the record.

A record is malformed at the first of these: a varint that runs past the record or past its byte limit, wire type 3, 4, 6 or 7, field number 0, a length prefix of 16,777,216 or more, a descent below 16 levels, or a field that ends beyond the record. Parsing stops at that point, and a field that fails on its tag, length prefix or varint value is not acted on. A fixed-size or length-delimited value that ends beyond the record is the exception. Its field is still looked up and acted on, because the record's length is known only at its last beat, and the record then ends as malformed. What the value's bytes beyond the record's end read as is free. When such a field holds a nested message, whether the fields inside it are acted on is free as well. The record end is also checked. The last field must end exactly at the record's last byte, and every nested message entered must have ended there or before.

A record with a packing error commits as malformed. Where its parsing stops, and what the bytes that TKEEP marks null read as, are free.

A nested message's end is taken from its length prefix and is not compared with the end of the message around it. A length prefix that runs past its enclosing message keeps its level on the nesting stack, and later fields are looked up in the wrong state. Such a record is found malformed at its end.

Path automaton
~~~~~~~~~~~~~~

Every record starts in state 0 at nesting depth 0. Each field is looked up by (state, field number) in a table of two ways of 256 entries of 64 bits.

===== ======== ==============================================================
Bits  Field    Meaning
===== ======== ==============================================================
63    valid    Entry in use
62:55 state    State that the entry matches
54:26 field    Field number that the entry matches
25:24 action   0 skip, 1 descend, 2 extract, 3 skip
23:16 target   Descend: next state. Extract: column in bits 18:16 (0 to 6, 7 discards the value), bits 23:19 ignored
15:14 decode   0 plain, 1 zigzag, 2 sign-extend from bit 31, 3 plain
13:0  reserved Written as 0, ignored
===== ======== ==============================================================

With fold(f) = f[7:0] ^ f[15:8] ^ f[23:16] ^ {3'b0, f[28:24]} and fold1(f) = rev(f[7:0]) ^ f[15:8] ^ rev(f[23:16]) ^ {f[28:24], 3'b0}, where rev reverses the order of 8 bits, a field f in state s reads entry h0 = s ^ fold(f) of way 0 and entry h1 = {s[3:0], s[7:4]} ^ fold1(f) of way 1. An entry hits when it is valid and its state and field match. Way 0 wins when both hit. A field that hits neither way is skipped. Host software places each entry in one of its two places. The input rate holds with up to eight valid descend entries in the table. After a ninth is written, and until the next core reset, each window whose last fields include a length-delimited one takes one more core cycle (Projector specification, Throughput and latency).

- Skip: the field's value is passed over.
- Descend: only for wire type 2, otherwise skip. The nested message is entered in the target state, and the state before it returns when the message ends. Several levels that end on one byte all end there.
- Extract: the value goes to the column. A varint gives its low 64 bits, fixed64 its 8 bytes, fixed32 its 4 bytes zero-extended, and a length-delimited field its length (its bytes are passed over). Zigzag decode applies to varints, (v >> 1) ^ -(v & 1), and sign extension to fixed32, and both are ignored for other wire types. A repeated field keeps its last value.

Columns and predicates
~~~~~~~~~~~~~~~~~~~~~~

A record has 7 value columns. A column is present in the record when an extract to it happened before any malformed point. Only columns set in COLUMN_ENABLE are staged and sent, but predicates see every column.

Each of the 16 predicate slots has a 64-bit constant, a column, an operation and a signedness, and is enabled by its bit in PRED_CONTROL.

=========== ====================================================
Operation   Passes when
=========== ====================================================
0 equal     the column is present and equals the constant
1 at least  the column is present and is at least the constant
2 at most   the column is present and is at most the constant
3 null      the column is absent
=========== ====================================================

A range uses two slots. The record commits when every enabled slot passes, or when it is malformed. Otherwise it is discarded and nothing of it leaves the block.

Configuration packets
---------------------

A configuration packet carries one command in each beat. TKEEP is not checked in a configuration packet.

===== =========== ================================================
Bytes Field       Meaning
===== =========== ================================================
0     opcode      0 none, 1 register write, 2 register read, 3 table write, 4 table read; others are ignored
3:2   address     Register address, or for the table: bit 8 way, bits 7:0 entry
15:8  data        Write data
===== =========== ================================================

Bytes 1, 4 to 7 and 16 to 31 of a command beat are ignored. A table command ignores address bits 15:9, and its response returns the address as the command gave it. A table write goes to that entry of the way in every lane's copy. A table read returns lane 0's copy. Each read gives a response packet, in command order, behind every row of the records ahead of it. A configuration packet applies to every record after it in the stream and to none before it.

Registers
~~~~~~~~~

Addresses not listed read as 0 and ignore writes. Reserved bits read as 0.

========= ================ ====== ==============================================================
Address   Name             Access Bits
========= ================ ====== ==============================================================
0x0000    ID               RO     0x50524F4A00010000 with LANES in bits 7:0
0x0001    COLUMN_ENABLE    RW     6:0 column enables
0x0002    PRED_CONTROL     RW     15:0 slot enables; 19:16 reserved
0x0003    ROUTE            RW     5:0 destination node, 11:6 source node
0x0010+i  SLOT_CONTROL i   RW     1:0 operation, 2 signed, 6:4 column (7 never present)
0x0020+i  SLOT_CONSTANT i  RW     63:0 constant
0x0040    COMMITTED        RO     31:0 records committed, malformed ones included
0x0041    DISCARDED        RO     31:0 records discarded by predicates
0x0042    MALFORMED        RO     31:0 records committed as malformed
0x0043    WINDOWS          RO     31:0 record beats taken by the tokenizer
0x0044    PASSES           RO     31:0 tokenizer passes, as counted in the specification
0x0045    LATENCY_MAX      RC     7:0 most core cycles from a beat's acceptance to a staging write of a value from it; cleared by the read
========= ================ ====== ==============================================================

Every RW register resets to 0, and so do the counters and LATENCY_MAX. Registers are reset by core_rst_n alone. Counters wrap, and a record is counted when its commit decision is made. LATENCY_MAX is measured with an 8-bit cycle stamp, so a latency of 256 cycles or more is counted modulo 256.

Flits
-----

A packet is a head flit, body flits and a tail flit. Committed rows are gathered into batches of up to 32 rows. A batch closes after its 32nd row, after a malformed row, ahead of a row whose column mask or route differs or that is a response, and when 64 fabric cycles pass with no new committed row. A batch leaves as one data packet. A response leaves as a packet of its own after the packets of the rows ahead of it.

Data head flit
~~~~~~~~~~~~~~

======== ============= ==================================================
Bits     Field         Meaning
======== ============= ==================================================
5:0      destination   ROUTE destination when the first row was committed
11:6     source        ROUTE source
18:12    sequence      Data packet count, from 0 after fabric reset, wraps
24:19    rows          Rows in the batch, 1 to 32 (0 marks a response)
31:25    mask          Column mask of the batch
32c+63:  presence c    Bit j set when row j of the batch holds column c
32c+32                 (c = 0 to 6)
======== ============= ==================================================

Body flits carry the present values, column after column in ascending order and row after row within a column, four to a flit, value q of a flit on bits 64q+63 to 64q. The last body flit is padded with zeros. A batch without present values has no body flit.

The tail flit has bit 0 set when the batch's last row is malformed, and bits 6:1 repeat the row count and bits 13:7 the sequence. Other bits are 0.

Response packet
~~~~~~~~~~~~~~~

The head flit holds the route in bits 11:0, 0 in bits 31:12, the opcode in bits 39:32, the address in bits 55:40 and 0 in bits 255:56. One body flit holds the read data in bits 63:0 and 0 in bits 255:64. The tail flit is all zeros.

Credits
~~~~~~~

A credit counter starts at NOC_CREDITS. A flit is sent only in a cycle where the counter is above 0, and each flit takes one. Each cycle with noc_credit high returns one, usable from the next cycle. A flit that waits for that credit leaves through the output register, so it is valid on the port from the second cycle after the one with noc_credit high.

Resets
------

Each reset port asserts at once in its own clock domain and releases there on the second rising edge of that clock after the port rises. The other domain sees the reset only through a two-flop synchronizer of its own clock, so it releases there on the fourth rising edge of that domain's clock after the port rises. A rise within a synchronizer's setup and hold window may take one edge more. Below, the other domain's rising edges after the fall are numbered 1, 2 and 3, and it acts on the reset from edge 2. When the fall reaches the synchronizer within its setup and hold window of edge 1, every edge named below counts one later. A pulse must last at least 8 cycles of each clock. No port transfers while the logic behind it is in reset.

core_rst_n alone
  Core logic resets and s_axis_tready falls at once. Registers return to their reset values and every table entry is cleared to 0 by a walk of 512 core cycles, one way after the other, so a table read after the walk returns 0. Records in flight and staged rows not yet sent are lost. The decompressor's output stage must be reset by the same signal and restart at a record boundary.

  The framer acts from fabric_clk edge 2. The flits registered at edges 1 and 2 leave as they were decided, so a head flit may still leave, and a packet whose tail was registered by edge 2 ends with its normal tail. A packet whose head was registered by edge 2 and whose tail was not is in progress. The framer ends it with a tail flit whose error bit is set, registered at edge 3, or later when it waits for a credit. From edge 3 the framer holds its read pointer at 0, and it reports the pointer clear once no packet is in progress and core_rst_n has been released in the fabric domain. s_axis_tready rises only after the walk and after the framer has reported its pointer clear.

fabric_rst_n alone
  Fabric logic resets and noc_flit_valid falls at once. The credit counter returns to NOC_CREDITS and no packet stays open. The router's input port must be reset by the same signal.

  The core side acts from core_clk edge 2. s_axis_tready is low from edge 2 on, so beats can still transfer at edges 1 and 2, and none transfers from edge 3 until the core side is out of reset. From edge 2 the core side drops the record in progress and every record in the pipeline, clears its row pointer, and then drops the rest of a cut packet up to its TLAST. Configuration beats that the port took are kept and executed after the flush when the port took their packet's TLAST as well. Commands of a cut configuration packet that the configuration unit had not yet taken are dropped with it. Configuration and tables are kept. A register or table read taken before the reset may go unanswered.

Where requests meet
-------------------

=============================================== =========================================================================
Requests                                         Outcome
=============================================== =========================================================================
Configuration packet against records in flight    The packet waits at the input until every earlier record has its commit decision, and later beats wait until its commands are done
Table write against a lookup or descent replay   Never together: table writes run only while no record is in the pipeline
Two lanes writing one column in a window         The later field in the record wins
Descriptor and values of one row                  Different banks by construction, so one write per bank per cycle
Commit against the next record's first write      The commit and the next row pointer are decided in the cycle of the last write, so the next record writes the right row
Response row against data rows                    Rows leave in the order they were committed
Read of LATENCY_MAX against a new sample           The read returns the old maximum, and the sample starts the next one
Read of a counter against its event                The read returns the value before the event
Credit return against a flit in the same cycle    The returned credit is usable from the next cycle
core_rst_n against traffic                        Input stops at once. Once the framer sees the reset, a packet in progress ends with an error tail (core_rst_n alone)
fabric_rst_n against traffic                      Output stops at once. Once the core side sees the reset, input stops and the records in flight are dropped (fabric_rst_n alone)
=============================================== =========================================================================
