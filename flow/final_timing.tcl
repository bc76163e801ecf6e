# Timing of a final database on its extracted parasitics, one corner a session as sign-off times it
source flow/common.tcl
source flow/corners.tcl
set corner $::env(TIMING_CORNER)
set name $::env(TIMING_NAME)
set final $out/final

# One corner alone: the port budgets count from the register nearest the mean clock arrival of the corners
# loaded (at_mean_arrival), so a second corner would move the port paths of this one. The parasitics are
# read before the SDC as well, so that the register is chosen from extracted clock arrivals as sign-off
# chooses it, and again after it, since the timer keeps the nets it reduced for the arrivals.
set ::clock_tree_built 1
read_corner_views $corner
read_db $final/$design.odb
read_spef $final/$design.spef
read_timing
set_layers
set_propagated_clock [all_clocks]
read_spef $final/$design.spef
if {[worst_slack -max] > 1e6 || [worst_slack -min] > 1e6} {
  error "Timing: no constrained path at the $corner corner"
}

# Summary and clock skew
set timing_report $reports/${name}_timing_$corner.txt
file delete $timing_report
report_corner_timing $timing_report "extracted, $corner corner alone"
report_clock_skew > $reports/${name}_skew_$corner.txt

# Worst paths of every group
set paths_report $reports/${name}_paths_$corner.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} \
  > $paths_report
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} \
  >> $paths_report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${name}_electrical_$corner.txt

# The five worst setup paths at SS, and the grant loop's own worst: from the eligible flops and the arbiter's
# pointer, through the rotating choice, back to them and the grant register
if {$corner eq "slow"} {
  set worst_report $reports/${name}_worst.txt
  report_checks -path_delay max -path_group core_clk -group_path_count 5 -endpoint_path_count 1 -format end \
    > $worst_report
  set loop_cells [get_cells {u_gate.eligible* u_gate.u_grant_arb.*}]
  report_checks -path_delay max -from $loop_cells -to $loop_cells -format full >> $worst_report
}

# Paths through the late change's group masks, in the ECO revision only
if {$corner eq "slow" && [info exists ::env(TIMING_MASK_PATHS)] && $::env(TIMING_MASK_PATHS)} {
  set mask_pattern u_gate.u_grant_arb.any_*_mask_*/Y
  if {[info exists ::env(TIMING_MASK_PINS)]} {
    set mask_pattern $::env(TIMING_MASK_PINS)
  }
  set mask_pins [get_pins -quiet $mask_pattern]
  if {![llength $mask_pins]} {
    error "Timing: no group mask in $final/$design.odb"
  }
  report_checks -path_delay max -through $mask_pins -group_path_count 5 -format full_clock_expanded \
    -fields {fanout cap slew} > $reports/${name}_mask_paths.txt
}
