source flow/settings.tcl

# NETLIST
foreach lef $lef_files {
  read_lef $lef
}
read_verilog $build_dir/1_synth.v
link_design projector

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

foreach lib [[ord::get_db] getLibs] {
  set site_master [$lib findSite $site]
  if {$site_master ne "NULL"} break
}
set site_width [expr {double([$site_master getWidth]) / $dbu}]
set row_height [expr {double([$site_master getHeight]) / $dbu}]

# The outline follows the area of the routed design at the die limit (the specification's outline). The row count
# is 8n + 5, so the macros stay on the row grid with their M4 pins on track (every 8 rows) and still reach the north
# edge within 0.39 um (SRAM) and 0.15 um (register file).
set rows $core_rows
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2 * $core_margin}]
set sites $core_sites
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]

puts [format "Outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um (%d rows), die %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $rows $die_width $die_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# MACROS
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

set rams {}
set banks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [string map {\\ {}} [$inst getName]]
  if {$master eq "fakeram_256x64"} {
    if {![regexp {^g_lane\[(\d+)\]\.u_lane\.u_way([01])\.u_ram$} $name -> lane way]} {
      error "SRAM $name is not a lane's table way"
    }
    dict set rams $lane $way $inst
  } elseif {$master eq "fakeregfile_128x64"} {
    if {![regexp {^g_bank\[(\d+)\]\.u_bank\.u_regfile$} $name -> bank]} {
      error "Register file $name is not a staging bank"
    }
    dict set banks $bank $inst
  } elseif {[[$inst getMaster] isBlock]} {
    error "Macro $name of $master has no place in the floorplan"
  }
}
set lanes [dict size $rams]
if {[dict size $banks] != 8 || $lanes < 2} {
  error "Expected 8 staging banks and at least 2 lanes, found [dict size $banks] and $lanes"
}

proc on_grid {value origin pitch {direction down}} {
  set steps [expr {($value - $origin) / $pitch}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [expr {$origin + $pitch * $steps}]
}

# The pins of both macro kinds are on their west edge, so the west macro of a pair is mirrored (MY) to face the channel.
# Each macro starts on the next site after its neighbour, and the pair's width is returned with that rounding.
proc place_pair {west east x y} {
  global channel_width dbu core_left site_width
  set width [expr {double([[$west getMaster] getWidth]) / $dbu}]
  set east_x [on_grid [expr {$x + $width + $channel_width}] $core_left $site_width up]
  place_macro -macro_name [$west getName] -location [list $x $y] -orientation MY -exact
  place_macro -macro_name [$east getName] -location [list $east_x $y] -orientation R0 -exact
  return [expr {[on_grid [expr {$east_x + $width}] $core_left $site_width up] - $x}]
}

# Staging banks: two pairs in each corner of the east edge, north and south, with the framer between them.
set bank_width [expr {double([[[dict get $banks 0] getMaster] getWidth]) / $dbu}]
set bank_height [expr {double([[[dict get $banks 0] getMaster] getHeight]) / $dbu}]
set bank_group [expr {4 * $bank_width + 2 * $channel_width + 4 * $site_width}]
set bank_left [on_grid [expr {$core_right - $bank_group}] $core_left $site_width]
set track_step [expr {8 * $row_height}]
set bank_north [on_grid [expr {$core_top - $bank_height}] $core_bottom $track_step]
foreach {west east y} [list 0 1 $bank_north 2 3 $bank_north 4 5 $core_bottom 6 7 $core_bottom] {
  if {$west % 4 == 0} {
    set x $bank_left
  }
  set x [expr {$x + [place_pair [dict get $banks $west] [dict get $banks $east] $x $y]}]
}

# Table SRAMs: the lanes' pairs sit side by side in the middle of the die, lanes 0 and 1 on the north edge and the rest
# on the south. Where the gap left to the banks would be narrower than a channel, they abut the banks instead.
set ram_width [expr {double([[[dict get $rams 0 0] getMaster] getWidth]) / $dbu}]
set ram_height [expr {double([[[dict get $rams 0 0] getMaster] getHeight]) / $dbu}]
set ram_north [on_grid [expr {$core_top - $ram_height}] $core_bottom $track_step]
set north_lanes [expr {($lanes + 1) / 2}]
foreach {first count y} [list 0 $north_lanes $ram_north $north_lanes [expr {$lanes - $north_lanes}] $core_bottom] {
  set lane_group [expr {$count * (2 * $ram_width + $channel_width + 2 * $site_width)}]
  set x [expr {$die_width / 2 - $lane_group / 2}]
  if {$bank_left - $x - $lane_group < $channel_width} {
    set x [expr {$bank_left - $lane_group}]
  }
  set x [on_grid $x $core_left $site_width]
  for {set lane $first} {$lane < $first + $count} {incr lane} {
    set x [expr {$x + [place_pair [dict get $rams $lane 0] [dict get $rams $lane 1] $x $y]}]
  }
}

foreach inst [concat [dict values $banks] {*}[lmap lane [dict keys $rams] {dict values [dict get $rams $lane]}]] {
  $inst setPlacementStatus FIRM
}

# KEEP-OUT
set keepout_x [expr {$keepout_x_fraction * $die_width - $keepout_size / 2}]
set keepout_y [expr {$keepout_y_fraction * $die_height - $keepout_size / 2}]
set keepout [lmap value [list $keepout_x $keepout_y [expr {$keepout_x + $keepout_size}] [expr {$keepout_y + $keepout_size}]] {
  expr {round($value * $dbu)}
}]
set halo [expr {round($keepout_halo * $dbu)}]
set blocked [list [expr {[lindex $keepout 0] - $halo}] [expr {[lindex $keepout 1] - $halo}] \
                  [expr {[lindex $keepout 2] + $halo}] [expr {[lindex $keepout 3] + $halo}]]
odb::dbBlockage_create $block {*}$blocked
foreach layer $keepout_layers {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$keepout
}

# ROWS
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Rows are split by hand at the keep-out and its halo, so that rails and taps stop there too.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [lindex $blocked 1] || [$box yMin] >= [lindex $blocked 3]} continue
  if {[$box xMax] <= [lindex $blocked 0] || [$box xMin] >= [lindex $blocked 2]} continue
  set name [$row getName]
  set site_master [$row getSite]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set origin_x [$box xMin]
  set y [$box yMin]
  set end_x [$box xMax]
  odb::dbRow_destroy $row
  set west_sites [expr {([lindex $blocked 0] - $origin_x) / $spacing}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site_master $origin_x $y $orient HORIZONTAL $west_sites $spacing
  }
  set east_x [expr {$origin_x + $spacing * int(ceil(double([lindex $blocked 2] - $origin_x) / $spacing))}]
  set east_sites [expr {($end_x - $east_x) / $spacing}]
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site_master $east_x $y $orient HORIZONTAL $east_sites $spacing
  }
}

write_db $build_dir/2_floorplan.odb
