# Flush-priority ECO of wbm on the base's routed and filled database (ECO_BASE)
source flow/common.tcl
source flow/corners.tcl
load_corner_stage $::env(ECO_BASE)
set final $out/final
file mkdir $final
set timing_report $reports/eco_timing.txt
file delete $timing_report

remove_fillers
global_route -start_incremental
source flow/eco_netlist.tcl

# Every net with a new or moved pin loses its wires and is routed again.
dict for {name net} $eco_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $eco_nets] nets routed again"
global_route -end_incremental
detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
check_antennas -report_file $reports/eco_antennas.txt
if {![design_is_routed]} {
  error "ECO: unrouted nets remain"
}

# Fill as in the finish stage
set fillers {}
foreach vt $place_vts {
  set tag [string map {VT ""} $vt]
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_db $final/$design.odb
write_def $final/$design.def
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $final/$design.v

# Timing on extracted parasitics, each corner with its own SPEF
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final/$design.spef
foreach corner [dict keys $corner_libraries] {
  read_spef -corner $corner $final/$design.spef
}
report_corner_timing $timing_report "ECO, extracted"
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} \
  > $reports/eco_paths.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} \
  >> $reports/eco_paths.txt
report_checks -path_delay max -through [get_pins u_gate.u_grant_arb.any_*_mask_*/Y] -group_path_count 5 \
  -format full_clock_expanded -fields {fanout cap slew} > $reports/eco_mask_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.txt
report_units $reports/eco_units.txt
