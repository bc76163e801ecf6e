# Timing repair after the tree of wbm, at both corners
#
# A session of its own: repair_design crashed (signal 11 in findFlatDbNet) in the session that had reordered
# the scan chains and removed buffers, and ran clean on the saved database.
source flow/common.tcl
source flow/corners.tcl
source flow/clock_edit.tcl

# Port budgets follow the tree from here on.
load_corner_stage $out/7_cts_tree.odb 1
set block [ord::get_db_block]
set timing_report $reports/cts_timing.txt
file delete $timing_report
estimate_parasitics -placement

# Macro clocks should arrive with the registers' mean. A macro that is late by more than a buffer's delay
# moves its buffer's input one level up the tree, as long as there is a level above.
proc macro_arrival {pin corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]] vertices] 0]
  return [expr {[dict get [::clock_arrival::at_vertex $vertex rise] core_clk $corner] * 1e12}]
}

# First load of a buffer's output net
proc first_load {buffer} {
  set output [$buffer findITerm Y]
  set pin [lindex [[$output getNet] getITerms] 0]
  if {$pin eq $output} {
    set pin [lindex [[$output getNet] getITerms] 1]
  }
  return $pin
}

# Returns the levels climbed and the last arrival of the buffer's first load, in ps at SS.
proc climb_while_late {buffer limit} {
  set input [$buffer findITerm A]
  set pin [first_load $buffer]
  set levels 0
  while {[set arrival [macro_arrival $pin slow]] > $limit} {
    set driver [driving_buffer [$input getNet]]
    if {$driver eq ""} {
      break
    }
    $input disconnect
    $input connect [[$driver findITerm A] getNet]
    estimate_parasitics -placement
    incr levels
  }
  return [list $levels $arrival]
}

set register_mean [mean_clock_arrival core_clk slow]
set tolerance 20
foreach buffer [$block getInsts] {
  if {![regexp {_clock_buffer$} [$buffer getName]]} {
    continue
  }
  lassign [climb_while_late $buffer [expr {$register_mean + $tolerance}]] levels arrival
  set macro [[[first_load $buffer] getInst] getName]
  puts [format "Clock: %s on %s, arrival %.0f ps against the registers' %.0f ps" $macro \
    [[[$buffer findITerm A] getNet] getName] $arrival $register_mean]
}

# Port registers must lie within 5% of the period of the registers' mean arrival at SS. One that the tree
# put more than port_early ahead of the mean gets a clock buffer of its own (about 20 ps), fed from its leaf.
# The port registers are those that sign-off counts: every register that a timed path joins to a port, at
# any depth of logic, the scan inputs and outputs included (in func the first flop of each chain is timed
# from its scan_in port). Run C took only functional ports within 8 levels, and missed the first flop of a
# chain, u_desc.tail_desc[53], which ended 59.1 ps early (58.8 allowed). Clocks and the inputs held by case
# analysis (scan_en, test_mode) start no data path.
set port_inputs {}
foreach port [all_inputs] {
  if {![regexp {^(core_clk|reg_clk|scan_en|test_mode)$} [get_name $port]]} {
    lappend port_inputs $port
  }
}
set port_cells {}
foreach pin [concat [get_fanout -from $port_inputs -endpoints_only -flat] \
               [get_fanin -to [all_outputs] -startpoints_only -flat]] {
  if {![catch {get_cells -of_objects $pin} cell]} {
    dict set port_cells [get_full_name $cell] 1
  }
}
# Late port registers move up their branch (port_late_ps, 1 GHz grade). The late registers of a leaf get a
# buffer of their own at their centroid, fed from the net above the leaf buffer and from further up while they
# are still late, as the macros are. Joined to the net above directly, three of them saw 92 ps of clock slew at
# TT, since its buffers stand far away.
lassign [::clock_arrival::measure core_clk] clock_name register_pins register_means
set slow_mean [dict get $register_means slow]
if {$port_late_ps > 0} {
  set late_pins {}
  dict for {pin corners} $register_pins {
    if {![dict exists $port_cells [get_full_name [$pin instance]]] || [dict get $corners slow] <= $slow_mean + $port_late_ps * 1e-12} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set driver [driving_buffer [$iterm getNet]]
    if {$driver eq ""} {
      continue
    }
    dict lappend late_pins $driver $iterm
  }
  set raise_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_R]
  set raised 0
  dict for {leaf pins} $late_pins {
    set name [[[$leaf findITerm Y] getNet] getName]_raised
    add_clock_buffer $raise_master $name [[$leaf findITerm A] getNet] $pins {*}[centroid $pins]
    incr raised [llength $pins]
  }
  if {$raised} {
    detailed_placement
  }
  estimate_parasitics -placement

  # A buffer whose registers are still late takes its input one more level up, while there is a buffer above.
  set levels 0
  set late_limit [expr {$slow_mean * 1e12 + $port_late_ps}]
  foreach buffer [$block getInsts] {
    if {![regexp {_raised_buffer$} [$buffer getName]]} {
      continue
    }
    incr levels [lindex [climb_while_late $buffer $late_limit] 0]
  }
  puts "Clock: $raised late port registers moved up, [dict size $late_pins] buffers, $levels more levels"
  lassign [::clock_arrival::measure core_clk] clock_name register_pins register_means
  set slow_mean [dict get $register_means slow]
}
set port_early [expr {$port_early_ps * 1e-12}]
set port_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]

