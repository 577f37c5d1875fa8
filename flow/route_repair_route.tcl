source flow/settings.tcl
set route_dir $::env(ROUTE_DIR)

# ROUTING OF THE REPAIRED DATABASE
# The repaired database reaches this stage with the global routes of its nets and without detailed wires, so the
# router lays every net again, with its whole schedule in one session. With the router's default pin access it
# stopped in its third iteration with DRT-1231 on the M2 pin bars of scan flops (a wire end on the bar inside a
# worker's window and every access point of the pin outside it), so each pin takes at least 6 access points.
read_db $route_dir/14_route_repair_placed.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
detailed_route -output_drc $route_dir/14_route_repair_drc.rpt -drc_report_iter_step 1 -min_access_points 6 -verbose 1
check_antennas -report_file $route_dir/14_route_repair_antennas.rpt
write_db $route_dir/14_route_repair.odb
