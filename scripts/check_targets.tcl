set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL  no database: give it with openroad -db"
  exit 1
}
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc verdict {passed message} {
  global failures
  if {$passed} {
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

proc overlaps {box region} {
  lassign $region x1 y1 x2 y2
  return [expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}]
}

proc filler {master} {
  return [expr {[$master getType] eq "CORE_SPACER" || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]}]
}

# UTILIZATION
# Taps, scan flops, tree and repair buffers all count, and fill and decap do not.
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[filler $master]} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
verdict [expr {abs($utilization - 46.0) <= 1.0}] \
  [format "utilization %.2f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), target 46%% within one point" \
    $utilization $cell_area $macro_area $core_area]

# SLVT SHARE
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[filler $master] || [$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
verdict [expr {$cells && $share <= 28.0}] [format "SLVT share %.2f%% (%d of %d cells), limit 28%%" $share $slvt $cells]

# KEEP-OUT
# Centred at 40% of the die width from the west edge and 55% of its height from the south edge.
set die [$block getDieArea]
set centre_x [expr {[$die xMin] + 0.40 * [$die dx]}]
set centre_y [expr {[$die yMin] + 0.55 * [$die dy]}]
set half [expr {7.0 * $dbu}]
set guard [expr {9.0 * $dbu}]
set keepout [list [expr {$centre_x - $half}] [expr {$centre_y - $half}] [expr {$centre_x + $half}] [expr {$centre_y + $half}]]
set guarded [list [expr {$centre_x - $guard}] [expr {$centre_y - $guard}] [expr {$centre_x + $guard}] [expr {$centre_y + $guard}]]

set intruders {}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] $guarded]} {
    lappend intruders [$inst getName]
  }
}
verdict [expr {![llength $intruders]}] \
  [format "no instance in the keep-out and its halo, 18 x 18 um at (%.2f, %.2f) (%d found: %s)" \
    [um $centre_x] [um $centre_y] [llength $intruders] [lrange $intruders 0 4]]

# SIGNAL WIRING
# Every shape of every signal net: wires and vias on M1 to M3 must stay off the keep-out, and nothing may use M8 or M9.
set low_layers {M1 M2 M3}
set high_layers {M8 M9}
set routed 0
set low_nets {}
set high_nets {}

proc judge_shape {net layers box} {
  global low_layers high_layers keepout low_nets high_nets
  foreach layer $layers {
    if {$layer in $low_layers && [overlaps $box $keepout]} {
      dict set low_nets [$net getName] $layer
    }
    if {$layer in $high_layers} {
      dict set high_nets [$net getName] $layer
    }
  }
}

proc via_layers {via} {
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set paths [odb::dbWirePathItr]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr routed
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          judge_shape $net [via_layers $via] $shape
        } else {
          judge_shape $net [list [[$shape getTechLayer] getName]] $shape
        }
      }
    }
  }
  foreach special [$net getSWires] {
    foreach box [$special getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        judge_shape $net [via_layers $via] $box
      } else {
        judge_shape $net [list [[$box getTechLayer] getName]] $box
      }
    }
  }
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        judge_shape $net [list [[$box getTechLayer] getName]] $box
      }
    }
  }
}

verdict $routed "signal nets routed: $routed"
verdict [expr {$routed && ![dict size $low_nets]}] \
  "no signal wire or via on M1 to M3 over the 14 x 14 um keep-out ([dict size $low_nets] nets: [lrange [dict keys $low_nets] 0 4])"
verdict [expr {$routed && ![dict size $high_nets]}] \
  "no signal net on M8 or M9 ([dict size $high_nets] nets: [lrange [dict keys $high_nets] 0 4])"

if {$failures} {
  puts "$failures target checks failed"
  exit 1
}
puts "All target checks passed"
