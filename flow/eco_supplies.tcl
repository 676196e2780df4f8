# SUPPLY PINS OF HELD CELLS
# global_connect passes over dont_touch cells, so the stagger delay cells, held since the floorplan, reached the
# routed database with their supply pins on no net. Their rails abut the rows' Metal1 rails, so only the
# database's connections are missing. They are released, connected and held again.
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
source [file dirname [info script]]/connect_supplies.tcl

set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
      puts "open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {$open > 0} {
  utl::error FLW 130 "$open supply pins are on no net."
}
puts "supply ECO: [llength $held_cells] held cells reconnected, every supply pin on a net"
write_db $::env(ECO_ODB)
