# Scan chains of wbm, stitched by location after global placement
source flow/common.tcl
load_stage $out/4_spares.odb
set block [ord::get_db_block]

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

# The clock port behind a flop's clock pin, through clock gates and buffers
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    lassign [driver_of $net] kind driver
    if {$kind eq "port"} {
      return $driver
    }
    if {$kind ne "pin"} {
      break
    }
    set gate [$driver getInst]
    set master [[$gate getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$gate findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$gate findITerm A] getNet]
    } else {
      break
    }
  }
  error "Scan: no clock port found for [$inst getName]"
}

# A flop whose data comes straight from a flop of the other domain is a synchroniser's first stage.
proc first_stage {inst domain domains} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 4} {incr depth} {
    lassign [driver_of $net] kind driver
    if {$kind ne "pin"} {
      return 0
    }
    set source [$driver getInst]
    if {[dict exists $domains [$source getName]]} {
      return [expr {[dict get $domains [$source getName]] ne $domain}]
    }
    if {![regexp {^(BUF|INV)} [[$source getMaster] getName]]} {
      return 0
    }
    set net [[$source findITerm A] getNet]
  }
  return 0
}

# Flops by domain
set domains {}
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF} [[$inst getMaster] getName]]} {
    dict set domains [$inst getName] [clock_domain $inst]
    lappend flops $inst
  }
}
set first_stages {}
foreach inst $flops {
  if {[first_stage $inst [dict get $domains [$inst getName]] $domains]} {
    dict set first_stages [$inst getName] 1
  }
}

# Order within a chain: bands of band_height across the chain's strip, alternate bands run the other way.
set band_height [expr {4.32 * [$block getDbUnitsPerMicron]}]
proc snake {insts} {
  global band_height
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {int($y / $band_height)}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Split a domain's flops into count balanced chains by x
proc split_chains {insts count} {
  set keyed {}
  foreach inst $insts {
    lappend keyed [list [lindex [$inst getLocation] 0] $inst]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }
  set chains {}
  set total [llength $sorted]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    lappend chains [snake [lrange $sorted $first $last]]
  }
  return $chains
}

set core_flops {}
set reg_flops {}
foreach inst $flops {
  switch [dict get $domains [$inst getName]] {
    core_clk { lappend core_flops $inst }
    reg_clk { lappend reg_flops $inst }
    default { error "Scan: [$inst getName] is clocked by [dict get $domains [$inst getName]]" }
  }
}
set chains [concat [split_chains $core_flops $scan_chains_core] [split_chains $reg_flops $scan_chains_reg]]

# A chain must not end on a synchroniser's first stage, or scan_out would sample it: move the first
# ordinary flop from the end of the chain to its last place.
proc fix_end {chain} {
  global first_stages
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    if {![dict exists $first_stages [[lindex $chain $index] getName]]} {
      set inst [lindex $chain $index]
      return [concat [lreplace $chain $index $index] [list $inst]]
    }
  }
  error "Scan: chain of synchroniser stages only"
}

proc output_net {inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL" || $net eq ""} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $pin connect $net
  }
  return $net
}

set old_nets {}
set report [open $reports/scan_chains.txt w]
puts $report [format "%-6s %-8s %6s %-40s" chain clock flops last]
for {set index 0} {$index < [llength $chains]} {incr index} {
  set chain [fix_end [lindex $chains $index]]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $chain {
    set pin [$inst findITerm SI]
    $pin disconnect
    $pin connect $net
    set net [output_net $inst]
  }

  # scan_out leaves the tie that drove it in the RTL and joins the last flop's output.
  set port [$block findBTerm "scan_out\[$index\]"]
  lappend old_nets [$port getNet]
  $port disconnect
  $port connect $net
  set last [lindex $chain end]
  puts $report [format "%-6d %-8s %6d %-40s" $index [dict get $domains [[lindex $chain 0] getName]] \
    [llength $chain] [$last getName]]
}
puts $report "flops fed straight from the other clock domain, kept off chain ends: [dict size $first_stages]"
close $report

# Buffers and ties that fed nothing but a scan output. Spares are dont_touch and stay.
proc unused {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && $net ne ""} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return 0
      }
    }
  }
  return 1
}

set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {[regexp {^(BUF|TIE)} [[$inst getMaster] getName]] && ![$inst isDoNotTouch] && [unused $inst]} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

save_stage 5_scan
