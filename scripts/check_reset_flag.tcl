# Fan-out of the register port's core reset flag in a wbm database
# Environment: CHECK_DB, CHECK_ALLOW (endpoints the flag may reach through logic, as INSTANCE/PIN patterns)
proc verdict {passed figure detail {status 1}} {
  puts "CHECK own_reset_flag [expr {$passed ? "PASS" : "FAIL"}] $figure $detail"
  exit [expr {$passed ? 0 : $status}]
}

# The flag is asserted asynchronously by the core reset, so sign-off's crossing search, which stops at the
# flag's reset pins, does not see what it feeds. Through logic it may reach the first stage of its own
# synchroniser, the csr_ack port, and the asynchronous set and reset pins of flops, and nothing else.
if {[catch {
  set database $::env(CHECK_DB)
  set allowed $::env(CHECK_ALLOW)
  if {![file isfile $database]} {
    verdict 0 - "database $database is missing" 2
  }
  read_db $database
  set block [ord::get_db_block]

  set flag [$block findInst u_csr_cdc.u_core_reset_flag.u_stage2]
  if {$flag eq "NULL"} {
    verdict 0 - "no instance u_csr_cdc.u_core_reset_flag.u_stage2 in $database" 2
  }
  set start [$flag findITerm QN]
  if {$start eq "NULL" || [$start getNet] eq "NULL"} {
    verdict 0 - "the flag's QN pin is not connected" 2
  }

  # Walk forward through combinational cells
  set sequential {^(SDF|DFF|ICG|DHL|DLL)}
  set queue [list [$start getNet]]
  set seen [dict create]
  set endpoints {}
  set cells 0
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend endpoints "port [$bterm getName]"
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[$master isBlock] || [regexp $sequential [$master getName]]} {
        lappend endpoints $pin
        continue
      }
      incr cells
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }

  # Judge each endpoint
  set bad {}
  set good 0
  foreach endpoint [lsort -unique $endpoints] {
    set pin [lindex [split $endpoint /] end]
    if {$endpoint eq "port csr_ack" || $pin in {RESETN SETN}} {
      incr good
      continue
    }
    set match 0
    foreach pattern $allowed {
      if {[string match $pattern $endpoint]} {
        set match 1
      }
    }
    if {$match} {
      incr good
    } else {
      lappend bad $endpoint
    }
  }
  if {$good + [llength $bad] == 0} {
    verdict 0 - "the flag reaches no endpoint in $database" 2
  }
  if {[llength $bad] > 0} {
    verdict 0 [llength $bad] "endpoints take the core reset flag through logic without a synchroniser, through $cells cells: [lrange $bad 0 9]"
  }
  verdict 1 0 "the flag reaches only its synchroniser, csr_ack and asynchronous pins ($good endpoints, $cells cells, $database)"
} message]} {
  verdict 0 - "could not run: [string map {\n { }} $message]" 2
}
