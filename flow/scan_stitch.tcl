source flow/settings.tcl
read_db $build_dir/7_global_place.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK OF EACH SCAN FLOP
# A flop behind a clock gate or a clock buffer belongs to the clock port that feeds the gate.
proc clock_port {net} {
  global clock_of_net
  set start $net
  while {![dict exists $clock_of_net $net]} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      dict set clock_of_net $net [[lindex $ports 0] getName]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "Clock net [$net getName] has no driver"
    }
    switch -glob [[$driver getMaster] getName] {
      ICG* { set net [[$driver findITerm CLK] getNet] }
      BUF* - HB* { set net [[$driver findITerm A] getNet] }
      default { error "Clock net [$start getName] passes through [$driver getName], which is not a gate or a buffer" }
    }
  }
  dict set clock_of_net $start [dict get $clock_of_net $net]
  return [dict get $clock_of_net $net]
}

set clock_of_net {}
set flops {core_clk {} fabric_clk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $clock]} {
    error "Scan flop [$inst getName] is clocked from $clock"
  }
  set box [$inst getBBox]
  dict lappend flops $clock [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# CHAIN ORDER
# A chain climbs the west half of its stripe and comes back down the east half, so both its ends are near the south edge.
# Within a half, flops are taken in bands of 8 rows, alternately west to east and east to west.
set band [expr {round(8 * 0.27 * $dbu)}]

proc serpentine {flops direction} {
  global band
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list [expr {$direction eq "north" ? $row : -$row}] $along $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

proc loop_order {flops} {
  set by_x [lsort -integer -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  return [concat [serpentine [lrange $by_x 0 [expr {$half - 1}]] north] [serpentine [lrange $by_x $half end] south]]
}

set chains {}
set core_flops [lsort -integer -index 1 [dict get $flops core_clk]]
set total [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  lappend chains [list core_clk [loop_order [lrange $core_flops $first $last]]]
}
lappend chains [list fabric_clk [loop_order [dict get $flops fabric_clk]]]

# PORTS
# The RTL ties every scan output low. The tie is taken off the ports, and removed when nothing else uses it.
set ties {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net [$port getNet]
  if {$net ne "NULL"} {
    $port disconnect
    dict set ties [$net getName] $net
  }
}
dict for {name net} $ties {
  set pins [$net getITerms]
  if {[llength $pins] != 1 || [llength [$net getBTerms]]} continue
  set tie [[lindex $pins 0] getInst]
  if {[string match TIELO* [[$tie getMaster] getName]]} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

# Every scan port gets a buffer of its own beside the pin.
set port_buffer [$db findMaster BUFx2_ASAP7_75t_L]
proc port_buffer {name port input output} {
  global block port_buffer
  set buffer [odb::dbInst_create $block $port_buffer $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  set pin [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  $buffer setLocation [$pin xMin] [expr {[$pin yMax] + 2000}]
  $buffer setPlacementStatus PLACED
}

# STITCHING
set listing [open $build_dir/scan_chains.txt w]
set chain 0
foreach entry $chains {
  lassign $entry clock order
  if {![llength $order]} {
    error "Scan chain $chain of $clock has no flops"
  }
  set scan_in [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set shift_in [odb::dbNet_create $block "scan_shift_in_$chain"]
  port_buffer "scan_in_buffer_$chain" "scan_in\[$chain\]" $scan_in $shift_in
  set previous $shift_in
  puts $listing "chain $chain $clock [llength $order]"
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    puts $listing "  [string map {\\ {}} [$inst getName]]"
  }
  set scan_out [odb::dbNet_create $block "scan_out\[$chain\]"]
  [$block findBTerm "scan_out\[$chain\]"] connect $scan_out
  port_buffer "scan_out_buffer_$chain" "scan_out\[$chain\]" $previous $scan_out
  puts "Chain $chain: $clock, [llength $order] flops"
  incr chain
}
close $listing
global_connect
detailed_placement
check_placement

write_db $build_dir/8_scan_stitch.odb
