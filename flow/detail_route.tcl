source flow/settings.tcl
set route_dir $::env(ROUTE_DIR)

read_db $route_dir/13_global_route.odb

# FILL
# Decap and filler cells of both Vt flavours go in ahead of routing, each gap taking its neighbours' implant. The
# decaps carry M1 shapes, and placed after routing they can break spacing to the wires already there.
set fill_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_SPACER"} {
      lappend fill_cells [$master getName]
    }
  }
}
filler_placement $fill_cells
global_connect
check_placement

# DETAILED ROUTE
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
# The last router iteration is set by DETAIL_ROUTE_ITERATIONS (1 runs iterations 0 and 1). At this size each of the
# first iterations takes half an hour on 14 threads and holds about 42 GB, so the first full pass stopped there and
# left the remaining violations to sign-off's routing check.
set iterations [expr {[info exists ::env(DETAIL_ROUTE_ITERATIONS)] ? $::env(DETAIL_ROUTE_ITERATIONS) : 64}]
detailed_route -output_drc $route_dir/14_route_drc.rpt -droute_end_iter $iterations -verbose 1

# ANTENNAS
check_antennas -report_file $route_dir/14_antennas.rpt

write_db $route_dir/14_detail_route.odb
