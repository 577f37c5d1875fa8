source flow/settings.tcl
read_db $build_dir/6_scan_swap.odb
source flow/libraries.tcl
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $dont_use

# ECO NETS
# The nets that the ECO 1 edit reads (the specification's ECO 1 nets) keep their names only while the buffer
# that synthesis put behind some of them stays, so those buffers are kept out of the removal below and of later
# repairs.
set eco_nets {u_predicate.slot_absent* u_config.pred_control_* u_config.register_read}
set eco_buffers 0
foreach net [[ord::get_db_block] getNets] {
  set name [string map {\\ {}} [$net getName]]
  set hook 0
  foreach pattern $eco_nets {
    if {[string match $pattern $name]} {
      set hook 1
    }
  }
  set driver [$net getFirstOutput]
  if {$hook && $driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    [$driver getInst] setDoNotTouch 1
    incr eco_buffers
  }
}
puts "Buffers kept for the ECO nets: $eco_buffers"

# BUFFERS
# Synthesis buffers were sized without wires, so they are taken out and the nets buffered again after placement.
# scan_en is freed only while ports and nets are buffered, so that it gets a buffer tree like any other net. Its timing
# against both clocks means nothing in functional mode, so it is held at 0 for placement and the reports.
remove_buffers
unset_case_analysis [get_ports scan_en]
buffer_ports
set_case_analysis 0 [get_ports scan_en]

# PLACEMENT
# The target density follows the fill of the free core: the padded cells take 48% of it with the placer's allowance
# for pin density. At 0.56 they spread over 85% of it, where 0.60 packed the middle band and 0.52 cost setup.
set padding 1
global_placement -timing_driven -routability_driven -density 0.56 -pad_left $padding -pad_right $padding
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
# Legalization keeps the placer's one-site gap, so that the M2 accesses of neighbouring cells' pins keep their
# end-of-line spacing.
set_placement_padding -global -left $padding -right $padding
detailed_placement
check_placement

report_design_area
report_worst_slack -max
report_tns
write_db $build_dir/7_global_place.odb
