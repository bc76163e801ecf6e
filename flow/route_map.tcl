# Global-route usage of a stage by layer and region: guide length over the region's track length, in percent
source flow/common.tcl
read_views
read_db $::env(FLOW_MAP_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set bin [expr {round($::env(FLOW_MAP_BIN) * $dbu)}]
set die [$block getDieArea]
set columns [expr {int(ceil(double([$die xMax]) / $bin))}]
set rows [expr {int(ceil(double([$die yMax]) / $bin))}]
set layers {M2 M3 M4 M5 M6}

# Guide length by layer and bin, cut at the bin edges along the layer's direction
set guides 0
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    if {$layer ni $layers} {
      continue
    }
    incr guides
    set box [$guide getBox]
    set horizontal [expr {[[$guide getLayer] getDirection] eq "HORIZONTAL"}]
    if {$horizontal} {
      set lo [$box xMin]
      set hi [$box xMax]
      set across [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      set lo [$box yMin]
      set hi [$box yMax]
      set across [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    for {set start [expr {$lo / $bin * $bin}]} {$start < $hi} {incr start $bin} {
      set length [expr {min($hi, $start + $bin) - max($lo, $start)}]
      if {$horizontal} {
        set key [list $layer [expr {$start / $bin}] [expr {$across / $bin}]]
      } else {
        set key [list $layer [expr {$across / $bin}] [expr {$start / $bin}]]
      }
      dict incr used $key $length
    }
  }
}
if {$guides == 0} {
  error "Route map: no guides in $::env(FLOW_MAP_DB)"
}

# Usage against the tracks of a bin, north row first
set channel [open $::env(FLOW_MAP_REPORT) w]
puts $channel "Guide length over track length in $::env(FLOW_MAP_BIN) um bins, percent, north at the top ($::env(FLOW_MAP_DB))"
foreach layer $layers {
  set pitch [[$tech findLayer $layer] getPitch]
  set capacity [expr {double($bin) / $pitch * $bin}]
  puts $channel "\n$layer"
  for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
    set line [format "%6.0f |" [expr {$row * $bin / double($dbu)}]]
    for {set column 0} {$column < $columns} {incr column} {
      set length 0
      if {[dict exists $used [list $layer $column $row]]} {
        set length [dict get $used [list $layer $column $row]]
      }
      append line [format " %3.0f" [expr {100.0 * $length / $capacity}]]
    }
    puts $channel $line
  }
}
close $channel
