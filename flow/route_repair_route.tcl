source flow/settings.tcl
set route_dir $::env(ROUTE_DIR)

# ROUTING OF THE REPAIRED DATABASE, FIRST PASS
# The repaired database reaches this stage with the global routes of its nets and without detailed wires, so the
# router lays every net again. This session runs the router's first two iterations and writes their wires, and
# flow/route_repair_finish.tcl clears the violations in a session of its own. The first two runs of the whole route
# in one session stopped in the router's third iteration with DRT-1231 on g_lane[3].u_lane.compare_field[9]/SE, a
# flop that the repair had neither resized nor moved: a wire end of its scan-enable net lay on the pin's M2 bar inside
# one worker's window while every access point of the pin lay outside it. The sign-off command's closing notes cure
# this error by clearing the wires of the nets around such a pin and routing again, which needs the wires on disk.
read_db $route_dir/14_route_repair_placed.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
detailed_route -output_drc $route_dir/14_route_repair_pass1_drc.rpt -droute_end_iter 1 -verbose 1
write_db $route_dir/14_route_repair_pass1.odb
