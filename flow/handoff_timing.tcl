# Hand-off timing of the final database on extracted parasitics, one mode and one corner a session
source flow/common.tcl
source flow/corners.tcl
set final $::env(FLOW_FINAL)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set spef $::env(HANDOFF_SPEF)
set report $::env(HANDOFF_TIMING_REPORT)
file mkdir [file dirname $report]

# The parasitics go in before the SDC as well, so that the port budgets count from the register that
# sign-off takes (flow/final_timing.tcl), and again after it.
set ::clock_tree_built 1
read_corner_views $corner
read_db $final/$design.odb
read_spef $spef
read_timing
set_layers
set_propagated_clock [all_clocks]
read_spef $spef

# Summary
set setup [worst_slack -max]
set hold [worst_slack -min]
if {$setup > 1e6 || $hold > 1e6} {
  error "Timing: no constrained path in mode $mode at the $corner corner"
}
proc append_lines {file args} {
  set channel [open $file a]
  foreach line $args {
    puts $channel $line
  }
  close $channel
}

file delete $report
append_lines $report \
  "wbm, mode $mode, $corner corner ([dict get $corner_libraries $corner]), $::env(FLOW_SDC), parasitics from $spef" \
  "Times in ps, with 5% OCV and the clock tree propagated." "" \
  [format "setup  WNS %9.1f  TNS %11.1f" $setup [total_negative_slack -max]] \
  [format "hold   WNS %9.1f  TNS %11.1f" $hold [total_negative_slack -min]] "" \
  "== Worst setup slack by path group"
report_checks -path_delay max -format slack_only -digits 1 >> $report

append_lines $report "" "== Worst hold slack by path group"
report_checks -path_delay min -format slack_only -digits 1 >> $report

# Top paths of every group
append_lines $report "" "== Setup paths, five worst endpoints of each group"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 >> $report

append_lines $report "" "== Hold paths, five worst endpoints of each group"
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 >> $report

# The mode's constraints as resolved here, port delays included
if {[info exists ::env(HANDOFF_SDC)]} {
  write_sdc -no_timestamp $::env(HANDOFF_SDC)
}
