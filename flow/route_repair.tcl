# Last repair of wbm on the routed database, on extracted parasitics and without new wires
#
# A threshold swap keeps a cell's footprint and pins, so the routing stays as it is. An edit that adds or
# moves cells needs the detailed router again, and on this database its first iteration rerouted the whole
# block and grew to 615,936 violations before it was stopped.
source flow/common.tcl
source flow/corners.tcl
load_corner_stage $out/9_route.odb
set block [ord::get_db_block]
set timing_report $reports/route_repair_timing.txt
file delete $timing_report

proc extract {name} {
  global platform_dir out corner_libraries
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out/$name.spef
  foreach corner [dict keys $corner_libraries] {
    read_spef -corner $corner $out/$name.spef
  }
}

extract 9_route
report_corner_timing $timing_report "routed, extracted, before repair"

# Setup: faster thresholds only
repair_timing -setup -setup_margin 2 -sequence vt_swap -skip_last_gasp

# Hold: cells of LVT or SLVT on a short path go back to RVT, as long as setup still holds.
proc swap_threshold {inst vt} {
  set name [[$inst getMaster] getName]
  regsub {_ASAP7_75t_(R|L|SL)$} $name _ASAP7_75t_$vt name
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    return 0
  }
  $inst swapMaster $master
  return 1
}

set hold_margin 2
set swapped 0
foreach corner {fast slow} {
  foreach path_end [find_timing_paths -path_delay min -corner $corner -slack_max $hold_margin \
                      -group_path_count 200 -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL" || ![regexp {_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> vt]} {
        continue
      }
      set setup_before [worst_slack -max]
      swap_threshold $inst R
      if {[worst_slack -max] < min(0.0, $setup_before)} {
        swap_threshold $inst $vt
      } else {
        incr swapped
      }
    }
  }
}
puts "Repair: $swapped cells of short paths back to RVT"

report_corner_timing $timing_report "after threshold swaps"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_repair_electrical.txt
save_stage 10_repair
