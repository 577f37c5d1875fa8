ECO 1 and ECO 2 on the RTL
==========================

Both ECOs are kept as patches in eco/, one set for each level, so that the frozen design's RTL, model and tests stay as they are. ``make eco-copy`` copies the committed project to build/eco1/src or build/eco2/src, applies the patches of every level up to the one named (ECO 2 lies on top of ECO 1), and regenerates the cases from the patched model. We ran the sign-off function checks from each copy at its own level, before any synthesis or layout of the ECOs.

What the patches change
-----------------------

- ECO 1, the absent-field rule. Four flops in the configuration unit take bits 19:16 of a PRED_CONTROL write and read back there, and reset to 0. In the predicate unit each slot of a compare operation also passes when its column is absent and its group's bit is set, one OR ahead of the AND over the slots.
- ECO 2, the length guard, in its first form. In C3 each issued lane compared its field's end, as a record position, with the end of the top group that it saw. A lane whose field ended beyond it was handled like a descent below 16 levels, so its replay pass issued nothing, pushed nothing and stopped the record, and the lane and those after it were killed. The registered form below replaces it.

Results
-------

``make eco-function ECO=eco1`` and ``make eco-function ECO=eco2`` ran lock, design, bench, coverage and mutants on the patches at commit dc64031, whose base RTL is that of fa63ab4. The base was run at the same commit with ``signoff run signoff/projector.toml --only lock,design,bench``.

============ ================== ================== ==================
Check        Base               ECO 1              ECO 2
============ ================== ================== ==================
lock         pass               N/A                N/A
design       pass, 14 of 14     pass, 14 of 14     pass, 14 of 14
bench        pass, 16 of 16     pass, 16 of 16     pass, 16 of 16
coverage     not run here       pass               pass
mutants      not run here       pass, 26 of 30     pass, 26 of 30
                                and 17 of 20       and 18 of 20
============ ================== ================== ==================

All 12 bench runs passed at both levels, with the same throughput figures as the base: 1000 windows per kilocycle sustained, 800.7 clustered, and 1000, 875.1 and 723.8 for the three sparse-column workloads. No mutant fell on a patched line. In an earlier run of the same patches on the RTL of e7d1e54 the ECO 2 draw inverted the guard's compare, and the nested case caught it. The survivors lie in the decoders, the chain tables, the tokenizer's chains and the reset of slot 15's column. The cases that the patches add were also run against the RTL below them (``build/sim/Vprojector_tb +case=commit_discard +case_dir=build/eco1/src/tests/cases`` from the root, and ``make eco-sim ECO=eco1 CASE=malformed PLUSARGS=+case_dir=../../eco2/src/tests/cases``), and each fails there:

::

    base RTL, ECO 1 cases:  BENCH FAIL row 133 (packet with sequence 5, batch row 2) presence: expected 0x08, got 0x0a (at 1637.307 ns, commit_discard)
    base RTL, ECO 1 cases:  BENCH FAIL row 11 (response packet, batch row 0) data: expected 0x00000000000fffff, got 0x000000000000ffff (at 729.307 ns, config)
    ECO 1 RTL, ECO 2 cases: BENCH FAIL row 35 (packet with sequence 17, batch row 2) column 1: expected 0x0000000000000009, got 0x0000000000000021 (at 915.307 ns, malformed)

Row 35 is one of the two records of the malformed case that already held an overrun. Without the guard the field after it is extracted in the nested state.

The group count at 16 groups
----------------------------

The first ECO 2 patch stopped the malformed case with the bench's assertion that the group count is one-hot. A refused push shifts the count up by one, and with 16 groups, every level ending on its own byte, the shift clears it. The frozen design has the same fault for a 17th descent below 16 such levels, which no case holds, since the malformed case's 17 levels all end on one byte. It is harmless outside simulation, because the record is stopped and the next one starts from an empty stack. ECO 2 keeps the top bit of the count for a refused push, two gates per lane.

Registered guard
----------------

The first form put the 25-bit add and compare on the descent path, inside both loops, and its netlist edit needed three points on each lane's descent logic. The guard now compares only the last issued lane of a pass, from two kept nets of each lane, and registers the result in one flop, overrun_seen. Until the record's end leaves C4 the flop stops every lane in C3, and it marks that end malformed on its way to C5. The pass that held the overrun has acted by then, so the patches now say that parsing stops at the end of that pass, and the malformed case adds a descent followed in the same pass by an overrun.

``make eco-function ECO=eco2 ECO_CHECKS=lock,design,bench`` at commit bc1020f gave lock N/A, design 14 of 14 and bench 16 of 16, with the same throughput figures as the base. The malformed case now holds 1,725 records and 5,746 passes, and its cases fail on the RTL of ECO 1:

::

    ECO 1 RTL, ECO 2 cases:  BENCH FAIL row 39 (packet with sequence 19, batch row 1) presence: expected 0x02, got 0x06 (at 947.307 ns, malformed)

Coverage and mutants were not run on the registered form.

Function checks on the RTL of 705e8dd
-------------------------------------

The reset and crossing fixes of 705e8dd changed the RTL below both patch sets, so ``make eco-function ECO=eco1`` and ``make eco-function ECO=eco2`` ran lock, design, bench, coverage and mutants again from fresh copies of 42f9df5, whose RTL is that of 705e8dd:

::

    PASS  design       14 of 14 items passed, 20 s
    PASS  bench        16 of 16 items passed, 94 s
    PASS  coverage     3 of 3 items passed, 115 s
    PASS  mutants      2 of 2 items passed, 500 s
    SIGNOFF PARTIAL projector_eco1 (not signed off): 4 passed; not applicable: lock; not run: ...
    SIGNOFF PARTIAL projector_eco2 (not signed off): 4 passed; not applicable: lock; not run: ...

ECO 2 gave the same items in 19, 96, 96 and 475 s. Both levels gave the base's throughput figures (1000 sustained, 800.7 clustered, 1000, 874.1 and 723.9 for the sparse-column workloads, 888.8 and 1000 with shared buckets, 500 with more than eight descend entries). Their mutant draws left the same two survivors as the base's, the inverted bit of beat_bytes in the decoder's present flag and the reset of slot 15's column (record "Tests for the surviving mutants").

What was not run
----------------

- The lock check has nothing to compare in a copy, since the locked files are looked for beside the project's root. The copies take signoff/ unchanged from the commit.
- Nothing after synthesis. ECO 2's netlist edit was made and proved on synthesized netlists only (the record "ECO 2 netlist edit at synthesis"). No ECO database or GDS exists yet, and the frozen base database that the [frozen] table of ECO 1 starts from has not been built.
