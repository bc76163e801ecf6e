# Holds the placed database and the flow's settings to the floorplan and scan targets of wbm.
# Run by openroad with FLOW_SETTINGS and FLOW_CHECK_DB; exits 1 on a miss and 2 when it cannot run.
if {[catch {

source $::env(FLOW_SETTINGS)
set_thread_count $threads
set lef_dir $platform_dir/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach master {fakeram_256x64 fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
  read_lef $lef_dir/$master.lef
}
read_db $::env(FLOW_CHECK_DB)
if {[info exists ::env(FLOW_CHECK_DAMAGE)]} {
  source $::env(FLOW_CHECK_DAMAGE)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set misses 0

proc result {name ok detail} {
  global misses
  puts [format "%-4s %-28s %s" [expr {$ok ? "ok" : "MISS"}] $name $detail]
  if {!$ok} {
    incr misses
  }
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Targets of the specification. The utilization targets are the configuration's (flow settings).
set target_utilization $utilization_target
set target_aspect 1.4
set target_top_layer M7
set target_bus_period 3
set target_chains {core_clk 7 reg_clk 1}
set target_slvt_share 0.25
set target_tap_reach 30.0
set target_pin_channel 5.0
set macro_regions {
  u_cmd_ctx_ram   {south west}
  u_free_ram0     {south west}
  u_free_ram1     {south west}
  u_cpl_ctx_ram   {south middle}
  u_cpl_fifo_ram0 {south middle}
  u_cpl_fifo_ram1 {south middle}
  u_bitmap_ram    {north middle}
  u_desc_ram0     {north east}
  u_desc_ram1     {north east}
  u_desc_ram2     {north east}
  u_desc_ram3     {north east}
}

# Settings
result settings.utilization [expr {$core_utilization >= [lindex $target_utilization 0] && \
  $core_utilization <= [lindex $target_utilization 1]}] "core_utilization $core_utilization"
result settings.aspect [expr {abs($core_aspect - $target_aspect) < 0.01}] "core_aspect $core_aspect"
set tech [ord::get_db_tech]
set top_number [[$tech findLayer $target_top_layer] getRoutingLevel]
set ok 1
foreach layers [list $signal_layers $clock_layers] {
  foreach layer $layers {
    set object [$tech findLayer $layer]
    if {$object eq "NULL" || [$object getRoutingLevel] < 1 || [$object getRoutingLevel] > $top_number} {
      set ok 0
    }
  }
}
result settings.routing_layers [expr {$ok && [lindex $signal_layers end] eq $target_top_layer}] \
  "signals $signal_layers, clocks $clock_layers"
result settings.bus_tracks [expr {$bus_layer eq $target_top_layer && $bus_track_period == $target_bus_period}] \
  "every ${bus_track_period} $bus_layer track"
result settings.chains [expr {$scan_chains_core == [dict get $target_chains core_clk] && \
  $scan_chains_reg == [dict get $target_chains reg_clk]}] "$scan_chains_core core_clk, $scan_chains_reg reg_clk"
result settings.taps [expr {$tap_distance <= $target_tap_reach}] "tap distance $tap_distance um"

# Outline and utilization
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
result outline.aspect [expr {abs($core_width / $core_height - $target_aspect) < 0.02}] \
  [format "core %.2f x %.2f um, %.3f:1" $core_width $core_height [expr {$core_width / $core_height}]]

set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] ne "CORE_WELLTAP"} {
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
# Synthesized cells and macros at the floorplan, from its report, against the outline's utilization
set floorplan_report $::env(FLOW_OUT)/reports/floorplan.txt
set channel [open $floorplan_report]
set text [read $channel]
close $channel
if {![regexp {cell area ([0-9.]+) um2, macro area ([0-9.]+) um2} $text -> synth_area synth_macro_area]} {
  error "no cell and macro area in $floorplan_report"
}
set floorplan_utilization [expr {($synth_area + $synth_macro_area) / ($core_width * $core_height)}]
result outline.floorplan_utilization [expr {abs($floorplan_utilization - $core_utilization) <= 0.01 && \
  $floorplan_utilization >= [lindex $target_utilization 0] && $floorplan_utilization <= [lindex $target_utilization 1]}] \
  [format "%.1f%% of the core at the floorplan (synthesized cells %.0f um2, macros %.0f um2), outline for %.0f%%" \
    [expr {100 * $floorplan_utilization}] $synth_area $synth_macro_area [expr {100 * $core_utilization}]]

# Placed cells, scan flops, taps, spares and port buffers included
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
result outline.utilization [expr {$utilization >= [lindex $target_utilization 0] && $utilization <= $placed_utilization_max}] \
  [format "%.1f%% of the core placed (cells %.0f um2, macros %.0f um2), at most %.0f%%" [expr {100 * $utilization}] \
    $cell_area $macro_area [expr {100 * $placed_utilization_max}]]
result cells.slvt [expr {$cells > 0 && double($slvt) / $cells <= $target_slvt_share}] \
  [format "%d of %d cells SLVT (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / max($cells, 1)}]]

# Macros: count, orientation, grid, regions, overlaps and halos
result macros.count [expr {[llength $macros] == [dict size $macro_regions]}] "[llength $macros] macros"
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set boxes {}
foreach inst $macros {
  set name [$inst getName]
  set wrapper ""
  foreach candidate [dict keys $macro_regions] {
    if {[regexp "(^|\[./\])${candidate}\[./\]" $name]} {
      set wrapper $candidate
    }
  }
  if {$wrapper eq ""} {
    result macros.name 0 "$name belongs to no known store"
    continue
  }
  set box [$inst getBBox]
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set x1 [um [$box xMax]]
  set y1 [um [$box yMax]]
  dict set boxes $wrapper [list $x0 $y0 $x1 $y1 [$inst getOrient]]
  result macros.$wrapper.orient [expr {[$inst getOrient] in {R0 MY}}] [$inst getOrient]
  set on_grid [expr {[$box xMin] % round(0.054 * $dbu) == 0 && [$box yMin] % round(2.16 * $dbu) == 0}]
  result macros.$wrapper.grid [expr {$on_grid && [$inst getPlacementStatus] in {FIRM LOCKED}}] \
    [format "at %.3f %.3f, %s" $x0 $y0 [$inst getPlacementStatus]]
  lassign [dict get $macro_regions $wrapper] vertical horizontal
  set centre [expr {(($x0 + $x1) / 2 - $core_x0) / $core_width}]
  switch $vertical {
    south { set flush [expr {abs($y0 - $core_y0) < 0.01}] }
    north { set flush [expr {$core_y1 - $y1 >= 0 && $core_y1 - $y1 < 2.16}] }
  }
  switch $horizontal {
    west { set across [expr {$centre < 0.4}] }
    middle { set across [expr {$centre > 0.3 && $centre < 0.75}] }
    east { set across [expr {$centre > 0.5}] }
  }
  result macros.$wrapper.region [expr {$flush && $across}] \
    [format "%s %s: flush %d, centre at %.2f of the width" $vertical $horizontal $flush $centre]
}

# Two-port FIFOs and descriptor banks back to back in pairs
set ok 1
foreach {west east} {u_free_ram0 u_free_ram1 u_cpl_fifo_ram0 u_cpl_fifo_ram1 u_desc_ram0 u_desc_ram1 u_desc_ram2 u_desc_ram3} {
  if {![dict exists $boxes $west] || ![dict exists $boxes $east]} {
    set ok 0
    continue
  }
  lassign [dict get $boxes $west] wx0 wy0 wx1 wy1 worient
  lassign [dict get $boxes $east] ex0 ey0 ex1 ey1 eorient
  if {$worient ne "R0" || $eorient ne "MY" || abs($wx1 - $ex0) > 0.06} {
    set ok 0
  }
}
result macros.pairs $ok "R0 and MY abutting, pins facing out"

# Overlaps and pin channels: in front of each macro's pin edge, the next macro or core edge lies at least
# target_pin_channel away.
set ok 1
set narrowest 1e9
dict for {wrapper box} $boxes {
  lassign $box x0 y0 x1 y1 orient
  set front [expr {$orient eq "R0" ? $x0 - $core_x0 : $core_x1 - $x1}]
  dict for {other box2} $boxes {
    if {$other eq $wrapper} {
      continue
    }
    lassign $box2 ox0 oy0 ox1 oy1
    if {$ox0 < $x1 - 0.001 && $ox1 > $x0 + 0.001 && $oy0 < $y1 - 0.001 && $oy1 > $y0 + 0.001} {
      set ok 0
      result macros.overlap 0 "$wrapper and $other"
    }
    if {$oy0 < $y1 && $oy1 > $y0} {
      if {$orient eq "R0" && $ox1 <= $x0 + 0.001} {
        set front [expr {min($front, $x0 - $ox1)}]
      } elseif {$orient eq "MY" && $ox0 >= $x1 - 0.001} {
        set front [expr {min($front, $ox0 - $x1)}]
      }
    }
  }
  set narrowest [expr {min($narrowest, $front)}]
}
result macros.pin_channels [expr {$narrowest >= $target_pin_channel}] [format "narrowest %.2f um" $narrowest]

# Halos: no standard cell within macro_halo of a macro
set intruders 0
set halo [expr {round($macro_halo * $dbu) - 1}]
set keepouts {}
foreach macro $macros {
  set mbox [$macro getBBox]
  lappend keepouts [list [expr {[$mbox xMin] - $halo}] [expr {[$mbox yMin] - $halo}] \
    [expr {[$mbox xMax] + $halo}] [expr {[$mbox yMax] + $halo}]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  foreach keepout $keepouts {
    lassign $keepout kx0 ky0 kx1 ky1
    if {$x1 > $kx0 && $x0 < $kx1 && $y1 > $ky0 && $y0 < $ky1} {
      incr intruders
    }
  }
}
result macros.halos [expr {$intruders == 0}] "$intruders cells within $macro_halo um of a macro"

# Taps: every cell within reach of a tap in its row
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    lassign [$inst getLocation] x y
    dict lappend taps $y $x
  }
}
set far 0
set reach [expr {$target_tap_reach * $dbu}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  lassign [$inst getLocation] x y
  set centre [expr {$x + [$master getWidth] / 2}]
  set near 0
  if {[dict exists $taps $y]} {
    foreach tap [dict get $taps $y] {
      if {abs($tap - $centre) <= $reach} {
        set near 1
        break
      }
    }
  }
  if {!$near} {
    incr far
  }
}
result cells.taps [expr {$far == 0}] "$far cells beyond $target_tap_reach um of a tap"

# Pins by interface: side, and place along the side (fractions of the edge)
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set pin_rules {
  cmd_        {west 0.0 0.5}
  wdat_       {west 0.5 1.0}
  axi_aw      {north 0.0 0.5}
  axi_w       {north 0.0 0.5}
  axi_b       {north 0.25 0.75}
  cpl_        {south 0.25 0.75}
  csr_        {south 0.5 1.0}
  drn_        {east 0.0 1.0}
}
set placed_sides {}
set pins_ok 1
set csr_west 1e9
set cpl_east 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set box [$bterm getBBox]
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
  set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
  set layer ""
  foreach pin [$bterm getBPins] {
    foreach pin_box [$pin getBoxes] {
      set layer [[$pin_box getTechLayer] getName]
    }
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {$layer eq "" || [[$tech findLayer $layer] getRoutingLevel] > $top_number} {
    result pins.$name 0 "unplaced or above $target_top_layer"
    set pins_ok 0
    continue
  }
  if {$x < 0.5} {
    set side west
    set along [expr {$y / $die_height}]
  } elseif {$x > $die_width - 0.5} {
    set side east
    set along [expr {$y / $die_height}]
  } elseif {$y < 0.5} {
    set side south
    set along [expr {$x / $die_width}]
  } else {
    set side north
    set along [expr {$x / $die_width}]
  }
  foreach {prefix rule} $pin_rules {
    if {[string match ${prefix}* $name]} {
      lassign $rule expected from to
      if {$side ne $expected || $along < $from || $along > $to} {
        result pins.$name 0 [format "on the %s edge at %.2f, not %s %.2f to %.2f" $side $along $expected $from $to]
        set pins_ok 0
      }
      dict lappend placed_sides $prefix $side
      break
    }
  }
  if {[string match cpl_* $name]} {
    set cpl_east [expr {max($cpl_east, $x)}]
  }
  if {[string match csr_* $name]} {
    set csr_west [expr {min($csr_west, $x)}]
  }
}
foreach {prefix rule} $pin_rules {
  if {![dict exists $placed_sides $prefix]} {
    result pins.$prefix 0 "no pin found"
    set pins_ok 0
  }
}
result pins.sides $pins_ok "[llength [$block getBTerms]] pins on their interface's edge"
result pins.csr_east_of_cpl [expr {$csr_west > $cpl_east}] [format "csr from %.1f um, cpl up to %.1f um" $csr_west $cpl_east]

# Reserved bus tracks: an obstruction on every period-th track over the whole die, and no supply
# metal of ours on any of them
set bus [$tech findLayer $bus_layer]
set pitch [$bus getPitchX]
set origin [lindex [[$block findTrackGrid $bus] getGridPatternX 0] 0]
set reserved {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $bus && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    dict set reserved [expr {([$box xMin] + [$box xMax]) / 2}] 1
  }
}
set missing 0
set expected 0
for {set x $origin} {$x < [$die xMax]} {incr x [expr {$bus_track_period * $pitch}]} {
  incr expected
  if {![dict exists $reserved $x]} {
    incr missing
  }
}
result bus.reserved [expr {$missing == 0 && $expected > 0 && $bus_track_period == $target_bus_period}] \
  "$expected $bus_layer tracks reserved every $bus_track_period, $missing missing"
set on_bus 0
set straps 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $bus} {
        continue
      }
      if {[$box getDY] > 0.2 * $dbu} {
        incr straps
      }
      set first [expr {int(ceil(double([$box xMin] - $pitch / 2 - $origin) / $pitch))}]
      set last [expr {int(floor(double([$box xMax] + $pitch / 2 - $origin) / $pitch))}]
      for {set track $first} {$track <= $last} {incr track} {
        if {[dict exists $reserved [expr {$origin + $track * $pitch}]]} {
          incr on_bus
        }
      }
    }
  }
}
result bus.free [expr {$on_bus == 0 && $straps == 0}] "$on_bus supply shapes on bus tracks, $straps $bus_layer straps"

