# Writes a copy of a placed database with one register file turned by 90 degrees and fast_tdata[0] moved to the east edge.
# openroad -no_init -exit scripts/spoil_floorplan.tcl, with ODB and SPOILED in the environment.

read_db $::env(ODB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    $inst setPlacementStatus FIRM
    break
  }
}

set die [$block getDieArea]
foreach bpin [[$block findBTerm {fast_tdata[0]}] getBPins] {
  foreach box [$bpin getBoxes] {
    set width [expr {[$box xMax] - [$box xMin]}]
    set layer [$box getTechLayer]
    set y [$box yMin]
    set height [expr {[$box yMax] - $y}]
  }
  odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create [$block findBTerm {fast_tdata[0]}]]
odb::dbBox_create $bpin $layer [expr {[$die xMax] - $width}] $y [$die xMax] [expr {$y + $height}]
$bpin setPlacementStatus FIRM

write_db $::env(SPOILED)
