# Spare cells: the flush priority's sites on a placed database, and the binding of sites to spares.
# Sourced by flow/spares.tcl, flow/check_floorplan.tcl and flow/eco_metal.tcl.

# Names in the database carry escaped brackets.
proc spare_escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc spare_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return NULL
}

proc spare_flop {block name} {
  set prefix "[spare_escaped $name]\$"
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] == 0 && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  error "Spares: no flop $name"
}

proc spare_center {insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

proc spare_mean {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    lassign $point x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# The any-term cell behind a kept net of the arbiter, through any buffers that repair put after it
proc spare_any_term_cell {block term group} {
  set net [$block findNet [spare_escaped "u_gate.u_grant_arb.$term\[$group\]"]]
  if {$net eq "NULL"} {
    error "Spares: no net u_gate.u_grant_arb.$term\[$group\]"
  }
  set driver [spare_driver $net]
  while {$driver ne "NULL" && ![string match u_gate.u_grant_arb.u_group_any.* [[$driver getInst] getName]] &&
         [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    set driver [spare_driver [[[$driver getInst] findITerm A] getNet]]
  }
  if {$driver eq "NULL" || ![string match u_gate.u_grant_arb.u_group_any.* [[$driver getInst] getName]]} {
    error "Spares: $term\[$group\] is not driven from u_gate.u_grant_arb.u_group_any"
  }
  return [$driver getInst]
}

# Where the functional edit (flow/eco_netlist.tcl) puts its cells, before legalization: a list of
# {cell x y label} in database units, with the loop's gates in field_vt and the priority flop's own cells in
# priority_vt. The flop goes to the centre of the flush entries' flops, next to the chain link that the edit
# takes, and its next-state AND2 with it.
proc spare_edit_sites {block field_vt priority_vt} {
  set entries 16
  set writes 176
  set sites {}
  set loop _ASAP7_75t_$field_vt
  set own _ASAP7_75t_$priority_vt

  # Hold terms, halfway between each flush entry's eligible and saturated-wait flops
  set eligible {}
  set entry_flops {}
  set terms {}
  for {set f 0} {$f < $entries} {incr f} {
    set flop [spare_flop $block "u_gate.eligible\[[expr {$writes + $f}]\]"]
    set saturated [spare_flop $block "u_gate.flush_wait\[[expr {7 * $f + 6}]\]"]
    lassign [$flop getLocation] x y
    lassign [$saturated getLocation] saturated_x saturated_y
    set point [list [expr {($x + $saturated_x) / 2}] [expr {($y + $saturated_y) / 2}]]
    lappend sites [list AOI21x1$loop {*}$point hold_term_$f]
    lappend eligible $flop
    lappend entry_flops $flop $saturated
    lappend terms [list $x $point]
  }
  lappend sites [list BUFx6f$loop {*}[spare_center $eligible] priority_buffer]
  set centre [spare_center $entry_flops]
  lappend sites [list SDFHx1$own {*}$centre priority_flop]
  lappend sites [list AND2x2$own {*}$centre priority_next]

  # Quads in the order of the eligible flops across the row, halves of two quads each, and the NAND2 of
  # the halves between them
  set terms [lsort -integer -index 0 $terms]
  set quads {}
  for {set k 0} {$k < 4} {incr k} {
    set point [spare_mean [lmap item [lrange $terms [expr {4 * $k}] [expr {4 * $k + 3}]] {lindex $item 1}]]
    lappend sites [list OR4x1$loop {*}$point hold_quad_$k]
    lappend quads $point
  }
  set halves {}
  for {set k 0} {$k < 2} {incr k} {
    set point [spare_mean [lrange $quads [expr {2 * $k}] [expr {2 * $k + 1}]]]
    lappend sites [list NOR2x1$loop {*}$point hold_half_$k]
    lappend sites [list BUFx6f$loop {*}$point hold_wire_buffer_$k]
    lappend halves $point
  }
  lappend sites [list NAND2x1$own {*}[spare_mean $halves] hold]

  # Masks at the any-term cells, and their two fan-out buffers among them
  set masks {}
  foreach term {any_all any_masked} {
    for {set group 0} {$group < 11} {incr group} {
      set point [[spare_any_term_cell $block $term $group] getLocation]
      lappend sites [list AND3x2$loop {*}$point ${term}_mask_$group]
      lappend masks $point
    }
  }
  set point [spare_mean $masks]
  for {set k 0} {$k < 2} {incr k} {
    lappend sites [list BUFx8$loop {*}$point hold_mask_buffer_$k]
  }
  return $sites
}

# Spare cells by master: a dict from master name to a list of {inst x y}
proc spare_cells {block} {
  set spares {}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      dict lappend spares [[$inst getMaster] getName] [list $inst {*}[$inst getLocation]]
    }
  }
  return $spares
}

# Each site takes the nearest free spare of its kind (Manhattan distance), in the order given. Returns a list
# of {label kind inst distance}, with inst NULL where no spare of the kind is left.
proc spare_bind {sites spares} {
  set used {}
  set table {}
  foreach site $sites {
    lassign $site kind x y label
    set best NULL
    set best_distance 0
    if {[dict exists $spares $kind]} {
      foreach item [dict get $spares $kind] {
        lassign $item inst spare_x spare_y
        if {[dict exists $used $inst]} {
          continue
        }
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
          set best $inst
          set best_distance $distance
        }
      }
    }
    if {$best ne "NULL"} {
      dict set used $best 1
    }
    lappend table [list $label $kind $best $best_distance]
  }
  return $table
}
