# Routes the nets that an ECO, or the repair on routed wires, touched while every other net's wiring is held. The
# detailed router rips up neighbouring nets to clear its violations whatever their wire type, so the touched nets are
# routed in a scratch block read from DEF, where every other signal net is made special with its wires as fixed special
# wires, and their new wires are then copied into the patched database. The scratch block must come from DEF: in a
# block read from the .odb the router stops on the held nets' old guides (DRT-0218), and with those cleared it crashes
# while it writes access points.
# HOLD_STAGE picks the session: export, scratch, import or check.
source flow/settings.tcl
source flow/wire_copy.tcl
set route_dir $::env(ROUTE_DIR)
# HOLD_NAME names the files of one such route: the ECO's by default, the repair on routed wires' with 14_route_repair.
set hold_name [expr {[info exists ::env(HOLD_NAME)] ? $::env(HOLD_NAME) : "14_eco"}]
set hold_drc [expr {[info exists ::env(HOLD_DRC)] ? $::env(HOLD_DRC) : "14_route_drc.rpt"}]
set hold_iterations [expr {[info exists ::env(HOLD_ITERATIONS)] ? $::env(HOLD_ITERATIONS) : 64}]
set edit_db $route_dir/${hold_name}_edit.odb
set touched_file $route_dir/${hold_name}_touched.txt
set edit_def $route_dir/${hold_name}_edit.def
set scratch_db $route_dir/${hold_name}_scratch.odb
set routed_db $route_dir/${hold_name}_routed.odb

proc read_touched {file} {
  set names {}
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {[string trim $line] ne ""} {
      lappend names [string trim $line]
    }
  }
  close $channel
  return $names
}

proc half_width {layer rule} {
  if {$rule ne ""} {
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule ne "NULL"} {
      return [expr {[$layer_rule getWidth] / 2}]
    }
  }
  return [expr {[$layer getWidth] / 2}]
}

# WIRE SHAPES
# A wire as {segment LAYER x1 y1 x2 y2}, {via VIA x y} and {rect LAYER x1 y1 x2 y2}, with the ends extended as odb
# extends them. getRule crashes on a path that has no RULE, so paths take the net's non-default rule.
proc wire_shapes {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set shapes {}
  set net_rule [[$wire getNet] getNonDefaultRule]
  set net_rule [expr {$net_rule eq "NULL" ? "" : $net_rule}]
  set rule $net_rule
  set previous 0
  set virtual 0
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch -- $op \
      $odb::dbWireDecoder_PATH - \
      $odb::dbWireDecoder_JUNCTION - \
      $odb::dbWireDecoder_SHORT - \
      $odb::dbWireDecoder_VWIRE {
        set previous 0
        set virtual [expr {$op == $odb::dbWireDecoder_VWIRE}]
        set rule $net_rule
      } \
      $odb::dbWireDecoder_RULE {
        set found [$decoder getRule]
        if {$found ne "NULL"} {
          set rule [$found getNonDefaultRule]
        }
      } \
      $odb::dbWireDecoder_POINT - \
      $odb::dbWireDecoder_POINT_EXT {
        set layer [$decoder getLayer]
        set half [half_width $layer $rule]
        if {$op == $odb::dbWireDecoder_POINT_EXT} {
          lassign [$decoder getPoint_ext] x y extension
        } else {
          lassign [$decoder getPoint] x y
          set extension $half
        }
        if {$previous && !$virtual && ($x != $last_x || $y != $last_y)} {
          if {$y == $last_y} {
            set low [expr {min($x, $last_x) - ($x < $last_x ? $extension : $last_extension)}]
            set high [expr {max($x, $last_x) + ($x < $last_x ? $last_extension : $extension)}]
            lappend shapes [list segment $layer $low [expr {$y - $half}] $high [expr {$y + $half}]]
          } elseif {$x == $last_x} {
            set low [expr {min($y, $last_y) - ($y < $last_y ? $extension : $last_extension)}]
            set high [expr {max($y, $last_y) + ($y < $last_y ? $last_extension : $extension)}]
            lappend shapes [list segment $layer [expr {$x - $half}] $low [expr {$x + $half}] $high]
          } else {
            error "diagonal segment in [[$wire getNet] getName]"
          }
        }
        set last_x $x
        set last_y $y
        set last_extension $extension
        set previous 1
      } \
      $odb::dbWireDecoder_TECH_VIA {
        lappend shapes [list via [$decoder getTechVia] $last_x $last_y]
        set last_extension [half_width [$decoder getLayer] $rule]
      } \
      $odb::dbWireDecoder_VIA {
        lappend shapes [list via [$decoder getVia] $last_x $last_y]
        set last_extension [half_width [$decoder getLayer] $rule]
      } \
      $odb::dbWireDecoder_RECT {
        lassign [rect_offsets $decoder $wire] x1 y1 x2 y2
        lappend shapes [list rect [$decoder getLayer] [expr {$last_x + $x1}] [expr {$last_y + $y1}] \
          [expr {$last_x + $x2}] [expr {$last_y + $y2}]]
      }
  }
  return $shapes
}

# OPEN CHECK
# The pins of a net that its wire does not join into one group, and the wire pieces that reach no pin, from the pin,
# wire and via shapes. Shapes on one layer that overlap or abut are joined.
proc find_root {array_name node} {
  upvar 1 $array_name parent
  while {$parent($node) != $node} {
    set parent($node) $parent($parent($node))
    set node $parent($node)
  }
  return $node
}

