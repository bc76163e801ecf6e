# Spare cells of wbm, added after global placement so that the scan stitcher and the tree take the spare flops
source flow/common.tcl
source flow/spare_sites.tcl
load_stage $out/4_global_place.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set scan_en_net [[$block findBTerm scan_en] getNet]
set clock_net [[$block findBTerm core_clk] getNet]
set spares {}

# Every input of a spare gate and a flop's D go to the cluster's own tie cell. Gates and ties become
# dont_touch below, so that repair leaves them. A flop stays free, since the tree builder and the scan
# stitcher connect it: its clock joins core_clk and its scan enable scan_en here.
proc new_cluster {name x y kinds vt} {
  global block db spares spare_tie_cell scan_en_net clock_net
  set tie [odb::dbInst_create $block [$db findMaster $spare_tie_cell] ${name}_tie]
  set tie_net [odb::dbNet_create $block ${name}_tie_lo]
  [$tie findITerm L] connect $tie_net
  set cells [list $tie]
  set count {}
  foreach kind $kinds {
    set master [$db findMaster ${kind}_ASAP7_75t_$vt]
    if {[regexp {^SDF} $kind]} {
      set inst [odb::dbInst_create $block $master ${name}_flop]
      [$inst findITerm D] connect $tie_net
      [$inst findITerm SE] connect $scan_en_net
      [$inst findITerm CLK] connect $clock_net
    } else {
      dict incr count $kind
      set inst [odb::dbInst_create $block $master ${name}_$kind[dict get $count $kind]]
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} {
          $pin connect $tie_net
        }
      }
    }
    lappend cells $inst
  }
  foreach inst $cells {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend spares $inst
  }
  $tie_net setDoNotTouch 1
}

# General grid, one cluster every spare_grid_pitch, none inside a macro's halo
# One pitch, or a pitch in x and one in y
set pitch_x [expr {round([lindex $spare_grid_pitch 0] * $dbu)}]
set pitch_y [expr {round([lindex $spare_grid_pitch end] * $dbu)}]
set keep_out [expr {round(($macro_halo + 2.0) * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $keep_out}] [expr {[$box yMin] - $keep_out}] \
      [expr {[$box xMax] + $keep_out}] [expr {[$box yMax] + $keep_out}]]
  }
}
set core [$block getCoreArea]
set columns [expr {int(([$core xMax] - [$core xMin]) / $pitch_x)}]
set rows [expr {int(([$core yMax] - [$core yMin]) / $pitch_y)}]
set offset_x [expr {[$core xMin] + (([$core xMax] - [$core xMin]) - ($columns - 1) * $pitch_x) / 2}]
set offset_y [expr {[$core yMin] + (([$core yMax] - [$core yMin]) - ($rows - 1) * $pitch_y) / 2}]
set grid_clusters 0
set grid_skipped 0
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x [expr {$offset_x + $column * $pitch_x}]
    set y [expr {$offset_y + $row * $pitch_y}]
    set inside 0
    foreach box $macro_boxes {
      lassign $box x1 y1 x2 y2
      if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
        set inside 1
      }
    }
    if {$inside} {
      incr grid_skipped
      continue
    }
    new_cluster spare_grid_${column}_$row $x $y $spare_grid_cells $spare_grid_vt
    incr grid_clusters
  }
}
puts "Spares: $grid_clusters general clusters on a $columns x $rows grid, $grid_skipped points inside macro halos"

# Field. The edit's sites are taken the most numerous cells first. A site that finds no free spare of its
# cell within spare_field_radius gets a new cluster of its own: a loop cluster for the loop's gates, a
# priority cluster for the flop and its gates.
set radius [expr {round($spare_field_radius * $dbu)}]
set sites [spare_edit_sites $block $spare_field_vt $spare_priority_vt]
set loop_cells [lmap kind $spare_field_cells {string cat $kind _ASAP7_75t_ $spare_field_vt}]
set priority_cells [lmap kind $spare_priority_cells {string cat $kind _ASAP7_75t_ $spare_priority_vt}]
set ordered {}
foreach cell [concat [lsort -unique $loop_cells] $priority_cells] {
  foreach site $sites {
    if {[lindex $site 0] eq $cell} {
      lappend ordered $site
    }
  }
}
if {[llength $ordered] != [llength $sites]} {
  error "Spares: [expr {[llength $sites] - [llength $ordered]}] sites of cells that no cluster holds"
}
set free {}
set field_clusters 0
foreach site $ordered {
  lassign $site cell x y label
  set best ""
  foreach index [lsearch -all -index 0 $free $cell] {
    lassign [lindex $free $index] free_cell spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$distance <= $radius && ($best eq "" || $distance < $best_distance)} {
      set best $index
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    if {$cell in $loop_cells} {
      set kinds $spare_field_cells
      set vt $spare_field_vt
      set members $loop_cells
    } else {
      set kinds $spare_priority_cells
      set vt $spare_priority_vt
      set members $priority_cells
    }
    foreach member $members {
      lappend free [list $member $x $y]
    }
    new_cluster spare_field_$field_clusters $x $y $kinds $vt
    incr field_clusters
    set best [lindex [lsearch -all -index 0 $free $cell] end]
  }
  set free [lreplace $free $best $best]
}
puts "Spares: $field_clusters field clusters for [llength $sites] sites of the flush priority"

# Supplies first, since global_connect skips dont_touch cells
global_connect
foreach inst $spares {
  if {![regexp {^SDF} [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}

# Report and the list that later checks hold the database to
set kinds {}
set area 0.0
set list_file [open $reports/spare_cells.txt w]
foreach inst $spares {
  set master [$inst getMaster]
  dict incr kinds [$master getName]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  puts $list_file "[$inst getName] [$master getName]"
}
close $list_file
set cells 0
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {![[$inst getMaster] isBlock] && $type ne "CORE_WELLTAP"} {
    incr cells
  }
}
set report [open $reports/spares.txt w]
puts $report [format "general clusters %d (grid %d x %d, pitch %s um, %d points in macro halos)" $grid_clusters \
  $columns $rows $spare_grid_pitch $grid_skipped]
puts $report "field clusters $field_clusters for [llength $sites] sites"
puts $report [format "spare cells %d of %d (%.2f%%), %.1f um2" [llength $spares] $cells \
  [expr {100.0 * [llength $spares] / $cells}] $area]
dict for {master count} $kinds {
  puts $report [format "  %-24s %4d" $master $count]
}
close $report

save_stage 4_spares
