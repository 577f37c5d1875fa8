set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL  no database: give it with openroad -db"
  exit 1
}

# Taps, fill and decap have no signal pin and no Liberty function, so they are left out of the netlist.
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    dict set physical [$master getName] 1
  }
}

file mkdir [file dirname $::env(SCAN_NETLIST)]
write_verilog -remove_cells [dict keys $physical] $::env(SCAN_NETLIST)
puts "Netlist of [llength [$block getInsts]] instances written to $::env(SCAN_NETLIST), without [join [dict keys $physical] {, }]"
