set block [ord::get_db_block]
set added {}
set reconnected {}

# NAME QUERIES
# Verilog escapes the brackets of a name, and synthesis ends a register's name with the kind of flop it mapped.
proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

proc existing_net {name} {
  set net [[ord::get_db_block] findNet [escaped $name]]
  if {$net eq "NULL"} {
    error "no net named $name"
  }
  return $net
}

set registers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(DFFHQN|SDFH)x} [[$inst getMaster] getName]]} {
    set name [string map {\\ {}} [$inst getName]]
    dict set registers [regsub {\$[^.]*$} $name {}] $inst
  }
}

proc register {args} {
  foreach name $args {
    if {[dict exists $::registers $name]} {
      return [dict get $::registers $name]
    }
  }
  error "no register named [join $args { or }]"
}

proc inverted_output {register} {
  [$register findITerm QN] getNet
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "net [$net getName] has no driver"
}

# NEW CELLS
# Each gate drives a net named after it and is placed on the cell given as anchor, for the legalizer to move.
proc gate {master name output inputs anchor} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_out]
  [$inst findITerm $output] connect $net
  dict for {pin input} $inputs {
    [$inst findITerm $pin] connect $input
  }
  if {[$anchor isPlaced]} {
    $inst setLocation {*}[$anchor getLocation]
    $inst setPlacementStatus PLACED
  }
  lappend ::added $inst
  return $net
}

# Every reader of a register's output moves to the gated net, except the new cells. A scan input stays too, so that
# the chain still shifts the register itself.
proc divert {net gated} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [lsearch -exact $::added [$iterm getInst]] >= 0 || [[$iterm getMTerm] getName] eq "SI"} {
      continue
    }
    $iterm disconnect
    $iterm connect $gated
    lappend ::reconnected "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}

# EXISTING REGISTERS AND NETS
# lane_valid of the tokenizer and lookup_valid of the lane hold the same bit, and synthesis merges some pairs, so
# the guard reads whichever remains and the lane's own copy is gated.
set stage4_end [register u_tokenizer.stage4_end]
set stage4_malformed [register u_tokenizer.stage4_malformed]
foreach lane {0 1 2 3} {
  set valid($lane) [register u_tokenizer.lane_valid\[$lane\] u_tokenizer.lane_valid\[0\]\[$lane\] g_lane\[$lane\].u_lane.lookup_valid]
  set lookup($lane) [register g_lane\[$lane\].u_lane.lookup_valid u_tokenizer.lane_valid\[0\]\[$lane\] u_tokenizer.lane_valid\[$lane\]]
  set nested($lane) [inverted_output [register u_tokenizer.lane_count\[$lane\]\[0\]]]
  for {set bit 0} {$bit < 25} {incr bit} {
    set field_end($lane,$bit) [existing_net u_tokenizer.g_replay\[$lane\].field_end\[$bit\]]
    set top_end($lane,$bit) [existing_net u_tokenizer.g_replay\[$lane\].top_end\[$bit\]]
  }
}
set core_reset [existing_net core_reset_n]
set fabric_reset [existing_net fabric_in_core_n]

# GUARD FLOP
# The flop takes the master and clock of the C4 register beside it. A scan flop shifts its own output until the
# stitching stage puts it into a chain.
set master [$stage4_malformed getMaster]
set guard [odb::dbInst_create $block $master u_tokenizer.overrun_seen]
set guard_output [odb::dbNet_create $block u_tokenizer.overrun_seen_inverted]
[$guard findITerm QN] connect $guard_output
[$guard findITerm CLK] connect [[$stage4_malformed findITerm CLK] getNet]
if {[$guard findITerm SE] ne "NULL"} {
  [$guard findITerm SE] connect [[$stage4_malformed findITerm SE] getNet]
  [$guard findITerm SI] connect $guard_output
}
if {[$stage4_malformed isPlaced]} {
  $guard setLocation {*}[$stage4_malformed getLocation]
  $guard setPlacementStatus PLACED
}
lappend added $guard

# LAST ISSUED LANE
# Issued lanes form a prefix, so the last one is the lane that is valid while the next is not.
set prefix u_tokenizer.guard
set valid_net(3) [gate INVx2_ASAP7_75t_L $prefix.valid_3 Y [dict create A [inverted_output $valid(3)]] $valid(3)]
set last(3) $valid_net(3)
foreach lane {2 1 0} {
  set next [expr {$lane + 1}]
  if {$lane > 0} {
    set valid_net($lane) [gate INVx1_ASAP7_75t_L $prefix.valid_$lane Y [dict create A [inverted_output $valid($lane)]] $valid($lane)]
  }
  set last($lane) [gate NOR2x2_ASAP7_75t_L $prefix.last_$lane Y \
    [dict create A [inverted_output $valid($lane)] B $valid_net($next)] $valid($lane)]
}

