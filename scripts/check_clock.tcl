# Utilization, core_clk insertion delay and skew of a wbm database at one corner
# Environment: CHECK_DB, CHECK_CORNER (SS or FF), CHECK_SDC, CHECK_SPEF (optional), CHECK_DAMAGE (optional)
set corner [string toupper $::env(CHECK_CORNER)]
set suffix [string tolower $corner]
set database $::env(CHECK_DB)

set printed {}
set misses 0
proc verdict {name passed figure detail} {
  global printed misses
  puts "CHECK $name [expr {$passed ? "PASS" : "FAIL"}] $figure $detail"
  lappend printed $name
  if {!$passed} {
    incr misses
  }
}

# A figure that can't be had fails, with the reason.
proc fail_all {reason} {
  global suffix corner printed
  set names [list own_clock_insertion_$suffix own_clock_skew_$suffix own_port_skew_$suffix]
  if {$corner eq "SS"} {
    set names [linsert $names 0 own_utilization]
  }
  foreach name $names {
    if {$name ni $printed} {
      verdict $name 0 - $reason
    }
  }
  exit 2
}

if {[catch {
  if {![file isfile $database]} {
    fail_all "database $database is missing"
  }
  if {$corner ni {SS FF}} {
    fail_all "corner $corner is neither SS nor FF"
  }

  # Views of the corner; the SRAM views are typical-only.
  set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  read_db $database
  foreach vt {RVT LVT SLVT} {
    foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                    OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                    SEQ_${vt}_${corner}_nldm_220123.lib] {
      read_liberty $library/asap7sc7p5t_$name
    }
  }
  foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty $library/$macro.lib
  }
  # The tree is built, so the SDC's port budgets count from propagated arrivals. Left unset, the placement
  # estimate of the arrivals came out 175 ps low on the base and followed the routed arrivals poorly.
  set ::clock_tree_built 1
  read_sdc $::env(CHECK_SDC)
  if {[info exists ::env(CHECK_DAMAGE)] && $::env(CHECK_DAMAGE) ne ""} {
    source $::env(CHECK_DAMAGE)
  }

  # Utilization: cells, taps and macros over the core, fill left out
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if {$corner eq "SS"} {
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[string match *SPACER [$master getType]] || [regexp {^(FILLER|DECAP)} [$master getName]]} {
        continue
      }
      set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
      } else {
        set cell_area [expr {$cell_area + $area}]
      }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    verdict own_utilization [expr {$core_area > 0}] [format %.1f%% $utilization] \
      [format "reported: cells %.0f um2 and macros %.0f um2 over a core of %.0f um2 (%s)" \
        $cell_area $macro_area $core_area $database]
  }

  # Parasitics: extracted when given, else estimated from placement as the flow does
  if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
    set parasitics "SPEF $::env(CHECK_SPEF)"
  } else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "placement estimate"
  }
  set_propagated_clock [all_clocks]

  set clock [get_clocks core_clk]
  set period [get_property $clock period]

  # Clock arrival at each flop, midway between early and late
  proc latency {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
      return ""
    }
    return [expr {($early + $late) / 2.0}]
  }

  set latencies {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {![regexp {^(SDF|DFF)} $cell]} {
      continue
    }
    set value [latency $pin]
    if {$value ne ""} {
      dict set latencies [get_full_name [get_cells -of_objects $pin]] $value
    }
  }
  if {[dict size $latencies] == 0} {
    fail_all "no core_clk flop has a clock arrival ($database)"
  }
  set values [dict values $latencies]
  set minimum [tcl::mathfunc::min {*}$values]
  set maximum [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  verdict own_clock_insertion_$suffix 1 [format %.1fps $mean] \
    [format "reported: core_clk at %d flops min %.1f, mean %.1f, max %.1f ps at %s (%s, %s)" \
      [llength $values] $minimum $mean $maximum $corner $parasitics $database]

  # Whole tree, as OpenSTA reports it. Its setup skew adds the clock uncertainty, which is taken out here.
  sta::redirect_string_begin
  report_clock_skew -setup -digits 2
  set report [sta::redirect_string_end]
  if {![regexp {Clock core_clk\n(.*?)setup skew} $report -> section]
      || ![regexp {([-0-9.]+) source latency (\S+)} $section -> source_latency source_pin]
      || ![regexp {([-0-9.]+) target latency (\S+)} $section -> target_latency target_pin]} {
    fail_all "report_clock_skew gave no figure for core_clk"
  }
  set crpr 0.0
  regexp {([-0-9.]+) CRPR} $section -> crpr
  set tree_skew [expr {$source_latency + $target_latency + $crpr}]
  verdict own_clock_skew_$suffix 1 [format %.1fps $tree_skew] \
    [format "reported: report_clock_skew -setup for core_clk at %s without uncertainty, from %s to %s" \
      $corner $source_pin $target_pin]

  # Registers at the functional core_clk ports, against the mean arrival of every core_clk flop
  set skip {core_clk reg_clk core_rst_n reg_rst_n scan_en test_mode}
  set inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name ni $skip && ![string match scan_in* $name] && ![string match csr_* $name]} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    set name [get_full_name $port]
    if {![string match scan_out* $name] && ![string match csr_* $name]} {
      lappend outputs $port
    }
  }
  # Flops within a few levels of logic of those ports, by connectivity
  proc is_stop {master} {
    return [expr {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]]}]
  }

  set port_flops {}
  foreach direction {input output} {
    set nets {}
    foreach port [set ${direction}s] {
      lappend nets [[$block findBTerm [get_full_name $port]] getNet]
    }
    set seen {}
    for {set level 0} {$level < 8 && [llength $nets]} {incr level} {
      set next {}
      foreach net $nets {
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
          continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          set master [$inst getMaster]
          set reached [expr {$direction eq "input" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
          if {!$reached} {
            continue
          }
          if {[is_stop $master]} {
            set name [string map {\\ ""} [$inst getName]]
            if {[dict exists $latencies $name]} {
              dict set port_flops $name [dict get $latencies $name]
            }
            continue
          }
          foreach other [$inst getITerms] {
            set onward [expr {$direction eq "input" ? [$other isOutputSignal] : [$other isInputSignal]}]
            if {$onward && [$other getNet] ne "NULL"} {
              lappend next [$other getNet]
            }
          }
        }
      }
      set nets $next
    }
  }
  if {[dict size $port_flops] == 0} {
    fail_all "no flop found at the functional ports"
  }
  set limit [expr {max(0.05 * $period, 30.0)}]
  # A tighter window before routing; the override never widens the 5% limit.
  if {[info exists ::env(CHECK_PORT_SKEW_LIMIT)] && $::env(CHECK_PORT_SKEW_LIMIT) ne ""} {
    set limit [expr {min($limit, $::env(CHECK_PORT_SKEW_LIMIT))}]
  }
  set worst 0.0
  set worst_name ""
  dict for {name value} $port_flops {
    if {abs($value - $mean) >= $worst} {
      set worst [expr {abs($value - $mean)}]
      set worst_name $name
    }
  }
  verdict own_port_skew_$suffix [expr {$worst <= $limit}] [format %.1fps $worst] \
    [format "largest distance of %d port flops from the mean arrival %.1f ps, limit %.1f ps, at %s (%s)" \
      [dict size $port_flops] $mean $limit $worst_name $corner]
} message]} {
  fail_all "could not run: [string map {\n { }} $message]"
}
exit [expr {$misses ? 1 : 0}]
