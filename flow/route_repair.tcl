# Last repair of wbm on the routed database, on extracted parasitics and without new wires
#
# A threshold swap keeps a cell's footprint and pins, so the routing stays as it is. An edit that adds or
# moves cells needs the detailed router again, and on this database its first iteration rerouted the whole
# block and grew to 615,936 violations before it was stopped.
source flow/common.tcl
source flow/corners.tcl
set swap_file $out/route_repair_swaps.txt

# Threshold swaps by our own loop: repair_timing's swap calls the global router's callback, which has no
# routes loaded here and crashed (signal 11 in GlobalRouter::addDirtyNet).
proc swap_threshold {inst vt} {
  set name [[$inst getMaster] getName]
  regsub {_ASAP7_75t_(R|L|SL)$} $name _ASAP7_75t_$vt name
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    return 0
  }
  $inst swapMaster $master
  return 1
}

# Cells on the failing paths of one check, each swapped once and kept only if the other check holds. Flops
# and clock gates stay, since a swap would change the load on the clock tree.
proc swap_paths {check corner margin faster {ends {}}} {
  set other [expr {$check eq "max" ? "-min" : "-max"}]
  set count [expr {$ends eq "" ? 200 : 2000}]

  # The cells first: a swap changes the timing graph under the paths found before it.
  set cells {}
  foreach path_end [find_timing_paths -path_delay $check -corner $corner -slack_max $margin \
                      -group_path_count $count -endpoint_path_count 1] {
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    if {$ends ne "" && !([regexp $ends $start] && [regexp $ends $end])} {
      continue
    }

    # The clock network ahead of the startpoint stays as built.
    set pins [[$path_end path] pins]
    set names [lmap pin $pins {get_full_name $pin}]
    set ends_at [list [lsearch -exact $names $start] [lsearch -exact $names $end]]
    if {-1 in $ends_at} {
      error "Repair: path from $start not traced"
    }
    foreach pin [lrange $pins [tcl::mathfunc::min {*}$ends_at] [tcl::mathfunc::max {*}$ends_at]] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst ne "NULL"} {
        dict set cells [$inst getName] $inst
      }
    }
  }

  set swapped 0
  dict for {name inst} $cells {
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt] || ![dict exists $faster $vt] ||
        [regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} {
      continue
    }
    set other_before [worst_slack $other]
    swap_threshold $inst [dict get $faster $vt]
    if {[worst_slack $other] < min(0.0, $other_before)} {
      swap_threshold $inst $vt
    } else {
      incr swapped
    }
  }
  return $swapped
}

proc read_swaps {block} {
  global swap_file
  set channel [open $swap_file]
  foreach line [split [string trim [read $channel]] \n] {
    lassign $line name master
    [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
  }
  close $channel
}

proc write_swaps {block original} {
  global swap_file
  set channel [open $swap_file w]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne [dict get $original [$inst getName]]} {
      puts $channel [list [$inst getName] [[$inst getMaster] getName]]
    }
  }
  close $channel
}

proc masters {block} {
  set found {}
  foreach inst [$block getInsts] {
    dict set found [$inst getName] [[$inst getMaster] getName]
  }
  return $found
}

# Second session: a fresh copy of the routed database takes the chosen swaps. Extraction drops the router's
# patches (minimum-area and via-enclosure shapes) from the database it runs on, so that one is never saved.
if {$::env(FLOW_REPAIR_STEP) eq "apply"} {
  read_views
  read_db $out/9_route.odb
  read_swaps [ord::get_db_block]
  save_stage 10_repair
  exit
}

