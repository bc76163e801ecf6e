# Floorplan of wbm
source flow/common.tcl
source flow/pins.tcl

read_views
read_verilog $::env(FLOW_NETLIST)
link_design $design
read_timing

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Outline, fixed in the settings
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "Floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_layers

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Macros
proc find_macro {wrapper} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])${wrapper}\[./\]" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "Floorplan: [llength $found] macros found in $wrapper"
  }
  return [lindex $found 0]
}

proc macro_width {wrapper} {
  set master [[find_macro $wrapper] getMaster]
  return [expr {[$master getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc macro_height {wrapper} {
  set master [[find_macro $wrapper] getMaster]
  return [expr {[$master getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# A macro's lower-left corner goes on a site in x, and in y on a row that also puts its M4 pins on M4 tracks
# (rows of 0.27 um against tracks of 0.048 um repeat every 2.16 um). Top-flush macros therefore sit up to
# 2.16 um below the core edge, inside their halo.
set macro_grid_x 0.054
set macro_grid_y 2.16

proc place_at {wrapper x y orient {snap floor}} {
  global macro_grid_x macro_grid_y core_margin
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x [expr {$core_margin + ceil(($x - $core_margin) / $macro_grid_x - 1e-6) * $macro_grid_x}]
  if {$snap eq "floor"} {
    set y [expr {$core_margin + floor(($y - $core_margin) / $macro_grid_y + 1e-6) * $macro_grid_y}]
  } else {
    set y [expr {$core_margin + ceil(($y - $core_margin) / $macro_grid_y - 1e-6) * $macro_grid_y}]
  }
  set inst [find_macro $wrapper]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "Macro %-16s %-20s at %8.3f %8.3f %s" $wrapper [[$inst getMaster] getName] $x $y $orient]
  return [expr {$x + [macro_width $wrapper]}]
}

# Two macros back to back: pins west on the first, east on the second
proc place_pair {west east x y} {
  set x [place_at $west $x $y R0]
  return [place_at $east $x $y MY]
}

# South-west: command context with its pins towards admission at the west edge, then the
# free-slot FIFO pair, pins towards ingress and towards the drain.
set x [place_at u_cmd_ctx_ram [expr {$core_left + [dict get $macro_south_x u_cmd_ctx_ram] * $core_width}] $core_bottom R0]
place_pair u_free_ram0 u_free_ram1 [expr {$x + $macro_pin_channel}] $core_bottom

# South, middle: completion context facing the gate, then the completion FIFO pair
set x [place_at u_cpl_ctx_ram [expr {$core_left + [dict get $macro_south_x u_cpl_ctx_ram] * $core_width}] $core_bottom R0]
place_pair u_cpl_fifo_ram0 u_cpl_fifo_ram1 [expr {$x + $macro_pin_channel}] $core_bottom

# North-east: descriptor banks in two back-to-back pairs. The inner two face a shared channel,
# the outer ones face the landing logic to the west and the drain logic to the east.
set desc_width [macro_width u_desc_ram0]
set desc_y [expr {$core_top - [macro_height u_desc_ram0]}]
set desc_x [expr {$core_right - 3 * $macro_pin_channel - 4 * $desc_width}]
place_pair u_desc_ram0 u_desc_ram1 $desc_x $desc_y
place_pair u_desc_ram2 u_desc_ram3 [expr {$core_right - $macro_pin_channel - 2 * $desc_width - 0.06}] $desc_y

# North, middle: landing bitmap west of the banks, its pins west towards the B pins
set x [expr {$desc_x - $macro_pin_channel - [macro_width u_bitmap_ram]}]
place_at u_bitmap_ram $x [expr {$core_top - [macro_height u_bitmap_ram]}] R0

# Rows stop a halo short of every macro; taps on what remains
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# Pins by interface
pin_constraints
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

# The top's bus owns every third M7 track over the whole block.
set bus_layer_object [[ord::get_db_tech] findLayer $bus_layer]
set pitch [$bus_layer_object getPitchX]
set half_width [expr {[$bus_layer_object getWidth] / 2}]
set track_grid [$block findTrackGrid $bus_layer_object]
set origin [lindex [$track_grid getGridPatternX 0] 0]
set die [$block getDieArea]
set reserved 0
for {set x $origin} {$x < [$die xMax]} {incr x [expr {$bus_track_period * $pitch}]} {
  odb::dbObstruction_create $block $bus_layer_object \
    [expr {$x - $half_width}] [$die yMin] [expr {$x + $half_width}] [$die yMax]
  incr reserved
}
puts "Bus: $reserved $bus_layer tracks reserved"

# Scan flops and clock gates. Every flop but the reset synchronisers becomes its scan twin with the same
# drive and threshold, and every clock gate's test enable follows scan_en.
set scan_en_net [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^ICGx} $name]} {
    set pin [$inst findITerm SE]
    if {[$pin getNet] ne $scan_en_net} {
      $pin disconnect
      $pin connect $scan_en_net
    }
    continue
  }
  if {![regexp {^DFF(H|L)QNx([123])_ASAP7_75t_(R|L|SL)$} $name -> edge size vt]} {
    if {[regexp {^DFF} $name] && $name ne $scan_exempt_cell} {
      error "Scan: no scan twin for $name ([$inst getName])"
    }
    continue
  }
  set scan_master [[ord::get_db] findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
  set inst_name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL" && $net ne ""} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_en_net
  incr swapped
}
puts "Scan: $swapped flops swapped to scan flops"

# Tie cells left without a load after the test enables moved
foreach inst [$block getInsts] {
  if {[regexp {^TIE(HI|LO)x} [[$inst getMaster] getName]]} {
    set loads 0
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && $net ne "" && [$pin isOutputSignal]} {
        set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
      }
    }
    if {$loads == 0} {
      odb::dbInst_destroy $inst
    }
  }
}

# One tie cell for each load
foreach {cell port} {TIEHIx1_ASAP7_75t_R H TIELOx1_ASAP7_75t_R L} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell/$port
}

# Report
set report [open $reports/floorplan.txt w]
puts $report [format "core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]
puts $report [format "cell area %.1f um2, macro area %.1f um2, utilization %.1f%%" \
  $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report "scan flops $swapped, bus tracks reserved $reserved"
close $report

save_stage 2_floorplan
