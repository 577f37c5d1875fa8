source flow/settings.tcl
set route_dir $::env(ROUTE_DIR)

read_db $route_dir/10_clock_tree.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_dont_use $dont_use
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns

# TIE CELLS
# The netlist has a single TIEHI, which the reset synchronizers at both ends of the die share, and its wire breaks
# the slew limit by several nanoseconds. Each load gets a tie cell of its own beside it.
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L
estimate_parasitics -placement

# SETUP
# Setup is not repaired in this pass. The misses of several hundred picoseconds come from the tokenizer's structure,
# and repair on the worst 2% or the worst half of the failing endpoints moved the worst slack by 19 ps in 30 minutes
# (-490.5 to -471.9 ps), while a bound on its iterations aborted it (commitEco).
set repair_setup [expr {[info exists ::env(REPAIR_SETUP)] && $::env(REPAIR_SETUP)}]
if {$repair_setup} {
  repair_timing -setup -repair_tns 50 -skip_last_gasp -verbose
}

# HOLD
# Hold is repaired to a margin at both corners, which covers the step from estimated to extracted wires and the few
# picoseconds that flat timing at the top reads worse than the block alone.
set hold_margin 10
repair_timing -hold -hold_margin $hold_margin -verbose

# LEGALIZE
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
write_db $route_dir/11_repair.odb