# Scan: every flop but the reset synchronisers is a scan flop on one of the chains, each chain on one clock
proc driver_of {net} {
  if {$net eq "NULL" || $net eq ""} {
    return {}
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return {}
}

# The port behind a pin, through buffers, inverters and clock gates
set port_of {}
proc source_port {pin} {
  global port_of
  set net [$pin getNet]
  set seen {}
  set port ""
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[dict exists $port_of $net]} {
      set port [dict get $port_of $net]
      break
    }
    lappend seen $net
    lassign [driver_of $net] kind driver
    if {$kind eq "port"} {
      set port $driver
      break
    }
    if {$kind ne "pin"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  foreach net $seen {
    dict set port_of $net $port
  }
  return $port
}

# The scan inputs reached from a net through buffers and inverters
proc scan_loads {net {depth 0}} {
  set found {}
  if {$net eq "NULL" || $net eq "" || $depth > 16} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^SDF} $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      lappend found {*}[scan_loads [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
    }
  }
  return $found
}

# Nets from which a scan output is reached through buffers and inverters
set chain_ends {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set net [$bterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL" && $net ne ""} {incr depth} {
    dict set chain_ends $net $index
    lassign [driver_of $net] kind driver
    if {$kind ne "pin" || ![regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

set scan_flops {}
set plain_flops {}
set gates_off 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^SDF} $master]} {
    dict set scan_flops [$inst getName] $inst
    if {[source_port [$inst findITerm SE]] ne "scan_en"} {
      incr gates_off
    }
  } elseif {[regexp {^DFF} $master] && $master ne $scan_exempt_cell} {
    lappend plain_flops [$inst getName]
  } elseif {[regexp {^ICG} $master] && [source_port [$inst findITerm SE]] ne "scan_en"} {
    incr gates_off
  }
}
result scan.all_flops [expr {[llength $plain_flops] == 0}] \
  "[dict size $scan_flops] scan flops, [llength $plain_flops] flops without scan"
