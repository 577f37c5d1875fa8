Design review
=============

The plan was reviewed before design work by reading and arithmetic, and a second review worked further cases through it. Each row gives the failing case, its severity, the fix that the specification now carries, and the bench run or flow run that covers it. Bench runs are named by their case and are listed in the testbench notes.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 9 30 30 25

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - Back-to-back one-window records: a descriptor written one stage late meets the next record's column 6 on the same single-port bank, and the next row depends on a commit not yet made.
     - The descriptor is written with the record's last values into bank (7 + r) mod 8, which no value of row r uses. The commit and the next row pointer are decided in C5.
     - case=commit_discard, the bank-write assertion in the column writer, case=sustained
   * - R2
     - serious
     - A descent at a window's first byte finds the window's decode results gone, so the replay costs two cycles and three nested descents reach 12 cycles.
     - The decode results and bytes of the last issued window are kept, and the replay chain is taken in the cycle of the descent.
     - case=nested, with PASSES read back and compared exactly
   * - R3
     - serious
     - A register read with no column enabled closes a batch of no columns, so no response leaves.
     - A response leaves as a packet of its own, behind the packets of earlier rows.
     - case=config
   * - R4
     - serious
     - The framer reads new column enables unsynchronized while old rows wait for credits, and a table write can meet a descent replay on the single-port SRAM.
     - The mask and route travel in each descriptor. A configuration packet waits for an empty pipeline, and later records wait for its commands.
     - case=config with credits withheld
   * - R5
     - serious
     - fabric_rst_n mid-packet resets the credit counter while the router keeps its flits, and the cut packet never ends.
     - The router's input port resets with fabric_rst_n, as the integration notes require.
     - case=reset_fabric, with a router model that resets with the block
   * - R6
     - serious
     - A two-flop reset synchronizer lets up to three beats in after core_rst_n falls.
     - Synchronizers assert at once and release on the clock. s_axis_tready is gated by the core reset's and noc_flit_valid by the fabric reset's, and each reset reaches the other domain through a two-flop synchronizer (X2, X3).
     - case=reset_core, case=reset_fabric
   * - R7
     - serious
     - One packet per column per batch needs more flit time than the input takes.
     - One packet per batch with every enabled column and only the present values.
     - case=sustained, windows per kilocycle
   * - R8
     - serious
     - The latency base is 7 cycles, not 6, and four closure stages would reach 11.
     - Base 7, at most one added stage, and latency stated as 7 + S + P + D.
     - case=latency, with LATENCY_MAX read back
   * - R9
     - serious
     - The kept decode copy adds 2,656 flops that the size table missed.
     - Size table re-totalled.
     - Trial synthesis record in runs/
   * - R10
     - serious
     - Utilization was sized before scan and repair, so a core sized at 46% reads over 50% routed.
     - 46% is judged on the routed design, and the first floorplan starts near 40%.
     - Floorplan check on the placed design
   * - R11
     - moderate
     - The middle band between the SRAM rows is over-full with the predicates in it.
     - The predicate unit moves to the east third.
     - Placement density and global-route overflow
   * - R12
     - moderate
     - Nested messages that end on one byte pop one per cycle.
     - A same-end flag pops every level that ends there in one cycle.
     - case=nested
   * - R13
     - moderate
     - Clustered fields take extra passes.
     - No change. Throughput is stated per window, and the clustered figure is reported.
     - case=clustered
   * - R14
     - moderate
     - Three lanes cannot carry four 8-byte fields per window.
     - LANES between 4 and 5, chosen at trial synthesis.
     - Trial synthesis record in runs/

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 9 30 30 25

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - serious
     - A descent replay comes after the skip-speculating pass has popped the parent level, so that level is lost and later fields are looked up in the wrong state.
     - Depth and state are registered for each issued lane and restored before the push, so every replayed lane hashes with its own level's state.
     - case=nested, case=random
   * - S2
     - serious
     - After a core reset, a framer stalled by the router keeps its old read pointer, and new rows are overwritten and sent twice.
     - s_axis_tready waits for the framer's clear flag after a core reset.
     - case=reset_core, with the router stopped up to the reset point and a packet cut by it, and a second core reset with the router stopped from 64 beats ahead until 1,000 core cycles after the reset, past the 512-cycle clear walk. No beat is taken before the cut packet's tail, and the 300 records after the reset match exactly.
   * - S3
     - serious
     - A malformed record cannot be identified, and one discarded by a predicate loses its error.
     - A malformed record always commits and closes its batch, so the tail's error bit names the packet's last row.
     - case=malformed
   * - S4
     - serious
     - Head flits carry no destination or source for the router.
     - A ROUTE register, with destination and source in head bits 11:0 and the sequence cut to 7 bits.
     - case=config
   * - S5
     - serious
     - Sparse columns meet on one bank and slow the framer below the input rate.
     - The framer reads ahead 16 values across columns and banks.
     - case=commit_discard (batches whose values share one bank), and case=clustered, which measures the rate at the top level over three sustained sparse-column workloads. The failing case (columns 0 to 2 in every row, 3 to 6 taking turns) keeps 1000 windows per kilocycle. Four columns that meet on bank 0 give 875.1 and four banks read for every row give 723.8, both short of 1000 and open in signoff/pending.
   * - S6
     - moderate
     - A core reset mid-record leaves the decompressor out of step with the block.
     - The decompressor's output stage resets with core_rst_n and restarts at a record boundary.
     - Integration notes, case=reset_core

