source flow/settings.tcl
set route_dir $::env(ROUTE_DIR)

read_db $route_dir/12_scan_hold.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use

# ROUTING RESOURCES
# Signals stay on M2 to M7 and the tree on M4 to M7. M8 and M9 carry the power grid alone.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
# The cells' pins are reached on M2 and M3, where the second full pass left most of its router violations, so half of
# M2 and 40% of M3 are held back for pin access and the wiring is lifted to M4 to M7.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M5-$max_routing_layer 0.1

# CLOCK NET RULES
# Incremental global routing after the repairs below stopped with GRT-0183 (heap underflow during 3D maze routing) on
# a gate clone's clock net that carried the tree's double-spacing rule, so the rules are taken off before routing.
set ruled_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ruled_nets
  }
}
puts "Non-default rules taken off: $ruled_nets nets"

# GLOBAL ROUTE
pin_access
global_route -congestion_report_file $route_dir/13_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -fields {fanout cap slew} -digits 1 -format full_clock_expanded
report_checks -path_delay min -fields {fanout cap slew} -digits 1 -format full_clock_expanded

# REPAIR ON ROUTED WIRES
# scan_en is freed while slew and load are repaired, because under case analysis its buffer tree is left alone and
# its routed wires then break the slew limit at the scan enables.
# The margins cover routed wires that come out longer than the global route: without them the first full pass left
# 113 pins up to 11% over the slew limit.
# The buffers kept for the ECO 1 nets are freed while slew and load are repaired, because repair_design stops with
# RSZ-3006 where a net it buffers has a load on a dont-touch cell. It only adds buffers ahead of them and resizes them,
# so their output nets keep their names.
set kept_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend kept_buffers $inst
  }
}
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]
foreach inst $kept_buffers {
  $inst setDoNotTouch 1
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $route_dir/13_congestion_repair.rpt

estimate_parasitics -global_routing
set hold_margin 10
# Setup is repaired after the clock tree. Here it is repaired again only when ROUTE_REPAIR_SETUP is set, because a
# pass on routed estimates takes several times as long.
if {[info exists ::env(ROUTE_REPAIR_SETUP)] && $::env(ROUTE_REPAIR_SETUP)} {
  repair_timing -setup -repair_tns 50 -skip_last_gasp -verbose
}
repair_timing -hold -hold_margin $hold_margin -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $route_dir/13_congestion_repair.rpt
check_placement

# ANTENNAS
# The kit's technology LEF has no antenna rules and the library no diode, so antennas are only checked after
# detailed routing.
global_connect

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
write_db $route_dir/13_global_route.odb