# Third session, between the other two: hold at SS with the slow corner alone, as sign-off times it. The
# port budgets count from the register nearest the mean clock arrival of every corner loaded
# (at_mean_arrival), so with both corners the input ports are timed against another register. On the release
# run's routed database, hold from scan_in[2] to u_gate.fua_left[15] read +8.6 ps with both corners, -10.9 ps
# with SS alone and -5.4 ps in sign-off. Only swaps back to RVT are made here: they slow the fast corner too,
# so hold at FF can only gain, and setup at SS is checked after every swap.
if {$::env(FLOW_REPAIR_STEP) eq "single"} {
  load_corner_stage $out/9_route.odb 1 {slow}
  set block [ord::get_db_block]
  set original [masters $block]
  read_swaps $block
  read_spef -corner slow $out/9_route.spef
  set timing_report $reports/route_repair_timing.txt
  report_corner_timing $timing_report "slow corner alone, after the swaps of both corners"

  # Clock buffers, timed at SS alone as sign-off times them. A flop late by more than 10 ps short of the port
  # registers' window (5% of the period from the mean arrival), and a clock pin over 72 ps of slew (about
  # 58 ps at TT, where the limit is 60 ps), take LVT on their leaf buffer and the buffer driving it. On the
  # base of 6945a3f three registers of the B skid buffer sat 79.8 ps late behind one slow branch, whose
  # leaf also gave u_desc.land_valid 61.4 ps at TT. A swap that takes hold at SS below zero is undone, since
  # on the 1 GHz grade one left a scan path 1.6 ps short.
  set clock_swaps 0
  set window [expr {max(0.05 * $synth_period_ps, 30.0) - 10.0}]
  proc clock_driver {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return NULL
    }
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [regexp {^BUF} [[[$other getInst] getMaster] getName]]} {
        return [$other getInst]
      }
    }
    return NULL
  }
  for {set pass 0} {$pass < 3} {incr pass} {
    set arrivals {}
    foreach pin [all_registers -clock core_clk -clock_pins] {
      if {[regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
        dict set arrivals $pin [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
      }
    }
    set values [dict values $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set leaves {}
    dict for {pin arrival} $arrivals {
      if {$arrival > $mean + $window} {
        lappend leaves $pin
      }
    }
    foreach pin [all_registers -clock core_clk -clock_pins] {
      if {[get_property $pin slew_max_rise] > 72.0} {
        lappend leaves $pin
      }
    }
    set swapped 0
    foreach pin [lsort -unique $leaves] {
      set leaf [clock_driver [sta::sta_to_db_pin $pin]]
      if {$leaf eq "NULL"} {
        continue
      }
      set upper [clock_driver [$leaf findITerm A]]
      foreach buffer [list $leaf $upper] {
        if {$buffer eq "NULL" || ![string match *_ASAP7_75t_R [[$buffer getMaster] getName]]} {
          continue
        }
        set hold_before [worst_slack -min]
        swap_threshold $buffer L
        if {[worst_slack -min] < min(0.0, $hold_before)} {
          swap_threshold $buffer R
        } else {
          incr swapped
        }
      }
    }
    if {$swapped == 0} {
      break
    }
    incr clock_swaps $swapped
  }
  puts "Repair: $clock_swaps clock buffers to LVT, slow corner alone"
  report_corner_timing $timing_report "slow corner alone, after its clock buffer swaps"

  # Setup at SS alone, with 10 ps to spare. Without these swaps the base's routed database of 6945a3f read
  # +1.0 ps here and its final database -5.5 ps, at the clock gate enable behind axi_bvalid, which the session
  # with both corners read at +9.2 ps.
  set setup_swaps 0
  for {set pass 0} {$pass < 3} {incr pass} {
    incr setup_swaps [swap_paths max slow 10 {R L L SL}]
  }
  puts "Repair: $setup_swaps cells to faster thresholds, slow corner alone"
  report_corner_timing $timing_report "slow corner alone, after its setup swaps"

  set hold_swaps 0
  for {set pass 0} {$pass < 3} {incr pass} {
    incr hold_swaps [swap_paths min slow 2 {L R SL R}]
  }
  puts "Repair: $hold_swaps cells of short paths back to RVT, slow corner alone"
  report_corner_timing $timing_report "slow corner alone, after its hold swaps"
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_repair_electrical_slow.txt
  write_swaps $block $original
  exit
}

load_corner_stage $out/9_route.odb
set block [ord::get_db_block]
set original [masters $block]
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

extract 9_route
report_corner_timing $timing_report "routed, extracted, before repair"

# Setup takes the next faster threshold, hold takes RVT back on LVT and SLVT cells of short paths.
set margin 2
set setup_swaps 0
set hold_swaps 0
for {set pass 0} {$pass < 3} {incr pass} {
  incr setup_swaps [swap_paths max slow $margin {R L L SL}]
  incr hold_swaps [swap_paths min fast $margin {L R SL R}]
  incr hold_swaps [swap_paths min slow $margin {L R SL R}]
}
puts "Repair: $setup_swaps cells to faster thresholds, $hold_swaps cells of short paths back to RVT"

# The grant loop keeps 40 ps for the late change (specification, Grant loop). Its cells take the next faster
# threshold until its paths reach the reserve and a little more, since the hold session may undo a swap.
set loop_swaps 0
for {set pass 0} {$pass < 3} {incr pass} {
  incr loop_swaps [swap_paths max slow 44 {R L L SL} {^u_gate\.(eligible|u_grant_arb\.)}]
}
puts "Repair: $loop_swaps cells of the grant loop to faster thresholds"

# Slew. The driver of a pin over its limit takes the next faster threshold, kept only while the summed excess
# over the limits falls and hold at both corners stays as it was. On the compact outline a hold delay cell
# drove 41 um of wire to its buffer at 0.324 ns.
proc slew_excess {} {
  tee -variable text -quiet {report_check_types -max_slew -violators}
  set pins {}
  set excess 0.0
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+)\s+\(VIOLATED\)} $line -> pin slack]} {
      lappend pins $pin
      set excess [expr {$excess - $slack}]
    }
  }
  return [list $pins $excess]
}

set slew_swaps 0
for {set pass 0} {$pass < 3} {incr pass} {
  lassign [slew_excess] names excess
  set tried {}
  foreach name $names {
    set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "" || [dict exists $tried $driver] ||
        ![regexp {_ASAP7_75t_(R|L)$} [[$driver getMaster] getName] -> vt]} {
      continue
    }
    dict set tried $driver 1
    set hold_before [worst_slack -min]
    swap_threshold $driver [dict get {R L L SL} $vt]
    lassign [slew_excess] after_names after
    if {[worst_slack -min] < min(0.0, $hold_before) || $after >= $excess - 0.01} {
      swap_threshold $driver $vt
    } else {
      incr slew_swaps
      set excess $after
    }
  }
}
puts "Repair: $slew_swaps drivers of pins over their slew limit to faster thresholds"

report_corner_timing $timing_report "after threshold swaps"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_repair_electrical.txt

# First session: the swaps that were kept
write_swaps $block $original
