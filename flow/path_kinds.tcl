# Setup slack of a stage by kind of path, at SS alone (PATHS_DB, PATHS_REPORT, PATHS_TREE_BUILT); slack in ps
source flow/common.tcl
source flow/corners.tcl
load_corner_stage $::env(PATHS_DB) $::env(PATHS_TREE_BUILT) slow
if {[info exists ::env(PATHS_GLOBAL_ROUTE)] && $::env(PATHS_GLOBAL_ROUTE)} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# Kinds, from the endpoint and the startpoint
set loop_pattern {^u_gate\.(eligible|u_grant_arb\.)}
proc path_kind {start end} {
  global loop_pattern
  if {[string first / [get_full_name $start]] < 0 || [string first / [get_full_name $end]] < 0} {
    return port
  }
  set end_cell [get_cells -of_objects $end]
  set start_cell [get_cells -of_objects $start]
  set end_master [get_property $end_cell ref_name]
  set start_master [get_property $start_cell ref_name]
  if {[string match ICG* $end_master]} {
    return gate_enable
  }
  if {[regexp {^fake} $end_master]} {
    return macro_input
  }
  if {[regexp {^fake} $start_master]} {
    return macro_output
  }
  if {[regexp $loop_pattern [get_full_name $start_cell]] && [regexp $loop_pattern [get_full_name $end_cell]]} {
    return grant_loop
  }
  return register
}

set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 100]
set worst {}
set count {}
set below {}
set examples {}
foreach path $paths {
  set end [get_property $path endpoint]
  set start [get_property $path startpoint]
  set slack [get_property $path slack]
  set kind [path_kind $start $end]
  dict incr count $kind
  if {$slack < 0} {
    dict incr below $kind
  }
  if {![dict exists $worst $kind] || $slack < [dict get $worst $kind]} {
    dict set worst $kind $slack
  }
  if {[llength [dict get [dict merge [list $kind {}] $examples] $kind]] < 5} {
    dict lappend examples $kind [format "%8.1f  %s -> %s" $slack [get_full_name $start] [get_full_name $end]]
  }
}

set channel [open $::env(PATHS_REPORT) w]
puts $channel [format "%-14s %10s %10s %12s" kind worst_ps negative "below_100ps"]
foreach kind {gate_enable register macro_input macro_output port grant_loop} {
  if {[dict exists $worst $kind]} {
    puts $channel [format "%-14s %10.1f %10d %12d" $kind [dict get $worst $kind] \
      [expr {[dict exists $below $kind] ? [dict get $below $kind] : 0}] [dict get $count $kind]]
  } else {
    puts $channel [format "%-14s %10s %10d %12d" $kind "-" 0 0]
  }
}
foreach kind [dict keys $examples] {
  puts $channel "\n$kind"
  foreach line [dict get $examples $kind] {
    puts $channel $line
  }
}

# The loop's own worst, whatever its slack
set loop_cells [get_cells {u_gate.eligible* u_gate.u_grant_arb.*}]
puts $channel ""
set loop_path [lindex [find_timing_paths -path_delay max -from $loop_cells -to $loop_cells] 0]
puts $channel [format "grant loop worst %.1f ps, %s -> %s" [get_property $loop_path slack] \
  [get_full_name [get_property $loop_path startpoint]] [get_full_name [get_property $loop_path endpoint]]]
close $channel
