# bank 8 turned with its pins away from its channel, and ks_prep moved to
# the east edge
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[regexp {g_bank\\?\[8\\?\]} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
  }
}
set pin [lindex [[$block findBTerm ks_prep] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set die [$block getDieArea]
odb::dbBox_destroy $box
odb::dbBox_create $pin [[ord::get_db_tech] findLayer Metal3] [expr {[$die xMax] - 400}] 700000 [$die xMax] 700400
