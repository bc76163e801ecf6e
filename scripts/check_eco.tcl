# ECO budget of wbm: cells added, resized and moved against the base database, and macros in place
# Environment: CHECK_DB, CHECK_BASE, CHECK_GATES, CHECK_FLOPS, CHECK_CHANGES, CHECK_DAMAGE (optional)
set names {own_eco_gates own_eco_flops own_eco_changes own_eco_macros}
set printed {}
set misses 0
proc verdict {name passed figure detail} {
  global printed misses
  puts "CHECK $name [expr {$passed ? "PASS" : "FAIL"}] $figure $detail"
  lappend printed $name
  if {!$passed} {
    incr misses
  }
}

proc fail_all {reason} {
  global names printed
  foreach name $names {
    if {$name ni $printed} {
      verdict $name 0 - $reason
    }
  }
  exit 2
}

# Fill and taps are left out, since the ECO removes and places fill again.
proc cells_of {block} {
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
      continue
    }
    dict set cells [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient] [$master isBlock] \
      [regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]]
  }
  return $cells
}

if {[catch {
  foreach variable {CHECK_DB CHECK_BASE} {
    if {![file isfile $::env($variable)]} {
      fail_all "database $::env($variable) is missing"
    }
  }
  set base_db [odb::dbDatabase_create]
  odb::read_db $base_db $::env(CHECK_BASE)
  set base [cells_of [[$base_db getChip] getBlock]]
  read_db $::env(CHECK_DB)
  if {[info exists ::env(CHECK_DAMAGE)] && $::env(CHECK_DAMAGE) ne ""} {
    source $::env(CHECK_DAMAGE)
  }
  set eco [cells_of [ord::get_db_block]]

  set gates {}
  set flops {}
  set resized {}
  set moved {}
  set changed [dict create]
  dict for {name cell} $eco {
    lassign $cell master location orient is_macro is_flop
    if {![dict exists $base $name]} {
      if {$is_flop} {
        lappend flops $name
      } else {
        lappend gates $name
      }
      continue
    }
    lassign [dict get $base $name] base_master base_location base_orient
    if {$master ne $base_master} {
      lappend resized $name
      dict set changed $name 1
    }
    if {$location ne $base_location || $orient ne $base_orient} {
      lappend moved $name
      dict set changed $name 1
    }
  }
  set removed 0
  set macros 0
  set macros_kept 0
  dict for {name cell} $base {
    if {![dict exists $eco $name]} {
      incr removed
    }
    if {[lindex $cell 3]} {
      incr macros
      if {[dict exists $eco $name] && [lrange [dict get $eco $name] 0 2] eq [lrange $cell 0 2]} {
        incr macros_kept
      }
    }
  }

  set where "$::env(CHECK_DB) against $::env(CHECK_BASE)"
  verdict own_eco_gates [expr {[llength $gates] <= $::env(CHECK_GATES)}] [llength $gates] \
    "gates added, limit $::env(CHECK_GATES) ($where)"
  verdict own_eco_flops [expr {[llength $flops] <= $::env(CHECK_FLOPS)}] [llength $flops] \
    "flops added, limit $::env(CHECK_FLOPS): [join $flops {, }]"
  set changed [expr {[llength $gates] + [llength $flops] + [dict size $changed]}]
  verdict own_eco_changes [expr {$changed <= $::env(CHECK_CHANGES)}] $changed \
    "instances added, resized or moved, limit $::env(CHECK_CHANGES): [llength $resized] resized,\
 [llength $moved] moved, $removed removed"
  verdict own_eco_macros [expr {$macros > 0 && $macros_kept == $macros}] $macros_kept/$macros \
    "macros at the base's location and orientation"
} message]} {
  fail_all "could not run: [string map {\n { }} $message]"
}
exit [expr {$misses ? 1 : 0}]
