# Damage to a copy of the placed database in memory, for the floorplan check's own test.
set block [ord::get_db_block]

# A descriptor bank turned on its side
foreach inst [$block getInsts] {
  if {[regexp {u_desc_ram2[./]} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
  }
}

# A command pin moved to the east edge
set pin [lindex [[$block findBTerm cmd_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set die [$block getDieArea]
set width [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {[$die xMax] - $height}] 20000 [$die xMax] [expr {20000 + $width}]

# One reserved bus track opened
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
    odb::dbObstruction_destroy $obstruction
    break
  }
}

# A chain cut: one scan flop loses its scan input
foreach inst [$block getInsts] {
  if {[regexp {^SDF} [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}

# A field spare removed, and a grid spare left free for repair and without its supply
foreach inst [$block getInsts] {
  if {[string match spare_field_*_AND3x2* [$inst getName]]} {
    $inst setDoNotTouch 0
    [[$inst findITerm A] getNet] setDoNotTouch 0
    odb::dbInst_destroy $inst
    break
  }
}
foreach inst [$block getInsts] {
  if {[string match spare_grid_*_NAND2x1* [$inst getName]]} {
    $inst setDoNotTouch 0
    [$inst findITerm VDD] disconnect
    break
  }
}

# Every field OR4 moved to the core's corner, and a spare flop whose D is no longer tied
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[string match spare_field_*_OR4x1* [$inst getName]]} {
    $inst setLocation [$core xMin] [$core yMin]
  }
}
foreach inst [$block getInsts] {
  if {[string match spare_*_flop [$inst getName]]} {
    [[$inst findITerm D] getNet] setDoNotTouch 0
    [$inst findITerm D] disconnect
    break
  }
}
