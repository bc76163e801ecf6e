# Bad input for check-clock: eight hold buffers put in front of the clock pin of a flop behind cmd_valid.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
if {$master eq "NULL"} {
  error "no HB4xp67_ASAP7_75t_R in the database"
}

# First flop whose D pin the port reaches through up to eight levels of gates
set nets [list [[$block findBTerm cmd_valid] getNet]]
set flop ""
for {set level 0} {$level < 8 && $flop eq ""} {incr level} {
  set onward {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {[regexp {^SDF} $cell] && [[$iterm getMTerm] getName] eq "D" && $flop eq ""} {
        set flop $inst
      } elseif {![regexp {^(SDF|ICG)} $cell]} {
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal]} {
            lappend onward [$other getNet]
          }
        }
      }
    }
  }
  set nets $onward
}
if {$flop eq ""} {
  error "no flop found behind cmd_valid"
}

set pin [$flop findITerm CLK]
set net [$pin getNet]
lassign [$flop getLocation] x y
$pin disconnect
for {set index 0} {$index < 8} {incr index} {
  set buffer [odb::dbInst_create $block $master late_clock_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block late_clock_net_$index]
  [$buffer findITerm Y] connect $net
}
$pin connect $net
puts "clock_bad_late_flop: [$flop getName] clocked through 8 hold buffers"
