# Metal-only flush priority of wbm: the functional ECO's edit bound to the base's spare cells, on the base's
# routed and filled database (ECO_BASE). Every cell, place and fill of the base stays; only wiring changes.
source flow/common.tcl
source flow/corners.tcl
source flow/spare_sites.tcl
source flow/route_guard.tcl
load_corner_stage $::env(ECO_BASE)
set final $out/final
file mkdir $final
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The routes stay below the top's bus layer and the supply mesh, whose masks are kept.
set metal_top_layer M6
set_routing_layers -signal [lindex $signal_layers 0]-$metal_top_layer -clock [lindex $clock_layers 0]-$metal_top_layer

# Connections of the base, to find the nets that the edit changes
proc net_pins {net} {
  set pins {}
  foreach pin [$net getITerms] {
    lappend pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
  }
  foreach port [$net getBTerms] {
    lappend pins [$port getName]
  }
  return [lsort $pins]
}
set base_pins {}
foreach net [$block getNets] {
  dict set base_pins [$net getName] [net_pins $net]
}
set base_cells [llength [$block getInsts]]

# The functional edit, its cells left on the sites that it chose
global_route -start_incremental
set eco_legalize 0
source flow/eco_netlist.tcl

# Binding table: each gate of the edit takes the nearest free spare of its own cell, the priority flop the
# nearest spare flop, in the order in which the edit made them.
set sites {}
foreach inst $eco_cells {
  set master [[$inst getMaster] getName]
  if {[regexp {^SDF} $master]} {
    set master $spare_flop_cell
  }
  lappend sites [list $master {*}[$inst getLocation] [$inst getName]]
}
set table [spare_bind $sites [spare_cells $block]]
set report [open $reports/eco_metal_spares.txt w]
puts $report [format "%-44s %-24s %-36s %8s" cell kind spare distance_um]
set far 0
foreach row $table {
  lassign $row label kind spare distance
  puts $report [format "%-44s %-24s %-36s %8.1f" $label $kind [expr {$spare eq "NULL" ? "none" : [$spare getName]}] \
    [expr {double($distance) / $dbu}]]
  if {$spare eq "NULL" || $distance > $spare_reach * $dbu} {
    incr far
  }
}
close $report
if {$far} {
  error "ECO metal: $far cells of the edit found no free spare of their own cell within $spare_reach um"
}

# Rewire. A used spare gate takes the edit cell's nets in place of its ties. The spare flop keeps its clock,
# scan enable and chain, takes the next state on D, and its output feeds the edit's priority buffer; the
# chain link that the edit made for its own flop is undone.
set used {}
foreach row $table {
  lassign $row label kind spare
  set cell [$block findInst $label]
  $spare setDoNotTouch 0
  foreach pin [$spare getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
    }
  }
  if {[regexp {^SDF} $kind]} {
    $chain_after_si disconnect
    $chain_after_si connect $scan_in
    set spare_d [$spare findITerm D]
    $spare_d disconnect
    $spare_d connect $priority_d
    set spare_output [[$spare findITerm QN] getNet]
    foreach pin [$priority_n getITerms] {
      if {[$pin getInst] ne $cell} {
        $pin disconnect
        $pin connect $spare_output
      }
    }
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $priority_n
  } else {
    foreach pin [$cell getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL"} {
        continue
      }
      set name [[$pin getMTerm] getName]
      $pin disconnect
      set spare_pin [$spare findITerm $name]
      $spare_pin disconnect
      $spare_pin connect $net
    }
    odb::dbInst_destroy $cell
    $spare setDoNotTouch 1
  }
  lappend used $spare
}
if {[llength [$block getInsts]] != $base_cells} {
  error "ECO metal: [llength [$block getInsts]] cells, the base has $base_cells"
}

# Nets to route: every net whose pins differ from the base's
set eco_nets {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $base_pins $name] || [dict get $base_pins $name] ne [net_pins $net]} {
    dict set eco_nets $name $net
  }
}
puts "ECO metal: [llength $used] spares used, [dict size $eco_nets] nets with changed pins"

# Untouched nets whose M1, V1 or M2 wiring covers a used spare give way too, since the spare's pins had no
# wiring of their own in the base.
set pin_layers {M1 M2 V1}
set cell_boxes {}
foreach inst $used {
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
    dict set eco_nets [$net getName] $net
    incr crossing
  }
}
puts "ECO metal: $crossing untouched nets with wiring over the used spares"
set access 0
foreach net [access_nets $out] {
  if {![dict exists $eco_nets [$net getName]]} {
    dict set eco_nets [$net getName] $net
    incr access
  }
}
puts "ECO metal: $access untouched nets routed again for their pins' access"

# Each net to route is marked for the global router by reconnecting one of its pins, and loses its wires.
dict for {name net} $eco_nets {
  set pin [lindex [$net getITerms] 0]
  if {$pin ne ""} {
    set inst [$pin getInst]
    set keep_inst [$inst isDoNotTouch]
    set keep_net [$net isDoNotTouch]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    $pin disconnect
    $pin connect $net
    $inst setDoNotTouch $keep_inst
    $net setDoNotTouch $keep_net
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO metal: [dict size $eco_nets] nets routed again"
global_route -end_incremental

set eco_cells $used
set route_drc_report $reports/eco_metal_route_drc.rpt
set route_args {}
set restore_unchanged 1
source flow/eco_route.tcl
check_antennas -report_file $reports/eco_metal_antennas.txt
if {![design_is_routed -verbose]} {
  error "ECO metal: unrouted nets remain"
}
check_placement -verbose
global_connect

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
report_units $reports/eco_metal_units.txt