result scan.enable [expr {$gates_off == 0}] "$gates_off scan flops or clock gates whose SE does not follow scan_en"

set stitched {}
set chains_ok 1
set lengths {}
set chain_count [expr {[dict get $target_chains core_clk] + [dict get $target_chains reg_clk]}]
for {set index 0} {$index < $chain_count} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || $port eq ""} {
    result scan.chain$index 0 "no scan_in\[$index\]"
    set chains_ok 0
    continue
  }
  set net [$port getNet]
  set clocks {}
  set length 0
  set last ""
  while {1} {
    if {[dict exists $chain_ends $net] && [dict get $chain_ends $net] == $index} {
      break
    }
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      result scan.chain$index 0 "breaks after $length flops ([llength $loads] scan inputs follow)"
      set chains_ok 0
      break
    }
    set inst [lindex $loads 0]
    if {[dict exists $stitched [$inst getName]]} {
      result scan.chain$index 0 "loops at [$inst getName]"
      set chains_ok 0
      break
    }
    dict set stitched [$inst getName] $index
    dict set clocks [source_port [$inst findITerm CLK]] 1
    incr length
    set last $inst
    set net [[$inst findITerm QN] getNet]
  }
  set expected_clock [expr {$index < [dict get $target_chains core_clk] ? "core_clk" : "reg_clk"}]
  set pure [expr {[dict keys $clocks] eq [list $expected_clock]}]
  set end_ok 1
  if {$last ne ""} {
    lassign [driver_of [[$last findITerm D] getNet]] kind driver
    if {$kind eq "pin" && [regexp {^SDF} [[[$driver getInst] getMaster] getName]]} {
      set end_ok [expr {[source_port [[$driver getInst] findITerm CLK]] eq $expected_clock}]
    }
  }
  result scan.chain$index [expr {$pure && $end_ok && $length > 0}] \
    "$length flops on [join [dict keys $clocks] ,], ends on a synchroniser stage: [expr {!$end_ok}]"
  if {!$pure || !$end_ok} {
    set chains_ok 0
  }
  dict lappend lengths $expected_clock $length
}
set balanced 1
foreach {clock values} $lengths {
  if {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values] > 1} {
    set balanced 0
  }
}
result scan.balance $balanced "chain lengths $lengths"
result scan.coverage [expr {[dict size $stitched] == [dict size $scan_flops]}] \
  "[dict size $stitched] of [dict size $scan_flops] scan flops on a chain"