proc net_opens {net} {
  set boxes {}
  set node 0
  set pin_nodes {}
  foreach iterm [$net getITerms] {
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] $node]
    }
    lappend pin_nodes $node
    incr node
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $node]
      }
    }
    lappend pin_nodes $node
    incr node
  }
  set first_wire_node $node
  if {[$net getWire] ne "NULL"} {
    foreach shape [wire_shapes [$net getWire]] {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape kind via x y
        foreach box [$via getBoxes] {
          lappend boxes [list [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
            [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}] $node]
        }
      } else {
        lassign $shape kind layer x1 y1 x2 y2
        lappend boxes [list [$layer getName] $x1 $y1 $x2 $y2 $node]
      }
      incr node
    }
  }
  for {set index 0} {$index < $node} {incr index} {
    set parent($index) $index
  }
  set count [llength $boxes]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $boxes $i] layer_a ax1 ay1 ax2 ay2 node_a
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $boxes $j] layer_b bx1 by1 bx2 by2 node_b
      if {$layer_a ne $layer_b || $node_a == $node_b} continue
      if {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2} {
        set root_a [find_root parent $node_a]
        set root_b [find_root parent $node_b]
        if {$root_a != $root_b} {
          set parent($root_a) $root_b
        }
      }
    }
  }
  set pin_roots [lsort -unique [lmap pin $pin_nodes {find_root parent $pin}]]
  set floating {}
  for {set index $first_wire_node} {$index < $node} {incr index} {
    set root [find_root parent $index]
    if {$root ni $pin_roots} {
      lappend floating $root
    }
  }
  return [list [llength $pin_nodes] [llength $pin_roots] [llength [lsort -unique $floating]]]
}

switch -- $::env(HOLD_STAGE) {
  export {
    read_db $edit_db
    write_def $edit_def
  }

  scratch {
    foreach lef $lef_files {
      read_lef $lef
    }
    read_def $edit_def
    set block [ord::get_db_block]
    set touched [read_touched $touched_file]
    set is_touched [dict create]
    foreach name $touched {
      if {[$block findNet $name] eq "NULL"} {
        error "touched net $name not found"
      }
      dict set is_touched $name 1
      if {[[$block findNet $name] getWire] ne "NULL"} {
        odb::dbWire_destroy [[$block findNet $name] getWire]
      }
    }

    # HELD NETS
    set held 0
    set boxes 0
    foreach net [$block getNets] {
      if {[dict exists $is_touched [$net getName]] || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      set shapes {}
      if {[$net getWire] ne "NULL"} {
        set shapes [wire_shapes [$net getWire]]
        odb::dbWire_destroy [$net getWire]
      }
      $net setSpecial
      incr held
      if {![llength $shapes]} continue
      set special_wire [odb::dbSWire_create $net FIXED]
      foreach shape $shapes {
        if {[lindex $shape 0] eq "via"} {
          lassign $shape kind via x y
          odb::dbSBox_create $special_wire $via $x $y NONE
        } else {
          lassign $shape kind layer x1 y1 x2 y2
          odb::dbSBox_create $special_wire $layer $x1 $y1 $x2 $y2 NONE
        }
        incr boxes
      }
    }
    puts "Held nets: $held, as $boxes fixed special shapes; nets to route: [llength $touched]"

    # ROUTE
    # Overflow of the touched nets' global routes is left to the detailed router, which reports what it cannot clear.
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
    global_route -allow_congestion -congestion_report_file $route_dir/${hold_name}_congestion.rpt
    detailed_route -output_drc $route_dir/$hold_drc -droute_end_iter $hold_iterations -verbose 1
    set violations [drt::detailed_route_num_drvs]
    puts "Router violations: $violations"

    # NEIGHBOURS
    # A held net that the router could not clear stays fixed, so each held net named in a remaining violation joins
    # the touched nets, and the stage is run again from the same DEF.
    if {$violations} {
      set neighbours {}
      set channel [open $route_dir/$hold_drc]
      foreach line [split [read $channel] "\n"] {
        foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
          if {![dict exists $is_touched $name] && $name ni $neighbours} {
            lappend neighbours $name
          }
        }
      }
      close $channel
      if {![llength $neighbours]} {
        error "the touched nets end with $violations router violations"
      }
      set channel [open $touched_file a]
      set log [open $route_dir/${hold_name}_neighbours.txt a]
      foreach name $neighbours {
        puts $channel $name
        puts $log $name
      }
      close $channel
      close $log
      error "$violations router violations: neighbouring nets added to the touched nets: $neighbours"
    }
    write_db $scratch_db
  }

  import {
    read_db $edit_db
    set block [ord::get_db_block]
    set scratch [odb::dbDatabase_create]
    odb::read_db $scratch $scratch_db
    set scratch_block [[$scratch getChip] getBlock]
    foreach name [read_touched $touched_file] {
      copy_wire [$scratch_block findNet $name] [$block findNet $name] $block
    }
    write_db $routed_db
  }

  check {
    read_db $routed_db
    set block [ord::get_db_block]
    set opens 0
    set touched [read_touched $touched_file]
    foreach name $touched {
      lassign [net_opens [$block findNet $name]] pins groups floating
      if {$pins > 1 && ($groups != 1 || $floating)} {
        puts "open: $name, $pins pins in $groups groups, $floating floating wire pieces"
        incr opens
      }
    }
    puts "Touched nets open: $opens of [llength $touched]"
    if {$opens} {
      error "$opens touched nets are open"
    }
  }
}
