set db [ord::get_db]
set block [ord::get_db_block]

# NAME QUERIES
# The database keeps the netlist's escapes before bus brackets, so names are compared without them.
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] $inst
}
set nets [dict create]
foreach net [$block getNets] {
  dict set nets [string map {\\ {}} [$net getName]] $net
}

proc existing_net {name} {
  if {![dict exists $::nets $name]} {
    error "ECO 1: no net $name"
  }
  return [dict get $::nets $name]
}

# A register keeps its RTL name followed by the cell type that synthesis gave it (u_config.route[0]$_SDFFE_PN0P_).
proc register {name} {
  set found [dict keys [dict filter $::instances script {key value} {
    expr {$key eq $name || [string first "$name\$" $key] == 0}
  }]]
  if {[llength $found] != 1} {
    error "ECO 1: [llength $found] registers named $name"
  }
  return [dict get $::instances [lindex $found 0]]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "ECO 1: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc new_net {name} {
  if {[dict exists $::nets $name]} {
    error "ECO 1: net $name exists already"
  }
  set net [odb::dbNet_create $::block $name]
  dict set ::nets $name $net
  return $net
}

# A new cell is placed on the existing cell that it connects to, so that legalization moves it only a little.
set added 0
proc new_cell {master name neighbour connections} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "ECO 1: cannot create $name of $master"
  }
  dict for {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  if {[$neighbour isPlaced]} {
    $inst setOrient [$neighbour getOrient]
    $inst setLocation {*}[$neighbour getLocation]
    $inst setPlacementStatus PLACED
  }
  incr ::added
  return $inst
}

set reconnected [dict create]
proc reconnect {iterm net} {
  $iterm disconnect
  $iterm connect $net
  dict lappend ::reconnected [[$iterm getInst] getName] [[$iterm getMTerm] getName]
}

proc is_register {inst} {
  regexp {^(DFF|SDF|ICG|fake)} [[$inst getMaster] getName]
}

# Registers reached from the output of a cell through combinational logic.
proc reached_registers {start} {
  set reached {}
  set visited [dict create $start 1]
  set pending [list $start]
  while {[llength $pending] > 0} {
    set pending [lassign $pending inst]
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach load [[$output getNet] getITerms] {
        if {[$load isOutputSignal]} continue
        set next [$load getInst]
        if {[is_register $next]} {
          lappend reached [string map {\\ {}} [$next getName]]
        } elseif {![dict exists $visited $next]} {
          dict set visited $next 1
          lappend pending $next
        }
      }
    }
    if {[dict size $visited] > 5000} {
      error "ECO 1: the cone of [$start getName] is larger than expected"
    }
  }
  return $reached
}

# EXISTING NETS
set reset_net [pin_net [dict get $instances u_core_reset.u_second] QN]
set write_net [existing_net u_config.pred_control_write]
set select_net [existing_net u_config.pred_control_select]
set read_net [existing_net u_config.register_read]

# ABSENT-FIELD BITS
# Each flop holds PRED_CONTROL bit 16 + g and reloads itself while the register is not written.
# The command data flop gives that bit inverted on QN, so the load select is a NAND with the write strobe.
# The flops take the master, clock net and scan enable of the group's first slot enable flop.
# Their scan input is their own QN until scan stitching places them in a chain.
for {set group 0} {$group < 4} {incr group} {
  set neighbour [register "u_config.slot_enable\[[expr {4 * $group}]\]"]
  set data_flop [register "u_config.command_data\[[expr {16 + $group}]\]"]
  set flop_master [[$neighbour getMaster] getName]

  set stored [new_net "u_config.absent_pass_inverted\[$group\]"]
  set absent_pass($group) [new_net "u_config.absent_pass\[$group\]"]
  set load [new_net "u_config.absent_pass_load\[$group\]"]
  set next [new_net "u_config.absent_pass_next\[$group\]"]

  set flop_pins [dict create CLK [pin_net $neighbour CLK] D $next QN $stored]
  if {[string match SDFH* $flop_master]} {
    dict set flop_pins SE [pin_net $neighbour SE]
    dict set flop_pins SI $stored
  }
  new_cell $flop_master "u_config.absent_pass\[$group\]\$_SDFFE_PN0P_" $neighbour $flop_pins
  new_cell INVx1_ASAP7_75t_L "u_config.absent_pass_invert_$group" $neighbour \
    [dict create A $stored Y $absent_pass($group)]
  new_cell NAND2x1_ASAP7_75t_L "u_config.absent_pass_load_$group" $data_flop \
    [dict create A $write_net B [pin_net $data_flop QN] Y $load]
  new_cell OA211x2_ASAP7_75t_L "u_config.absent_pass_next_$group" $neighbour \
    [dict create A1 $write_net A2 $absent_pass($group) B $load C $reset_net Y $next]
}

