# Projector

The projector is the schema-path field projector of the storage offload chip, one of four on the die. It takes records in a length-prefixed tagged binary format from the decompressor on a 256-bit AXI4-Stream at 850 MHz, walks each record's fields against a configured path automaton held in eight 256x64 SRAMs, tests the extracted values against 16 predicates, stages the selected fields of passing records in eight 128x64 two-clock register files, and sends them as column chunks to a router of the on-die network at 1.0 GHz. It is built flat in ASAP7, from SystemVerilog through OpenROAD-flow-scripts synthesis and our own OpenROAD stages.

![Floorplan of the routed design, standard cells coloured by unit](doc/images/floorplan.png)

The picture shows the repaired route of the current RTL (649d22f, repair stage of e337ced), and is drawn by `make floorplan-image DB=build/route/final.odb OUT=doc/images/floorplan.png`. Standard cells take the colour of the unit in their instance path. Cells that synthesis named by number take the unit of the nearest register or macro that they feed, or else of the nearest one that drives them, so the colours of logic at the border between two units are approximate. Clock-tree, repair and hold buffers, taps and fill are grey and lie beneath the units. Port pins are marked outside the die edge, with the record stream on the west, the flit port between the staging banks on the east and the scan ports on the south. Wires are left out.

## Targets and results

The design is not signed off. The RTL changed at 705e8dd: each reset reaches the other clock domain only through a two-flop synchronizer of that domain's clock, the skid buffer keeps the configuration beats of a packet whose TLAST it has taken across a fabric reset, and the read pointer crosses from a copy that steps one row a fabric cycle (the run record "Reset and crossing fixes"). The bench, coverage and mutant figures below are of 705e8dd. Its layout has been started again from synthesis and is not yet routed, so every layout, timing and sign-off figure below is of the RTL before these fixes, 649d22f, whose databases are lost, and none of them is the hand-off's. The layout of 705e8dd (`make route`, flow of a97c63c) has reached global routing: setup at SS -263.0 ps at placement with ideal clocks, -119.4 ps after the repair at the tree with hold +9.8 ps, and at the end of global routing no overflow, -375.6 ps of setup and -17.3 ps of hold at 48% of the core (-218.5 and -14.5 ps on 649d22f with the same flow). Detailed routing has not run on it (the run record "Reset and crossing fixes"). On 649d22f, the repaired route (repair stage of e337ced) ended at 0 router violations, and the whole sign-off run on it (`make signoff-base SIGNOFF_FLAGS=--record`, signoff 1.6d) passed the function, bench on RTL and netlist, equivalence, crossing, placement, grid, power, DRC, LVS, parasitics and constraint checks and wrote its figures to runs/signoff.csv. Its slack, electrical and clocks checks were open, and its routing, ir, levels, goals and faults checks and its verdict line were never read. Each open class is listed in signoff/pending with its cause, and doc/closure.rst is the closure note.

