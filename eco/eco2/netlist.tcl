set block [ord::get_db_block]
set added {}
set reconnected {}

# REGISTER QUERIES
# Synthesis ends a register's name with the kind of flop it mapped, and the name is kept without it.
set registers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(DFFHQN|DFFASRHQN|SDFH)x} [[$inst getMaster] getName]]} {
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

# EXISTING REGISTERS
# lane_valid of the tokenizer and lookup_valid of the lane hold the same bit, and synthesis merges some pairs, so
# the guard reads whichever remains and the lane's own copy is gated.
set stage4_end [register u_tokenizer.stage4_end]
set stage4_malformed [register u_tokenizer.stage4_malformed]
foreach lane {0 1 2 3} {
  set valid($lane) [register u_tokenizer.lane_valid\[$lane\] u_tokenizer.lane_valid\[0\]\[$lane\] g_lane\[$lane\].u_lane.lookup_valid]
  set lookup($lane) [register g_lane\[$lane\].u_lane.lookup_valid u_tokenizer.lane_valid\[0\]\[$lane\] u_tokenizer.lane_valid\[$lane\]]
  for {set bit 0} {$bit <= 16} {incr bit} {
    set lane_count($lane,$bit) [inverted_output [register u_tokenizer.lane_count\[$lane\]\[$bit\]]]
  }
  for {set bit 0} {$bit < 25} {incr bit} {
    set lane_next($lane,$bit) [inverted_output [register u_tokenizer.lane_next\[$lane\]\[$bit\]]]
  }
}
for {set bit 0} {$bit < 20} {incr bit} {
  set window($bit) [register u_tokenizer.kept_window\[$bit\]]
}

# Synthesis maps the nesting stack as a memory of two words that hold eight groups each, so group g lies in word
# g / 8 from bit 25 * (g % 8) on.
for {set group 0} {$group < 16} {incr group} {
  for {set bit 0} {$bit < 25} {incr bit} {
    set word [expr {$group / 8}]
    set index [expr {25 * ($group % 8) + $bit}]
    set stack_end($group,$bit) [inverted_output [register u_tokenizer.group_end\[$word\]\[$index\]]]
  }
}
set core_reset [inverted_output [register u_core_reset.u_second]]
set fabric_up [register u_fabric_up_sync.q]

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
# The last lane is the one that is valid while the next is not. Both polarities are formed, because the flops give
# only QN and the selects below use either. The inverted flags drive two copies, one for the count and one for the
# field end.
set prefix u_tokenizer.guard
set last(3) [gate INVx2_ASAP7_75t_L $prefix.last_3 Y [dict create A [inverted_output $valid(3)]] $valid(3)]
foreach copy {count field} {
  set not_last($copy,3) [gate BUFx4_ASAP7_75t_L $prefix.not_last_3.$copy Y [dict create A [inverted_output $valid(3)]] $valid(3)]
}
set valid_net(3) $last(3)
foreach lane {2 1 0} {
  set later $valid_net([expr {$lane + 1}])
  set valid_inverted [inverted_output $valid($lane)]
  if {$lane > 0} {
    set valid_net($lane) [gate INVx1_ASAP7_75t_L $prefix.valid_$lane Y [dict create A $valid_inverted] $valid($lane)]
  }
  set last($lane) [gate NOR2x1_ASAP7_75t_L $prefix.last_$lane Y [dict create A $valid_inverted B $later] $valid($lane)]
  foreach copy {count field} {
    set not_last($copy,$lane) [gate OR2x4_ASAP7_75t_L $prefix.not_last_$lane.$copy Y \
      [dict create A $valid_inverted B $later] $valid($lane)]
  }
}

# LAST LANE SELECT
# A true value is selected by the true lane flags, an inverted value by the inverted flags, so a flop's QN needs no
# inverter of its own.
proc select_true {name values anchor} {
  set low [gate AO22x1_ASAP7_75t_L $name.low Y [dict create \
    A1 $::last(0) A2 [lindex $values 0] B1 $::last(1) B2 [lindex $values 1]] $anchor]
  gate AO221x1_ASAP7_75t_L $name Y [dict create \
    A1 $::last(2) A2 [lindex $values 2] B1 $::last(3) B2 [lindex $values 3] C $low] $anchor
}

proc select_inverted {name copy values anchor} {
  set low [gate OA22x2_ASAP7_75t_L $name.low Y [dict create \
    A1 $::not_last($copy,0) A2 [lindex $values 0] B1 $::not_last($copy,1) B2 [lindex $values 1]] $anchor]
  gate OA221x2_ASAP7_75t_L $name Y [dict create \
    A1 $::not_last($copy,2) A2 [lindex $values 2] B1 $::not_last($copy,3) B2 [lindex $values 3] C $low] $anchor
}

set last_nested [select_true $prefix.nested [list $lane_count(0,0) $lane_count(1,0) $lane_count(2,0) $lane_count(3,0)] $valid(0)]
for {set bit 1} {$bit <= 16} {incr bit} {
  set count_inverted($bit) [select_inverted $prefix.count_$bit count \
    [list $lane_count(0,$bit) $lane_count(1,$bit) $lane_count(2,$bit) $lane_count(3,$bit)] [register u_tokenizer.lane_count\[0\]\[$bit\]]]
}

# TOP GROUP END
# The inverted end of the top group is the AND over the groups of the inverted count bit above each group OR its
# inverted end, which reads every group_end QN directly.
for {set bit 0} {$bit < 25} {incr bit} {
  set anchor [register u_tokenizer.group_end\[0\]\[$bit\]]
  set term {}
  for {set group 0} {$group < 16} {incr group} {
    lappend term [list $count_inverted([expr {$group + 1}]) $stack_end($group,$bit)]
  }
  set part {}
  foreach first {0 3 6 9} {
    lassign [lindex $term $first] a1 a2
    lassign [lindex $term [expr {$first + 1}]] b1 b2
    lassign [lindex $term [expr {$first + 2}]] c1 c2
    lappend part [gate OA222x2_ASAP7_75t_L $prefix.top_end_$bit.part_$first Y \
      [dict create A1 $a1 A2 $a2 B1 $b1 B2 $b2 C1 $c1 C2 $c2] $anchor]
  }
  foreach first {12 14} carried {0 1} {
    lassign [lindex $term $first] a1 a2
    lassign [lindex $term [expr {$first + 1}]] b1 b2
    lappend part [gate OA221x2_ASAP7_75t_L $prefix.top_end_$bit.part_$first Y \
      [dict create A1 $a1 A2 $a2 B1 $b1 B2 $b2 C [lindex $part $carried]] $anchor]
  }
  set top_inverted($bit) [gate AND4x1_ASAP7_75t_L $prefix.top_end_$bit Y \
    [dict create A [lindex $part 2] B [lindex $part 3] C [lindex $part 4] D [lindex $part 5]] $anchor]
}

# LANE PAIRS
# A pass whose lane_valid flags are not a prefix has more than one last lane, and the patched RTL then ORs their
# field ends. Lanes 0 and 1 are never both last, and neither are lanes 2 and 3, so each pair shares one adder whose
# operand is the lane_next of whichever lane of the pair is last.
foreach pair {0 1} {
  set first_lane [expr {2 * $pair}]
  set second_lane [expr {$first_lane + 1}]
  set anchor $valid($first_lane)
  set either($pair) [gate OR2x2_ASAP7_75t_L $prefix.pair_$pair Y [dict create A $last($first_lane) B $last($second_lane)] $anchor]
  set neither($pair) [gate NOR2x1_ASAP7_75t_L $prefix.pair_${pair}_inverted Y \
    [dict create A $last($first_lane) B $last($second_lane)] $anchor]
  for {set bit 0} {$bit < 20} {incr bit} {
    set master [expr {$bit % 2 ? "OAI22x1_ASAP7_75t_L" : "OA22x2_ASAP7_75t_L"}]
    set operand($pair,$bit) [gate $master $prefix.operand_$pair.bit_$bit Y [dict create \
      A1 $not_last(field,$first_lane) A2 $lane_next($first_lane,[expr {$bit + 5}]) \
      B1 $not_last(field,$second_lane) B2 $lane_next($second_lane,[expr {$bit + 5}])] \
      [register u_tokenizer.lane_next\[$first_lane\]\[[expr {$bit + 5}]\]]]
  }
}

# FIELD END OF EACH PAIR
# The adder adds kept_window to the operand, bits 24:5 of a lane_next. Its ripple alternates polarity: even bits
# take inverted inputs and give a true carry and sum, odd bits take true inputs and give both inverted, so the
# operands above alternate between OA22 and OAI22. Bits 13:7 and 19:14 are formed for a carry in of 0 and of 1 and
# selected by the carry below them, because a ripple over all 20 bits reached overrun_seen with 41 ps of slack at
# synthesis. Every kept_window bit goes through one cell to the adders, so the loop register sees one more load.
for {set bit 0} {$bit < 20} {incr bit} {
  set master [expr {$bit % 2 ? "INVx2_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}]
  set window_input($bit) [gate $master $prefix.window_$bit Y [dict create A [inverted_output $window($bit)]] $window($bit)]
}

# First bit of a block for a fixed carry in, from two-input gates. Returns the sum, then the carry out.
proc block_start {name pair bit value} {
  set anchor [register u_tokenizer.lane_next\[[expr {2 * $pair}]\]\[[expr {$bit + 5}]\]]
  set same [expr {$bit % 2 == $value}]
  set inputs [dict create A $::window_input($bit) B $::operand($pair,$bit)]
  set carry [gate [expr {$same ? "NOR2x1_ASAP7_75t_L" : "NAND2x1_ASAP7_75t_L"}] $name.carry_[expr {$bit + 1}] Y $inputs $anchor]
  set sum [gate [expr {$same ? "XOR2x1_ASAP7_75t_L" : "XNOR2x1_ASAP7_75t_L"}] $name.bit_$bit Y $inputs $anchor]
  list $sum $carry
}

# Full adders for bits first to last from the given carry. Returns the sums, then the carry out.
proc ripple {name pair carry first final} {
  set block [ord::get_db_block]
  set anchor [register u_tokenizer.lane_next\[[expr {2 * $pair}]\]\[[expr {$first + 5}]\]]
  set sums {}
  for {set bit $first} {$bit <= $final} {incr bit} {
    set adder [odb::dbInst_create $block [[ord::get_db] findMaster FAx1_ASAP7_75t_L] $name.adder_$bit]
    lappend ::added $adder
    if {[$anchor isPlaced]} {
      $adder setLocation {*}[$anchor getLocation]
      $adder setPlacementStatus PLACED
    }
    [$adder findITerm A] connect $::window_input($bit)
    [$adder findITerm B] connect $::operand($pair,$bit)
    [$adder findITerm CI] connect $carry
    set sum [odb::dbNet_create $block $name.bit_$bit]
    [$adder findITerm SN] connect $sum
    lappend sums $sum
    if {$bit < 19} {
      set carry [odb::dbNet_create $block $name.carry_[expr {$bit + 1}]]
      [$adder findITerm CON] connect $carry
    }
  }
  lappend sums $carry
}

foreach pair {0 1} {
  set name $prefix.sum_$pair
  lassign [block_start $name $pair 0 0] sum($pair,0) carry
  set low [ripple $name $pair $carry 1 6]
  for {set bit 1} {$bit <= 6} {incr bit} {
    set sum($pair,$bit) [lindex $low [expr {$bit - 1}]]
  }
  set carry [lindex $low end]

  foreach {first final} {7 13 14 19} {
    set anchor [register u_tokenizer.lane_next\[[expr {2 * $pair}]\]\[[expr {$first + 5}]\]]
    set name $prefix.sum_$pair.from_$first
    foreach value {0 1} {
      lassign [block_start $name.carry_in_$value $pair $first $value] start start_carry
      set result($value) [concat [list $start] [ripple $name.carry_in_$value $pair $start_carry [expr {$first + 1}] $final]]
    }

    # The carry below the block is true after an even bit and inverted after an odd one.
    set turned [gate INVx2_ASAP7_75t_L $name.carry_turned Y [dict create A $carry] $anchor]
    set buffered [gate INVx3_ASAP7_75t_L $name.carry_buffered Y [dict create A $turned] $anchor]
    if {$first % 2} {
      set carry_true $buffered
      set carry_inverted $turned
    } else {
      set carry_true $turned
      set carry_inverted $buffered
    }
    for {set bit $first} {$bit <= $final} {incr bit} {
      set position [expr {$bit - $first}]
      set sum($pair,$bit) [gate AO22x1_ASAP7_75t_L $name.bit_$bit Y [dict create \
        A1 $carry_true A2 [lindex $result(1) $position] B1 $carry_inverted B2 [lindex $result(0) $position]] $anchor]
    }
    if {$final < 19} {
      set carry [gate AO22x2_ASAP7_75t_L $name.carry_out Y [dict create \
        A1 $carry_true A2 [lindex $result(1) end] B1 $carry_inverted B2 [lindex $result(0) end]] $anchor]
    }
  }
}

# LAST LANE'S FIELD END
# Bits 4:0 come from lane_next directly and the odd sums are inverted, so both are selected inverted and turned.
for {set bit 0} {$bit < 25} {incr bit} {
  set anchor [register u_tokenizer.lane_next\[0\]\[$bit\]]
  if {$bit < 5} {
    set end_inverted [select_inverted $prefix.field_end_$bit.inverted field \
      [list $lane_next(0,$bit) $lane_next(1,$bit) $lane_next(2,$bit) $lane_next(3,$bit)] $anchor]
    set end($bit) [gate INVx1_ASAP7_75t_L $prefix.field_end_$bit Y [dict create A $end_inverted] $anchor]
  } elseif {$bit % 2} {
    set position [expr {$bit - 5}]
    set end($bit) [gate AO22x1_ASAP7_75t_L $prefix.field_end_$bit Y \
      [dict create A1 $either(0) A2 $sum(0,$position) B1 $either(1) B2 $sum(1,$position)] $anchor]
  } else {
    set position [expr {$bit - 5}]
    set end_inverted [gate OA22x2_ASAP7_75t_L $prefix.field_end_$bit.inverted Y \
      [dict create A1 $neither(0) A2 $sum(0,$position) B1 $neither(1) B2 $sum(1,$position)] $anchor]
    set end($bit) [gate INVx1_ASAP7_75t_L $prefix.field_end_$bit Y [dict create A $end_inverted] $anchor]
  }
}

# COMPARE
# The carry out of the field end plus the inverted top end is set when the field ends beyond the top group. Blocks
# of five bits ripple with a carry in of 0 and of 1 side by side, and the block carries then select each other.
for {set low 0} {$low < 25} {incr low 5} {
  set anchor [register u_tokenizer.lane_next\[0\]\[$low\]]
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
set overrun [gate AND2x2_ASAP7_75t_L $prefix.overrun Y [dict create A $carry B $last_nested] $guard]

# GUARD STATE
# The flop holds until the overrunning record's end has left C4, and while it holds the lanes in C3 belong to that
# record, so they are stopped.
set stage4_end_net [gate INVx1_ASAP7_75t_L $prefix.stage4_end Y [dict create A [inverted_output $stage4_end]] $stage4_end]
set stop [gate NOR2x1_ASAP7_75t_L $prefix.stop Y [dict create A $guard_output B $stage4_end_net] $guard]
set fabric_reset [gate INVx1_ASAP7_75t_L $prefix.fabric_up Y [dict create A [inverted_output $fabric_up]] $fabric_up]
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

# NETS ROUTED AGAIN FROM SCRATCH
# The router stopped on this existing pin in both routings of the edit that reached its third iteration, with and
# without padding around the new cells (DRT-1231: the pin has no access point), when it ripped up the pin's net, which
# the edit does not touch, to clear violations beside the new wires. The net's wires are removed here, so that the
# router routes it from scratch with the new cells in place.
# The database keeps an escape before each bus bracket of a name.
foreach pin_name {u_tokenizer.group_end[1][92]$_DFFE_PP_/SE} {
  lassign [split $pin_name /] inst_name term_name
  set inst_name [string map {[ \\[ ] \\]} $inst_name]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "ECO 2: no instance $inst_name"
  }
  set net [[$inst findITerm $term_name] getNet]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts "ECO 2: wires of [$net getName] removed, on $pin_name"
}
