Clock-gate arrival trials
=========================

After the tree of 7676eb0 the worst setup endpoints are the enables of the decoder and chain-table window gates (the record "Descent prediction"). Their path starts at a lane's compare registers and ends at a gate whose clock arrives about 140 ps ahead of the registers that it clocks, because the tree builder puts a root buffer and a level of leaf buffers below every gate and balances the registers, not the gate. We tried three ways of moving that delay above the gate, each as a change to flow/cts.tcl ahead of its subtree balance, on the placement of 7676eb0 (``make cts`` with PLACED_DB set to that placement, 14 threads). None was kept.

Every gate of the design had exactly that shape: 480 of 483 gates drove one root buffer and two to five leaf buffers, and 445 of them clock 32 registers or fewer.

Trials
------

- Gate drives its registers. Every gate with up to 48 registers lost its subtree and was sized to ICGx4 (up to 32) or ICGx5. The gates could not drive the load: clock slew at the registers reached 97 to 104 ps at FF, and the subtrees came out late, so the balance padded every other branch up to 514.8 ps.
- One buffer below the gate. The same gates kept a single BUFx12 at the centre of their registers. Slew reached 311 ps (u_tables.g_window[16], clone 2, 29 registers) and the latest subtree 531.8 ps.
- Root buffer removed. Each gate was sized to ICGx4 and drove its leaf buffers itself. The larger gate on two to five buffers is slower than an ICGx1 on one, so the registers moved only 6 ps closer to their gate (u_tables.g_window[8], clone 3: gate 352.3 ps, registers 443.9 ps mean, against 352.2 and 449.4 ps), and the balance found nothing to pad ahead of the gates.

::

    trial                      mean register arrival   skew    WNS       TNS
    committed tree             457.3                   87.5    -294.5    -130,949
    gate drives registers      516.6                   110.8   -364.9    -136,555
    one buffer below gate      531.4                   131.9   -364.1    -133,407
    root buffer removed        447.8                   82.3    -296.0    -131,180

Core_clk at SS after the tree, in ps, from the stage's own report (scripts/clock_report.tcl and report_worst_slack).

What this leaves
----------------

About 90 ps from a gate's clock pin to its registers (an ICG of about 55 ps and one leaf buffer) is the least that ASAP7's gates allow at these loads, so the tree cannot give the enables much more than the 140 ps they have. The enable path itself is what remains: the lanes' compare of their registered state and field with eight descend tags, the OR over four lanes, and the fan-out to about 130 gate clones. A prediction made one stage earlier and registered would take the compare off that path, but an exact one must compare the 29-bit field with every tag at each lane of the normal pass and of the four candidate replay chains, about 160 compares and their selects, 10,000 to 15,000 cells. The design would then need a die above the 68,000 um2 of the specification, so we have not built it. Setup repair on the committed tree stays at -64.0 ps on these enables.
