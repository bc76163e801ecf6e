# Bad input for check-eco: one macro moved by 10 um and 151 buffers added, in memory.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 10 * $dbu}] $y
    puts "eco_bad_budget: [$inst getName] moved by 10 um"
    break
  }
}
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
for {set index 0} {$index < 151} {incr index} {
  set buffer [odb::dbInst_create $block $master eco_bad_buffer_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
puts "eco_bad_budget: 151 buffers added"
