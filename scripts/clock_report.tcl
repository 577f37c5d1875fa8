set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend macro_masters [$master getName]
    }
  }
}

# ARRIVALS
# The late arrival of the rising clock edge at each register and macro clock pin, per corner. Clock gates are no sinks
# here, and a pin reached only through an inversion is counted apart.
sta::worst_slack -max
set arrivals {}
set inverted 0
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter is_clock] {
  set kind [expr {[get_property [$pin instance] ref_name] in $macro_masters ? "macro" : "register"}]
  set latest {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\d+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} continue
    set key [list $clock $corner $kind]
    if {![dict exists $latest $key] || [$path arrival] > [dict get $latest $key]} {
      dict set latest $key [$path arrival]
    }
  }
  $paths finish
  if {![dict size $latest]} {
    incr inverted
  }
  dict for {key arrival} $latest {
    dict lappend arrivals $key [sta::time_sta_ui $arrival]
  }
}

# TABLE
set report [open $clock_report w]
puts $report [format "%-12s %-6s %-9s %6s %8s %8s %8s %8s" clock corner sinks count min mean max skew]
foreach key [lsort [dict keys $arrivals]] {
  set values [dict get $arrivals $key]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts $report [format "%-12s %-6s %-9s %6d %8.1f %8.1f %8.1f %8.1f" {*}$key [llength $values] $low $mean $high \
    [expr {$high - $low}]]
}
puts $report "Late arrival of the rising edge in ps. Pins clocked only through an inversion: $inverted"
close $report
puts [read [open $clock_report]]
