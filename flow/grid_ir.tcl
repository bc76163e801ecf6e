# Static IR drop of a stage's grid at TT on OpenSTA's default activity, to judge a grid before routing
source flow/common.tcl
source flow/corners.tcl
set stage $::env(FLOW_IR_STAGE)
set report $reports/grid_ir_$stage.txt

dict set corner_libraries typical TT
load_corner_stage $out/$stage.odb 1 typical
if {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]

# M8 and M9 at M7's sheet resistance, as sign-off gives them
set_layer_rc -layer M8 -resistance 1.0025e-2 -capacitance 0
set_layer_rc -layer M9 -resistance 1.0025e-2 -capacitance 0
set supply 0.7
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

# Macros at the specification's figure for IR analysis on top of their Liberty power
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $ir_macro_power_mw $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $ir_macro_power_mw $master] * 1e-3}]
  }
}

# Worst terminal of each net, from the terminal voltages
set channel [open $report w]
puts $channel "wbm grid IR drop of $stage at TT, $supply V, default activity, macros at the IR figures"
puts $channel [format "%-5s %8s %8s  %s" net drop_mV drop_% "worst terminal (x y um, layer, instance)"]
foreach net {VDD VSS} {
  tee -variable text -quiet [list analyze_power_grid -net $net -source_type FULL -voltage_file $reports/grid_ir_$net.csv]
  if {![regexp {Worstcase IR drop:\s*(\S+) V} $text -> volts] || ![regexp {Percentage drop\s*:\s*(\S+) %} $text -> percent]} {
    error "Grid IR: no figures for $net"
  }
  set worst ""
  set worst_drop -1
  set nodes [open $reports/grid_ir_$net.csv]
  gets $nodes
  while {[gets $nodes line] >= 0} {
    lassign [split $line ,] instance terminal layer node_x node_y voltage
    set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    if {$drop > $worst_drop} {
      set worst_drop $drop
      set worst [format "%.2f %.2f %s, %s" $node_x $node_y $layer $instance]
    }
  }
  close $nodes
  puts $channel [format "%-5s %8.2f %8.2f  %s" $net [expr {1e3 * $volts}] $percent $worst]
}
close $channel
