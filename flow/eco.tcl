# Flush-priority ECO of wbm on the base's routed and filled database (ECO_BASE)
source flow/common.tcl
source flow/corners.tcl
load_corner_stage $::env(ECO_BASE)
set final $out/final
file mkdir $final
set timing_report $reports/eco_timing.txt
file delete $timing_report

remove_fillers
global_route -start_incremental
source flow/eco_netlist.tcl

# Nets whose M1, V1 or M2 wiring lies over a new cell give way as well, so that the new pins can be
# reached. Each is marked for the global router by reconnecting one of its pins. Clock nets stay.
set pin_layers {M1 M2 V1}
set cell_boxes {}
foreach inst $eco_cells {
  set box [$inst getBBox]
  lappend cell_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set crossing 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL" || [$net getSigType] eq "CLOCK" || [dict exists $eco_nets [$net getName]]} {
    continue
  }
  set shapes [odb::dbWirePathItr]
  $shapes begin $wire
  set hit 0
  while {!$hit && [$shapes getNextPath $path]} {
    while {[$shapes getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer [expr {[[$via getBottomLayer] getName] eq "M1" ? "V1" : "above"}]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      if {[lsearch -exact $pin_layers $layer] < 0} {
        continue
      }
      foreach box $cell_boxes {
        lassign $box x1 y1 x2 y2
        if {[$shape xMax] > $x1 && [$shape xMin] < $x2 && [$shape yMax] > $y1 && [$shape yMin] < $y2} {
          set hit 1
          break
        }
      }
      if {$hit} {
        break
      }
    }
  }
  if {$hit} {
    set pin [lindex [$net getITerms] 0]
    $pin disconnect
    $pin connect $net
    touch $net
    incr crossing
  }
}
puts "ECO: $crossing nets with wiring over the new cells"

# Every net with a new or moved pin loses its wires and is routed again.
dict for {name net} $eco_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $eco_nets] nets routed again"
global_route -end_incremental

# On a routed block the detailed router sweeps every region three times before it repairs anything
# (52 minutes a sweep here). Every other routed net is therefore held as special wiring, which the
# router keeps fixed, and its own wire is detached until routing is done. Its guides go, because the
# router would read them as those of a regular net (DRT-0218).
set held_extra {}
proc hold_routed_nets {} {
  global block held_extra
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set held {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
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
    if {[dict exists $held_extra [$net getName]]} {
      foreach extra [dict get $held_extra [$net getName]] {
        lassign $extra layer x1 y1 x2 y2
        set direction [expr {$x2 - $x1 >= $y2 - $y1 ? 1 : 2}]
        odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 STRIPE $direction
      }
    }
    $wire detach
    $net setSpecial
    $net clearGuides
    lappend held [list $net $wire]
  }
  puts "ECO: [llength $held] routed nets held as special wiring, [dict size $held_extra] with keep-out boxes"
  return $held
}

