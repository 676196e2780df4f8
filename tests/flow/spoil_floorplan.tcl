# Swap the first two macros of the database and turn the first one over, so
# that the floorplan check has a tier, a role and an orientation to reject.
read_db $::env(CHECK_ODB)
set macros [lsearch -all -inline -not [lmap inst [[ord::get_db_block] getInsts] {
  expr {[[$inst getMaster] isBlock] ? $inst : ""}
}] ""]
lassign $macros first second
lassign [$first getLocation] first_x first_y
lassign [$second getLocation] second_x second_y
$first setPlacementStatus PLACED
$second setPlacementStatus PLACED
$first setLocation $second_x $second_y
$second setLocation $first_x $first_y
$first setOrient [expr {[$first getOrient] eq "R0" ? "MX" : "R0"}]
write_db $::env(SPOILED_ODB)
