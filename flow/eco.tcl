# Flush-priority ECO of wbm on the base's routed and filled database (ECO_BASE)
source flow/common.tcl
source flow/corners.tcl
source flow/route_guard.tcl
load_corner_stage $::env(ECO_BASE)
set final $out/final
file mkdir $final

remove_fillers
global_route -start_incremental
source flow/eco_netlist.tcl

# Nets whose M1, V1 or M2 wiring lies over a new cell give way as well, so that the new pins can be
# reached. Clock nets stay.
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
    mark_for_route $net
    incr crossing
  }
}
puts "ECO: $crossing nets with wiring over the new cells"
set access 0
foreach net [access_nets $out] {
  if {![dict exists $eco_nets [$net getName]]} {
    mark_for_route $net
    incr access
  }
}
puts "ECO: $access untouched nets routed again for their pins' access"

# Every net with a new or moved pin loses its wires and is routed again.
dict for {name net} $eco_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $eco_nets] nets routed again"
global_route -end_incremental

set route_drc_report $reports/eco_route_drc.rpt
set route_args {}
source flow/eco_route.tcl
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

# Parasitics for the timing sessions, one a corner (flow/final_timing.tcl)
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final/$design.spef
report_units $reports/eco_units.txt