# LAST LANE'S ENDS
# The top group's end is selected inverted, as the compare below needs it.
proc last_lane_value {name inverted values} {
  set anchor [driver [lindex $values 0]]
  set low [gate AO22x1_ASAP7_75t_L $name.low Y [dict create \
    A1 $::last(0) A2 [lindex $values 0] B1 $::last(1) B2 [lindex $values 1]] $anchor]
  set master [expr {$inverted ? "AOI221x1_ASAP7_75t_L" : "AO221x1_ASAP7_75t_L"}]
  gate $master $name Y [dict create \
    A1 $::last(2) A2 [lindex $values 2] B1 $::last(3) B2 [lindex $values 3] C $low] $anchor
}

set last_nested [last_lane_value $prefix.nested 0 [list $nested(0) $nested(1) $nested(2) $nested(3)]]
for {set bit 0} {$bit < 25} {incr bit} {
  set end($bit) [last_lane_value $prefix.field_end_$bit 0 [list $field_end(0,$bit) $field_end(1,$bit) $field_end(2,$bit) $field_end(3,$bit)]]
  set top_inverted($bit) [last_lane_value $prefix.top_end_$bit 1 [list $top_end(0,$bit) $top_end(1,$bit) $top_end(2,$bit) $top_end(3,$bit)]]
}

# COMPARE
# The carry out of the field end plus the inverted top end is set when the field ends beyond the top group. A plain
# ripple of 25 majority gates takes about 800 ps at SS, so blocks of five bits ripple with a carry in of 0 and of 1
# side by side, and the block carries then select each other.
for {set low 0} {$low < 25} {incr low 5} {
  set anchor [driver $end($low)]
  set zero [gate AND2x2_ASAP7_75t_L $prefix.zero_$low Y [dict create A $end($low) B $top_inverted($low)] $anchor]
  if {$low > 0} {
    set one [gate OR2x2_ASAP7_75t_L $prefix.one_$low Y [dict create A $end($low) B $top_inverted($low)] $anchor]
  }
  for {set bit [expr {$low + 1}]} {$bit < $low + 5} {incr bit} {
    set zero [gate MAJx2_ASAP7_75t_L $prefix.zero_$bit Y [dict create A $end($bit) B $top_inverted($bit) C $zero] $anchor]
    if {$low > 0} {
      set one [gate MAJx2_ASAP7_75t_L $prefix.one_$bit Y [dict create A $end($bit) B $top_inverted($bit) C $one] $anchor]
    }
  }
  if {$low == 0} {
    set carry $zero
  } else {
    set carry [gate AO21x1_ASAP7_75t_L $prefix.carry_[expr {$low + 5}] Y [dict create A1 $carry A2 $one B $zero] $anchor]
  }
}
set overrun [gate AND2x2_ASAP7_75t_L $prefix.overrun Y [dict create A $carry B $last_nested] [driver $carry]]

# GUARD STATE
# The flop holds until the overrunning record's end has left C4, and while it holds the lanes in C3 belong to that
# record, so they are stopped.
set stage4_end_net [gate INVx1_ASAP7_75t_L $prefix.stage4_end Y [dict create A [inverted_output $stage4_end]] $stage4_end]
set stop [gate NOR2x1_ASAP7_75t_L $prefix.stop Y [dict create A $guard_output B $stage4_end_net] $guard]
set next_state [gate OA211x2_ASAP7_75t_L $prefix.next_state Y \
  [dict create A1 $overrun A2 $stop B $core_reset C $fabric_reset] $guard]
[$guard findITerm D] connect $next_state

# LANE STOP
foreach lane {0 1 2 3} {
  set lookup_output [inverted_output $lookup($lane)]
  set stopped [gate OR2x2_ASAP7_75t_L $prefix.lookup_stopped_$lane Y [dict create A $lookup_output B $stop] $lookup($lane)]
  divert $lookup_output $stopped
}

# MALFORMED MARK
set malformed_output [inverted_output $stage4_malformed]
set marked [gate AND2x2_ASAP7_75t_L $prefix.stage4_malformed Y [dict create A $malformed_output B $guard_output] $stage4_malformed]
divert $malformed_output $marked

puts "ECO 2: [llength $added] instances added, 0 removed, [llength $reconnected] pins reconnected"
foreach pin $reconnected {
  puts "  reconnected $pin"
}
