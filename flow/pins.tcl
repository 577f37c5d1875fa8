source flow/settings.tcl
read_db $build_dir/4_taps.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set core [$block getCoreArea]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# Pins are spread evenly over a stretch of one edge, in the order given, centred on the layer's tracks.
proc spread {pins edge layer from to} {
  global die_width
  set tracks [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set pitch [expr {($edge eq "south" ? [lindex [$tracks getGridX] 1] - [lindex [$tracks getGridX] 0] \
                                     : [lindex [$tracks getGridY] 1] - [lindex [$tracks getGridY] 0]) / 1000.0}]
  set origin [expr {($edge eq "south" ? [lindex [$tracks getGridX] 0] : [lindex [$tracks getGridY] 0]) / 1000.0}]
  set step [expr {($to - $from) / [llength $pins]}]
  set index 0
  foreach pin $pins {
    set position [expr {$from + ($index + 0.5) * $step}]
    set position [expr {$origin + $pitch * round(($position - $origin) / $pitch)}]
    switch $edge {
      west  { set location [list 0.072 $position] }
      east  { set location [list [expr {$die_width - 0.072}] $position] }
      south { set location [list $position 0.072] }
    }
    set size [expr {$edge eq "south" ? {0.024 0.144} : {0.144 0.024}}]
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

proc bus {name first last} {
  set bits {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# WEST EDGE
# Each byte of the record bus sits beside its keep bit, lowest byte at the south, with clock, reset and handshake in the middle.
set west {}
for {set byte 0} {$byte < 32} {incr byte} {
  if {$byte == 16} {
    lappend west s_axis_tvalid s_axis_tready s_axis_tlast s_axis_tuser core_rst_n core_clk
  }
  lappend west {*}[bus s_axis_tdata [expr {8 * $byte}] [expr {8 * $byte + 7}]] "s_axis_tkeep\[$byte\]"
}
spread $west west $horizontal_pin_layer $core_bottom $core_top

# EAST EDGE
# The flit port faces the framer, between the north and south staging banks.
set band_bottom $core_bottom
set band_top $core_top
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  set box [$inst getBBox]
  if {[$box yMin] <= [$core yMin] + 1} {
    set band_bottom [expr {max($band_bottom, double([$box yMax]) / $dbu + $macro_halo)}]
  } else {
    set band_top [expr {min($band_top, double([$box yMin]) / $dbu - $macro_halo)}]
  }
}
set east [concat [bus noc_flit_data 0 127] \
  noc_flit_valid {noc_flit_kind[0]} {noc_flit_kind[1]} noc_credit fabric_rst_n fabric_clk \
  [bus noc_flit_data 128 255]]
spread $east east $horizontal_pin_layer $band_bottom $band_top

# SOUTH EDGE
# The scan ports share the stretch west of the southern table SRAMs, each chain's input beside its output.
set south_end $die_width
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] <= [$core yMin] + 1} {
    set south_end [expr {min($south_end, double([[$inst getBBox] xMin]) / $dbu - $macro_halo)}]
  }
}
set south [list scan_en]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend south "scan_in\[$chain\]" "scan_out\[$chain\]"
}
spread $south south $vertical_pin_layer [expr {double([$core xMin]) / $dbu}] $south_end

write_db $build_dir/5_pins.odb
