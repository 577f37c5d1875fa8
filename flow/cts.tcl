source flow/settings.tcl
set route_dir $::env(ROUTE_DIR)

read_db $::env(PLACED_DB)
source flow/corners.tcl
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_dont_use $dont_use

# The platform estimates clock wires at 51 ohm/um, but the tree is routed on M4 to M7 at 12 to 20 ohm/um. With the
# M5 figures the builder does not buffer against resistance that the routed tree lacks.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# MACRO CLOCK PINS
# The builder would put the SRAMs and register files on a macro tree of their own, clocked far ahead of the registers
# that they exchange data with. Their clock pins leave the clock nets here and join the register tree after it is built.
set macro_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend macro_cells {*}[get_cells -filter "ref_name == [$master getName]"]
    }
  }
}
set macro_clock_pins {}
foreach pin [get_pins -of_objects $macro_cells -filter is_clock] {
  set iterm [sta::sta_to_db_pin $pin]
  set port [lindex [[$iterm getNet] getBTerms] 0]
  lappend macro_clock_pins [list $iterm [$port getName]]
  $iterm disconnect
}
puts "Macro clock pins taken off the tree: [llength $macro_clock_pins]"

# CLOCK TREES
# The tree is built in LVT alone. Balancing loads are left out, because with two corners loaded the builder finds no
# layout for their inverters (CTS-0118).
set clock_buffer BUFx12_ASAP7_75t_L
set_dont_use *_ASAP7_75t_SL
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer -sink_clustering_enable -repair_clock_nets \
  -dont_use_dummy_load
unset_dont_use *_ASAP7_75t_SL
set_dont_use $dont_use

# LEAF NETS
# A leaf net qualifies when it clocks registers and reaches its clock port through buffers alone, so that no clock
# gate can stop a macro's clock.
proc ungated_root {net} {
  global ungated_root_of
  set start $net
  set root ""
  while {![dict exists $ungated_root_of $net]} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      set root [[lindex $ports 0] getName]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
  }
  if {[dict exists $ungated_root_of $net]} {
    set root [dict get $ungated_root_of $net]
  }
  dict set ungated_root_of $start $root
  return $root
}

set ungated_root_of {}
set leaf_drivers {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter is_clock] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL" || [dict exists $leaf_drivers [$net getName]]} continue
  set root [ungated_root $net]
  if {$root eq "" || [llength [$net getBTerms]]} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      dict set leaf_drivers [$net getName] [list [$iterm getInst] $root $x $y]
    }
  }
}

# Each macro clock pin gets a buffer of its own, driven from the parent of the nearest leaf of its clock, so that it
# sits at the depth of the register leaves. The pin's 25 fF would slow a shared leaf by tens of picoseconds.
set buffer_master [[ord::get_db] findMaster $clock_buffer]
set index 0
foreach entry $macro_clock_pins {
  lassign $entry iterm clock
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest ""
  set nearest_distance 1e12
  dict for {name leaf} $leaf_drivers {
    lassign $leaf driver root x y
    if {$root ne $clock} continue
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $nearest_distance} {
      set nearest $driver
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    error "No ungated leaf of $clock for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "%s/%s buffered from the parent of %s, %.1f um away" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$nearest getName] [expr {$nearest_distance / double([$block getDbUnitsPerMicron])}]]
  incr index
}
global_connect

# LEGALIZE
detailed_placement
check_placement
write_db $route_dir/10_clock_tree.odb

# REPORTS
set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement
report_cts
set clock_report $route_dir/10_clock_tree_clocks.txt
source scripts/clock_report.tcl
report_worst_slack -max
report_worst_slack -min
report_tns
