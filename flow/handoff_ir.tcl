# Static IR drop of the final database for the hand-off, at TT
source flow/common.tcl
source flow/corners.tcl
set final $::env(FLOW_FINAL)
set report $::env(HANDOFF_IR_REPORT)
file mkdir [file dirname $report]

dict set corner_libraries typical TT
load_corner_stage $final/$design.odb 1 typical
read_spef $::env(HANDOFF_SPEF)

# The macros draw the power that the specification sets for IR analysis, in place of their views' figures.
set macro_mw {fakeram_256x64 1.5 fakeram_256x128 2.5 fakeregfile_128x64 1.0 fakeregfile_64x64 1.0}
set macros 0
set macro_total 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_mw $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $macro_mw $master] * 1e-3}]
    incr macros
    set macro_total [expr {$macro_total + [dict get $macro_mw $master]}]
  }
}
if {$macros != 11} {
  error "IR drop: found $macros macros, expected 11"
}

# The kit gives M8 and M9 no resistance, so the analysis stops (PSM-0021) unless they get the extraction
# rules' figures.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0

# Supplies, fed over every M9 pin shape
set supply 0.7
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

set channel [open $report w]
puts $channel "wbm static IR drop at TT, $supply V, fed over every M9 pin shape (-source_type FULL)"
puts $channel "Cells with OpenSTA's default activity and the parasitics of $::env(HANDOFF_SPEF)"
puts $channel "The $macros macros at the specification's figures, [format %.1f $macro_total] mW in all"
puts $channel "The power table gives the macros' Liberty figures, which the analysis replaces, so the analysed power is the"
puts $channel "total power line of each net's report."
puts $channel ""
close $channel
tee -file $report -append -quiet {report_power}
foreach net {VDD VSS} {
  tee -file $report -append [list analyze_power_grid -net $net -source_type FULL]
}