# Spares: every cell the spare stage listed is still there, the gates dont_touch, the flops free, clocked from
# core_clk and on a chain, and each site of the flush priority has a spare of its kind within spare_reach.
source flow/spare_sites.tcl
set listed {}
set channel [open $::env(FLOW_OUT)/reports/spare_cells.txt]
foreach line [split [string trim [read $channel]] \n] {
  if {[llength $line] != 2} {
    error "unparsed line in spare_cells.txt: $line"
  }
  dict set listed {*}$line
}
close $channel
set lost 0
dict for {name master} $listed {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    incr lost
  }
}
result spares.kept [expr {$lost == 0 && [dict size $listed] > 0}] "$lost of [dict size $listed] listed spares missing or changed"

set counts {}
set loose 0
set unpowered 0
set flops 0
set flops_bad 0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
    incr cell_count
  }
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  dict incr counts [$master getName]
  foreach pin [$inst getITerms] {
    set type [[$pin getMTerm] getSigType]
    if {$type in {POWER GROUND} && ([$pin getNet] eq "NULL" || [[$pin getNet] getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}])} {
      incr unpowered
    }
  }
  if {[regexp {^SDF} [$master getName]]} {
    incr flops
    lassign [driver_of [[$inst findITerm D] getNet]] kind driver
    if {[$inst isDoNotTouch] || [source_port [$inst findITerm CLK]] ne "core_clk" || ![dict exists $stitched [$inst getName]] ||
        $kind ne "pin" || ![regexp {^TIELO} [[[$driver getInst] getMaster] getName]]} {
      incr flops_bad
    }
  } elseif {![$inst isDoNotTouch]} {
    incr loose
  }
}
set spare_total [tcl::mathop::+ 0 {*}[dict values $counts]]
result spares.count [expr {$spare_total > 0}] [format "%d spare cells (%.2f%% of %d): %s" $spare_total \
  [expr {100.0 * $spare_total / max(1, $cell_count)}] $cell_count [join [lmap {master count} $counts {list $master $count}] ", "]]
result spares.supplies [expr {$unpowered == 0}] "$unpowered supply pins of spares not on VDD or VSS"
result spares.dont_touch [expr {$loose == 0}] "$loose spare gates or ties without dont_touch"
result spares.flops [expr {$flops > 0 && $flops_bad == 0}] \
  "$flops_bad of $flops spare flops dont_touch, not on core_clk, off the chains or not tied low"

set table [spare_bind [spare_edit_sites $block $spare_field_vt $spare_priority_vt] [spare_cells $block]]
set far 0
set farthest 0
foreach row $table {
  lassign $row label kind inst distance
  if {$inst eq "NULL" || $distance > $spare_reach * $dbu} {
    incr far
  }
  if {$inst ne "NULL"} {
    set farthest [expr {max($farthest, $distance)}]
  }
}
result spares.field [expr {$far == 0}] [format "%d of %d sites of the flush priority without a spare of their cell within %.0f um, farthest %.1f um" \
  $far [llength $table] $spare_reach [um $farthest]]

puts "check_floorplan: $misses missed"
if {$misses} {
  exit 1
}

} message]} {
  puts "check_floorplan: could not run: $message"
  exit 2
}