# Registers still early after their buffer take another in series, up to port_early_rounds buffers (compact
# outline). There the AW buffer's entries hang on a gated branch near the clock pin, and one buffer left them
# 74 ps early.
for {set round 0} {$round < $port_early_rounds} {incr round} {
  if {$round > 0} {
    lassign [::clock_arrival::measure core_clk] clock_name register_pins register_means
    set slow_mean [dict get $register_means slow]
  }
  set early_pins {}
  dict for {pin corners} $register_pins {
    if {[dict exists $port_cells [get_full_name [$pin instance]]] && [dict get $corners slow] < $slow_mean - $port_early} {
      set iterm [sta::sta_to_db_pin $pin]
      dict lappend early_pins [$iterm getNet] $iterm
    }
  }
  set suffix [expr {$round ? "_port$round" : "_port"}]
  dict for {leaf pins} $early_pins {
    lassign [[[lindex $pins 0] getInst] getLocation] x y
    add_clock_buffer $port_master [$leaf getName]$suffix $leaf $pins $x $y
    puts "Clock: [llength $pins] port registers on [$leaf getName] delayed by a buffer"
  }
  if {$round == 0} {
    puts [format "Clock: %d port registers of %d, mean arrival %.1f ps at SS" [dict size $port_cells] \
      [dict size $register_pins] [expr {$slow_mean * 1e12}]]
  }
  if {![dict size $early_pins]} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

report_clock_skew > $reports/cts_skew.txt
report_corner_timing $timing_report "after the tree"

# Repair at both corners. The hold margin covers the difference to extracted parasitics.
# The scan enable and test mode reach every flop and clock gate but are constants in both modes, so repair
# leaves their nets unbuffered. They get their trees with the case analysis lifted for repair_design.
set hold_margin 15
set test_controls [get_ports {scan_en test_mode}]
unset_case_analysis $test_controls
repair_design
set_case_analysis 0 $test_controls
repair_timing -setup -setup_margin 0 -repair_tns 100
hold_repair $hold_margin
repair_timing -setup -setup_margin 0 -skip_buffer_removal
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_corner_timing $timing_report "after repair"
report_clock_skew >> $reports/cts_skew.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} \
  > $reports/cts_paths.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} \
  >> $reports/cts_paths.txt
report_units $reports/cts_units.txt
save_stage 7_cts
