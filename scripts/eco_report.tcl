# The ECO's database is loaded by the caller, and the database it started from is read beside it.
set block [ord::get_db_block]
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(ECO_START)
set start_block [[$start_db getChip] getBlock]

set physical {CORE_SPACER CORE_WELLTAP ENDCAP}
proc logic_cells {block} {
  global physical
  set cells [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in $physical} continue
    dict set cells [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}
set before [logic_cells $start_block]
set after [logic_cells $block]

# COUNTS
set added {}
set removed {}
set resized {}
set moved {}
dict for {name entry} $after {
  if {![dict exists $before $name]} {
    lappend added $name
    continue
  }
  lassign [dict get $before $name] master location orient
  if {$master ne [lindex $entry 0]} {
    lappend resized $name
  }
  if {$location ne [lindex $entry 1] || $orient ne [lindex $entry 2]} {
    lappend moved $name
  }
}
dict for {name entry} $before {
  if {![dict exists $after $name]} {
    lappend removed $name
  }
}

# ALLOWANCE
# 1.5% of the cells of the base's synthesized netlist, as the synthesis report counts them.
set synth_cells ""
foreach line [split [read [open $::env(ECO_SYNTH)]] \n] {
  if {[regexp {^\s*(\d+)\s+\S+\s+cells$} $line -> count]} {
    set synth_cells $count
  }
}
if {$synth_cells eq ""} {
  error "No cell count in $::env(ECO_SYNTH)"
}
set allowance [expr {0.015 * $synth_cells}]
puts [format "added %d, removed %d, resized %d, moved %d of %d synthesized cells (%.3f%%, allowance 1.5%%, %d cells)" \
  [llength $added] [llength $removed] [llength $resized] [llength $moved] $synth_cells \
  [expr {100.0 * [llength $moved] / $synth_cells}] [expr {int($allowance)}]]
foreach {label names} [list added $added removed $removed resized $resized moved $moved] {
  foreach name [lsort $names] {
    puts "  $label $name"
  }
}
if {[llength $moved] > $allowance} {
  puts "ECO FAIL  [llength $moved] instances moved, over the allowance of [expr {int($allowance)}]"
  exit 1
}
puts "ECO PASS  [llength $moved] instances moved within the allowance of [expr {int($allowance)}]"
