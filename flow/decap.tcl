# DECOUPLING
# The core draws about 1.2 nC a cycle (200 mW at 1.2 V and 138.24 MHz), far more than the free sites can hold as
# gate capacitance, so the free sites take decap cells before detailed routing, which leaves Metal1 clean. The
# placer fills each gap greedily from the widest cell down, and the two decap widths (7 and 4 sites) cannot fill
# every gap, so the fill cells take the ends and are taken out again at once. Every fourth decap cell is taken
# out too: the router's antenna repair and the routed-database ECO need free sites beside their gates. The fill
# stage after routing fills what is left. The ECO removes the decaps with the fill and places them again
# (eco_timing.tcl).
set decap_masters $::env(DECAP_CELLS)
log_cmd filler_placement [concat $decap_masters $::env(FILL_CELLS)]
set decaps 0
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $decap_masters $master] >= 0} {
    if {[incr decaps] % 4 == 0} {
      odb::dbInst_destroy $inst
      incr removed
    }
  } elseif {[lsearch -exact $::env(FILL_CELLS) $master] >= 0} {
    odb::dbInst_destroy $inst
  }
}
puts "decap: [expr {$decaps - $removed}] decap cells placed, $removed sites of decap width left free"
global_connect
check_placement -verbose