proc release_held_nets {held} {
  foreach item $held {
    lassign $item net wire
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    $wire attach $net
  }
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

proc route_released {round} {
  global reports
  set held [hold_routed_nets]
  clear_pin_access
  detailed_route -output_drc $reports/eco_route_drc_$round.rpt -verbose 1
  release_held_nets $held
}

# The router does not hold its corner-spacing and end-of-line rules against special wiring, so a wire it
# lays next to a held net can break them (the release run's first ECO: 17 markers in sign-off's routing
# check, each between a routed net and a held one). Each round writes the database, checks the rules in the
# window of the routed nets in a session of its own (flow/eco_check.tcl), and keeps the markers that the
# same check does not show on the base. Every signal net of such a marker is routed again, the held partner
# too, on guides made from its own wire: a routed net's own wire next to its pin access stays where it was, so the partner
# has to move (release run: with only the routed nets routed again, 15 of the 17 markers stayed in place). A
# clock net keeps its wires; for the round its held wiring gains a box over the marker, larger on each side by
# 0.1 um in the first round, 0.2 in the second and so on, which the router keeps clear. (A routing blockage
# there left the route as it was, and a box of 0.1 um moved it by one track, not far enough.) Markers of one net alone are left to sign-off: the router
# accepts them on its own nets, and in the release run the five of them, at one spot of one net, were not
# among sign-off's markers.
proc eco_window {} {
  global block eco_nets
  set box {}
  dict for {name net} $eco_nets {
    foreach pin [$net getITerms] {
      set pin_box [[$pin getInst] getBBox]
      set corners [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]
      if {![llength $box]} {
        set box $corners
      } else {
        set box [list [expr {min([lindex $box 0], [lindex $corners 0])}] [expr {min([lindex $box 1], [lindex $corners 1])}] \
          [expr {max([lindex $box 2], [lindex $corners 2])}] [expr {max([lindex $box 3], [lindex $corners 3])}]]
      }
    }
  }
  set margin [expr {2 * [$block getDbUnitsPerMicron]}]
  set die [$block getDieArea]
  return [list [expr {max([$die xMin], [lindex $box 0] - $margin)}] [expr {max([$die yMin], [lindex $box 1] - $margin)}] \
    [expr {min([$die xMax], [lindex $box 2] + $margin)}] [expr {min([$die yMax], [lindex $box 3] + $margin)}]]
}

# Markers of a database in the window, as {type layer box nets}; box in database units
proc window_markers {odb window name} {
  global block out reports
  set report $reports/$name.rpt
  file delete $report
  set log $out/logs/$name.log
  if {[catch {exec env ECO_CHECK_DB=$odb ECO_CHECK_BOX=$window ECO_CHECK_REPORT=$report \
                openroad -no_init -no_splash -exit flow/eco_check.tcl > $log 2>@1}]} {
    error "ECO: the rule check of $odb failed, see $log"
  }
  if {![file exists $report]} {
    error "ECO: the rule check of $odb wrote no report, see $log"
  }
  set dbu [$block getDbUnitsPerMicron]
  set channel [open $report]
  set text [read $channel]
  close $channel
  set found {}
  foreach entry [lrange [split [string map [list "violation type: " \x01] $text] \x01] 1 end] {
    if {![regexp {^([^\n]*)\n\s*srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
          $entry -> type sources x1 y1 x2 y2 layer]} {
      error "ECO: unparsed marker in $report: [string range $entry 0 200]"
    }
    set nets {}
    foreach source [split [string trim $sources]] {
      if {[regexp {^net:(.+)$} $source -> net_name]} {
        lappend nets $net_name
      }
    }
    lappend found [list [string trim $type] $layer [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}] \
      [lsort $nets]]
  }
  return $found
}

# Guides for a net that was held: the base's guides no longer reach its pins (DRT-0218, "Guide is not
# connected to design"), so they are made from the net's own wire, each shape's box widened to whole global
# routing cells, on both layers of a via, and each pin whole on M1 and M2.
proc wire_guides {net} {
  global block
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set step_x [expr {[lindex $xs 1] - [lindex $xs 0]}]
  set step_y [expr {[lindex $ys 1] - [lindex $ys 0]}]
  set die [$block getDieArea]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set shapes [odb::dbWirePathItr]
  $shapes begin [$net getWire]
  set boxes {}
  while {[$shapes getNextPath $path]} {
    while {[$shapes getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layers [list [$via getBottomLayer] [$via getTopLayer]]
      } else {
        set layers [list [$shape getTechLayer]]
      }
      set x1 [expr {max([$die xMin], [lindex $xs 0] + $step_x * int(floor(([$shape xMin] - [lindex $xs 0]) / double($step_x))))}]
      set y1 [expr {max([$die yMin], [lindex $ys 0] + $step_y * int(floor(([$shape yMin] - [lindex $ys 0]) / double($step_y))))}]
      set x2 [expr {min([$die xMax], [lindex $xs 0] + $step_x * int(ceil(([$shape xMax] - [lindex $xs 0]) / double($step_x))))}]
      set y2 [expr {min([$die yMax], [lindex $ys 0] + $step_y * int(ceil(([$shape yMax] - [lindex $ys 0]) / double($step_y))))}]
      foreach layer $layers {
        dict set boxes [list [$layer getName] $x1 $y1 $x2 $y2] $layer
      }
    }
  }
  # Every pin whole, on M1 and M2, so that the router finds each pin inside a guide (DRT-0215)
  set tech [ord::get_db_tech]
  foreach pin [$net getITerms] {
    set pin_box [$pin getBBox]
    set x1 [expr {max([$die xMin], [lindex $xs 0] + $step_x * int(floor(([$pin_box xMin] - [lindex $xs 0]) / double($step_x))))}]
    set y1 [expr {max([$die yMin], [lindex $ys 0] + $step_y * int(floor(([$pin_box yMin] - [lindex $ys 0]) / double($step_y))))}]
    set x2 [expr {min([$die xMax], [lindex $xs 0] + $step_x * int(ceil(([$pin_box xMax] - [lindex $xs 0]) / double($step_x))))}]
    set y2 [expr {min([$die yMax], [lindex $ys 0] + $step_y * int(ceil(([$pin_box yMax] - [lindex $ys 0]) / double($step_y))))}]
    foreach name {M1 M2} {
      dict set boxes [list $name $x1 $y1 $x2 $y2] [$tech findLayer $name]
    }
  }
  dict for {key layer} $boxes {
    lassign $key name x1 y1 x2 y2
    odb::dbGuide_create $net $layer $layer [odb::new_Rect $x1 $y1 $x2 $y2] 0
  }
  return [dict size $boxes]
}

# The guides of the routed nets, kept so that a net can be routed again in a later round after it has been
# held (holding clears a net's guides)
set eco_guides {}
dict for {name net} $eco_nets {
  dict set eco_guides $name [lmap guide [$net getGuides] {
    list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]
  }]
}

