source flow/settings.tcl
set mode $::env(TIMING_MODE)

read_db $build_dir/8_scan_stitch.odb
source flow/libraries.tcl
read_sdc constraints/$mode.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

set block [ord::get_db_block]
set report $build_dir/9_timing_$mode.rpt

# CONSTRAINED ENDPOINTS
check_setup -verbose > $build_dir/9_check_setup_$mode.txt
if {[file size $build_dir/9_check_setup_$mode.txt]} {
  error "check_setup is not clean in $mode mode:\n[exec cat $build_dir/9_check_setup_$mode.txt]"
}

# SUPPLIES
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  error "$open_supplies supply pins are unconnected"
}

# SLACK PER CLOCK
# Paths are grouped by the units of their start and end, the first level of the instance path (a lane or bank without
# its index).
proc unit_of {name} {
  if {[regexp {^g_\w+\[\d+\]\.(\w+)} $name -> instance]} {
    return $instance
  }
  if {[regexp {^([^./]+)[./]} $name -> instance]} {
    return $instance
  }
  return $name
}

# The path's pins run from its end back to the clock port, so the start is the first pin ahead of the clock pins.
proc start_of {path_end} {
  foreach pin [lreverse [[$path_end path] pins]] {
    set name [get_full_name $pin]
    if {$name ni [list core_clk fabric_clk] && ![regexp {/(CLK|clk|wclk|rclk)$} $name]} {
      return $name
    }
  }
}

set summary [open $report w]
foreach group [list core_clk fabric_clk {path delay}] {
  set ends [find_timing_paths -path_group [list $group] -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e30]
  if {![llength $ends]} {
    puts $summary [format "%-12s no paths" $group]
    continue
  }
  set worst [[lindex $ends 0] slack]
  set total 0.0
  set failing 0
  set units {}
  foreach path_end $ends {
    set slack [$path_end slack]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
    set unit "[unit_of [start_of $path_end]] > [unit_of [get_full_name [$path_end pin]]]"
    if {![dict exists $units $unit] || $slack < [lindex [dict get $units $unit] 0]} {
      dict set units $unit [list $slack [get_full_name [$path_end pin]]]
    }
  }
  puts $summary [format "%-12s WNS %8.1f ps  TNS %10.1f ps  failing endpoints %d of %d" \
    $group [sta::time_sta_ui $worst] [sta::time_sta_ui $total] $failing [llength $ends]]
  set ranked [lsort -real -index 1 [lmap {unit entry} $units {list $unit [lindex $entry 0] [lindex $entry 1]}]]
  foreach entry [lrange $ranked 0 11] {
    lassign $entry unit slack endpoint
    puts $summary [format "    %-40s %8.1f ps  %s" $unit [sta::time_sta_ui $slack] $endpoint]
  }
}

# ONE-CYCLE LOOPS
# The tokenizer loop runs from the carried start offset and the nesting stack back to themselves. The automaton loop
# runs from the table read through the lane's tag compare and the tokenizer's next hash into the table address.
if {$mode eq "func"} {
  set carried [get_cells {u_tokenizer.carry* u_tokenizer.group_*}]
  set tables {g_lane*.u_lane.u_way*.u_ram}
  set loops [list \
    tokenizer [list -from $carried -to $carried] \
    automaton [list -from [get_pins $tables/clk] -to [get_pins $tables/addr_in*]]]
  foreach {name arguments} $loops {
    set path_ends [find_timing_paths {*}$arguments -path_delay max]
    if {![llength $path_ends]} {
      error "The $name loop has no timed path"
    }
    set path_end [lindex $path_ends 0]
    puts $summary [format "%-12s loop slack %8.1f ps  from %s to %s" $name [sta::time_sta_ui [$path_end slack]] \
      [start_of $path_end] [get_full_name [$path_end pin]]]
  }
}
close $summary
puts [read [open $report]]

# PATHS
if {$mode eq "func"} {
  foreach {name arguments} $loops {
    report_checks {*}$arguments -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $report
  }
}
report_checks -path_group core_clk -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_group fabric_clk -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -format full_clock_expanded -digits 1 >> $report
report_design_area >> $report

# PICTURE
if {$mode eq "func"} {
  set shapes [open $build_dir/placed_outline.txt w]
  set die [$block getDieArea]
  puts $shapes "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set kind [expr {[[$inst getMaster] isBlock] ? "macro" : [string match SDFH* [[$inst getMaster] getName]] ? "flop" : "cell"}]
    puts $shapes "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    puts $shapes "keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    puts $shapes "keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    foreach pin [$port getBPins] {
      set box [$pin getBBox]
      puts $shapes "pin [expr {[$box xMin] - 300}] [expr {[$box yMin] - 300}] [expr {[$box xMax] + 300}] [expr {[$box yMax] + 300}]"
    }
  }
  close $shapes
}
