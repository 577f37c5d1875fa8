source flow/settings.tcl
set route_dir $::env(ROUTE_DIR)

# EXTRACTION FOR THE REPAIR ON ROUTED WIRES
# The routed database is extracted in a session of its own, which writes no database: extraction re-encodes the
# wires it measures, so a database written after it is not the one that the router left.
read_db $route_dir/14_detail_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $route_dir/14_detail_route.spef
