source flow/settings.tcl
set route_dir $::env(ROUTE_DIR)

read_db $route_dir/11_repair.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc constraints/scan.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_dont_use $dont_use
estimate_parasitics -placement

report_worst_slack -min

# SHIFT HOLD
# Scan mode leaves scan_en free, so the shift paths into each flop's scan input are timed. Their hold is repaired to
# the same margin as the functional paths.
set hold_margin 25
repair_timing -hold -hold_margin $hold_margin -verbose

# LEGALIZE
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_design_area
write_db $route_dir/12_scan_hold.odb
