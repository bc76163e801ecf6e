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

# Every other routed net keeps its wire as regular routing, so that the router holds every rule against it,
# but loses its guides: the router rips up no net without guides, so only the nets routed again move. Its
# first three iterations then route only the nets without wires, and its repair iterations move only those.
# (Holding the untouched nets as special wiring instead left 17 corner-spacing and end-of-line markers at
# sign-off, since the router does not apply those rules against special wiring.)
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  $net clearGuides
  incr held
}
puts "ECO: $held routed nets kept without guides"

# The base's access points next to new cells without any make the router crash as it writes them back
# (signal 11 in dbITerm::setAccessPoint), so every instance's pin access is computed again.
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

# A fresh reading of the base shows the router markers within single nets that sign-off does not count and
# that no iteration can mend here, since those nets do not move; the repair iterations are therefore capped.
set eco_route_iterations 20
detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1 -droute_end_iter $eco_route_iterations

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
