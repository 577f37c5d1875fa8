source flow/settings.tcl
set route_dir $::env(ROUTE_DIR)
set mode $::env(TIMING_MODE)

read_db $route_dir/final.odb
source flow/corners.tcl
read_spef -corner slow $route_dir/final.spef
read_spef -corner fast $route_dir/final.spef

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# SLACK PER CLOCK AND CORNER
set summary [open $route_dir/final_timing_$mode.txt w]
foreach corner {slow fast} {
  foreach {check delay} {setup max hold min} {
    foreach group {core_clk fabric_clk asynchronous {path delay}} {
      # A later search frees the path ends of the one before, so the worst slack is read at once.
      set worst [find_timing_paths -scenes $corner -path_group [list $group] -path_delay $delay]
      if {![llength $worst]} continue
      set worst_slack [[lindex $worst 0] slack]
      set failing [find_timing_paths -scenes $corner -path_group [list $group] -path_delay $delay \
        -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
      set total 0.0
      foreach path_end $failing {
        set total [expr {$total + [$path_end slack]}]
      }
      puts $summary [format "%-5s %-5s %-6s %-12s WNS %8.1f ps  TNS %10.1f ps  failing %d" $mode $corner $check $group \
        [sta::time_sta_ui $worst_slack] [sta::time_sta_ui $total] [llength $failing]]
    }
  }
}
close $summary
puts [read [open $route_dir/final_timing_$mode.txt]]

# PATHS
set report $route_dir/final_timing_$mode.rpt
report_checks -scenes slow -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew} \
  -digits 1 > $report
report_checks -scenes slow -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 >> $report
report_checks -scenes fast -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# CLOCKS
set clock_report $route_dir/final_clocks_$mode.txt
source scripts/clock_report.tcl
