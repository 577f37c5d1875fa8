source flow/settings.tcl
set database [expr {[info exists ::env(PLACED_ODB)] ? $::env(PLACED_ODB) : "$build_dir/8_scan_stitch.odb"}]
read_db $database

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc check {condition message} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "PASS  $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc overlaps {box x1 y1 x2 y2} {
  return [expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]

# OUTLINE AND UTILIZATION
check {abs($die_width / $die_height - $die_aspect) < 0.01} \
  [format "die %.2f x %.2f um, aspect %.3f" $die_width $die_height [expr {$die_width / $die_height}]]

set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100 * $used / $core_area}]
check {$utilization >= 35 && $utilization <= 50} [format "utilization %.1f%% (cells, taps and macros over the core)" $utilization]

# KEEP-OUT
set keepout_x1 [expr {round(($keepout_x_fraction * $die_width - $keepout_size / 2) * $dbu)}]
set keepout_y1 [expr {round(($keepout_y_fraction * $die_height - $keepout_size / 2) * $dbu)}]
set keepout_x2 [expr {$keepout_x1 + round($keepout_size * $dbu)}]
set keepout_y2 [expr {$keepout_y1 + round($keepout_size * $dbu)}]
set halo [expr {round($keepout_halo * $dbu)}]
set guarded [list [expr {$keepout_x1 - $halo}] [expr {$keepout_y1 - $halo}] [expr {$keepout_x2 + $halo}] [expr {$keepout_y2 + $halo}]]

set intruders {}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] {*}$guarded]} {
    lappend intruders [$inst getName]
  }
}
check {![llength $intruders]} "no instance in the keep-out or its halo ([llength $intruders] found: [lrange $intruders 0 4])"

set blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] <= [lindex $guarded 0] && [$box yMin] <= [lindex $guarded 1] && [$box xMax] >= [lindex $guarded 2] && [$box yMax] >= [lindex $guarded 3]} {
    set blocked 1
  }
}
check $blocked "placement blockage covers the keep-out and its halo"

foreach layer $keepout_layers {
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= $keepout_x1 && [$box yMin] <= $keepout_y1 \
        && [$box xMax] >= $keepout_x2 && [$box yMax] >= $keepout_y2} {
      set covered 1
    }
  }
  set rails 0
  foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] {
      foreach box [$wire getWires] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer && [overlaps $box $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2]} {
          incr rails
        }
      }
    }
  }
  check {$covered && !$rails} "$layer obstruction over the keep-out, with no supply shape inside ($rails found)"
}

# PINS
set sides {
  west  {core_clk core_rst_n s_axis_*}
  east  {fabric_clk fabric_rst_n noc_*}
  south {scan_en scan_in* scan_out*}
}
set misplaced {}
set ports 0
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  set name [$port getName]
  set side ""
  dict for {edge patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set side $edge
      }
    }
  }
  set pins [$port getBPins]
  if {$side eq "" || [llength $pins] != 1} {
    lappend misplaced $name
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
  set found [expr {[$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" : [$box yMin] == [$die yMin] ? "south" : [$box yMax] == [$die yMax] ? "north" : "inside"}]
  if {$found ne $side || $layer ni [list $horizontal_pin_layer $vertical_pin_layer]} {
    lappend misplaced "$name ($found, $layer)"
  }
  incr ports
}
check {![llength $misplaced]} "$ports signal pins on their edges on $horizontal_pin_layer or $vertical_pin_layer ([llength $misplaced] misplaced: [lrange $misplaced 0 4])"

# MACROS
# A macro's pins sit on its west edge, so the side they face follows from where its first address pin lies.
proc pin_side {inst} {
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set pin [$iterm getBBox]
      return [expr {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax] ? "west" : "east"}]
    }
  }
}

set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^g_lane\[(\d+)\]\.u_lane\.u_way([01])\.u_ram$} $name -> lane way]} {
    dict set macros lane $lane $way $inst
  } elseif {[regexp {^g_bank\[(\d+)\]\.u_bank\.u_regfile$} $name -> bank]} {
    dict set macros bank [expr {$bank / 2}] [expr {$bank % 2}] $inst
  } else {
    check 0 "macro $name belongs to no lane or bank"
  }
}

