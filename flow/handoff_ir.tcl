# Static IR drop of the final database for the hand-off, at TT
source flow/common.tcl
source flow/corners.tcl
set final $::env(FLOW_FINAL)
set spef $::env(HANDOFF_SPEF)
set activity $::env(HANDOFF_ACTIVITY)
set scope $::env(HANDOFF_ACTIVITY_SCOPE)
set report $::env(HANDOFF_IR_REPORT)
set work $::env(HANDOFF_IR_WORK)
file mkdir [file dirname $report] $work

if {![file readable $activity]} {
  error "IR drop: activity file $activity is missing"
}

dict set corner_libraries typical TT
load_corner_stage $final/$design.odb 1 typical
read_spef $spef
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The kit gives M8 and M9 no resistance, so the analysis stops (PSM-0021) without a figure. They get M7's
# sheet resistance, 0.401 ohm/sq, as sign-off gives them; set_layer_rc takes it per um of the 0.04 um minimum width.
set_layer_rc -layer M8 -resistance 1.0025e-2 -capacitance 0
set_layer_rc -layer M9 -resistance 1.0025e-2 -capacitance 0

set supply 0.7
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

# Each macro draws its Liberty power at the present activity plus the specification's figure for IR analysis,
# as sign-off counts it. The analysis adds a power set on an instance to the instance's own Liberty power, so
# the macros get only the specification's figure here. Its report's total counts the set figure alone, and the
# total below is therefore taken from report_power, plus that figure.
set macro_total 0.0
set macros 0
set masters [open $work/masters.txt w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  puts $masters "[$inst getName] $master"
  if {[dict exists $ir_macro_power_mw $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $ir_macro_power_mw $master] * 1e-3}]
    set macro_total [expr {$macro_total + [dict get $ir_macro_power_mw $master] * 1e-3}]
    incr macros
  }
}
close $masters
if {$macros != 11} {
  error "IR drop: found $macros macros, expected 11"
}

proc total_power {text} {
  if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> watts]} {
    error "IR drop: no total in report_power"
  }
  return [expr {$watts + $::macro_total}]
}

# The block's own M9 pins feed each net. The source type would only place sources on a net without pins.
proc analyze {label net args} {
  tee -variable text -quiet [list analyze_power_grid -net $net -source_type FULL {*}$args]
  if {![regexp {Worstcase IR drop:\s*(\S+) V} $text -> volts] ||
      ![regexp {Percentage drop\s*:\s*(\S+) %} $text -> percent]} {
    error "IR drop: no figures in the analysis of $net ($label)"
  }
  return [list $volts $percent $text]
}

# Default activity first, since the workload's activity cannot be taken back once read
foreach net {VDD VSS} {
  dict set default_result $net [analyze default $net]
}
tee -variable default_power -quiet {report_power}

# Workload activity. The bench names every pin of the netlist under its scope, as sign-off's own run does, so
# all but the unconnected pins must be annotated (sign-off asks for 95%).
read_saif -scope $scope $activity
tee -variable annotation -quiet {report_activity_annotation}
if {![regexp {unannotated\s+(\d+)} $annotation -> left]} {
  error "IR drop: no annotation count after read_saif"
}
if {![regexp {saif\s+(\d+)} $annotation -> annotated]} {
  set annotated 0
}
set annotated_pct [expr {100.0 * $annotated / max(1, $annotated + $left)}]
if {$annotated_pct < 95.0} {
  error [format "IR drop: %s annotates %.1f%% of the pins under %s, fewer than 95%%" $activity $annotated_pct $scope]
}
tee -variable workload_power -quiet {report_power}

# Workload case, with the node voltages and segment currents and the grid as a netlist for the split.
# write_pg_spice stops with map::at once it reaches the current sinks, since the fill and tap cells have no
# Liberty power; the resistor section is complete by then, which ir_split.py checks against the analysis's segments.
set split {}
foreach net {VDD VSS} {
  dict set result $net [analyze workload $net -voltage_file $work/$net.voltage.csv -enable_em \
    -em_outfile $work/$net.current.csv]
  if {[catch {write_pg_spice -net $net -source_type FULL -corner [sta::cmd_scene] $work/$net.sp} message] &&
      $message ne "map::at"} {
    error "IR drop: write_pg_spice on $net: $message"
  }
  if {[catch {exec $::env(HANDOFF_PYTHON) flow/ir_split.py --net $net --supply $supply --dbu $dbu \
        --spice $work/$net.sp --currents $work/$net.current.csv --voltages $work/$net.voltage.csv \
        --masters $work/masters.txt} text]} {
    error "IR drop: split of $net failed: $text"
  }
  append split $text "\n\n"
}

# Report
proc macro_liberty {text} {
  if {![regexp -line {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> watts]} {
    error "IR drop: no macro line in report_power"
  }
  return $watts
}

set channel [open $report w]
puts $channel "wbm static IR drop at TT, $supply V, revision $::env(HANDOFF_REVISION)"
puts $channel ""
puts $channel "The specification limits the static drop to 3% of the supply on each rail. The figures below are the"
puts $channel "specification's, computed as sign-off computes them:"
puts $channel "  cells on the activity of the bench's workload run (test=workload) on this revision's final netlist,"
puts $channel "    $activity, scope $scope, [format %.1f $annotated_pct]% of [expr {$annotated + $left}] pins annotated"
puts $channel "  parasitics $spef"
puts $channel [format "  macros at their Liberty power on the workload, %.1f mW, plus the specification's figures, %.1f mW" \
  [expr {1e3 * [macro_liberty $workload_power]}] [expr {1e3 * $macro_total}]]
puts $channel "  the database's power wiring fed over its M9 pins, with the kit's resistances and M8 and M9 at 0.401 ohm/sq"
puts $channel ""
puts $channel [format "%-5s %10s %10s %8s %8s" net power_mW drop_mV drop_% limit_%]
foreach net {VDD VSS} {
  lassign [dict get $result $net] volts percent
  puts $channel [format "%-5s %10.1f %10.1f %8.2f %8d" $net [expr {1e3 * [total_power $workload_power]}] \
    [expr {1e3 * $volts}] $percent 3]
}
puts $channel ""
puts $channel [string trimright $split]
puts $channel ""
puts $channel "Second figure, not the specification's: OpenSTA's default activity in place of the workload's, all else"
puts $channel "alike. It makes the cells far busier than the workload does, so the drop is larger."
puts $channel ""
puts $channel [format "%-5s %10s %10s %8s" net power_mW drop_mV drop_%]
foreach net {VDD VSS} {
  lassign [dict get $default_result $net] volts percent
  puts $channel [format "%-5s %10.1f %10.1f %8.2f" $net [expr {1e3 * [total_power $default_power]}] \
    [expr {1e3 * $volts}] $percent]
}
puts $channel ""
puts $channel "The reports of the tools follow. The analysis's total power line counts the macros at the specification's"
puts $channel "figures alone, although it adds them to the Liberty power of the table above it."
puts $channel ""
puts $channel "== Workload activity"
puts $channel [string trimright $annotation]
puts $channel [string trimright $workload_power]
foreach net {VDD VSS} {
  puts $channel [string trimright [lindex [dict get $result $net] 2]]
}
puts $channel ""
puts $channel "== Default activity"
puts $channel [string trimright $default_power]
foreach net {VDD VSS} {
  puts $channel [string trimright [lindex [dict get $default_result $net] 2]]
}
close $channel
