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

# Clock arrival at a flop's clock pin, midway between early and late, in ps
proc clock_pin_arrival {pin_name} {
  set clock_pin [get_pins [get_full_name [get_cells -of_objects [get_pins $pin_name]]]/CLK]
  return [expr {([get_property $clock_pin arrival_min_rise] + [get_property $clock_pin arrival_max_rise]) / 2.0}]
}
set exchanges {}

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
  if {$kind in {register grant_loop}} {
    lappend exchanges [list [get_full_name $start] [get_full_name $end]]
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

# Skew between flops that exchange data: capture minus launch arrival on the paths above, read once the
# paths are no longer held, since a pin query can retime the design under them
set skew_low 1e9
set skew_high -1e9
foreach pair $exchanges {
  set skew [expr {[clock_pin_arrival [lindex $pair 1]] - [clock_pin_arrival [lindex $pair 0]]}]
  set skew_low [expr {min($skew_low, $skew)}]
  set skew_high [expr {max($skew_high, $skew)}]
}
puts $channel ""
puts $channel [format "capture minus launch clock arrival on register paths within 100 ps of failing: %.1f to %.1f ps" \
  $skew_low $skew_high]

# The loop's own worst, whatever its slack
set loop_cells [get_cells {u_gate.eligible* u_gate.u_grant_arb.*}]
puts $channel ""
set loop_path [lindex [find_timing_paths -path_delay max -from $loop_cells -to $loop_cells] 0]
puts $channel [format "grant loop worst %.1f ps, %s -> %s" [get_property $loop_path slack] \
  [get_full_name [get_property $loop_path startpoint]] [get_full_name [get_property $loop_path endpoint]]]
close $channel
