# A damaged copy of a placed lane for the floorplan check, which must fail on
# it: one bank turned to R180, the clock pin moved to the north edge, and a
# plain flop added.
read_db $::env(ODB)
set block [ord::get_db_block]
set db [ord::get_db]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    break
  }
}

set die [$block getDieArea]
foreach bpin [[$block findBTerm clk] getBPins] {
  foreach box [$bpin getBoxes] {
    set layer [$box getTechLayer]
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin $layer [expr {[$die xMax] / 2}] [expr {[$die yMax] - 300}] \
      [expr {[$die xMax] / 2 + 24}] [$die yMax]
  }
}

set flop [odb::dbInst_create $block [$db findMaster DFFHQNx1_ASAP7_75t_L] damage_plain_flop]
$flop setLocation [$die xMin] [$die yMin]
$flop setPlacementStatus PLACED

write_db $::env(DAMAGED_ODB)
