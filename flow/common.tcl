# Shared loading for the OpenROAD stages
source $::env(FLOW_SETTINGS)
# The SDC takes core_clk's period from the grade's settings
set ::env(WBM_PERIOD_PS) $synth_period_ps
set out $::env(FLOW_OUT)
set reports $out/reports
file mkdir $reports
set_thread_count $threads
source $platform_dir/liberty_suppressions.tcl

set macro_masters {fakeram_256x64 fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64}

proc read_views {} {
  global platform_dir place_vts macro_masters synth_corner
  set lef_dir $platform_dir/lef
  set lib_dir $platform_dir/lib/NLDM
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt $place_vts {
    set tag [string map {VT ""} $vt]
    read_lef $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $lef_dir/$master.lef
  }
  foreach vt $place_vts {
    foreach lib [list \
      asap7sc7p5t_AO_${vt}_${synth_corner}_nldm_211120.lib.gz \
      asap7sc7p5t_INVBUF_${vt}_${synth_corner}_nldm_220122.lib.gz \
      asap7sc7p5t_OA_${vt}_${synth_corner}_nldm_211120.lib.gz \
      asap7sc7p5t_SIMPLE_${vt}_${synth_corner}_nldm_211120.lib.gz \
      asap7sc7p5t_SEQ_${vt}_${synth_corner}_nldm_220123.lib] {
      read_liberty $lib_dir/$lib
    }
  }
  foreach master $macro_masters {
    read_liberty $lib_dir/$master.lib
  }
}

# Timing setup of a loaded design; the SDC is read from the repository root.
proc read_timing {} {
  global platform_dir place_dont_use
  foreach pattern $place_dont_use {
    set_dont_use [get_lib_cells $pattern]
  }
  read_sdc $::env(FLOW_SDC)
  source $platform_dir/setRC.tcl
  # The platform's clock wire estimate is for M1 to M3 (51 ohm/um); the tree is routed on M5 and up.
  set_wire_rc -clock -layer M5
}

proc set_layers {} {
  global signal_layers clock_layers place_padding
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  # A free site beside each cell leaves the router room for M2 pin access.
  set_placement_padding -global -left $place_padding -right $place_padding
}

proc load_stage {odb} {
  read_views
  read_db $odb
  read_timing
  set_layers
}

# Cells by unit: the first level of the instance name. Port buffers and repair cells count as top.
proc unit_of {name} {
  if {[string match spare_* $name]} {
    return spare
  }
  if {[regexp {^\\?(u_[A-Za-z0-9_]+)[./]} $name -> unit]} {
    return $unit
  }
  return top
}

proc report_units {file} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set counts {}
  set areas {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP" || [$master isBlock]} {
      continue
    }
    set unit [unit_of [$inst getName]]
    dict incr counts $unit
    if {![dict exists $areas $unit]} {
      dict set areas $unit 0.0
    }
    dict set areas $unit [expr {[dict get $areas $unit] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set channel [open $file w]
  puts $channel [format "%-24s %8s %10s" unit cells area_um2]
  set total 0
  set total_area 0.0
  foreach unit [lsort [dict keys $counts]] {
    puts $channel [format "%-24s %8d %10.1f" $unit [dict get $counts $unit] [dict get $areas $unit]]
    incr total [dict get $counts $unit]
    set total_area [expr {$total_area + [dict get $areas $unit]}]
  }
  puts $channel [format "%-24s %8d %10.1f" total $total $total_area]
  close $channel
}

proc save_stage {name} {
  global out
  write_db $out/$name.odb
}