Review of the chain tables
--------------------------

The C1B stage and the chain tables changed the pipeline after RTL freeze, and were reviewed the same way, by cases worked through the change and by a simulation of the old tokenizer and the first revision of the new one side by side, over 3,000 random records at LANES 4 and at LANES 5, three seeds each. That simulation found no difference in any output or carried state. The second revision, which changed only how the selects are built, passed every bench run.

.. list-table::
   :header-rows: 1
   :widths: 6 9 30 30 25

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - T1
     - serious
     - The first revision of the tables grew the synthesized cell area by 46%, far past the outline, because every table entry and every candidate's issued data were binary 32-to-1 selects.
     - The tables and the issued data are one-hot AND-OR selects, each table select spans only the offsets at least two bytes per start further on, and the issued data is read once per lane by a one-hot select merged after the tag compare.
     - Synthesis and placement of the revision (the record "Tokenizer chain tables, trial at placement").
   * - T2
     - moderate
     - A record with one descent and four further passes on a window reads LATENCY_MAX 11, one more than before, since C1B adds a cycle.
     - No design change. The specification states that extra passes and descents are stalls like a wait in the skid buffer, and that a record alone meets the limit of 10 with up to three of them.
     - case=latency, with the expected values raised by one.
   * - T3
     - minor
     - The README still gave the latency of a record alone as 6 cycles.
     - Updated to 7, and 8 behind five starts or one descent.
     - README.
   * - T4
     - minor
     - The tokenizer kept an unused start flag per offset, and the tables registered their constant first hop.
     - Both removed.
     - Synthesis of the revision.

Review of the descent prediction
--------------------------------

The stages ahead of C2 used to stop on the replay decision, which comes from the table compare late in the cycle. They now stop on an early prediction of a descent. The first form of the prediction, a map of the table buckets holding a descend entry, was reviewed by cases worked through it, with extra bench cases built in a copy of the repository and a stand-alone synthesis of the map. The faults below led to the present form, eight copies of the descend entries compared with each lane's state and field.

