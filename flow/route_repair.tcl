source flow/settings.tcl
source flow/wire_copy.tcl
set route_dir $::env(ROUTE_DIR)

# REPAIR ON THE ROUTED DATABASE
# Slew, setup and hold are repaired on the parasitics extracted from the detailed routes, as a scripted stage on the
# routed database: the placement stays, the repairs add and resize cells in place, and only the cells that the repairs
# touch are legalized. Only the nets on added, moved or resized cells are routed again afterwards, with every other
# net's wiring held, as an ECO is routed (flow/eco_hold_route.tcl).
read_db $route_dir/14_detail_route.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_dont_use $dont_use
set block [ord::get_db_block]

# The resizer takes the wires of the nets that it changes from the global route, and on a database read back from
# disk it finds no global route to build them from (RSZ-0074, or a crash in the global router's net callbacks), so
# the design is routed globally again first. The global route only writes guides; the detailed routes stay.
remove_fillers
global_route -congestion_report_file $route_dir/14_congestion_repair.rpt
global_route -start_incremental
read_spef -corner slow $route_dir/14_detail_route.spef
read_spef -corner fast $route_dir/14_detail_route.spef

set start_insts [dict create]
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set start_pins [dict create]
foreach net [$block getNets] {
  dict set start_pins [$net getName] [llength [$net getITerms]]
}

puts "ROUTED, BEFORE REPAIR"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

# SLEW AND LOAD
# scan_en and the ECO 1 buffers are freed as at global routing (see flow/global_route.tcl).
set kept_buffers {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend kept_buffers $inst
  }
}
# The margins are those of global routing, because the changed nets are routed again after the repair and came out
# longer than their global route: with 5% the sign-off run still found 112 pins over the slew limit, mostly scan
# enables of clock-gate clones.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 20 -verbose
set_case_analysis 0 [get_ports scan_en]
foreach inst $kept_buffers {
  $inst setDoNotTouch 1
}

# SETUP
# Sizing and Vt swaps only: buffering, cloning and pin swaps rebuild a net's wires from the global route, which the
# resizer cannot do for a net whose detailed route it read from the extraction.
set repair_setup [expr {![info exists ::env(ROUTE_REPAIR_SETUP)] || $::env(ROUTE_REPAIR_SETUP)}]
if {$repair_setup} {
  repair_timing -setup -repair_tns 100 -skip_last_gasp -skip_buffering -skip_gate_cloning -skip_pin_swap \
    -skip_buffer_removal -max_iterations 400 -verbose
}

# HOLD
# With 5 ps the routing after the repair left 3 endpoints 5.8 ps short at FF.
set hold_margin 10
repair_timing -hold -hold_margin $hold_margin -verbose

# SCAN SHIFT HOLD
# Scan mode frees scan_en, which times the paths from scan_en to every scan enable and the shift paths into the scan
# inputs. The function-mode constraints give scan_en and the scan inputs the same minimum delays and hold uncertainty
# as the scan-mode ones and time the crossings between the two clocks, so with scan_en free here the hold checks are
# those of scan mode. Setup from scan_en is left out, because its function-mode budget is not the scan-mode one; the
# shift paths' setup is timed at the function-mode period, which is the stricter. On the detailed route of 705e8dd
# these paths were 70.8 ps short at FF on the scan enables that the first buffers of the scan_en tree feed.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
foreach inst $kept_buffers {
  $inst setDoNotTouch 0
}
report_worst_slack -min
repair_timing -hold -hold_margin $hold_margin -verbose
foreach inst $kept_buffers {
  $inst setDoNotTouch 1
}
set_case_analysis 0 [get_ports scan_en]

# LEGALIZE
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $route_dir/14_congestion_repair.rpt

# CHANGE COUNT
# The kit's three Vt flavours of a cell have the same pins and obstructions, so a cell whose Vt alone was swapped keeps
# its wires.
proc footprint {master_name} {
  return [regsub {_ASAP7_75t_(L|SL|R)$} $master_name {}]
}
set added 0
set moved 0
set resized 0
set vt_swapped 0
set changed_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_insts $name]} {
    incr added
    lappend changed_insts $inst
    continue
  }
  lassign [dict get $start_insts $name] location master
  set master_now [[$inst getMaster] getName]
  set changed 0
  if {$location ne [$inst getLocation]} {
    incr moved
    set changed 1
  }
  if {$master ne $master_now} {
    incr resized
    if {[footprint $master] eq [footprint $master_now]} {
      incr vt_swapped
    } else {
      set changed 1
    }
  }
  if {$changed} {
    lappend changed_insts $inst
  }
}
puts "Repair on routed wires: $added instances added, $resized resized ($vt_swapped by Vt alone), $moved moved"

# NETS TO ROUTE
# A net is routed again when a pin of it lies on an added, moved or resized cell, when its pin count changed, or when
# it has no wires left. The incremental global route drops the wires of every net that the repair marked, Vt swaps
# included, so the wires of the other nets are first copied back from the detailed route.
set touched [dict create]
foreach inst $changed_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] 1
  }
}
set routed_db [odb::dbDatabase_create]
odb::read_db $routed_db $route_dir/14_detail_route.odb
set routed_block [[$routed_db getChip] getBlock]
set restored 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {![dict exists $start_pins $name] || [dict get $start_pins $name] != [llength [$net getITerms]]} {
    dict set touched $name 1
  }
  if {[dict exists $touched $name] || [$net getWire] ne "NULL"} continue
  set routed_net [$routed_block findNet $name]
  if {$routed_net ne "NULL" && [$routed_net getWire] ne "NULL"} {
    copy_wire $routed_net $net $block
    incr restored
  }
}
odb::dbDatabase_destroy $routed_db
set cleared 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    dict set touched $name 1
  }
  if {[dict exists $touched $name] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "Nets routed again: [dict size $touched], wires copied back: $restored, wires cleared: $cleared"
set channel [open $route_dir/14_route_repair_changed.txt w]
foreach name [dict keys $touched] {
  puts $channel $name
}
close $channel
write_db $route_dir/14_route_repair_edit.odb
