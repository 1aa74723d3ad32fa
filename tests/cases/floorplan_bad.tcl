# PARTITION EDITS THAT BREAK THE FLOORPLAN TARGETS
set block [ord::get_db_block]
set die [$block getDieArea]

# descriptor valid on the MAC edge
set pin [lindex [[$block findBTerm dq_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set y [expr {([$box yMin] + [$box yMax]) / 2}]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {[$die xMax] - 96}] [expr {$y - 12}] [$die xMax] [expr {$y + 12}]

# one scan flop loses its scan enable
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    [$inst findITerm SE] disconnect
    break
  }
}

# signals allowed onto M6
$block setMaxRoutingLayer 6
