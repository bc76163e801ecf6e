# Clock tree edits shared by the tree and its repair

# Buffer that drives a net, or an empty string where none does
proc driving_buffer {net} {
  set driver ""
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver [$pin getInst]
    }
  }
  if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
    return ""
  }
  return $driver
}

# Mean location of the pins' cells, in database units
proc centroid {pins} {
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [[$pin getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
}

# Sinks given as {pin x y distance}, grouped: the sink left with the largest distance seeds a group, which takes
# every sink left within reach of it. Each group lists its pins in the order of the sinks.
proc reach_groups {sinks reach} {
  set groups {}
  while {[llength $sinks]} {
    lassign [lindex [lsort -integer -decreasing -index 3 $sinks] 0] seed_pin seed_x seed_y
    set group {}
    set rest {}
    foreach item $sinks {
      lassign $item pin x y
      if {abs($x - $seed_x) + abs($y - $seed_y) <= $reach} {
        lappend group $pin
      } else {
        lappend rest $item
      }
    }
    lappend groups $group
    set sinks $rest
  }
  return $groups
}

# New clock buffer at x y, fed from net feed, with the pins moved onto its own clock net
proc add_clock_buffer {master name feed pins x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
