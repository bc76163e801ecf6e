# Router markers against the nets and cells that a stage changed

# Fails when a marker of the router's report (detailed_route -output_drc) names one of the given nets or
# instances, or when the report cannot be read in full. Count is the router's own final count
# (detailed_route_num_drvs), which the report must match. Plain Tcl, so that tclsh can run it too.
proc route_guard {report nets instances count} {
  set plain {\\[ [ \\] ]}
  set watched_nets {}
  foreach name $nets {
    dict set watched_nets [string map $plain $name] 1
  }
  set watched_instances {}
  foreach name $instances {
    dict set watched_instances [string map $plain $name] 1
  }

  if {[catch {open $report} channel]} {
    error "Route guard: cannot read $report ($channel)"
  }
  set lines [split [read $channel] \n]
  close $channel

  # Markers: a type line, a sources line and a box line each
  set markers {}
  set number 0
  set marker {}
  foreach line $lines {
    incr number
    if {[string trim $line] eq ""} {
      continue
    }
    if {[regexp {^\s*violation type:\s*(.*\S)\s*$} $line -> type]} {
      if {[llength $marker]} {
        error "Route guard: $report:[dict get $marker line]: marker without a box"
      }
      set marker [dict create line $number type $type]
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      if {![llength $marker] || [dict exists $marker sources]} {
        error "Route guard: $report:$number: sources outside a marker"
      }
      dict set marker sources [regexp -all -inline {\S+} $sources]
    } elseif {[regexp {^\s*bbox = (.*\S)\s+on Layer (\S+)\s*$} $line -> corners layer]} {
      if {![llength $marker] || ![dict exists $marker sources]} {
        error "Route guard: $report:$number: box outside a marker"
      }
      if {[scan $corners " ( %f , %f ) - ( %f , %f )%n" x1 y1 x2 y2 length] != 5
          || $length != [string length $corners]} {
        error "Route guard: $report:$number: unparsed box: [string trim $line]"
      }
      dict set marker place "$layer ($x1, $y1) - ($x2, $y2)"
      lappend markers $marker
      set marker {}
    } else {
      error "Route guard: $report:$number: unparsed line: [string trim $line]"
    }
  }
  if {[llength $marker]} {
    error "Route guard: $report:[dict get $marker line]: marker without a box"
  }

  # Each source is net:NAME, inst:NAME, iterm:INSTANCE/PIN, bterm:NAME or a bare obstruction:. A port (bterm)
  # is matched against the nets, since its net carries its name.
  set hits {}
  foreach marker $markers {
    set sources [dict get $marker sources]
    set where "$report:[dict get $marker line]"
    if {![llength $sources]} {
      error "Route guard: $where: marker names no source"
    }
    set touched {}
    foreach source $sources {
      if {$source eq "obstruction:"} {
        continue
      }
      if {![regexp {^(net|inst|iterm|bterm):(.+)$} $source -> kind name]} {
        error "Route guard: $where: unparsed source $source"
      }
      set name [string map $plain $name]
      if {$kind eq "iterm"} {
        if {![regexp {^(.+)/[^/]+$} $name -> name]} {
          error "Route guard: $where: unparsed source $source"
        }
        set kind inst
      }
      if {$kind eq "inst" && [dict exists $watched_instances $name]} {
        lappend touched "cell $name"
      } elseif {$kind ne "inst" && [dict exists $watched_nets $name]} {
        lappend touched "net $name"
      }
    }
    if {[llength $touched]} {
      lappend hits "$where: [dict get $marker type] on [dict get $marker place] at [join $touched {, }]"
    }
  }

  set read [llength $markers]
  set untouched [expr {$read - [llength $hits]}]
  puts "Route guard: $read markers read from $report, $untouched between untouched objects"
  foreach hit $hits {
    puts "Route guard: marker $hit"
  }
  if {$read != $count} {
    error "Route guard: $report holds $read markers, the router counted $count"
  }
  if {[llength $hits]} {
    error "Route guard: [llength $hits] of $read markers touch the stage's nets or cells"
  }
  return $read
}
