# Routing of wbm: FLOW_ROUTE_STEP=global from the tree database, =detail from the global route
source flow/common.tcl
source flow/corners.tcl
set step $::env(FLOW_ROUTE_STEP)
set timing_report $reports/${step}_route_timing.txt
file delete $timing_report

if {$step eq "global"} {
  load_corner_stage $out/7_cts.odb

  # Routing resources. M7 loses every third track to the bus obstructions, which the router
  # counts by itself; the lower layers are derated for pin access and the M1 and M2 rails.
  # At 0.50 and 0.35 the global route filled 46% of M2 and 6% of M5, and the detailed router's
  # violations were mostly M2 end-of-line conflicts between signal nets, so more of the wiring goes up.
  set_global_routing_layer_adjustment M2 0.65
  set_global_routing_layer_adjustment M3 0.50
  set_global_routing_layer_adjustment M4-M7 0.15

  # Stop at any overflow, and keep the congested database for a look at the map.
  pin_access
  if {[catch {global_route -congestion_iterations 100 -congestion_report_file $reports/congestion.rpt -verbose} message]} {
    write_db $out/8_grt_congested.odb
    error "Route: global route overflows ($message), see $reports/congestion.rpt"
  }

  estimate_parasitics -global_routing
  report_corner_timing $timing_report "after global route"

  # Repair with the routed wire lengths; moved cells are routed again incrementally.
  set hold_margin 15
  repair_design {*}$grt_repair_design
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt

  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin 0 -repair_tns 100
  hold_repair $hold_margin
  repair_timing -setup -setup_margin 0 -skip_buffer_removal
  # Slew and capacitance once more, because the hold cells came after the first repair.
  repair_design {*}$grt_repair_design
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/congestion_repair_timing.rpt
  check_placement -verbose
  global_connect

  estimate_parasitics -global_routing
  report_corner_timing $timing_report "after repair"
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} \
    > $reports/global_route_paths.txt
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} \
    >> $reports/global_route_paths.txt
  report_units $reports/global_route_units.txt
  save_stage 8_grt
} elseif {$step eq "detail"} {
  load_corner_stage $out/8_grt.odb
  if {![grt::have_routes]} {
    error "Route: $out/8_grt.odb holds no global route"
  }

  # A trial pass may stop at a given iteration (ROUTE_ITERATIONS, counted from 0), leaving violations in place.
  set iterations {}
  if {$::env(FLOW_ROUTE_ITERATIONS) ne ""} {
    set iterations [list -droute_end_iter $::env(FLOW_ROUTE_ITERATIONS)]
  }
  detailed_route -output_drc $reports/detail_route_drc.rpt \
    -drc_report_iter_step 1 -verbose 1 {*}$iterations

  # The kit has no antenna rules, so this only confirms that nothing needs a diode.
  check_antennas -report_file $reports/detail_route_antennas.txt
  if {![design_is_routed]} {
    error "Route: unrouted nets remain"
  }

  estimate_parasitics -global_routing
  report_corner_timing $timing_report "after detailed route (global route parasitics)"
  save_stage 9_route
} else {
  error "Route: FLOW_ROUTE_STEP must be global or detail, not $step"
}
