source flow/settings.tcl
set route_dir $::env(ROUTE_DIR)

# ROUTING OF THE REPAIRED NETS
# The repaired database keeps the detailed routes of every net that the repair on the routed wires left alone, and
# the global routes of the nets whose wires flow/route_repair.tcl cleared. The router lays those and clears its
# violations around them, in a session of its own, so that a stop here does not cost the repair.
read_db $route_dir/14_route_repair_placed.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
detailed_route -output_drc $route_dir/14_route_repair_drc.rpt -verbose 1
check_antennas -report_file $route_dir/14_route_repair_antennas.rpt
write_db $route_dir/14_route_repair.odb