.. list-table::
   :header-rows: 1
   :widths: 6 9 30 30 25

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - P1
     - serious
     - One-window records of four 8-byte fields, one of them a string whose field reads the buckets of a descend entry of the same state (field 65536 against field 1, whose hash parts are equal in both ways), ran at 500 windows per kilocycle, because every such string held the stages ahead for a cycle.
     - The prediction compares the lane's registered state and field with copies of up to eight descend entries, so it is raised only for a real descent. More descend entries fall back to a hold for every length-delimited field until the next core reset, which the interface states.
     - case=clustered, the collision and bucket workloads (the bucket workload holds a goal of 1000).
   * - P2
     - serious
     - A record alone with three extra passes and a colliding string in its first window reached LATENCY_MAX 11, above the limit of 10.
     - As P1. With exact prediction no cycle is added, and the latency formula is unchanged.
     - case=latency.
   * - P3
     - moderate
     - The specification called such holds rare and avoidable by the host, while the hash functions make whole families of fields share both buckets.
     - Text replaced by the rule of eight descend entries.
     - Specification, throughput section.
   * - P4
     - moderate
     - The map added 816 um2 (8,475 cells), which put placed utilization above 47%.
     - The map is removed. The eight copies and their compares add 525 um2 in synthesis.
     - Synthesis of each form (the record "Descent prediction").
   * - P5
     - serious
     - The map's 256-to-1 reads brought the prediction to s_axis_tready's flop 129.7 ps late at placement with ideal clocks.
     - Removed with the map. The present prediction is timed to that flop and to the clock-gate enables in each run.
     - Placement timing of each form.
   * - P6
     - minor
     - The text said that a prediction without a descent always leaves C2 idle, though further passes of the kept window still run.
     - Corrected.
     - Specification, C2 tokenize.

Review of the reset crossings
-----------------------------

After the base was routed, cases were worked through the reset paths and the staging crossing, each reproduced on the bench before the change. The changes: each reset is used in the other clock domain only through a two-flop synchronizer of that domain's clock, the skid buffer keeps the configuration beats of a packet whose TLAST it has taken across a fabric reset, and the read pointer crosses from a copy that steps one row per fabric cycle.

.. list-table::
   :header-rows: 1
   :widths: 6 9 30 30 25

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - X1
     - serious
     - An eight-beat configuration packet of SLOT_CONSTANT writes, with fabric_rst_n falling 0.37 ns after the edge that takes its TLAST. The skid buffer clears the two commands that wait for the configuration unit, so SLOT_CONSTANT 6 and 7 keep their old values and nothing marks the loss.
     - The skid buffer keeps the configuration beats of a packet whose TLAST was taken, and a kept spare entry moves to the head.
     - case=config with +reset=fabric, three reset times, each followed by a read-back of the eight registers.
   * - X2
     - serious
     - fabric_rst_n falls 60 to 420 ps before the edge that takes a record's last beat. s_axis_tready falls at once, the decompressor's flop still sees it high at the end of the 470 ps output path and counts the beat, and the block then drops the next record whole as the rest of a cut packet. At a packet's first beat, mid-record bytes are parsed as a new record.
     - The core side takes the fabric reset through a core_clk synchronizer, so s_axis_tready and the block's own decisions change on the same edge.
     - case=reset_fabric, with a decompressor model that decides on s_axis_tready 470 ps before the edge, at four reset times and both beat positions.
   * - X3
     - serious
     - A reset's asynchronous assertion used as data: config_valid carried the fabric reset into the configuration unit's take, which loads registers that the fabric reset does not clear, and one framer flop sampled the asynchronously asserting core reset and drove the flush of many registers in the same cycle.
     - Each reset is used in the other domain only through a two-flop synchronizer of that domain's clock. The core's own accept leaves out the core reset, which gates only the port.
     - Assertions that take and the framer's flush hold from the falling edge to the next rising edge, with resets falling in the second half of a cycle in case=config and case=reset_core. The framer's single flop is a metastability hazard that a zero-delay simulation does not show.
   * - X4
     - moderate
     - The read pointer's Gray code changed by a whole batch at a batch tail (0x00 to 0x30 for 32 rows), so the core could hold a value 31 rows off for a cycle. Only the unstated margin between the hold at 112 rows and the 128-row depth absorbed the extra beat that this let in.
     - A copy of the read pointer steps one row per fabric cycle and crosses in Gray code. A reset clears it at once.
     - An assertion in the framer that the Gray code changes by at most one bit per cycle, in every bench run with batches of more than one row.
