source flow/settings.tcl
set route_dir $::env(ROUTE_DIR)

# ROUTING OF THE REPAIRED DATABASE, SECOND PASS
# The wires of the nets on the pins that stopped an earlier run of the router with DRT-1231 (a pin without an access
# point in a worker's window, see flow/route_repair_route.tcl) are cleared, and the router lays them again and clears
# the violations that the first pass left. The first run of this pass stopped in its third iteration on a second such
# pin, the scan input of a tokenizer flop, so both are listed, and the pins take at least 6 access points instead of
# the router's default, so that a worker's window that holds part of a scan flop's M2 pin bar is more likely to hold
# one of them.
set stopped_pins {
  {g_lane\[3\].u_lane.compare_field\[9\]$_DFF_P_} SE
  {u_tokenizer.group_end\[1\]\[61\]$_DFFE_PP_} SI
}
# A run of this pass that stops on another pin adds it to 14_route_repair_stops.txt (see flow/route.mk), and the
# next run clears its net as well.
set stops_file $route_dir/14_route_repair_stops.txt
if {[file exists $stops_file]} {
  set stops [open $stops_file]
  foreach line [split [string trim [read $stops]] \n] {
    if {![regexp {^(\S+) (\S+)$} $line -> inst_name pin_name]} {
      error "route_repair_finish.tcl: unreadable line in $stops_file: $line"
    }
    lappend stopped_pins $inst_name $pin_name
  }
  close $stops
}
set min_access_points 6
read_db $route_dir/14_route_repair_pass1.odb
set block [ord::get_db_block]
set cleared_nets [dict create]
foreach {inst_name pin_name} $stopped_pins {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "route_repair_finish.tcl: no instance $inst_name"
  }
  set net [[$inst findITerm $pin_name] getNet]
  if {[dict exists $cleared_nets [$net getName]]} continue
  dict set cleared_nets [$net getName] 1
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "route_repair_finish.tcl: net [$net getName] on $inst_name/$pin_name has no wires to clear"
  }
  odb::dbWire_destroy $wire
  puts "Wires cleared: [$net getName] on $inst_name/$pin_name"
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
# A report of the violations after every iteration shows what a slow tail is made of while the run goes on.
detailed_route -output_drc $route_dir/14_route_repair_drc.rpt -drc_report_iter_step 1 \
  -min_access_points $min_access_points -verbose 1
check_antennas -report_file $route_dir/14_route_repair_antennas.rpt
write_db $route_dir/14_route_repair.odb
