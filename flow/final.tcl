source flow/settings.tcl
set route_dir $::env(ROUTE_DIR)

# The base reads the database of the repair on routed wires, an ECO the one of its own routing stage.
set final_input [expr {[info exists ::env(FINAL_DB)] ? $::env(FINAL_DB) : "14_detail_route.odb"}]
set final_drc [expr {[info exists ::env(FINAL_DRC)] ? $::env(FINAL_DRC) : "14_route_drc.rpt"}]
read_db $route_dir/$final_input
set block [ord::get_db_block]

# DATABASE AND VIEWS
# The database and DEF are written ahead of extraction, which drops the router's patches.
global_connect
write_db $route_dir/final.odb
write_def $route_dir/final.def

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $route_dir/final.v

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $route_dir/final.spef

# DESIGN FIGURES
# Cells are counted without fill, decap and taps. Utilization counts cells, taps and macros over the core.
set cells 0
set slvt 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {[$master getType] ni {CORE_SPACER ENDCAP}} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set drc_count 0
foreach line [split [read [open $route_dir/$final_drc]] \n] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr drc_count
  }
}
set congested 0
foreach report [glob -nocomplain $route_dir/13_congestion*.rpt] {
  incr congested [llength [regexp -all -inline -line {^\s*violation type:} [read [open $report]]]]
}

set summary [open $route_dir/final_design.txt w]
puts $summary [format "cells %d, cell area %.0f um2, macro area %.0f um2, utilization %.1f%%" $cells $cell_area \
  $macro_area [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
puts $summary [format "SLVT %d cells, %.1f%% of cells" $slvt [expr {100.0 * $slvt / $cells}]]
puts $summary "global route congestion markers $congested, router violations $drc_count"
close $summary
puts [read [open $route_dir/final_design.txt]]
