# Clock tree of wbm, with the macro clock pins on the register tree and the scan chains ordered by leaf
source flow/common.tcl
source flow/corners.tcl
source flow/clock_edit.tcl
load_corner_stage $out/6_place.odb 0
set block [ord::get_db_block]

# The tree builder would give the macros a tree of their own, clocked well ahead of the registers. Their clock
# pins leave the root net here and join the register tree's leaves once it is built.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [regexp {^[rw]?clk$} [[$pin getMTerm] getName]]} {
      lappend macro_clock_pins [list $pin [$net getName]]
      $pin disconnect
    }
  }
}
puts "Clock: [llength $macro_clock_pins] macro clock pins held back"

# Clock gates beside their flops (gate_clone_reach, 1 GHz grade). The flops of each gate are grouped, each
# group taking every flop within gate_clone_reach of the farthest one left, and each group gets a gate of its
# own at its centroid: the first group the original, the others clones.
if {$gate_clone_reach > 0} {
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($gate_clone_reach * $dbu)}]
  set gates {}
  foreach inst [$block getInsts] {
    if {[regexp {^ICG} [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  set clones 0
  foreach gate $gates {
    set sinks {}
    foreach pin [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$pin isInputSignal]} {
        lappend sinks $pin
      }
    }
    if {![llength $sinks]} {
      continue
    }
    lassign [centroid $sinks] center_x center_y
    set sinks [lmap pin $sinks {
      lassign [[$pin getInst] getLocation] x y
      list $pin $x $y [expr {abs($x - $center_x) + abs($y - $center_y)}]
    }]
    set index 0
    foreach group [reach_groups $sinks $reach] {
      lassign [centroid $group] x y
      if {$index == 0} {
        set target $gate
      } else {
        set target [odb::dbInst_create $block [$gate getMaster] [$gate getName]_clone$index]
        foreach pin_name {CLK ENA SE} {
          [$target findITerm $pin_name] connect [[$gate findITerm $pin_name] getNet]
        }
        set net [odb::dbNet_create $block [$gate getName]_clone${index}_gclk]
        [$target findITerm GCLK] connect $net
        foreach pin $group {
          $pin disconnect
          $pin connect $net
        }
        incr clones
      }
      $target setLocation $x $y
      $target setPlacementStatus PLACED
      incr index
    }
  }
  detailed_placement
  puts "Clock: [llength $gates] clock gates placed at their flops, $clones clones"
}

# Tree
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12_ASAP7_75t_R \
  -sink_clustering_enable -repair_clock_nets
detailed_placement

# Leaf buffers of the ungated tree below a root: buffers whose output drives register clock pins
proc leaf_buffers {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        continue
      }
      set inst [$pin getInst]
      if {![regexp {^BUF} [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        continue
      }
      lappend pending $output
      foreach load [$output getITerms] {
        if {[regexp {^(SDF|DFF)} [[[$load getInst] getMaster] getName]]} {
          lappend leaves $inst
          break
        }
      }
    }
  }
  return $leaves
}

# A macro clock pin loads 25 fF, so each macro gets a buffer of its own. It sits beside the nearest leaf buffer
# and is fed from the net above it, which keeps the macro at the registers' depth and the long wire on its own net.
set macro_buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_R]
set dbu [$block getDbUnitsPerMicron]
set pins_of {}
foreach item $macro_clock_pins {
  lassign $item pin root_name
  dict lappend pins_of [[$pin getInst] getName] $item
}
set leaves_of {}
dict for {macro items} $pins_of {
  lassign [lindex $items 0] pin root_name
  if {![dict exists $leaves_of $root_name]} {
    dict set leaves_of $root_name [leaf_buffers [$block findNet $root_name]]
  }
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  foreach leaf [dict get $leaves_of $root_name] {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set feed [[$best findITerm A] getNet]
  lassign [$best getLocation] leaf_x leaf_y
  set pins [lmap item $items {lindex $item 0}]
  add_clock_buffer $macro_buffer_master [string map {. _ / _} $macro]_clock $feed $pins $leaf_x $leaf_y
  puts [format "Clock: %s fed from %s, leaf buffer %s was %.1f um away" $macro [$feed getName] [$best getName] \
    [expr {$best_distance / double($dbu)}]]
}

# Long leaves. The builder can put flops up to 130 um from their leaf buffer on a gated branch with few
# sinks, and the far ones then see 90 ps of clock slew at TT (60 allowed). Flops beyond leaf_reach get
# buffers of their own, fed like the macros from the net above the leaf. The far flops of one leaf can lie
# on opposite sides of the die (run C: u_admit.admit_clk had far flops at x = 5 um and x = 182 um, and one
# buffer at their centroid, x = 84 um, gave 67.5 ps at TT), so they are grouped first: the far flop
# farthest from the leaf buffer seeds a group, which takes every far flop within cluster_reach of the
# seed, and each group gets its buffer at its own centroid.
set leaf_reach [expr {round(45 * $dbu)}]
set cluster_reach [expr {round(40 * $dbu)}]
set split_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_R]
set splits 0
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]]} {
    continue
  }
  set driver [driving_buffer $net]
  if {$driver eq ""} {
    continue
  }
  lassign [$driver getLocation] driver_x driver_y
  set far {}
  foreach pin [$net getITerms] {
    if {![regexp {^(SDF|DFF)} [[[$pin getInst] getMaster] getName]]} {
      continue
    }
    lassign [[$pin getInst] getLocation] x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance > $leaf_reach} {
      lappend far [list $pin $x $y $distance]
    }
  }

  # Each group's flops join their new net farthest first.
  set far [lsort -integer -decreasing -index 3 $far]
  set group_index 0
  foreach group [reach_groups $far $cluster_reach] {
    set name [$net getName]_far
    if {$group_index > 0} {
      append name $group_index
    }
    incr group_index
    add_clock_buffer $split_master $name [[$driver findITerm A] getNet] $group {*}[centroid $group]
    incr splits
    puts "Clock: [llength $group] flops of [$net getName] moved to a buffer of their own ($name)"
  }
}
puts "Clock: $splits far groups split from their leaves"
detailed_placement

# Chains stitched before the tree hop from leaf to leaf; order them by leaf now (flow/scan_order.tcl).
source flow/scan_order.tcl
scan_order_chains [expr {$scan_chains_core + $scan_chains_reg}] $reports/scan_order.txt
save_stage 7_cts_tree
