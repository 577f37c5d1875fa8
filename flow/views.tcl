source flow/settings.tcl
set database [expr {[info exists ::env(VIEWS_DB)] ? $::env(VIEWS_DB) : "build/route/final.odb"}]
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
set corner [expr {[info exists ::env(VIEWS_CORNER)] ? $::env(VIEWS_CORNER) : ""}]

# A placed database has no wires to extract. VIEWS_PARASITICS=placement then estimates them, for a trial of this script.
set estimated [expr {[info exists ::env(VIEWS_PARASITICS)] && $::env(VIEWS_PARASITICS) eq "placement"}]

read_db $database
file mkdir $views_dir

if {$corner eq ""} {
  # ABSTRACT
  write_abstract_lef -bloat_occupied_layers $views_dir/projector.lef

  # NETLIST
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $views_dir/projector.v

  # PARASITICS
  # ASAP7 has one set of extraction rules, so this SPEF serves the slow, typical and fast models alike.
  if {$estimated} {
    puts "No SPEF: $database has no wires to extract"
  } else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $views_dir/projector.spef
  }

  # CONSTRAINTS
  # Copied by content, so that each copy is dated now and make sees it as newer than the database.
  foreach mode {func scan} {
    set source [open constraints/$mode.sdc]
    set copy [open $views_dir/projector_$mode.sdc w]
    puts -nonewline $copy [read $source]
    close $source
    close $copy
  }
  exit
}

# LIBERTY OF THE CORNER
# One corner is loaded in a session, because with several write_timing_model gives the fast model the slow corner's
# clock-to-output.
set codes {slow SS typical TT fast FF}
if {![dict exists $codes $corner]} {
  error "VIEWS_CORNER is $corner, not one of [dict keys $codes]"
}
set code [dict get $codes $corner]
suppress_message STA 1212
set lib_dir $platform_dir/lib/NLDM
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${code}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${code}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${code}_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

# MODEL CONSTRAINTS
# The function-mode SDC is read without its set_driving_cell, because write_timing_model counts the clock port's driver
# into every arc, and at the chip that port is driven by the chip's own tree.
file mkdir $views_dir/model
set model_sdc $views_dir/model/func_$corner.sdc
set source [open constraints/func.sdc]
set copy [open $model_sdc w]
set removed 0
foreach line [split [read $source] \n] {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    if {[string index [string trimright $line] end] eq "\\"} {
      error "constraints/func.sdc continues a set_driving_cell over several lines"
    }
    incr removed
    continue
  }
  puts $copy $line
}
close $source
close $copy
puts "$model_sdc: $removed set_driving_cell commands left out"

# PARASITICS AND TIMING
# The parasitics are read again after the SDC, because OpenSTA times a port load set after them wrongly until then.
proc annotate {} {
  global estimated views_dir platform_dir min_routing_layer max_routing_layer
  if {$estimated} {
    source $platform_dir/setRC.tcl
    set_routing_layers -signal $min_routing_layer-$max_routing_layer
    estimate_parasitics -placement
  } else {
    read_spef $views_dir/projector.spef
  }
}

# A placed database has no clock tree, so its clocks stay ideal.
annotate
set ::clock_tree_built [expr {!$estimated}]
read_sdc $model_sdc
annotate
set_operating_conditions -analysis_type on_chip_variation

# MODEL
write_timing_model -library_name projector_$corner -cell_name projector $views_dir/projector_$corner.lib
puts "Timing model of the $corner corner ($code) written to $views_dir/projector_$corner.lib"
