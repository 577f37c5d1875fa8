# Projector

The projector is the schema-path field projector of the storage offload chip, one of four on the die. It takes records in a length-prefixed tagged binary format from the decompressor on a 256-bit AXI4-Stream at 850 MHz, walks each record's fields against a configured path automaton held in eight 256x64 SRAMs, tests the extracted values against 16 predicates, stages the selected fields of passing records in eight 128x64 two-clock register files, and sends them as column chunks to a router of the on-die network at 1.0 GHz. It is built flat in ASAP7, from SystemVerilog through OpenROAD-flow-scripts synthesis and our own OpenROAD stages.

![Placed design](doc/images/placed.png)

## Targets and results

The design is not signed off. It is placed but not yet routed, and setup at SS misses at placement. Each figure names the run that gave it; runs/ has their records.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, one-window records | at least 1000 windows per 1000 cycles | 1000 | bench, case=sustained |
| Clustered fields | reported | 799.8 windows per 1000 cycles | bench, case=clustered |
| Latency, acceptance to staging write | at most 10 cycles | 6 alone, 7 behind five starts or one descent | bench, case=latency |
| Setup, core_clk at SS | slack 0 or more | -636.9 ps at placement, ideal clocks | first full placement |
| Setup, fabric_clk at SS | slack 0 or more | -73.0 ps at placement, ideal clocks | first full placement |
| Hold at SS and FF | slack 0 or more | not yet measured (no clock tree) | |
| SLVT share | at most 28% of cells | 8.95% at placement | own target check, first full placement |
| Utilization, routed | 46% within one point | 44.1% at placement, before tree and repair | own target check, first full placement |
| Keep-out clear of placement | no cell | none | own target check, first full placement |
| Static IR drop | at most 3% per rail | not yet measured | |
| Cells | about 50,000 planned, 100,000 locked | 168,680 synthesized flat (178,472 hierarchical) | trial synthesis |

The tokenizer makes up most of the excess size and both one-cycle loops miss; the placement record says which RTL changes are meant to close them. The design is flat, so flat timing across a hierarchy does not apply.

## Use

The tools the project needs are installed on the build machine: `signoff` (the project's sign-off command, and the only judge of sign-off), Verilator, Yosys with read_slang, OpenROAD and OpenSTA, OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout and Python 3.

The test command, which CI runs from `.ci/run`:

    make ci

It runs `signoff run signoff/projector.toml --only lock,design,bench,mutants,coverage`, the flow through global placement with its constraint and supply checks, `signoff run --early` on the placed database, and the floorplan and scan check. It takes about an hour, most of it synthesis and placement.

Other targets: `make cases` regenerates the test cases from the reference model, `make sim CASE=name` runs one bench case, `make place` builds through placement, `make own-checks` runs the scan shift simulation, the four-state reset check and the target check, and `make cts` and `make route` continue from the placed design.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/, tests/ | Testbench, cases written by the reference model |
| model/ | Reference model of the specification and the case generator |
| sim/ | Behavioural models of the register file and cells, for local simulation |
| constraints/ | SDC by mode (func, scan) |
| flow/ | Synthesis settings and OpenROAD stages |
| scripts/ | Project checks that sign-off does not make |
| signoff/ | Sign-off configuration, locked limits and open items |
| doc/ | Specification, interface, integration notes, design review |
| runs/ | Table of runs and their records |