The setup miss is structural (logic depth of the one-cycle automaton loop and the spread of the clock tree's leaves), not a matter of wiring. Four different attempts on record took it part of the way: the handshake and kept-window flag re-timed (the run record "Handshake and kept-window flag re-timed, through the clock tree"), the descent prediction ("Descent prediction"), the status registers behind their own gates ("Status registers behind their own gates"), and sizing and Vt swaps on the routed wires, which took the worst slack from -421.9 to -326.0 ps ("Detailed routing of the status-gate RTL"). The routed wires cost about 230 ps more than the placement estimate (-93.7 ps after repair at placement), for reasons the routed record reads from its paths: weak drivers on long wires and a later clock on the gated subtrees. ECO 1 is routed on the repaired base with 37 instances added and none moved, and its function, equivalence and frozen checks at its level pass; its routing also rerouted 16 nets that it did not touch, which our own check reports as a miss (the run record "ECO layouts on the routed base"). ECO 2's edit (503 instances, against the requirements' estimate of about 80 gates, because the base keeps no tokenizer nets for it) is proved equivalent to its patched RTL at synthesis, but its layout stage has not yet finished: two runs stopped with DRT-1231 on an untouched scan-enable pin, and the fifth, which routes that pin's net from scratch, was lost with the machine. Neither ECO level has a layout or timing sign-off, the hand-off views have not been built, and release 1.0 has not been made. A framer that reads a batch's leading values ahead meets both sparse-column goals but adds about 1,000 um2, which the outline at the die limit does not leave, so those goals stay open (the run record "Framer early reads, trial"). The top-level bench checks the batch timeout at the ports, a router stall that outlasts the core reset's clear walk, three sparse-column workloads, two of which stay below the input rate (874.1 and 723.9 windows per 1000 cycles against 1000 on 705e8dd, listed in signoff/pending), and the descent prediction's workloads.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, one-window records | at least 1000 windows per 1000 cycles | 1000 | bench, case=sustained, on 705e8dd |
| Throughput, sparse columns | at least 1000 windows per 1000 cycles | 1000 (columns 3 to 6 taking turns), 874.1 (four columns on one bank), 723.9 (four banks read for every row) | bench, case=clustered, on 705e8dd |
| Strings that share table buckets with descend entries | at least 1000 windows per 1000 cycles | 1000 (strings reading both buckets of a descend entry); 888.8 with one record in eight descending, which is the cost of its descents alone | bench, case=clustered, on 705e8dd |
| More than eight descend entries | reported | 500 windows per 1000 cycles for one-window records with a string, as the specification states | bench, case=clustered, on 705e8dd |
| Clustered fields | reported | 800.7 windows per 1000 cycles | bench, case=clustered, on 705e8dd |
| Latency, acceptance to staging write | at most 10 cycles | 7 alone, 8 behind five starts or one descent | bench, case=latency, on 705e8dd |
| Setup, core_clk at SS | slack 0 or more | -326.0 ps, 1,247 of 37,113 endpoints miss (-421.9 ps routed, before the repair); -26.9 ps at TT on 2 endpoints, met at FF | repaired route of 649d22f, whole sign-off run (slack) |
| Setup, fabric_clk at SS | slack 0 or more | -3.4 ps, 6 endpoints, in the framer | repaired route of 649d22f, own timing report (flow/final_timing.tcl) |
| Hold at SS and FF | slack 0 or more | +16.6 ps at SS; -5.8 ps at FF on 3 endpoints in function mode and 7 in scan mode | repaired route of 649d22f, whole sign-off run (slack) |
| Scan mode (100 MHz) | slack 0 or more | setup +2,300.3 ps at SS; hold as in function mode, -5.8 ps at FF on 7 endpoints | repaired route of 649d22f, own timing report |
| Clock insertion, core_clk at SS | reported | 501.1 / 537.3 / 646.7 ps (min, mean, max) at the registers, skew 145.7 ps; fabric_clk 259.7 / 272.1 / 290.5 ps | repaired route of 649d22f, scripts/clock_report.tcl |
| Slew at SS | at most 0.32 ns | 112 pins over, worst 0.655 ns (75 at TT, 72 at FF) | repaired route of 649d22f, whole sign-off run (electrical) |
| SLVT share | at most 28% of cells | 12.63% | repaired route of 649d22f, scripts/check_targets.tcl |
| Utilization, routed | 46% within one point | 47.59%, missed (46.15% in the second full pass) | repaired route of 649d22f, scripts/check_targets.tcl |
| Detailed routing | no violation | not measured on the hand-off database, a miss listed in signoff/pending. On the repaired route of 649d22f (the RTL before the reset and crossing fixes) the router ended at 0 violations, the routing check in a run of its own found no open, short or rule violation, and DRC and LVS passed; the whole sign-off run of that route ran the routing check, but its result was never read | repaired route of 649d22f, sign-off run `--only routing,drc,lvs,timing` at e337ced |
| Keep-out clear, signals on M2 to M7 | no cell or M1 to M3 wire in it, no signal on M8 or M9 | none found | repaired route of 649d22f, scripts/check_targets.tcl |
| Static IR drop | at most 3% per rail | not measured on the hand-off database, a miss listed in signoff/pending. The only figures read, 2.26% VDD and 2.37% VSS, are of another outline with other cells; the whole sign-off run of the repaired route of 649d22f ran the ir check, but its result was never read | second full pass, sign-off ir |
| Scan shift through every chain | every flop shifts | 8 chains, 2,533 cycles, every flop probed | second full pass, scripts/scan_shift_test.py |
| Cells | about 150,000 planned after trial synthesis, at most 300,000 | 148,427 synthesized at 705e8dd (147,725 at 649d22f, 173,904 routed after its repair stage) | synthesis of 705e8dd (record Reset and crossing fixes); repaired route of 649d22f |
| Die area | at most 68,000 um2, 3:2, long side east-west | 319.194 x 213.03 um, 67,998 um2, at 46.7% of the core with the area of 7676eb0 after repair (both full passes used 309.852 x 206.55 um) | first route of the descent prediction |
| ECO 1, instances | added and moved, at most 1.5% of 147,725 synthesized cells (2,215) moved | 37 added, 0 removed, 0 resized, 0 moved | ECO 1 layout on the repaired route of 649d22f, `make eco-report ECO=eco1` |
| ECO 1, routing | only the nets that the ECO touches are routed again | 88 touched nets and 16 untouched nets routed again, missed; with every untouched net held, a trial on the rebuilt base's detailed route moved 3 untouched neighbours, still a miss | ECO 1 layout, scripts/route_diff.py |
| ECO 1, timing | as the base | -326.0 ps setup at SS on core_clk (TNS -136,931 ps), +16.6 ps hold at SS, -5.8 ps at FF | ECO 1 layout, own timing report |
| ECO 1, function | bench, equivalence and frozen at projector_eco1 | pass (`SIGNOFF PARTIAL projector_eco1: 8 passed`, layout and timing checks not run) | `make eco-function ECO=eco1` after the ECO 1 layout |
| ECO 2, layout and tokenizer loop at SS | routed, loop slack 0 or more | not routed; the edit's 503 instances are equivalent to the patched RTL at synthesis | ECO 2 layout runs (record "ECO layouts on the routed base") |

The tokenizer's structure set both one-cycle loops and the replay paths in both full passes. The run record "Setup paths of the second full pass" sorts their failing endpoints by cause, and "Tokenizer chain tables, trial at placement" records the restructure that followed: a first revision that cost 46% more cell area, and the second, now in the design. The design is flat, so flat timing across a hierarchy does not apply.

## Use

The tools the project needs are installed on the build machine: `signoff` (the project's sign-off command, and the only judge of sign-off), Verilator, Icarus Verilog, Yosys with read_slang, OpenROAD and OpenSTA, OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout and Python 3.

The test command, which CI runs from `.ci/run`:

    make ci

It runs `signoff run signoff/projector.toml --only lock,design,bench,mutants,coverage`, the flow through global placement with its constraint and supply checks, `signoff run --early` on the placed database, and the floorplan and scan check. The function checks run beside synthesis and placement, and the whole command took 27 minutes on the build machine.

`make signoff` rebuilds the design from a clean checkout to GDS and the hand-off views, then runs `signoff run signoff/projector.toml` and our own checks (scan shift simulation of every chain on the routed netlist, the four-state reset check, and the target check of utilization, SLVT share, keep-out and routing layers). It takes several hours, and detailed routing on 14 threads peaks at about 47 GB of memory, so a 48 GB machine needs some swap (the first full pass ran with 16 GB of it). It passes only when the sign-off command says SIGNOFF PASS and every own check passes. `make signoff SIGNOFF_FLAGS=--record` also writes the run's figures to runs/signoff.csv, for a run that is committed as the record.

Other targets: `make cases` regenerates the test cases from the reference model, `make sim CASE=name` runs one bench case, `make place` builds through placement, `make route` continues to the routed database and GDS: detailed routing until the router stops on its own (`DETAIL_ROUTE_ITERATIONS=N` stops it after iteration N, counted from 0; the first full pass used 0 and the second 1), then a repair stage on the routed database (flow/route_extract.tcl and flow/route_repair.tcl: slew, setup by sizing and Vt swaps, and hold, on the extracted routes, then routing again), then extraction, timing reports and GDS, `make views` writes the hand-off views (abstract LEF, Liberty at three corners, netlist, SPEF, SDC), `make unit-stat` counts cells per unit, `make own-checks` runs our own checks on a database given as `DB=`, `make setup-groups DB=...` groups a database's failing setup endpoints by register (with `TIMING_SPEF=` for a routed one, `TIMING_TREE=1` for one with clock trees), and `make floorplan-image DB=... OUT=...` draws a placed or routed database with its cells coloured by unit.

The two ECOs are kept as patches in eco/, so that the frozen design's RTL, model and tests stay as they are. ECO 1 adds the absent-field rule (four bits of PRED_CONTROL) and ECO 2, which lies on top of it, the length guard. `make eco-copy ECO=eco1` (or `eco2`) copies the committed project to build/eco1/src (or build/eco2/src), applies the patches of every level up to the one named, in order, and regenerates the cases from the patched model. `make eco-sim ECO=eco2 CASE=malformed` runs one bench case on the patched RTL (`PLUSARGS=` adds plusargs), and `make eco-function ECO=eco2` runs the sign-off function checks from the copy at the level projector_eco2 (`ECO_CHECKS=lock,design,bench` for a shorter run). Each level's sign-off configuration, signoff/projector_eco1.toml or signoff/projector_eco2.toml, is read from the copy, so its paths are relative to it. `make eco-route ECO=eco1` applies the ECO to the routed database that it starts from (the base's for ECO 1, ECO 1's for ECO 2) with eco/eco1/netlist.tcl and flow/eco_route.tcl: the new flops join the scan chain of the nearest flop on their clock net, only the new cells are legalized, and the nets that the edit touched are routed by flow/eco_hold_route.tcl in a scratch block read from DEF, where every other signal net is held as a fixed special net, so that the router cannot move it; their wires are then copied back and checked for opens. It then writes the copy's GDS, timing reports and synthesis of the patched RTL. `make eco-report ECO=eco1` lists the instances added, removed, resized and moved against the allowance of 1.5% of the synthesized cells, and `make eco-signoff ECO=eco1` runs the sign-off command at the ECO's level and our own checks from the copy. `make eco-route-diff ECO=eco1` compares the routed nets of the ECO's database with those of the database it started from, and fails when a net that the ECO did not touch was routed again. The netlist edits are proved equivalent to the patched RTL at synthesis (the run records "ECO 1 netlist edit on the synthesized base" and "ECO 2 netlist edit at synthesis"). `make critical-paths DB=...` lists the worst ten endpoints of each clock, mode and corner of a routed database (with `SPEF=`), one corner a session.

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
