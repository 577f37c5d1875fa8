source flow/settings.tcl
read_db $build_dir/5_pins.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# FLOP SWAP
# Each DFFHQN becomes the SDFH of the same drive under the same name, since the scan flop has the same D, CLK and QN.
# Synchronizer stages stay plain, so that no shift path crosses between clocks through them.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
  set name [$inst getName]
  if {[regexp {(^|\.)u_\w+_sync\w*\.[^.]+$} [string map {\\ {}} $name]]} {
    lappend kept $name
    continue
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
global_connect

puts "Scan flops: $swapped swapped, [llength $kept] synchronizer stages kept plain"
foreach name $kept {
  puts "  kept $name"
}
if {$swapped == 0} {
  error "No flop was swapped for its scan twin"
}

write_db $build_dir/6_scan_swap.odb
