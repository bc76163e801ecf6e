# Power grid of wbm
source flow/common.tcl
load_stage $out/2_floorplan.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, M5 and M6 straps, and the M8 and M9 mesh. M8 straps lie over every second pair of M6 straps, so the
# two layers can be joined by stacked vias on M7 tracks of our own choosing (below). An M8 strap wider than M6
# grows away from its partner, so that it still covers its M6 strap and the stacks keep their places. The
# offset places the first strap's centre, so it moves by half the growth.
set m5_width 0.12
set m5_spacing 0.072
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset 0.513
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m6_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M8 -width $grid_m8_width -spacing $m6_spacing -pitch [expr {2 * $m6_pitch}] \
  -offset [expr {$m6_offset - ($grid_m8_width - $m6_width) / 2}]
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 21.6 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The kit's deck wants the M8 to M9 cuts further apart than pdngen puts them.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macros: their M4 supply pins join the core grid's M5 straps
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}

# Two-port macros. Where a pitch is set, they get M5 straps of their own in place of the core's, a pair of
# VSS and VDD centred on each half of the macro's width, so that two straps of each net share every pin row.
# They take no halo, because the macros of each pair abut and a halo would bar the neighbour's nearest straps.
# The completion FIFOs' VDD straps end under an M6 strap that overhangs the macros' top edge, where pdngen
# would put a partial array of single VIA56 cuts. The kit's deck wants V5 as wide as its M6, so that crossing
# is left without a via.
if {$grid_two_port_m5_pitch ne ""} {
  set two_port_masters [lsearch -all -inline $macro_masters fakeregfile_*]
  define_pdn_grid -name two_port -voltage_domains CORE -macro -cells $two_port_masters -halo {0 0 0 0}
  add_pdn_stripe -grid two_port -layer M5 -width $m5_width -spacing $m5_spacing -pitch $grid_two_port_m5_pitch \
    -offset [expr {($grid_two_port_m5_pitch - $m5_width - $m5_spacing) / 2}]
  add_pdn_connect -grid two_port -layers {M4 M5}
  add_pdn_connect -grid two_port -layers {M5 M6} -dont_use_vias VIA56
}

pdngen

# M6 to M8. The two layers run the same way, and a via array over their whole overlap would put M7 metal on
# every bus track it crosses. Instead we drop single stacked vias on M7 tracks that the bus does not own,
# one every via_step tracks, each with an M7 landing pad long enough for the layer's minimum area.
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set m8 [$tech findLayer M8]
set via67 [$tech findVia VIA67]
set via78 [$tech findVia VIA78]
set m7_pitch [$m7 getPitchX]
set m7_origin [lindex [[$block findTrackGrid $m7] getGridPatternX 0] 0]
set pad_half_width [expr {[$m7 getWidth] / 2}]
set pad_half_length [expr {round(0.04 * $dbu)}]
set via_step [expr {5 * $bus_track_period}]
set obstructed {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq $bus_layer} {
    dict set obstructed [expr {([$box xMin] + [$box xMax]) / 2}] 1
  }
}

set stacks 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set lower {}
  set upper {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        continue
      }
      if {[$box getTechLayer] eq $m6} {
        lappend lower [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } elseif {[$box getTechLayer] eq $m8} {
        lappend upper [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set wire [odb::dbSWire_create $net ROUTED]
  foreach low $lower {
    lassign $low lx0 ly0 lx1 ly1
    foreach high $upper {
      lassign $high hx0 hy0 hx1 hy1
      set x0 [expr {max($lx0, $hx0)}]
      set x1 [expr {min($lx1, $hx1)}]
      set y0 [expr {max($ly0, $hy0)}]
      set y1 [expr {min($ly1, $hy1)}]
      if {$x1 - $x0 < 2 * $m7_pitch || $y1 - $y0 < 2 * $pad_half_length} {
        continue
      }
      set y [expr {($y0 + $y1) / 2}]
      set first [expr {int(ceil(double($x0 + $m7_pitch - $m7_origin) / $m7_pitch))}]
      set last [expr {int(floor(double($x1 - $m7_pitch - $m7_origin) / $m7_pitch))}]
      for {set track $first} {$track <= $last} {incr track} {
        set x [expr {$m7_origin + $track * $m7_pitch}]
        if {$track % $via_step != 1 || [dict exists $obstructed $x]} {
          continue
        }
        odb::dbSBox_create $wire $via67 $x $y STRIPE
        odb::dbSBox_create $wire $via78 $x $y STRIPE
        odb::dbSBox_create $wire $m7 [expr {$x - $pad_half_width}] [expr {$y - $pad_half_length}] \
          [expr {$x + $pad_half_width}] [expr {$y + $pad_half_length}] STRIPE
        incr stacks
      }
    }
  }
}
puts "Grid: $stacks stacked vias from M6 to M8"
if {$stacks == 0} {
  error "Grid: M6 and M8 are not joined"
}

save_stage 3_pdn
