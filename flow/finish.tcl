# Fill, final database, DEF and netlist of wbm, and timing on extracted parasitics
source flow/common.tcl
source flow/corners.tcl
load_corner_stage $out/10_repair.odb
set final $out/final
file mkdir $final

# Fill every row gap, with the fillers of every threshold so that each implant has its own. Decap cells would
# bring M1 next to routed wires, so only plain fillers go in.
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

# Database and DEF before extraction, which drops the router's patches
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
set timing_report $reports/final_timing.txt
file delete $timing_report
report_corner_timing $timing_report "extracted"
report_clock_skew > $reports/final_skew.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} \
  > $reports/final_paths.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} \
  >> $reports/final_paths.txt

# The five worst setup paths at SS, and the grant loop's own worst: from the eligible flops and the arbiter's
# pointer, through the rotating choice, back to them and the grant register
report_checks -path_delay max -corner slow -path_group core_clk -group_path_count 5 -endpoint_path_count 1 \
  -format end > $reports/final_worst.txt
set loop_cells [get_cells {u_gate.eligible* u_gate.u_grant_arb.*}]
report_checks -path_delay max -corner slow -from $loop_cells -to $loop_cells -format full >> $reports/final_worst.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
report_units $reports/final_units.txt
