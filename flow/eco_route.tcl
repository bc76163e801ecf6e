# Detailed route of an ECO on a routed database, sourced after global_route -end_incremental with
# eco_nets (the nets to route, by name), eco_cells (the cells that the stage added or bound),
# route_drc_report and route_args (more options of detailed_route)
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]

# Untouched nets with wiring within 1 um of the new routes' guides stay regular routing without guides.
# The router rips up no net without guides, yet holds every spacing rule against it. The other untouched
# nets are held as special wiring, which keeps a sweep to about 5 min (20 with every net regular)
# and spares their pins the router's access check, which stopped an all-regular route with DRT-1231 on a
# net far from the change. The router skips the corner-spacing and end-of-line rules against special
# wiring, so a route that strays further than the reach from its guides can still meet a held net.
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round(1.0 * $dbu)}]
set bucket [expr {5 * $dbu}]
# Guide boxes of the nets to route, widened by the reach, in buckets
proc bucket_guides {} {
  global eco_nets guide_boxes reach bucket
  set guide_boxes {}
  dict for {name net} $eco_nets {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set x1 [expr {[$box xMin] - $reach}]
      set y1 [expr {[$box yMin] - $reach}]
      set x2 [expr {[$box xMax] + $reach}]
      set y2 [expr {[$box yMax] + $reach}]
      for {set i [expr {$x1 / $bucket}]} {$i <= $x2 / $bucket} {incr i} {
        for {set j [expr {$y1 / $bucket}]} {$j <= $y2 / $bucket} {incr j} {
          dict lappend guide_boxes "$i,$j" [list $x1 $y1 $x2 $y2]
        }
      }
    }
  }
}

bucket_guides

proc beside_new_routes {wire} {
  global path path_shape bucket guide_boxes
  set shapes [odb::dbWirePathItr]
  $shapes begin $wire
  while {[$shapes getNextPath $path]} {
    while {[$shapes getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set sx1 [$shape xMin]
      set sy1 [$shape yMin]
      set sx2 [$shape xMax]
      set sy2 [$shape yMax]
      for {set i [expr {$sx1 / $bucket}]} {$i <= $sx2 / $bucket} {incr i} {
        for {set j [expr {$sy1 / $bucket}]} {$j <= $sy2 / $bucket} {incr j} {
          if {![dict exists $guide_boxes "$i,$j"]} {
            continue
          }
          foreach box [dict get $guide_boxes "$i,$j"] {
            lassign $box x1 y1 x2 y2
            if {$sx2 > $x1 && $sx1 < $x2 && $sy2 > $y1 && $sy1 < $y2} {
              return 1
            }
          }
        }
      }
    }
  }
  return 0
}

# Holds every routed net that lies away from the new routes' guides as special wiring, and keeps the nets
# beside them as regular routing without guides (kept: net and its own wire, detached; held: net and wire).
proc hold_far_nets {} {
  global block path path_shape kept held
  set kept {}
  set held {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    $net clearGuides
    if {[beside_new_routes $wire]} {
      set copy [odb::dbWire_create $block]
      $copy append $wire
      $wire detach
      $copy attach $net
      lappend kept [list $net $wire]
      continue
    }

    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWirePathItr]
    $shapes begin $wire
    while {[$shapes getNextPath $path]} {
      while {[$shapes getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set point [$path_shape cget -point]
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $swire $via [$point getX] [$point getY] STRIPE
        } else {
          set width [expr {[$shape xMax] - [$shape xMin]}]
          set height [expr {[$shape yMax] - [$shape yMin]}]
          set direction [expr {$width >= $height ? 1 : 2}]
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] \
            STRIPE $direction
        }
      }
    }
    $wire detach
    $net setSpecial
    lappend held [list $net $wire]
  }
}

# Gives every held net its own wire back as regular routing
proc release_held {} {
  global held
  foreach item $held {
    lassign $item net wire
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    $wire attach $net
  }
  set held {}
}

