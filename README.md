# Projector

The projector is the schema-path field projector of the storage offload chip, one of four on the die. It takes records in a length-prefixed tagged binary format from the decompressor on a 256-bit AXI4-Stream at 850 MHz, walks each record's fields against a configured path automaton held in eight 256x64 SRAMs, tests the extracted values against 16 predicates, stages the selected fields of passing records in eight 128x64 two-clock register files, and sends them as column chunks to a router of the on-die network at 1.0 GHz. It is built flat in ASAP7, from SystemVerilog through OpenROAD-flow-scripts synthesis and our own OpenROAD stages.

![Floorplan of the routed design, standard cells coloured by unit](doc/images/floorplan.png)

The picture shows the detailed route of the current RTL (705e8dd), and is drawn by `make floorplan-image DB=build/route/final.odb OUT=doc/images/floorplan.png`. Standard cells take the colour of the unit in their instance path. Cells that synthesis named by number take the unit of the nearest register or macro that they feed, or else of the nearest one that drives them, so the colours of logic at the border between two units are approximate. Clock-tree, repair and hold buffers, taps and fill are grey and lie beneath the units. Port pins are marked outside the die edge, with the record stream on the west, the flit port between the staging banks on the east and the scan ports on the south. Wires are left out.

## Targets and results

The design is not signed off. The hand-off database is the detailed route of the current RTL, 705e8dd (flow of a97c63c, `make route ROUTE_REPAIR=0`), in which each reset reaches the other clock domain only through a two-flop synchronizer of that domain's clock, the skid buffer keeps the configuration beats of a packet whose TLAST it has taken across a fabric reset, and the read pointer crosses from a copy that steps one row a fabric cycle. It routed with 0 violations. The repair on the routed wires that follows in `make route` is not in it. The detailed router lays every net again in its first iteration whatever wires a database holds, so routing the repaired placement was a whole route, and both ways of running it failed: in one session the router stopped on a pin without an access point (DRT-1231) in its third iteration, and in two passes the second stalled with 113 violations in one 2 x 12 um spot of dense select logic north-east of the keep-out (the run record "Repair on the routed wires of 705e8dd", whose scripts flow/route_repair_route.tcl and flow/route_repair_finish.tcl run as they stand at a4e5686). The repair's nets are now routed as an ECO's are, with every other net held, but that route has not yet run on the projector, because the build folder was lost with the machine and the rebuild from an empty folder has not reached it. The setup, hold and slew figures below are therefore those of the detailed route before any repair on its wires (the run record "Reset and crossing fixes"). The sign-off run of this database was made in two parts with `--record`: the function checks (`--only lock,design,size,bench,coverage,mutants`) and every other check (`--only` the rest), both signoff 1.6d. It ended with `SIGNOFF FAIL projector (not signed off): 19 passed; failed: ir; open: slack, clocks, electrical, goals`. Routing, DRC and LVS pass. Slack, electrical, clocks and the two sparse-column goals are open under their pending rows, and ir failed on VDD at 3.82% against 3%, a miss that had no row and is now listed. The run wrote its figures to runs/signoff.csv. Our own checks on the same database: the scan shift simulation and the four-state check pass, and the target check fails utilization (47.57%). Each open class is listed in signoff/pending with its cause, and doc/closure.rst is the closure note.

