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

# Marks an untouched net for the global router by reconnecting one of its pins, never a spare gate's. A spare
# cluster's tie net is marked at its tie cell's output, which leaves every spare input as it was.
proc mark_for_route {net} {
  set pin ""
  foreach candidate [$net getITerms] {
    if {![string match spare_* [[$candidate getInst] getName]]} {
      set pin $candidate
      break
    }
  }
  if {$pin eq ""} {
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set pin $candidate
      }
    }
  }
  set inst [$pin getInst]
  set keep_inst [$inst isDoNotTouch]
  set keep_net [$net isDoNotTouch]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  $pin disconnect
  $pin connect $net
  $inst setDoNotTouch $keep_inst
  $net setDoNotTouch $keep_net
  touch $net
}

# Untouched nets that the stage routes again from the global route on, because the detailed router found a
# pin of theirs without access point when they kept their wires: those of eco/access_nets.txt, and those
# that an earlier attempt of this build added to the stage's folder (flow/eco_route.tcl)
proc access_nets {folder} {
  global block
  set nets {}
  foreach file [list eco/access_nets.txt $folder/access_nets.txt] {
    if {![file exists $file]} {
      continue
    }
    set channel [open $file]
    foreach line [split [read $channel] \n] {
      set name [string trim [regsub {#.*} $line ""]]
      if {$name eq ""} {
        continue
      }
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "ECO: $file names $name, which is not a net of the base"
      }
      dict set nets $name $net
    }
    close $channel
  }
  return [dict values $nets]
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

# The hold adds five levels to the grant loop ahead of the masks, which LVT does not close at SS, so every gate
# from the hold terms to the masks is SLVT.
set loop_vt SL

# Hold terms: eligible and (saturated or priority) for each entry, one AOI21 on the inverted flop outputs. The
# gate sits halfway between the entry's eligible and saturated flops, since both start the grant loop now.
set priority_fanout [new_net u_gate.flush_priority_n_buffered]
set priority_buffer [new_cell BUFx6f_ASAP7_75t_$loop_vt u_gate.flush_priority_buffer [list A $priority_n]]
[$priority_buffer findITerm Y] connect $priority_fanout
set terms {}
set sum_x 0
set sum_y 0
for {set f 0} {$f < $entries} {incr f} {
  set flop [lindex $eligible_flops $f]
  set net [new_net u_gate.flush_hold_term_$f]
  set gate [new_cell AOI21x1_ASAP7_75t_$loop_vt u_gate.flush_hold_term_gate_$f [list \
    A1 [lindex $saturated_n $f] A2 $priority_fanout B [[$flop findITerm QN] getNet]]]
  [$gate findITerm Y] connect $net
  lassign [$flop getLocation] x y
  lassign [[[driver_of [lindex $saturated_n $f]] getInst] getLocation] saturated_x saturated_y
  $gate setLocation [expr {($x + $saturated_x) / 2}] [expr {($y + $saturated_y) / 2}]
  incr sum_x $x
  incr sum_y $y
  lappend terms $net
}
$priority_buffer setLocation [expr {$sum_x / $entries}] [expr {$sum_y / $entries}]

# Four terms to an OR4, taken in order of the eligible flops across the row so that each quad is short, and
# the inverted hold as two halves, NOR2 of two neighbouring quads each
set order [lsort -integer -index 1 [lmap flop $eligible_flops term $terms {list $term [lindex [$flop getLocation] 0]}]]
set terms [lmap item $order {lindex $item 0}]
set quads {}
set quad_gates {}
for {set k 0} {$k < 4} {incr k} {
  set net [new_net u_gate.flush_hold_quad_$k]
  set inputs [lrange $terms [expr {4 * $k}] [expr {4 * $k + 3}]]
  set gate [new_cell OR4x1_ASAP7_75t_$loop_vt u_gate.flush_hold_quad_gate_$k [list \
    A [lindex $inputs 0] B [lindex $inputs 1] C [lindex $inputs 2] D [lindex $inputs 3]]]
  [$gate findITerm Y] connect $net
  set sum_x 0
  set sum_y 0
  foreach input $inputs {
    lassign [[[driver_of $input] getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  $gate setLocation [expr {$sum_x / 4}] [expr {$sum_y / 4}]
  lappend quads $net
  lappend quad_gates $gate
}
set halves_n {}
set half_gates {}
for {set k 0} {$k < 2} {incr k} {
  set net [new_net u_gate.flush_hold_half_n_$k]
  set gate [new_cell NOR2x1_ASAP7_75t_$loop_vt u_gate.flush_hold_half_gate_$k [list \
    A [lindex $quads [expr {2 * $k}]] B [lindex $quads [expr {2 * $k + 1}]]]]
  [$gate findITerm Y] connect $net
  lassign [[lindex $quad_gates [expr {2 * $k}]] getLocation] first_x first_y
  lassign [[lindex $quad_gates [expr {2 * $k + 1}]] getLocation] second_x second_y
  $gate setLocation [expr {($first_x + $second_x) / 2}] [expr {($first_y + $second_y) / 2}]
  lappend halves_n $net
  lappend half_gates $gate
}

# Next state: hold, cleared by the synchronous reset
set hold [new_net u_gate.flush_hold]
set gate [new_cell NAND2x1_ASAP7_75t_R u_gate.flush_hold_gate [list A [lindex $halves_n 0] B [lindex $halves_n 1]]]
[$gate findITerm Y] connect $hold
set gate [new_cell AND2x2_ASAP7_75t_R u_gate.flush_priority_next_gate [list A $hold B $reset_net]]
[$gate findITerm Y] connect $priority_d

# Write-group mask: an AND3 with both inverted halves at the output of each write group's any-term cell in the
# kept level, so that every load of the term sees it gated. The flush entries lie about 100 um from the write
# groups' any terms, so each half is driven across by a buffer beside its gate and fanned out by a second one
# among the masks.
set mask_n {}
set mask_buffers {}
for {set k 0} {$k < 2} {incr k} {
  set net [new_net u_gate.flush_hold_wire_n_$k]
  set buffer [new_cell BUFx6f_ASAP7_75t_$loop_vt u_gate.flush_hold_wire_buffer_$k [list A [lindex $halves_n $k]]]
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}[[lindex $half_gates $k] getLocation]
  set mask [new_net u_gate.flush_hold_mask_n_$k]
  set buffer [new_cell BUFx8_ASAP7_75t_$loop_vt u_gate.flush_hold_mask_buffer_$k [list A $net]]
  [$buffer findITerm Y] connect $mask
  lappend mask_n $mask
  lappend mask_buffers $buffer
}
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
    set gate [new_cell AND3x2_ASAP7_75t_$loop_vt u_gate.u_grant_arb.${term}_mask_$group \
      [list A $ungated B [lindex $mask_n 0] C [lindex $mask_n 1]]]
    [$gate findITerm Y] connect $term_net
    lassign [[$driver getInst] getLocation] x y
    $gate setLocation $x $y
    incr sum_mask_x $x
    incr sum_mask_y $y
  }
}
foreach buffer $mask_buffers {
  $buffer setLocation [expr {$sum_mask_x / 22}] [expr {$sum_mask_y / 22}]
}
puts "ECO: [llength $eco_cells] cells added"

# Only the new cells move in legalization. The metal-only stage binds the cells to spares from their sites
# instead (eco_legalize 0).
if {![info exists eco_legalize] || $eco_legalize} {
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
}