set window [eco_window]
puts "ECO: rule check window $window"
route_released 0
set base_markers {}
foreach marker [window_markers $::env(ECO_BASE) $window eco_check_base] {
  dict set base_markers $marker 1
}
puts "ECO: [dict size $base_markers] markers in the window on the base"
set rounds 5
for {set round 1} {$round <= $rounds} {incr round} {
  write_db $out/eco_check.odb
  set markers {}
  set alone 0
  foreach marker [window_markers $out/eco_check.odb $window eco_check_$round] {
    if {[dict exists $base_markers $marker]} {
      continue
    }
    if {[llength [lindex $marker 3]] < 2} {
      incr alone
      continue
    }
    lappend markers $marker
  }
  puts "ECO: round $round, [llength $markers] new markers between nets, $alone on one net"
  if {![llength $markers] || $round == $rounds} {
    break
  }
  set again {}
  set held_extra {}
  set bloat [expr {round(0.1 * $round * [$block getDbUnitsPerMicron])}]
  foreach marker $markers {
    lassign $marker type layer box nets
    foreach name $nets {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "ECO: a marker names the unknown net $name"
      }
      if {[$net getSigType] ne "CLOCK"} {
        dict set again [$net getName] $net
      } else {
        lassign $box x1 y1 x2 y2
        dict lappend held_extra [$net getName] [list [[ord::get_db_tech] findLayer $layer] \
          [expr {$x1 - $bloat}] [expr {$y1 - $bloat}] [expr {$x2 + $bloat}] [expr {$y2 + $bloat}]]
      }
    }
  }
  dict for {name net} $again {
    $net clearGuides
    if {[dict exists $eco_guides $name]} {
      foreach guide [dict get $eco_guides $name] {
        odb::dbGuide_create $net {*}$guide
      }
    } else {
      wire_guides $net
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO: round $round routes [dict size $again] nets again, [dict size $held_extra] clock nets keep a box clear"
  route_released $round
}
set held_extra {}
file delete $out/eco_check.odb

check_antennas -report_file $reports/eco_antennas.txt
if {![design_is_routed -verbose]} {
  error "ECO: unrouted nets remain"
}

# Fill as in the finish stage
set fillers {}
foreach vt $place_vts {
  set tag [string map {VT ""} $vt]
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_db $final/$design.odb
write_def $final/$design.def
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $final/$design.v

# Timing on extracted parasitics, each corner with its own SPEF
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final/$design.spef
foreach corner [dict keys $corner_libraries] {
  read_spef -corner $corner $final/$design.spef
}
report_corner_timing $timing_report "ECO, extracted"
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} \
  > $reports/eco_paths.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} \
  >> $reports/eco_paths.txt
report_checks -path_delay max -through [get_pins u_gate.u_grant_arb.any_*_mask_*/Y] -group_path_count 5 \
  -format full_clock_expanded -fields {fanout cap slew} > $reports/eco_mask_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.txt
report_units $reports/eco_units.txt