The setup miss is structural (logic depth of the one-cycle automaton loop and the spread of the clock tree's leaves), not a matter of wiring. Four different attempts on record took it part of the way on the earlier RTL: the handshake and kept-window flag re-timed (the run record "Handshake and kept-window flag re-timed, through the clock tree"), the descent prediction ("Descent prediction"), the status registers behind their own gates ("Status registers behind their own gates"), and sizing and Vt swaps on the routed wires, which took the worst slack of 649d22f from -421.9 to -326.0 ps ("Detailed routing of the status-gate RTL") and that of 705e8dd from -369.4 to -303.7 ps on the repair's own estimate, with 1,407 endpoints still short, in a database whose routing has not finished. The ECO layouts on record were made on the repaired route of 649d22f, whose databases are lost, and have not been made again on the current base: ECO 1 was routed there with 37 instances added and none moved, and rerouted 16 nets that it did not touch, which our own check reports as a miss (the run record "ECO layouts on the routed base"); ECO 2 was not routed. Both netlist edits are proved equivalent to their patched RTL on the synthesized base of 705e8dd (ECO 2's guard flop now resets from the synchronized fabric reset). Neither ECO level has a layout or timing sign-off, the hand-off views have not been built, and release 1.0 has not been made. A framer that reads a batch's leading values ahead meets both sparse-column goals but adds about 1,000 um2, which the outline at the die limit does not leave, so those goals stay open (the run record "Framer early reads, trial"). The top-level bench checks the batch timeout at the ports, a router stall that outlasts the core reset's clear walk, three sparse-column workloads, two of which stay below the input rate (874.1 and 723.9 windows per 1000 cycles against 1000, listed in signoff/pending), and the descent prediction's workloads.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, one-window records | at least 1000 windows per 1000 cycles | 1000 | bench, case=sustained, on 705e8dd |
| Throughput, sparse columns | at least 1000 windows per 1000 cycles | 1000 (columns 3 to 6 taking turns), 874.1 (four columns on one bank), 723.9 (four banks read for every row) | bench, case=clustered, on 705e8dd |
| Strings that share table buckets with descend entries | at least 1000 windows per 1000 cycles | 1000 (strings reading both buckets of a descend entry); 888.8 with one record in eight descending, which is the cost of its descents alone | bench, case=clustered, on 705e8dd |
| More than eight descend entries | reported | 500 windows per 1000 cycles for one-window records with a string, as the specification states | bench, case=clustered, on 705e8dd |
| Clustered fields | reported | 800.7 windows per 1000 cycles | bench, case=clustered, on 705e8dd |
| Latency, acceptance to staging write | at most 10 cycles | 7 alone, 8 behind five starts or one descent | bench, case=latency, on 705e8dd |
| Setup, core_clk at SS | slack 0 or more | -369.4 ps, 2,144 of 37,123 endpoints miss, in lane 3's automaton loop; -78.2 ps at TT on 125 endpoints, met at FF | detailed route of 705e8dd, sign-off run (slack) |
| Setup, fabric_clk at SS | slack 0 or more | -46.7 ps, 78 endpoints, in the framer | detailed route of 705e8dd, own timing report (flow/final_timing.tcl) |
| Hold at SS and FF | slack 0 or more | met at SS; -13.1 ps at TT on 20 endpoints and -32.2 ps at FF on 158, in the tokenizer's kept-window decode into its carry | detailed route of 705e8dd, sign-off run (slack) |
| Scan mode (100 MHz) | slack 0 or more | setup +2,495.9 ps at SS; hold -56.7 ps at SS and -70.5 ps at FF (310 endpoints), from the scan_en port into the input stage's scan enables | detailed route of 705e8dd, sign-off run (slack) and own timing report |
| Clock insertion, core_clk at SS | reported | 566.9 / 603.4 / 747.0 ps (min, mean, max) at the registers, skew 180.1 ps; fabric_clk 264.5 / 281.4 / 306.7 ps | detailed route of 705e8dd, scripts/clock_report.tcl |
| Slew at SS | at most 0.32 ns | 197 pins over, worst 0.889 ns (125 at TT, 124 at FF) | detailed route of 705e8dd, sign-off run (electrical) |
| SLVT share | at most 28% of cells | 11.2% (19,463 of 173,117 cells) | detailed route of 705e8dd, flow/final.tcl |
| Utilization, routed | 46% within one point | 47.57%, missed | detailed route of 705e8dd, scripts/check_targets.tcl |
| Detailed routing | no violation | 0 router violations; the routing check found no open, short or rule violation, and DRC and LVS pass | detailed route of 705e8dd, sign-off run (routing, drc, lvs) |
| Keep-out clear, signals on M2 to M7 | no cell or M1 to M3 wire in it, no signal on M8 or M9 | none found | detailed route of 705e8dd, scripts/check_targets.tcl |
| Static IR drop | at most 3% per rail | 3.82% on VDD, missed (26.7 mV at a register-tree clock buffer), 2.87% on VSS, at 158 mW | detailed route of 705e8dd, sign-off run (ir) |
| Scan shift through every chain | every flop shifts | 8 chains, 2,540 cycles, every flop probed | detailed route of 705e8dd, scripts/scan_shift_test.py |
| Cells | about 150,000 planned after trial synthesis, at most 300,000 | 148,427 synthesized, 173,117 routed | synthesis and detailed route of 705e8dd |
| Die area | at most 68,000 um2, 3:2, long side east-west | 319.194 x 213.03 um, 67,998 um2, at 46.7% of the core with the area of 7676eb0 after repair (both full passes used 309.852 x 206.55 um) | first route of the descent prediction |
| ECO 1, instances | added and moved, at most 1.5% of the synthesized cells moved | 37 added, 0 removed, 0 resized, 0 moved; not yet laid out on the current base | ECO 1 layout on the repaired route of 649d22f, `make eco-report ECO=eco1` |
| ECO 1, routing | only the nets that the ECO touches are routed again | 88 touched nets and 16 untouched nets routed again, missed; with every untouched net held, a trial on a detailed route of 649d22f moved 3 untouched neighbours, still a miss | ECO 1 layout on 649d22f, scripts/route_diff.py |
| ECO 1, timing | as the base | -326.0 ps setup at SS on core_clk (TNS -136,931 ps), +16.6 ps hold at SS, -5.8 ps at FF, on the base of 649d22f | ECO 1 layout on 649d22f, own timing report |
| ECO 1, function | bench, equivalence and frozen at projector_eco1 | design, bench, coverage and mutants pass on the RTL of 705e8dd (`SIGNOFF PARTIAL projector_eco1 (not signed off): 4 passed; not applicable: lock`, layout and timing checks not run); the gate edit is equivalent to the patched RTL on the synthesized base of 705e8dd | `make eco-function ECO=eco1` at 42f9df5; record Reset and crossing fixes |
| ECO 2, function | as ECO 1, at projector_eco2 | design, bench, coverage and mutants pass on the RTL of 705e8dd (`SIGNOFF PARTIAL projector_eco2 (not signed off): 4 passed; not applicable: lock`) | `make eco-function ECO=eco2` at 42f9df5 |
| ECO 2, layout and tokenizer loop at SS | routed, loop slack 0 or more | not routed; the edit's 504 instances are equivalent to the patched RTL on the synthesized base of 705e8dd | record Reset and crossing fixes |

The tokenizer's structure set both one-cycle loops and the replay paths in both full passes. The run record "Setup paths of the second full pass" sorts their failing endpoints by cause, and "Tokenizer chain tables, trial at placement" records the restructure that followed: a first revision that cost 46% more cell area, and the second, now in the design. The design is flat, so flat timing across a hierarchy does not apply.

## Use

The tools the project needs are installed on the build machine: `signoff` (the project's sign-off command, and the only judge of sign-off), Verilator, Icarus Verilog, Yosys with read_slang, OpenROAD and OpenSTA, OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout and Python 3.

The test command, which CI runs from `.ci/run`:

    make ci

It runs `signoff run signoff/projector.toml --only lock,design,bench,mutants,coverage`, the flow through global placement with its constraint and supply checks, `signoff run --early` on the placed database, and the floorplan and scan check. The function checks run beside synthesis and placement, and the whole command took 27 minutes on the build machine.

`make signoff` rebuilds the design from a clean checkout to GDS and the hand-off views, then runs `signoff run signoff/projector.toml` and our own checks (scan shift simulation of every chain on the routed netlist, the four-state reset check, and the target check of utilization, SLVT share, keep-out and routing layers). It takes several hours, and detailed routing on 14 threads peaks at about 47 GB of memory, so a 48 GB machine needs some swap (the first full pass ran with 16 GB of it). It passes only when the sign-off command says SIGNOFF PASS and every own check passes. `make signoff SIGNOFF_FLAGS=--record` also writes the run's figures to runs/signoff.csv, for a run that is committed as the record.

Other targets: `make cases` regenerates the test cases from the reference model, `make sim CASE=name` runs one bench case, `make place` builds through placement, `make route` continues to the routed database and GDS: detailed routing until the router stops on its own (`DETAIL_ROUTE_ITERATIONS=N` stops it after iteration N, counted from 0; the first full pass used 0 and the second 1), then a repair stage on the routed database (flow/route_extract.tcl and flow/route_repair.tcl: slew, setup by sizing and Vt swaps, and hold in function and scan mode, on the extracted routes; then the nets that it touched are routed with every other net held, by the ECO's held-net stages, flow/eco_hold_route.tcl and flow/eco_finish.tcl), then extraction, timing reports and GDS (`ROUTE_REPAIR=0` takes the detailed route to the final stage without that repair), `make views` writes the hand-off views (abstract LEF, Liberty at three corners, netlist, SPEF, SDC), `make unit-stat` counts cells per unit, `make own-checks` runs our own checks on a database given as `DB=`, `make setup-groups DB=...` groups a database's failing setup endpoints by register (with `TIMING_SPEF=` for a routed one, `TIMING_TREE=1` for one with clock trees), and `make floorplan-image DB=... OUT=...` draws a placed or routed database with its cells coloured by unit.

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
