source flow/settings.tcl
set route_dir $::env(ROUTE_DIR)
set hold_name [expr {[info exists ::env(HOLD_NAME)] ? $::env(HOLD_NAME) : "14_eco"}]
set finish_db [expr {[info exists ::env(FINISH_DB)] ? $::env(FINISH_DB) : "14_detail_route.odb"}]

read_db $route_dir/${hold_name}_routed.odb

# FILL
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
check_antennas -report_file $route_dir/${hold_name}_antennas.rpt

write_db $route_dir/$finish_db