set all_macros {}
dict for {kind pairs} $macros {
  set count [dict size $pairs]
  dict for {index pair} $pairs {
    set west [dict get $pair 0]
    set east [dict get $pair 1]
    lappend all_macros $west $east
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    set channel [um [expr {[$east_box xMin] - [$west_box xMax]}]]
    check {[$west_box yMin] == [$east_box yMin] && [pin_side $west] eq "east" && [pin_side $east] eq "west" \
           && [$west getOrient] ne [$east getOrient] && $channel >= 14 + 2 * $macro_halo} \
      [format "%s %d pair mirrored (%s, %s), pins facing a %.2f um channel" $kind $index [$west getOrient] [$east getOrient] $channel]

    set north [expr {$index < ($count + 1) / 2}]
    set gap [um [expr {$north ? [$core yMax] - [$west_box yMax] : [$west_box yMin] - [$core yMin]}]]
    set centre [um [expr {([$west_box xMin] + [$east_box xMax]) / 2}]]
    if {$kind eq "lane"} {
      set region [expr {$centre > $die_width / 3 && $centre < 2 * $die_width / 3}]
      set third middle
    } else {
      set region [expr {$centre > 2 * $die_width / 3}]
      set third east
    }
    check {$gap >= 0 && $gap < 2 * $row_height && $region} \
      [format "%s %d pair on the %s edge (%.2f um off), centre at %.1f um in the %s third" $kind $index \
        [expr {$north ? "north" : "south"}] $gap $centre $third]
  }
}

set illegal {}
foreach inst $all_macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED} \
      || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] \
      || ([$box xMin] - [$core xMin]) % round($site_width * $dbu) || ([$box yMin] - [$core yMin]) % round($row_height * $dbu)} {
    lappend illegal [$inst getName]
  }
  foreach other $all_macros {
    if {$other ne $inst && [overlaps $box {*}[lmap edge {xMin yMin xMax yMax} {[$other getBBox] $edge}]]} {
      lappend illegal [$inst getName]
    }
  }
}
check {[llength $all_macros] == 16 && ![llength $illegal]} \
  "[llength $all_macros] macros fixed inside the core on the placement grid, none overlapping ([lsort -unique $illegal])"

set slivers 0
foreach row [$block getRows] {
  if {[um [[$row getBBox] dx]] < 14} {
    incr slivers
  }
}
check {!$slivers} "no row shorter than 14 um beside a macro or the keep-out ($slivers found)"

# SCAN CHAINS
proc clock_port {net} {
  while {![llength [$net getBTerms]]} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set net [[$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

proc loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

# A chain is followed from its input port through scan inputs, and through the buffers that the stitching put at its ports.
proc next_stage {net} {
  foreach iterm [loads $net] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {[llength [$output getBTerms]] || [llength [lsearch -all -inline [lmap load [loads $output] {[$load getMTerm] getName}] SI]]} {
        return $inst
      }
    }
  }
  return ""
}

set chained {}
set core_lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set expected [expr {$chain < $core_chains ? "core_clk" : "fabric_clk"}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  set clocks {}
  set ending ""
  while {[set next [next_stage $net]] ne "" && ![dict exists $chained [$next getName]]} {
    if {[string match SDFH* [[$next getMaster] getName]]} {
      lappend flops $next
      dict set chained [$next getName] $chain
      dict set clocks [clock_port [[$next findITerm CLK] getNet]] 1
      set net [[$next findITerm QN] getNet]
    } else {
      set net [[$next findITerm Y] getNet]
      if {[llength [$net getBTerms]]} {
        set ending [[lindex [$net getBTerms] 0] getName]
        break
      }
    }
  }
  if {$chain < $core_chains} {
    lappend core_lengths [llength $flops]
  }
  check {$ending eq "scan_out\[$chain\]" && [dict keys $clocks] eq $expected && [llength $flops]} \
    "chain $chain: [llength $flops] flops on [dict keys $clocks], from scan_in\[$chain\] to $ending"
}

set unchained {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
    lappend unchained [$inst getName]
  }
}
check {![llength $unchained]} "every scan flop on a chain ([llength $unchained] left out: [lrange $unchained 0 4])"
check {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] <= 1} "core chains balanced: $core_lengths"

# ROUTING LAYERS
set tech [ord::get_db_tech]
check {$max_routing_layer eq "M7" && $min_routing_layer eq "M2"} "signal routing on $min_routing_layer to $max_routing_layer"
set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
set high {}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high [$port getName]
      }
    }
  }
}
check {![llength $high]} "no signal pin above $max_routing_layer ([llength $high] found)"

if {$failures} {
  puts "$failures checks failed on $database"
  exit 1
}
puts "All checks passed on $database"