# The base's access points next to new cells without any make the router crash as it writes them back
# (signal 11 in dbITerm::setAccessPoint), so every instance's pin access is computed again.
proc clear_pin_access {} {
  global block
  set masters {}
  set access_slots 0
  foreach inst [$block getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
    set access_slots [expr {max($access_slots, [$inst getPinAccessIdx] + 1)}]
    $inst setPinAccessIdx -1
  }
  dict for {name master} $masters {
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        for {set slot 0} {$slot < $access_slots} {incr slot} {
          $mpin clearPinAccess $slot
        }
      }
    }
  }
  foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
  }
  puts "ECO: pin access cleared on [dict size $masters] masters, $access_slots slots"
}

# The router reads about 140 markers inside the untouched nets that no iteration can mend, since those nets
# do not move. From iteration 17 on it also rips up nets beside markers whether they have guides or not,
# so the route ends after iteration 10, by which the count has stopped falling.
#
# A kept net's wire meets its pins where the base's route put their access points. The router computes every
# pin's access again, among the held wiring, and takes a pin into the worker where the net's wire meets it.
# When none of the pin's new access points lies in that worker, it stops with DRT-1231. The stage then adds
# the pin's net to the nets that the next attempt routes again from the global route on (access_nets.txt in
# the stage's folder, which eco/eco.mk reads and clears), and fails. A second route in the same session
# stopped at 293 markers, 23 of them on the new routes, against 165 after the first route's second iteration.
hold_far_nets
puts "ECO: [llength $kept] routed nets beside the new routes kept as regular routing, [llength $held] held as special wiring"
clear_pin_access
utl::teeStringBegin
set failed [catch {
  detailed_route -output_drc $route_drc_report -verbose 1 -droute_end_iter 10 {*}$route_args
} message]
set route_log [utl::teeStringEnd]
if {$failed} {
  if {$message eq "DRT-1231" && [regexp {Pin (\S+) does not have access point} $route_log -> pin_name]} {
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst ne "NULL"} {
      set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
      if {$net ne "NULL" && ![dict exists $eco_nets [$net getName]]} {
        set channel [open $out/access_nets.txt a]
        puts $channel [$net getName]
        close $channel
        error "ECO: DRT-1231 at $pin_name; [$net getName] added to $out/access_nets.txt for the next attempt"
      }
    }
  }
  error $message
}

# No remaining marker may touch a rerouted net or a new cell.
set eco_cell_names {}
foreach inst $eco_cells {
  lappend eco_cell_names [$inst getName]
}
route_guard $route_drc_report [dict keys $eco_nets] $eco_cell_names [detailed_route_num_drvs]

# The router adds patches to some unchanged regular nets, and the path shapes compared below leave them out.
# The nets in the router's own final markers get their own wire back, because a router patch can break an
# end-of-line rule against a neighbour. The rest keep the router's wire, since giving every net its own wire
# back once left a corner-spacing marker beside a new route.
set marked {}
set channel [open $route_drc_report]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    foreach source [regexp -all -inline {net:\S+} $sources] {
      dict set marked [string range $source 4 end] 1
    }
  }
}
close $channel

proc wire_shapes {wire} {
  global path path_shape
  set shapes {}
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        set layer [[$shape getTechLayer] getName]
      } elseif {[$shape getTechVia] ne "NULL"} {
        set layer [[$shape getTechVia] getName]
      } else {
        set layer [[$shape getVia] getName]
      }
      lappend shapes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return [lsort -unique $shapes]
}

# With restore_all set (the metal-only stage), every unchanged net gets its own wire back. There a router
# patch on an M2 line end of net4319 came within 40 nm of net4630's line end, which sign-off's rule check
# marks and the router's own list did not.
set restore_all [expr {[info exists restore_unchanged] && $restore_unchanged}]
set moved 0
set restored 0
set cleared 0
foreach item $kept {
  lassign $item net wire
  set routed [$net getWire]
  set own [wire_shapes $wire]
  if {[wire_shapes $routed] ne $own} {
    odb::dbWire_destroy $wire
    incr moved
  } elseif {$restore_all && ![dict exists $marked [$net getName]]} {
    odb::dbWire_destroy $routed
    $wire attach $net
    incr cleared
  } elseif {[dict exists $marked [$net getName]]} {
    odb::dbWire_destroy $routed
    $wire attach $net
    incr restored
  } else {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: of [llength $kept] nets beside the new routes, $moved moved, $restored in the router's markers and $cleared others given their own wires back"

release_held
