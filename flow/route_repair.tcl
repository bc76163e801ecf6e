# Last repair of wbm on the routed database: hold, slew and capacitance on extracted parasitics
source flow/common.tcl
source flow/corners.tcl
load_corner_stage $out/9_route.odb
set block [ord::get_db_block]
set timing_report $reports/route_repair_timing.txt
file delete $timing_report

proc extract {name} {
  global platform_dir out corner_libraries
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out/$name.spef
  foreach corner [dict keys $corner_libraries] {
    read_spef -corner $corner $out/$name.spef
  }
}

proc cell_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}

extract 9_route
report_corner_timing $timing_report "routed, extracted, before repair"

# Routed cells stay where they are. Only the cells that the repair adds may move in legalization.
set before [cell_state]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Hold with a small margin, since these parasitics are the sign-off's own kind; then the electrical
# limits last, so that no cell comes after them.
global_route -start_incremental
hold_repair 5
repair_timing -setup -setup_margin 0 -skip_buffer_removal
# repair_design builds its wire trees from placement, since the guides kept in the database no longer
# match the routed nets (RSZ-0074).
estimate_parasitics -placement
repair_design
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose cells were added, resized or moved lose their wires and are routed again.
set after [cell_state]
set touched {}
set added 0
set changed 0
dict for {name state} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $state} {
    continue
  }
  if {[dict exists $before $name]} {
    incr changed
  } else {
    incr added
  }
  foreach pin [[$block findInst $name] getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Repair: $added cells added, $changed resized or moved, [dict size $touched] nets routed again"
global_route -end_incremental
global_connect

detailed_route -output_drc $reports/route_repair_drc.rpt -verbose 1
if {![design_is_routed]} {
  error "Repair: unrouted nets remain"
}

extract 10_repair
report_corner_timing $timing_report "after repair and incremental routing, extracted"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_repair_electrical.txt
save_stage 10_repair