# SLOT ENABLES OF THE COMMIT DECISION
# Mapping rebuilds the AND over the slots from the registers wherever that is faster, so the edit does not
# attach to a slot result. It gives the commit decision an enable that is low for an absent slot under its
# group's bit, which passes the slot as if it were disabled, and leaves the enable seen by the register read
# and by the flop's own reload as it is. A load that serves both sides through an inverter or buffer is split
# behind that cell.
proc split_enable {slot net inverted} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_register $inst]} continue

    set reached [reached_registers $inst]
    set read_side [expr {[lsearch -regexp $reached {^u_config\.(response_data|slot_enable)\[}] >= 0}]
    set commit_side [expr {[lsearch -regexp $reached {^u_writer\.write_pointer\[}] >= 0}]
    if {$read_side && !$commit_side} continue

    if {$commit_side && !$read_side} {
      reconnect $iterm [slot_enable_net $slot $inverted]
    } elseif {$commit_side && [regexp {^(INV|BUF)} [[$inst getMaster] getName] -> kind]} {
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} {
          split_enable $slot [$pin getNet] [expr {$kind eq "INV" ? !$inverted : $inverted}]
        }
      }
    } else {
      error "ECO 1: [$inst getName] of slot $slot reaches neither side or cannot be split"
    }
  }
}

# The enable of one polarity or the other is made once, on the slot's flop.
proc slot_enable_net {slot inverted} {
  global slot_enable_nets absent_pass
  if {![info exists slot_enable_nets($slot,$inverted)]} {
    set flop [register "u_config.slot_enable\[$slot\]"]
    set absent [existing_net "u_predicate.slot_absent\[$slot\]"]
    set group $absent_pass([expr {$slot / 4}])
    if {$inverted} {
      set net [new_net "u_predicate.slot_waived\[$slot\]"]
      new_cell AO21x1_ASAP7_75t_L "u_predicate.slot_waived_$slot" $flop \
        [dict create A1 $group A2 $absent B [pin_net $flop QN] Y $net]
    } else {
      set net [new_net "u_predicate.slot_required\[$slot\]"]
      new_cell AOI21x1_ASAP7_75t_L "u_predicate.slot_required_$slot" $flop \
        [dict create A1 $group A2 $absent B [pin_net $flop QN] Y $net]
    }
    set slot_enable_nets($slot,$inverted) $net
  }
  return $slot_enable_nets($slot,$inverted)
}

for {set slot 0} {$slot < 16} {incr slot} {
  split_enable $slot [pin_net [register "u_config.slot_enable\[$slot\]"] QN] 1
  if {![info exists slot_enable_nets($slot,0)] && ![info exists slot_enable_nets($slot,1)]} {
    error "ECO 1: no load of slot $slot's enable reaches the commit decision"
  }
}

# REGISTER READ
# The flops are ORed into the response data register ahead of its D pin, so that mapping cannot bypass the edit.
# The strobe carries the reset, because the response data register resets synchronously.
set read_strobe [new_net u_config.pred_control_read]
set first_response [register "u_config.response_data\[16\]"]
new_cell AND3x1_ASAP7_75t_L u_config.pred_control_read_gate $first_response \
  [dict create A $read_net B $select_net C $reset_net Y $read_strobe]
for {set group 0} {$group < 4} {incr group} {
  set bit [expr {16 + $group}]
  set response [register "u_config.response_data\[$bit\]"]
  set next [new_net "u_config.response_data_next\[$bit\]"]
  new_cell AO21x1_ASAP7_75t_L "u_config.read_absent_pass_$group" $response \
    [dict create A1 $read_strobe A2 $absent_pass($group) B [pin_net $response D] Y $next]
  reconnect [$response findITerm D] $next
}

set pins [llength [concat {*}[dict values $reconnected]]]
puts "ECO 1: $added instances added, 0 removed, [dict size $reconnected] reconnected on $pins pins"
