# Scan chain order by clock leaf, sourced by flow/cts.tcl once the tree is built
#
# scan.tcl stitches each chain by location before there is a tree, so consecutive flops mostly sit on
# different leaf nets, and each such link is a hold path across the skew between two leaves. This keeps
# every chain's flops, its first and its last flop, and orders the flops in between by leaf: the leaves
# one after the other by nearest centroid, and within a leaf by nearest neighbour. Most links then
# join two flops on one leaf net, which need no hold buffer.

# Scan inputs reached from a net through buffers
proc scan_order_loads {net {depth 0}} {
  set found {}
  if {$net eq "NULL" || $net eq "" || $depth > 8} {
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
    } elseif {[regexp {^(BUF|HB)} $master]} {
      lappend found {*}[scan_order_loads [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
    }
  }
  return $found
}

# The flops of chain index, in order from scan_in[index]
proc scan_order_trace {block index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || $port eq ""} {
    error "Scan order: no scan_in\[$index\]"
  }
  set net [$port getNet]
  set chain {}
  set seen {}
  while {1} {
    set loads [scan_order_loads $net]
    if {[llength $loads] == 0} {
      break
    }
    if {[llength $loads] != 1} {
      error "Scan order: chain $index branches after [llength $chain] flops"
    }
    set inst [lindex $loads 0]
    if {[dict exists $seen [$inst getName]]} {
      error "Scan order: chain $index loops at [$inst getName]"
    }
    dict set seen [$inst getName] 1
    lappend chain $inst
    set net [[$inst findITerm QN] getNet]
  }
  return $chain
}

proc scan_order_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Greedy nearest-neighbour order of items {x y payload} from point start
proc scan_order_nearest {items start} {
  set ordered {}
  set here $start
  while {[llength $items]} {
    set best 0
    set best_distance [scan_order_distance $here [lindex $items 0]]
    for {set i 1} {$i < [llength $items]} {incr i} {
      set distance [scan_order_distance $here [lindex $items $i]]
      if {$distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
    }
    set item [lindex $items $best]
    lappend ordered $item
    set here $item
    set items [lreplace $items $best $best]
  }
  return $ordered
}

proc scan_order_by_leaf {chain} {
  set first [lindex $chain 0]
  set last [lindex $chain end]
  set leaves {}
  foreach inst [lrange $chain 1 end-1] {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set groups {}
  dict for {leaf insts} $leaves {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    lappend groups [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}] $insts]
  }
  set ordered [list $first]
  set here [$first getLocation]
  foreach group [scan_order_nearest $groups $here] {
    set items {}
    foreach inst [lindex $group 2] {
      lappend items [concat [$inst getLocation] [list $inst]]
    }
    foreach item [scan_order_nearest $items $here] {
      lappend ordered [lindex $item 2]
      set here [lrange $item 0 1]
    }
  }
  lappend ordered $last
  return $ordered
}

proc scan_order_links_on_one_leaf {chain} {
  set count 0
  for {set i 1} {$i < [llength $chain]} {incr i} {
    if {[[[lindex $chain $i] findITerm CLK] getNet] eq [[[lindex $chain [expr {$i - 1}]] findITerm CLK] getNet]} {
      incr count
    }
  }
  return $count
}

# Reorder every chain; report to file
proc scan_order_chains {chain_count file} {
  set block [ord::get_db_block]
  set report [open $file w]
  puts $report [format "%-6s %6s %18s %18s" chain flops "one-leaf links was" "one-leaf links now"]
  for {set index 0} {$index < $chain_count} {incr index} {
    set chain [scan_order_trace $block $index]
    set ordered [scan_order_by_leaf $chain]
    if {[llength $ordered] != [llength $chain]} {
      error "Scan order: chain $index changed length"
    }
    for {set i 1} {$i < [llength $ordered]} {incr i} {
      set pin [[lindex $ordered $i] findITerm SI]
      $pin disconnect
      $pin connect [[[lindex $ordered [expr {$i - 1}]] findITerm QN] getNet]
    }
    set check [scan_order_trace $block $index]
    if {$check ne $ordered} {
      error "Scan order: chain $index does not trace as ordered"
    }
    puts $report [format "%-6d %6d %18d %18d" $index [llength $chain] [scan_order_links_on_one_leaf $chain] \
      [scan_order_links_on_one_leaf $ordered]]
  }
  close $report

  # Buffers left without a load once their scan input moved, spares apart
  set removed 1
  set total 0
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
        if {$net ne "NULL"} {
          odb::dbNet_destroy $net
        }
        odb::dbInst_destroy $inst
        incr removed
        incr total
      }
    }
  }
  puts "Scan order: chains reordered by leaf, $total buffers without a load removed"
}
