# Projector

The projector is the schema-path field projector of the storage offload chip, one of four on the die. It takes records in a length-prefixed tagged binary format from the decompressor on a 256-bit AXI4-Stream at 850 MHz, walks each record's fields against a configured path automaton held in eight 256x64 SRAMs, tests the extracted values against 16 predicates, stages the selected fields of passing records in eight 128x64 two-clock register files, and sends them as column chunks to a router of the on-die network at 1.0 GHz. It is built flat in ASAP7, from SystemVerilog through OpenROAD-flow-scripts synthesis and our own OpenROAD stages.

![Floorplan of the routed design, standard cells coloured by unit](doc/images/floorplan.png)

The picture shows the routed database of the second full pass, on the RTL of commit f87d02c, and is drawn by `make floorplan-image DB=build/route/final.odb OUT=doc/images/floorplan.png`. Standard cells take the colour of the unit in their instance path. Cells that synthesis named by number take the unit of the nearest register or macro that they feed, or else of the nearest one that drives them, so the colours of logic at the border between two units are approximate. Clock-tree, repair and hold buffers, taps and fill are grey and lie beneath the units. Port pins are marked outside the die edge, with the record stream on the west, the flit port between the staging banks on the east and the scan ports on the south. Wires are left out.

## Targets and results

The design is not signed off. The second full pass reached GDS with setup missed at SS and with the router stopped after its second iteration, and a whole sign-off run on it ended with `SIGNOFF FAIL projector (not signed off): 21 passed; failed: rtl; open: routing, drc, lvs, slack, clocks, electrical` (the run record "Second full pass to GDS"). Function, gate-level simulation, mutants, equivalence, the rtl comparison, crossings, structure, size, placement, grid, macros, power, static drop, corners, parasitics, the constraint checks and the throughput goal passed, and hold is met in both modes at every corner. The rtl check failed only on a pending row from an earlier run, which is now removed. Setup, slew, clocks, routing, LVS and DRC stay open, each listed in signoff/pending. The run wrote its figures to runs/signoff.csv, which `signoff run --record` generates. Each figure names the run that gave it; runs/ has their records. The RTL was frozen at commit f87d02c, which both full passes used. Since then the tokenizer has the C1B chain tables, which took setup at placement from -526.8 to -203.4 ps for 4% more cell area, and which no routed run has yet seen (see the specification's RTL freeze section).

No routed run has seen the current RTL yet. The stages ahead of the tokenizer stop on an early prediction of a descent, and the status registers of the decoder, the chain tables and the kept copy load through clock gates of their own, so that the window gates' enables are formed near the gates. On the outline at the specification's die limit (319.194 x 213.03 um), the current RTL reached -93.7 ps on core_clk and -10.0 ps on fabric_clk after setup and hold repair, with hold repaired to +9.5 ps and 46.8% of the core filled (the run record "Status registers behind their own gates"). That is outside the 5% of the period (58.8 ps) that we require after the tree before detailed routing. The worst paths are now the two one-cycle loops, the tokenizer loop into the carry and the automaton loop from the table SRAMs, whose cells the placer spreads over the middle band (the run record "Base on the new outline through global routing"). Global routing of the base before that change cleared its overflow after 31 extra iterations, then stopped with GRT-0183 on a gate clone's clock net in its incremental pass, and its timing on global-route parasitics read 482 ps worse than after repair, for reasons not yet read from its paths. The base RTL carries the nets that the ECO 1 edit reads. Both ECO edits are proved equivalent to their patched RTL at synthesis (the run records "ECO 1 netlist edit on the synthesized base" and "ECO 2 netlist edit at synthesis"). The ECO 2 edit now builds its values from registers, 503 instances against the requirements' estimate of about 80 gates, because the base keeps no tokenizer nets for it. A framer that reads a batch's leading values ahead meets both sparse-column goals but adds about 1,000 um2, which the outline at the die limit does not leave, so those goals stay open (the run record "Framer early reads, trial"). The top-level bench checks the batch timeout at the ports, a router stall that outlasts the core reset's clear walk, three sparse-column workloads, two of which stay below the input rate (875.1 and 723.8 windows per 1000 cycles against 1000, listed in signoff/pending), and the descent prediction's workloads.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, one-window records | at least 1000 windows per 1000 cycles | 1000 | bench, case=sustained (second full pass, sign-off run) |
| Throughput, sparse columns | at least 1000 windows per 1000 cycles | 1000 (columns 3 to 6 taking turns), 875.1 (four columns on one bank), 723.8 (four banks read for every row) | bench, case=clustered, on 6da7843 |
| Strings that share table buckets with descend entries | at least 1000 windows per 1000 cycles | 1000 (strings reading both buckets of a descend entry); 888.8 with one record in eight descending, which is the cost of its descents alone | bench, case=clustered, on 7676eb0 |
| More than eight descend entries | reported | 500 windows per 1000 cycles for one-window records with a string, as the specification states | bench, case=clustered, on 7676eb0 |
| Clustered fields | reported | 800.7 windows per 1000 cycles (799.8 on f87d02c) | bench, case=clustered, sign-off bench run on e7d1e54 |
| Latency, acceptance to staging write | at most 10 cycles | 7 alone, 8 behind five starts or one descent (one less on f87d02c) | bench, case=latency, on e7d1e54 |
| Setup, core_clk at SS | slack 0 or more | -721.2 ps, 1,702 endpoints miss | second full pass, sign-off slack |
| Setup, fabric_clk at SS | slack 0 or more | -99.4 ps, 207 failing endpoints | second full pass, extracted, own timing report |
| Hold at SS and FF | slack 0 or more | met in both modes at every corner; +10.1 ps at SS, +0.9 ps at FF in our report | second full pass, sign-off slack |
| Scan mode (100 MHz) | slack 0 or more | setup +2,646.6 ps, hold as in function mode | second full pass, own timing report |
| Clock insertion, core_clk at SS | reported | 406.7 / 507.7 / 603.4 ps (min, mean, max), skew 196.8 ps | second full pass, scripts/clock_report.tcl |
| Slew at SS | at most 0.32 ns | 17 pins over, worst 0.348 ns | second full pass, sign-off electrical |
| SLVT share | at most 28% of cells | 7.06% | second full pass, scripts/check_targets.tcl |
| Utilization, routed | 46% within one point | 46.15% | second full pass, scripts/check_targets.tcl |
| Detailed routing | no violation | 20,024 left after the router's second iteration; the routing check finds 19,244 markers and 2,311 shorts, no open net | second full pass, sign-off routing |
| Keep-out clear, signals on M2 to M7 | no cell or M1 to M3 wire in it, no signal on M8 or M9 | none found | second full pass, scripts/check_targets.tcl |
| Static IR drop | at most 3% per rail | 2.26% VDD, 2.37% VSS | second full pass, sign-off ir |
| Scan shift through every chain | every flop shifts | 8 chains, 2,533 cycles, every flop probed | second full pass, scripts/scan_shift_test.py |
| Cells | about 150,000 planned after trial synthesis, at most 300,000 | 148,218 synthesized at 7676eb0 (148,124 at f87d02c, 169,423 routed in the second full pass) | synthesis of 7676eb0; second full pass |
| Die area | at most 68,000 um2, 3:2, long side east-west | 319.194 x 213.03 um, 67,998 um2, at 46.7% of the core with the area of 7676eb0 after repair (both full passes used 309.852 x 206.55 um) | first route of the descent prediction |

The tokenizer's structure set both one-cycle loops and the replay paths in both full passes. The run record "Setup paths of the second full pass" sorts their failing endpoints by cause, and "Tokenizer chain tables, trial at placement" records the restructure that followed: a first revision that cost 46% more cell area, and the second, now in the design. The design is flat, so flat timing across a hierarchy does not apply.

## Use

The tools the project needs are installed on the build machine: `signoff` (the project's sign-off command, and the only judge of sign-off), Verilator, Icarus Verilog, Yosys with read_slang, OpenROAD and OpenSTA, OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout and Python 3.

The test command, which CI runs from `.ci/run`:

    make ci

It runs `signoff run signoff/projector.toml --only lock,design,bench,mutants,coverage`, the flow through global placement with its constraint and supply checks, `signoff run --early` on the placed database, and the floorplan and scan check. The function checks run beside synthesis and placement, and the whole command took 27 minutes on the build machine.

`make signoff` rebuilds the design from a clean checkout to GDS and the hand-off views, then runs `signoff run signoff/projector.toml` and our own checks (scan shift simulation of every chain on the routed netlist, the four-state reset check, and the target check of utilization, SLVT share, keep-out and routing layers). It takes several hours, and detailed routing on 14 threads peaks at about 47 GB of memory, so a 48 GB machine needs some swap (the first full pass ran with 16 GB of it). It passes only when the sign-off command says SIGNOFF PASS and every own check passes. `make signoff SIGNOFF_FLAGS=--record` also writes the run's figures to runs/signoff.csv, for a run that is committed as the record.

Other targets: `make cases` regenerates the test cases from the reference model, `make sim CASE=name` runs one bench case, `make place` builds through placement, `make route` continues to the routed database and GDS (`DETAIL_ROUTE_ITERATIONS=N` stops the router after iteration N, counted from 0; the first full pass used 0 and the second 1), `make views` writes the hand-off views (abstract LEF, Liberty at three corners, netlist, SPEF, SDC), `make unit-stat` counts cells per unit, `make own-checks` runs our own checks on a database given as `DB=`, `make setup-groups DB=...` groups a database's failing setup endpoints by register (with `TIMING_SPEF=` for a routed one, `TIMING_TREE=1` for one with clock trees), and `make floorplan-image DB=... OUT=...` draws a placed or routed database with its cells coloured by unit.

The two ECOs are kept as patches in eco/, so that the frozen design's RTL, model and tests stay as they are. ECO 1 adds the absent-field rule (four bits of PRED_CONTROL) and ECO 2, which lies on top of it, the length guard. `make eco-copy ECO=eco1` (or `eco2`) copies the committed project to build/eco1/src (or build/eco2/src), applies the patches of every level up to the one named, in order, and regenerates the cases from the patched model. `make eco-sim ECO=eco2 CASE=malformed` runs one bench case on the patched RTL (`PLUSARGS=` adds plusargs), and `make eco-function ECO=eco2` runs the sign-off function checks from the copy at the level projector_eco2 (`ECO_CHECKS=lock,design,bench` for a shorter run). Each level's sign-off configuration, signoff/projector_eco1.toml or signoff/projector_eco2.toml, is read from the copy, so its paths are relative to it. `make eco-route ECO=eco1` applies the ECO to the routed database that it starts from (the base's for ECO 1, ECO 1's for ECO 2) with eco/eco1/netlist.tcl and flow/eco_route.tcl: the new flops join the scan chain of the nearest flop on their clock net, only the new cells are legalized, and only the nets that the edit touched are routed again. It then writes the copy's GDS, timing reports and synthesis of the patched RTL. `make eco-report ECO=eco1` lists the instances added, removed, resized and moved against the allowance of 1.5% of the synthesized cells, and `make eco-signoff ECO=eco1` runs the sign-off command at the ECO's level and our own checks from the copy. The netlist edits are proved equivalent to the patched RTL at synthesis (the run records "ECO 1 netlist edit on the synthesized base" and "ECO 2 netlist edit at synthesis"). No routed database of the current base exists yet, so the layout stage has not run.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/, tests/ | Testbench, cases written by the reference model |
| model/ | Reference model of the specification and the case generator |
| sim/ | Behavioural models of the register file and cells, for local simulation |
| constraints/ | SDC by mode (func, scan) |
| flow/ | Synthesis settings, OpenROAD stages, layout pictures, hand-off views and the sign-off target |
| scripts/ | Project checks that sign-off does not make, the grouping of failing setup endpoints, and the bump feed-point generator |
| eco/ | ECO 1 and ECO 2 as patches on the frozen design, the make fragment that applies them to a copy, and both ECOs' netlist edits |
| signoff/ | Sign-off configuration, locked limits, feed points and open items |
| doc/ | Specification, interface, integration notes, design review |
| runs/ | Table of runs and their records |
