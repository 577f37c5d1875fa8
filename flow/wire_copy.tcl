# The decoder's getRect takes output arguments, which Tcl cannot pass, so a RECT's four offsets are read from the
# wire's data at the decoder's position.
proc rect_offsets {decoder wire} {
  set index [$decoder getJunctionId]
  return [lmap step {0 1 2 3} {$wire getData [expr {$index + $step}]}]
}

# WIRE COPY
# A net's wire is re-encoded from one block into another, with layers, vias and pins found by name. A via that only
# the source block has is made again from its boxes.
proc copy_via {via block} {
  set tech [[$block getDb] getTech]
  set copy [odb::dbVia_create $block [$via getName]]
  foreach box [$via getBoxes] {
    odb::dbBox_create $copy [$tech findLayer [[$box getTechLayer] getName]] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  return $copy
}

proc copy_wire {source target block} {
  set tech [[$block getDb] getTech]
  set source_wire [$source getWire]
  if {$source_wire eq "NULL"} {
    error "[$source getName] has no wire to copy"
  }
  if {[$target getWire] ne "NULL"} {
    odb::dbWire_destroy [$target getWire]
  }
  set rule ""
  if {[$source getNonDefaultRule] ne "NULL"} {
    set rule [$block findNonDefaultRule [[$source getNonDefaultRule] getName]]
    if {$rule eq "NULL"} {
      set rule [$tech findNonDefaultRule [[$source getNonDefaultRule] getName]]
    }
    $target setNonDefaultRule $rule
  }
  set decoder [odb::dbWireDecoder]
  set encoder [odb::dbWireEncoder]
  $decoder begin $source_wire
  $encoder begin [odb::dbWire_create $target]
  array set junction {}
  set last -1
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$tech findLayer [[$decoder getLayer] getName]]
    set layer_rule [expr {$rule eq "" ? {} : [list [$rule getLayerRule $layer]]}]
    switch -- $op \
      $odb::dbWireDecoder_PATH {
        $encoder newPath $layer [$decoder getWireType] {*}$layer_rule
      } \
      $odb::dbWireDecoder_JUNCTION {
        $encoder newPath $junction([$decoder getJunctionValue]) [$decoder getWireType] {*}$layer_rule
      } \
      $odb::dbWireDecoder_SHORT {
        $encoder newPathShort $junction([$decoder getJunctionValue]) $layer [$decoder getWireType]
      } \
      $odb::dbWireDecoder_VWIRE {
        $encoder newPathVirtualWire $junction([$decoder getJunctionValue]) $layer [$decoder getWireType]
      } \
      $odb::dbWireDecoder_POINT {
        set last [$encoder addPoint {*}[$decoder getPoint]]
      } \
      $odb::dbWireDecoder_POINT_EXT {
        set last [$encoder addPoint {*}[$decoder getPoint_ext]]
      } \
      $odb::dbWireDecoder_TECH_VIA {
        set last [$encoder addTechVia [$tech findVia [[$decoder getTechVia] getName]]]
      } \
      $odb::dbWireDecoder_VIA {
        set via [$block findVia [[$decoder getVia] getName]]
        if {$via eq "NULL"} {
          set via [copy_via [$decoder getVia] $block]
        }
        set last [$encoder addVia $via]
      } \
      $odb::dbWireDecoder_RECT {
        set last [$encoder addRect {*}[rect_offsets $decoder $source_wire]]
      } \
      $odb::dbWireDecoder_ITERM {
        set iterm [$decoder getITerm]
        $encoder addITerm [[$block findInst [[$iterm getInst] getName]] findITerm [[$iterm getMTerm] getName]]
      } \
      $odb::dbWireDecoder_BTERM {
        $encoder addBTerm [$block findBTerm [[$decoder getBTerm] getName]]
      } \
      default {
        error "wire opcode $op of [$source getName] not copied"
      }
    set junction([$decoder getJunctionId]) $last
  }
  $encoder end

  foreach guide [$target getGuides] {
    odb::dbGuide_destroy $guide
  }
  foreach guide [$source getGuides] {
    set via_layer [$guide getViaLayer]
    if {$via_layer ne "NULL"} {
      set via_layer [$tech findLayer [$via_layer getName]]
    }
    set copy [odb::dbGuide_create $target [$tech findLayer [[$guide getLayer] getName]] $via_layer [$guide getBox] \
      [$guide isCongested]]
    $copy setIsJumper [$guide isJumper]
    $copy setIsConnectedToTerm [$guide isConnectedToTerm]
  }
}

