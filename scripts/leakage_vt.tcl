# Leakage of a wbm database by threshold at one corner
# Environment: LEAKAGE_DB, LEAKAGE_CORNER (TT or SS), LEAKAGE_OUT, WBM_PERIOD_PS
proc stop {message} {
  puts stderr "leakage_vt: $message"
  exit 2
}

proc row {channel group count share power} {
  set per_cell [expr {$count ? 1000.0 * $power / $count : 0.0}]
  puts $channel [format "%-22s %8d %8s %12.2f %12.2f" $group $count $share $power $per_cell]
}

if {[catch {
  set database $::env(LEAKAGE_DB)
  set corner [string toupper $::env(LEAKAGE_CORNER)]
  set report $::env(LEAKAGE_OUT)
  set period $::env(WBM_PERIOD_PS)
  if {![file isfile $database]} {
    stop "database $database is missing"
  }
  if {$corner ni {TT SS}} {
    stop "corner $corner is neither TT nor SS"
  }

  # Views of the corner
  set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach vt {RVT LVT SLVT} {
    foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                    OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                    SEQ_${vt}_${corner}_nldm_220123.lib] {
      read_liberty $library/asap7sc7p5t_$name
    }
  }
  # The SRAM views are typical-only, so the macros leak the same at every corner.
  foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty $library/$macro.lib
  }
  read_db $database
  set block [ord::get_db_block]
  if {$block eq "NULL" || ![llength [$block getInsts]]} {
    stop "no cells in $database"
  }
  read_sdc constraints/wbm_func.sdc

  # Master types
  set types {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      dict set types [$master getName] [$master getType]
    }
  }

  # Cells and leakage by group
  set groups {RVT LVT SLVT "RVT fill and tap" "LVT fill and tap" "SLVT fill and tap" macros}
  set counts {}
  set leakage {}
  foreach group $groups {
    dict set counts $group 0
    dict set leakage $group 0.0
  }
  set scene [sta::cmd_scene]
  set unmodelled {}
  set fill_modelled 0
  foreach inst [get_cells *] {
    set master [[$inst cell] name]
    set type [dict get $types $master]
    if {$type eq "BLOCK"} {
      set group macros
    } elseif {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> suffix]} {
      lappend unmodelled $master
      continue
    } else {
      set group [dict get {R RVT L LVT SL SLVT} $suffix]
      if {$type eq "CORE_SPACER" || $type eq "CORE_WELLTAP" || [regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
        set group "$group fill and tap"
        if {[$inst liberty_cell] ne "NULL"} {
          incr fill_modelled
        }
      } elseif {[$inst liberty_cell] eq "NULL"} {
        lappend unmodelled $master
      }
    }
    dict incr counts $group
    dict set leakage $group [expr {[dict get $leakage $group] + [lindex [sta::instance_power $inst $scene] 2]}]
  }
  if {[llength $unmodelled]} {
    stop "[llength $unmodelled] cells have no $corner model, among them [lsort -unique [lrange $unmodelled 0 20]]"
  }
  set cells [expr {[dict get $counts RVT] + [dict get $counts LVT] + [dict get $counts SLVT]}]
  if {$cells == 0} {
    stop "no standard cells in $database"
  }

  # Table
  file mkdir [file dirname $report]
  set channel [open $report w]
  puts $channel "wbm leakage by threshold at $corner"
  puts $channel "database $database"
  puts $channel "core_clk period $period ps, default activity, no parasitics"
  puts $channel ""
  puts $channel [format "%-22s %8s %8s %12s %12s" group cells share leakage_uW per_cell_nW]
  set cell_leakage 0.0
  foreach vt {RVT LVT SLVT} {
    set count [dict get $counts $vt]
    set power [expr {1e6 * [dict get $leakage $vt]}]
    row $channel $vt $count [format %.2f%% [expr {100.0 * $count / $cells}]] $power
    set cell_leakage [expr {$cell_leakage + $power}]
  }
  row $channel "standard cells" $cells 100% $cell_leakage
  set total $cell_leakage
  foreach group [lrange $groups 3 end] {
    if {[dict get $counts $group]} {
      set power [expr {1e6 * [dict get $leakage $group]}]
      row $channel $group [dict get $counts $group] "" $power
      set total [expr {$total + $power}]
    }
  }
  puts $channel [format "%-22s %8s %8s %12.2f" total "" "" $total]
  if {$fill_modelled == 0} {
    puts $channel ""
    puts $channel "Fill and tap cells have no $corner model, so they count no leakage."
  }
  close $channel
  puts [format "leakage_vt: %s %.2f uW in all, %.2f uW in %d standard cells (%s)" $corner $total $cell_leakage \
    $cells $report]
} message]} {
  stop "could not run: [string map {\n { }} $message]"
}
