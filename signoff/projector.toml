include = ["signoff/projector.limits.toml", "signoff/projector.power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/route/final.odb"
gds = "build/route/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/scan.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after placement"

# CROSSINGS
# Scan mode has a reset entry of its own, which sign-off takes first in that mode.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "both resets come from outside the block with no timing to either clock, and each reaches only the reset synchronizers of the core and fabric domains; each synchronizer acts in its own domain, and the other domain takes it through a two-flop synchronizer of its own clock"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["scan"]
reason = "in scan mode the reset ports still reach only the reset synchronizers, which are kept out of the scan chains"

[[crossing]]
scheme = "synchroniser"
from = ["u_writer.write_pointer_gray"]
to = ["u_write_pointer_sync.stage1*"]
reason = "the column writer's committed row pointer leaves core_clk in Gray code, so at most one bit changes between fabric_clk samples"

[[crossing]]
scheme = "synchroniser"
from = ["u_framer.read_pointer_gray", "u_framer.read_pointer*[7]"]
to = ["u_read_pointer_sync.stage1*"]
reason = "the framer's read pointer leaves fabric_clk in Gray code from a copy that steps one row per fabric cycle, so at most one bit changes between core_clk samples; a reset clears it while the core side is in reset or about to flush. Synthesis merges the equal top bits of the Gray and binary pointers and keeps either name, hence the pattern for bit 7"

[[crossing]]
scheme = "synchroniser"
from = ["u_framer.clean"]
to = ["u_framer_clean_sync.stage1*"]
reason = "the framer's clear flag is a level that falls during a core reset and rises once the framer has cleared its read pointer, so one synchronizer bit carries it to core_clk"

# THROUGHPUT OF SPARSE COLUMNS
[[goal]]
figure = "bench_sparse_windows_per_kcycle"
min = 1000

[[goal]]
figure = "bench_sparse_one_bank_windows_per_kcycle"
min = 1000

[[goal]]
figure = "bench_sparse_four_banks_windows_per_kcycle"
min = 1000

# THROUGHPUT OF STRINGS IN DESCEND BUCKETS
# A string that reads both buckets of a descend entry costs no cycle while the table holds at most eight descend entries.
[[goal]]
figure = "bench_bucket_windows_per_kcycle"
min = 1000
