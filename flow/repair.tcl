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
# Sizing, SLVT swaps and buffering on the propagated tree, ahead of any hold buffer. On the chain-table tree this took
# the worst slack from -418.0 to -150.4 ps in 140 passes (the record "Handshake and kept-window flag re-timed").
# REPAIR_SETUP=0 leaves it out for a quick look at the tree.
# On 7676eb0 the repair reached its best slack by pass 390 and gained nothing more through pass 660, where it was
# stopped by hand. With the bound of 600 iterations it ended on its own after pass 1,400, and its final phase then
# took the worst slack from -64.0 to -54.7 ps.
set repair_setup [expr {![info exists ::env(REPAIR_SETUP)] || $::env(REPAIR_SETUP)}]
if {$repair_setup} {
  repair_timing -setup -repair_tns 100 -skip_last_gasp -max_iterations 600 -verbose
  estimate_parasitics -placement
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
