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
# The paths from the scan input ports lost 23 ps between this estimate and extraction in the first full pass, and a
# margin of 25 ps on every path put a buffer on each of the 13,000 chain links. For this repair only, those ports
# arrive 15 ps before the mean clock arrival on the estimated wires, which gives them alone a margin of 25 ps or more.
source /opt/signoff/sdc.tcl
set scan_inputs_core [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}[at_mean_arrival core_clk] -min -15 $scan_inputs_core
set_input_delay {*}[at_mean_arrival fabric_clk] -min -15 [get_ports {scan_in[7]}]
set hold_margin 10
repair_timing -hold -hold_margin $hold_margin -verbose

# LEGALIZE
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_design_area
write_db $route_dir/12_scan_hold.odb
