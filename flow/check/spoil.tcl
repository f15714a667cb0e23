# Spoiled copy of the placed top, which the floorplan check must fail

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# a cell in the first channel
set upper [[$block findInst u_tile_0] getBBox]
set lower [[$block findInst u_tile_1] getBBox]
foreach inst [$block getInsts] {
  if {[string match INV* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[$upper xMin] + 10 * $dbu}] [$lower yMax]
    break
  }
}

# tile 1 mirrored
[$block findInst u_tile_1] setPlacementStatus PLACED
[$block findInst u_tile_1] setOrient MX

# in_valid moved to the east edge
set die [$block getDieArea]
foreach bpin [[$block findBTerm in_valid] getBPins] {
  set box [lindex [$bpin getBoxes] 0]
  set width [expr {[$box xMax] - [$box xMin]}]
  set y0 [$box yMin]
  set y1 [$box yMax]
  set layer [$box getTechLayer]
  odb::dbBox_destroy $box
  odb::dbBox_create $bpin $layer [expr {[$die xMax] - $width}] $y0 [$die xMax] $y1
}

# the first top chain cut at its scan input
foreach iterm [[[$block findBTerm {scan_in[32]}] getNet] getITerms] {
  $iterm disconnect
}

write_db [file join [file dirname $::env(CHECK_DB)] check_spoiled.odb]
