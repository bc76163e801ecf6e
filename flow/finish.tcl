# Fill, final database, DEF, netlist and parasitics of wbm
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

# Parasitics for the timing sessions, one a corner (flow/final_timing.tcl)
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final/$design.spef
report_units $reports/final_units.txt
