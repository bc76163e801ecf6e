# Slow and fast corners for the stages after placement, sourced after flow/common.tcl

set corner_libraries {slow SS fast FF}

proc read_corner_views {{corners {}}} {
  global platform_dir place_vts macro_masters corner_libraries
  set lib_dir $platform_dir/lib/NLDM
  if {![llength $corners]} {
    set corners [dict keys $corner_libraries]
  }
  define_corners {*}$corners
  set ::loaded_corners $corners
  foreach corner $corners {
    set tag [dict get $corner_libraries $corner]
    foreach vt $place_vts {
      foreach lib [list \
        asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
        asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
        asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
        asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
        asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib] {
        read_liberty -corner $corner $lib_dir/$lib
      }
    }

    # The macros have a typical view only, so it serves both corners (derated in the SDC).
    foreach master $macro_masters {
      read_liberty -corner $corner $lib_dir/$master.lib
    }
  }
}

# A database from the tree stage on: port budgets count from the built tree.
proc load_corner_stage {odb {tree_built 1} {corners {}}} {
  set ::clock_tree_built $tree_built
  read_corner_views $corners
  read_db $odb
  read_timing
  set_layers
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
}

proc report_corner_timing {file title} {
  set channel [open $file a]
  puts $channel "== $title"
  foreach corner $::loaded_corners {
    puts $channel [format "%-5s setup WNS %8.1f TNS %10.1f  hold WNS %8.1f TNS %10.1f ps" $corner \
      [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
      [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
  }
  close $channel
}

# Hold repair with the kit's delay cells (HB*xp67), which the platform's *xp* pattern bars. One delay cell
# stands for several BUFx2, so the fast paths take fewer cells; the bar is set again for later repair.
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

proc hold_repair {margin} {
  global hold_cells
  unset_dont_use [get_lib_cells $hold_cells]
  repair_timing -hold -hold_margin $margin -max_buffer_percent 40 -allow_setup_violations
  set_dont_use [get_lib_cells $hold_cells]
}
