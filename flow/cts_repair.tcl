# Timing repair after the tree of wbm, at both corners
#
# A session of its own: repair_design crashed (signal 11 in findFlatDbNet) in the session that had reordered
# the scan chains and removed buffers, and ran clean on the saved database.
source flow/common.tcl
source flow/corners.tcl

# Port budgets follow the tree from here on.
load_corner_stage $out/7_cts_tree.odb 1
set block [ord::get_db_block]
set timing_report $reports/cts_timing.txt
file delete $timing_report
estimate_parasitics -placement

# Macro clocks should arrive with the registers' mean. A macro that is late by more than a buffer's delay
# moves its buffer's input one level up the tree, as long as there is a level above.
proc macro_arrival {pin corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]] vertices] 0]
  return [expr {[dict get [::clock_arrival::at_vertex $vertex rise] core_clk $corner] * 1e12}]
}

set register_mean [mean_clock_arrival core_clk slow]
set tolerance 20
foreach buffer [$block getInsts] {
  if {![regexp {_clock_buffer$} [$buffer getName]]} {
    continue
  }
  set input [$buffer findITerm A]
  set pin [lindex [[[$buffer findITerm Y] getNet] getITerms] 0]
  if {$pin eq [$buffer findITerm Y]} {
    set pin [lindex [[[$buffer findITerm Y] getNet] getITerms] 1]
  }
  set arrival [macro_arrival $pin slow]
  while {$arrival > $register_mean + $tolerance} {
    set driver ""
    foreach candidate [[$input getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      break
    }
    set above [[$driver findITerm A] getNet]
    $input disconnect
    $input connect $above
    estimate_parasitics -placement
    set arrival [macro_arrival $pin slow]
  }
  puts [format "Clock: %s on %s, arrival %.0f ps against the registers' %.0f ps" [[$pin getInst] getName] \
    [[$input getNet] getName] $arrival $register_mean]
}
report_clock_skew > $reports/cts_skew.txt
report_corner_timing $timing_report "after the tree"

# Repair at both corners. The hold margin covers the difference to extracted parasitics.
# The scan enable and test mode reach every flop and clock gate but are constants in both modes, so repair
# leaves their nets unbuffered. They get their trees with the case analysis lifted for repair_design.
set hold_margin 15
set test_controls [get_ports {scan_en test_mode}]
unset_case_analysis $test_controls
repair_design
set_case_analysis 0 $test_controls
repair_timing -setup -setup_margin 0 -repair_tns 100
hold_repair $hold_margin
repair_timing -setup -setup_margin 0 -skip_buffer_removal
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_corner_timing $timing_report "after repair"
report_clock_skew >> $reports/cts_skew.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} \
  > $reports/cts_paths.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} \
  >> $reports/cts_paths.txt
report_units $reports/cts_units.txt
save_stage 7_cts
