# Flush-priority ECO: netlist edit and legalization of the new cells, on a loaded base database
set block [ord::get_db_block]
set db [ord::get_db]
set eco_cells {}
set eco_nets {}

# Names in the database carry escaped brackets.
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return NULL
}

proc touch {net} {
  global eco_nets
  dict set eco_nets [$net getName] $net
}

proc new_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  touch $net
  return $net
}

# New cell, named apart from every net, at the mean location of the cells on the given nets; the legalizer moves it to a free site.
proc new_cell {master name connections} {
  global block db eco_cells
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "ECO: cannot create $name ($master)"
  }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach {pin net} $connections {
    foreach other [$net getITerms] {
      lassign [[$other getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
    [$inst findITerm $pin] connect $net
    touch $net
  }
  if {$count} {
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  }
  $inst setPlacementStatus PLACED
  lappend eco_cells $inst
  return $inst
}

# A clock gate anywhere between the core_clk port and this net, through the tree's buffers and inverters
proc behind_clock_gate {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      return 1
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 1
}

proc flop_named {name} {
  global block
  foreach inst [$block getInsts] {
    if {[string first "[escaped $name]\$" [$inst getName]] == 0 && [regexp {^SDF} [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  error "ECO: no scan flop $name"
}

proc threshold {inst} {
  regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt
  return $vt
}

# Flush entries: eligible flops 176 to 191, saturated wait bit 6 of each entry's count (flat bit 7 f + 6)
set entries 16
set writes 176
set eligible_flops {}
set saturated_n {}
for {set f 0} {$f < $entries} {incr f} {
  lappend eligible_flops [flop_named "u_gate.eligible\[[expr {$writes + $f}]\]"]
  lappend saturated_n [[[flop_named "u_gate.flush_wait\[[expr {7 * $f + 6}]\]"] findITerm QN] getNet]
}

# Chain link between two u_gate flops nearest the flush entries, with an ungated clock leaf
set sum_x 0
set sum_y 0
foreach net [concat [lmap flop $eligible_flops {[$flop findITerm QN] getNet}] $saturated_n] {
  lassign [[[driver_of $net] getInst] getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
set center_x [expr {$sum_x / (2 * $entries)}]
set center_y [expr {$sum_y / (2 * $entries)}]
set best ""
set best_distance 0
foreach inst [$block getInsts] {
  if {![string match u_gate.* [$inst getName]] || ![regexp {^SDFHx[123]_} [[$inst getMaster] getName]]} {
    continue
  }
  if {[behind_clock_gate [[$inst findITerm CLK] getNet]]} {
    continue
  }
  foreach pin [[[$inst findITerm QN] getNet] getITerms] {
    set next [$pin getInst]
    if {[[$pin getMTerm] getName] ne "SI" || ![string match u_gate.* [$next getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [list $inst $pin]
      set best_distance $distance
    }
  }
}
if {$best eq ""} {
  error "ECO: no scan link between two u_gate flops"
}
lassign $best chain_before chain_after_si
puts "ECO: priority flop joins the chain after [$chain_before getName], before [[$chain_after_si getInst] getName]"

# Synchronised core reset, from the buffer of its tree nearest the flush entries
set reset_nets {}
set pending [list [$block findNet core_rst_n_sync]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  lappend reset_nets $net
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {[$pin isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
}
set reset_net ""
foreach net $reset_nets {
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    continue
  }
  lassign [[$driver getInst] getLocation] x y
  set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
  if {$reset_net eq "" || $distance < $reset_distance} {
    set reset_net $net
    set reset_distance $distance
  }
}
puts "ECO: reset from [$reset_net getName], one of [llength $reset_nets] nets of the core reset tree"

# Priority flop, named as synthesis names it so that registers pair by name
set flop_vt [threshold $chain_before]
set priority_n [new_net {u_gate.flush_priority$_SDFF_PN0__QN}]
set priority_d [new_net {u_gate.flush_priority$_SDFF_PN0__D}]
set scan_in [[$chain_before findITerm QN] getNet]
$chain_after_si disconnect
$chain_after_si connect $priority_n
set flop [new_cell SDFHx1_ASAP7_75t_$flop_vt {u_gate.flush_priority$_SDFF_PN0_} [list \
  CLK [[$chain_before findITerm CLK] getNet] SE [[$chain_before findITerm SE] getNet] SI $scan_in D $priority_d]]
[$flop findITerm QN] connect $priority_n
lassign [$chain_before getLocation] x y
$flop setLocation $x $y

# Overdue pairs: saturated and eligible for two entries in one OAI22 from the inverted flop outputs. Each gate
# sits between its four flops, so the eligible flops, which start the grant loop, see only a short stub.
set pairs {}
for {set k 0} {$k < $entries / 2} {incr k} {
  set net [new_net u_gate.flush_overdue_pair_$k]
  set first [expr {2 * $k}]
  set second [expr {2 * $k + 1}]
  set eligible_first [[[lindex $eligible_flops $first] findITerm QN] getNet]
  set eligible_second [[[lindex $eligible_flops $second] findITerm QN] getNet]
  set gate [new_cell OAI22x1_ASAP7_75t_L u_gate.flush_overdue_pair_gate_$k [list \
    A1 [lindex $saturated_n $first] A2 $eligible_first B1 [lindex $saturated_n $second] B2 $eligible_second]]
  [$gate findITerm Y] connect $net
  set sum_x 0
  set sum_y 0
  foreach input [list [lindex $saturated_n $first] $eligible_first [lindex $saturated_n $second] $eligible_second] {
    lassign [[[driver_of $input] getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  $gate setLocation [expr {$sum_x / 4}] [expr {$sum_y / 4}]
  lappend pairs $net
}
set halves {}
for {set k 0} {$k < 2} {incr k} {
  set net [new_net u_gate.flush_overdue_half_$k]
  set inputs [lrange $pairs [expr {4 * $k}] [expr {4 * $k + 3}]]
  set gate [new_cell OR4x1_ASAP7_75t_L u_gate.flush_overdue_half_gate_$k [list \
    A [lindex $inputs 0] B [lindex $inputs 1] C [lindex $inputs 2] D [lindex $inputs 3]]]
  [$gate findITerm Y] connect $net
  lappend halves $net
}

# Waiting is the flush group's own any term, which the arbiter already forms from the same eligible flops.
set waiting [$block findNet [escaped "u_gate.u_grant_arb.any_all\[11\]"]]
if {$waiting eq "NULL"} {
  error "ECO: no net u_gate.u_grant_arb.any_all\[11\]"
}
set priority [new_net u_gate.flush_priority_q]
set gate [new_cell INVx1_ASAP7_75t_L u_gate.flush_priority_q_gate [list A $priority_n]]
[$gate findITerm Y] connect $priority

# Hold, inverted: no overdue pair, and not priority while a flush is waiting
set hold_n [new_net u_gate.flush_hold_n]
set hold_gate [new_cell AOI211x1_ASAP7_75t_L u_gate.flush_hold_n_gate [list \
  A1 $priority A2 $waiting B [lindex $halves 0] C [lindex $halves 1]]]
[$hold_gate findITerm Y] connect $hold_n

# Next state: hold, cleared by the synchronous reset
set reset_active [new_net u_gate.flush_priority_reset]
set gate [new_cell INVx1_ASAP7_75t_R u_gate.flush_priority_reset_gate [list A $reset_net]]
[$gate findITerm Y] connect $reset_active
set gate [new_cell NOR2x1_ASAP7_75t_R u_gate.flush_priority_next_gate [list A $hold_n B $reset_active]]
[$gate findITerm Y] connect $priority_d

# Write-group mask: an AND at the output of each write group's any-term cell in the kept level, so that every
# load of the term sees it gated. One buffer takes the 22 loads off the hold gate.
set mask_n [new_net u_gate.flush_hold_mask_n]
set buffer [new_cell BUFx4_ASAP7_75t_L u_gate.flush_hold_mask_buffer [list A $hold_n]]
[$buffer findITerm Y] connect $mask_n
set sum_mask_x 0
set sum_mask_y 0
foreach term {any_all any_masked} {
  for {set group 0} {$group < 11} {incr group} {
    set named [$block findNet [escaped "u_gate.u_grant_arb.$term\[$group\]"]]
    if {$named eq "NULL"} {
      error "ECO: no net u_gate.u_grant_arb.$term\[$group\]"
    }

    # Repair may have put buffers between the kept cell and the named net.
    set term_net $named
    set driver [driver_of $term_net]
    while {$driver ne "NULL" && ![string match u_gate.u_grant_arb.u_group_any.* [[$driver getInst] getName]] &&
           [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      set term_net [[[$driver getInst] findITerm A] getNet]
      set driver [driver_of $term_net]
    }
    if {$driver eq "NULL" || ![string match u_gate.u_grant_arb.u_group_any.* [[$driver getInst] getName]]} {
      error "ECO: $term\[$group\] is not driven from u_gate.u_grant_arb.u_group_any"
    }
    if {[llength [$term_net getITerms]] < 2} {
      error "ECO: $term\[$group\] drives no cell, so its mask would not reach the group choice"
    }

    set ungated [new_net [escaped "u_gate.u_grant_arb.${term}_ungated\[$group\]"]]
    $driver disconnect
    $driver connect $ungated
    touch $term_net
    set gate [new_cell AND2x2_ASAP7_75t_[threshold [$driver getInst]] u_gate.u_grant_arb.${term}_mask_$group \
      [list A $ungated B $mask_n]]
    [$gate findITerm Y] connect $term_net
    lassign [[$driver getInst] getLocation] x y
    $gate setLocation $x $y
    incr sum_mask_x $x
    incr sum_mask_y $y
  }
}
$buffer setLocation [expr {$sum_mask_x / 22}] [expr {$sum_mask_y / 22}]
puts "ECO: [llength $eco_cells] cells added"

# Only the new cells move in legalization.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $eco_cells $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
